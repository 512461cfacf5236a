# changes of the top's own on the routed database, sourced by flow/common/eco.tcl after the database and
# the routed parasitics are read and before the common round of sizing for the last setup and hold misses.
# A netlist patch from eco/ would be applied here; the top has none.

# Scan links between flops behind different clock gates see the skew between the gated branches, up to
# 45 ps at FF (run t-g2), and the flow's constraints hold scan_en low, so their hold is repaired apart.
set scan_link_hold 1
