# engineering changes on the frozen, routed database of the partition
#
# each round reads the routed database with the sign-off parasitics of every corner, applies the change
# (a netlist patch from eco/ or hold and setup repair), holds unchanged cells in place while the new and
# resized ones are legalized, reroutes the nets whose pins moved, and writes a new database and DEF.
# No change has been made to this block yet, so the file holds no steps.
