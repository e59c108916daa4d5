# Registers whose next state the patch changes, besides new ones. The RTL of
# release 1.3 and the patched copy differ only in u_axi_slave.read_local[12]
# (CONFIG.REVISION) and u_register_file.read_value[5] (STATUS.PGOOD_LOST),
# by yosys equiv_simple over both, and these are the registers they reach.
u_register_file.acknowledge_data\[5\]$_SDFFCE_PP0P_
u_axi_slave.s_axi_rdata\[12\]$_SDFFE_PN0P_
