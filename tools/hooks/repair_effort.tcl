# repair from the clock tree on at high effort
set_opt_config -effort high
