# every budget counts from the mean clock arrival at the partition's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# functional ports, to and from registers of the top beside the pins
set inputs [get_ports -filter "direction == input" {rst_n event_* record_clear stack_clear access_* bist_start}]
set outputs [get_ports -filter "direction == output" {event_credit idle clear_busy access_* bist_* *_pulse}]
set_input_delay {*}$outside -max 250 $inputs
set_input_delay {*}$outside -min -60 $inputs
set_output_delay {*}$outside -max 200 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan, carried across the top from its pins; the top holds scan_en back by the clock's insertion, so it
# changes no earlier than the partition's mean clock arrival
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min -250 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
# each chain leaves through a lockup latch that opens on the falling edge, and the top takes it into a
# latch of the same phase, so the two levels share the low half of the cycle and the partition keeps the first half of it
set_output_delay {*}$outside -max [expr {0.25 * $clk_period}] [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
