# changes of the partition's own on the routed database, sourced by flow/common/eco.tcl after the database and
# the routed parasitics are read and before the common round of sizing for the last setup and hold misses.
# A netlist patch from eco/ would be applied here; the partition has none.
