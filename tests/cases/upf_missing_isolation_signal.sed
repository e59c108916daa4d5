# expect: isolation_signal: iso_cal_outputs names isolation_enable, which is no net
s/-isolation_signal isolation_pass/-isolation_signal isolation_enable/
