`verilator_config

// each partition netlist is built once and placed four times
hier_block -module "cgp_quadrant"
