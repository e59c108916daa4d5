# expect: isolation released after 0 reset edges
/u_power_control\.region_reset_n\$/,/;/ {
  s/\.D([^)]*)/.D(1'b1)/
}
