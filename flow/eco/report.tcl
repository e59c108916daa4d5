# The ECO's new and rerouted paths on the extracted final database
source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
read_top_corners {SS FF}
set ::clock_tree_built 1
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
read_sdc $top_sdc
report_stage "ECO, routed and extracted"

set new_cells [get_cells {eco* u_register_file.pgood_lost*}]
puts "\n== worst setup at SS through the new cells"
report_checks -path_delay max -corner SS -through $new_cells -group_path_count 5 -format end
puts "\n== worst hold at FF through the new cells"
report_checks -path_delay min -corner FF -through $new_cells -group_path_count 5 -format end
puts "\n== worst paths through the new cells"
report_checks -path_delay max -corner SS -through $new_cells -fields {cap slew fanout} -digits 1
report_checks -path_delay min -corner FF -through $new_cells -fields {cap slew fanout} -digits 1
puts "\n== electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators
