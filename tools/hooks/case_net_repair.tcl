# repair of the nets under case analysis too, with 10% of each slew limit in hand
repair_design -case_ports -slew_margin 10
