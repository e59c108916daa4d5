# Extraction runs in a session of its own and writes only the SPEF: OpenRCX
# reorders every net's wires and drops the detailed router's patches (83,507
# patches in the routed top, 35 after extract_parasitics), so a database
# written after it breaks Min_Area and V1 enclosure wherever a patch was.
source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
read_top_corners {SS}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)
