s/if (read_now && read_remote) begin/if (1'b1 \&\& read_remote) begin/
