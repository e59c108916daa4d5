# expect: fence: domain PD_CAL's area .* is not region PD_CAL
/^create_power_domain PD_CAL/a set_domain_area PD_CAL -area {1.0 1.08 179.172 75.0}
