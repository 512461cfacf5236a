stack_unit_formal.sv
cgp_stack_unit.sv
cgp_stack_ram.sv
cgp_clock_gate.sv
ICGx1_ASAP7_75t_L.sv
