# simulator options of the gate-level runs: the cell models carry no delays,
# so their specify paths and timing checks are left out
SIM_NETLIST_OPTIONS = -nospecify
