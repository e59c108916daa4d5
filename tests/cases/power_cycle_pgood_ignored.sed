# expect: isolation open (with VDD_CAL off|[0-9]+ cycles after cal_pgood fell)
/u_power_control\.u_pgood_sync\.sync_meta\$/,/;/ {
  s/\.D([^)]*)/.D(1'b1)/
}
