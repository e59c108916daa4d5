s/end else if (reset_n \&\& s_axi_arvalid) begin/end else if (rst_n \&\& s_axi_arvalid) begin/
