# Fault case for the closing check on output nets
# (flow/top/boundary_buffers.tcl): the boundary buffers of the top before the
# clock tree's repair stage, with the buffer that would give s_axi_awready a
# net of its own left out. s_axi_awready and s_axi_wready share one net
# there (planted below where synthesis gave them two), so s_axi_awready's net
# then still leads to s_axi_wready's buffer, and buffer_far_ports must stop
# with an error that names s_axi_awready.
source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
read_top_corners {SS}
set ::clock_tree_built 1
source $platform/setRC.tcl
read_sdc $top_sdc

source $::env(TIC_ROOT)/flow/top/boundary_buffers.tcl

set block [ord::get_db_block]
set port [$block findBTerm s_axi_awready]
if {$port eq "NULL"} {
  error "no port s_axi_awready in $::env(IN)"
}
# From release 1.6 the netlist at this stage gives the two ports nets that
# do not meet, so where they do not the case moves s_axi_wready onto
# s_axi_awready's net first.
if {![shared_output $port]} {
  set other [$block findBTerm s_axi_wready]
  $other disconnect
  $other connect [$port getNet]
  puts "planted: s_axi_wready moved onto s_axi_awready's net"
}
if {![shared_output $port]} {
  error "s_axi_awready does not share its net with another output's path in $::env(IN): the case plants nothing"
}

rename insert_buffer planted_insert_buffer
proc insert_buffer {args} {
  set at [lsearch -exact $args -load_pins]
  if {$at >= 0 && [get_full_name [lindex $args [expr {$at + 1}]]] eq "s_axi_awready"} {
    puts "planted: no buffer before s_axi_awready"
    return
  }
  planted_insert_buffer {*}$args
}

buffer_far_ports 20 BUFx4_ASAP7_75t_R 60 BUFx6f_ASAP7_75t_R
puts "buffer_far_ports returned without an error"
