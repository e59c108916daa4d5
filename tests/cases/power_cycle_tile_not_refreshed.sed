# expect: tile 3 slice [0-9]+ offset
/tic_tile u_tile3 /,/;/ {
  s/\.cb_valid([^)]*)/.cb_valid(1'b0)/
}
