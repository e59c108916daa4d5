s/\.\(Y\|QN\)(s_axi_bvalid)/.\1()/
