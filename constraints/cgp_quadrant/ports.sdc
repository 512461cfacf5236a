# every budget counts from the mean clock arrival at the partition's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# port budgets, in ps. Maximum delays are derived at SS and minimum delays at FF, each from the clock
# arrival of its own corner (doc/plan.rst, partition port budgets), and signoff/cgp_quadrant.toml repeats them.
set input_max 250
set input_min -35
set output_max 200
set output_min 0
set scan_in_max_share 0.5
set scan_in_min -115
set scan_en_max_share 0.5
set scan_en_min 0
set scan_en_shift_max 3150
set scan_en_shift_min 150
set scan_out_max_share 0.25
set scan_out_min 0

# functional ports, to and from registers of the top beside the pins
set inputs [get_ports -filter "direction == input" {rst_n event_* record_clear stack_clear access_* bist_start}]
set outputs [get_ports -filter "direction == output" {event_credit idle clear_busy access_* bist_* *_pulse}]
set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min $input_min $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min $output_min $outputs

# scan, carried across the top from its pins through the top's delay cells
set_input_delay {*}$outside -max [expr {$scan_in_max_share * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $scan_in_min [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max [expr {$scan_en_max_share * $clk_period}] [get_ports scan_en]
set_input_delay {*}$outside -min $scan_en_min [get_ports scan_en]

# each chain leaves through a lockup latch that opens on the falling edge, and the top takes it into a
# latch of the same phase, so the two levels share the low half of the cycle and the partition keeps the first half of it
set_output_delay {*}$outside -max [expr {$scan_out_max_share * $clk_period}] [get_ports scan_out[*]]
set_output_delay {*}$outside -min $scan_out_min [get_ports scan_out[*]]
