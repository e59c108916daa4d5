s/\.\(Y\|QN\)(s_axi_bvalid)/.\1()/
/^ *assign s_axi_bvalid = /d
