/u_clamp_read\.g_bit\[0\]\.u_clamp/,/;/ {
  /region_/! s/\.\([AB]\)([^)]*)/.\1(1'b1)/
}
