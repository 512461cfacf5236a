# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# trace links and AXI4-Lite count from the mean clock arrival at their registers
source /opt/signoff/sdc.tcl

# trace links
set outside [at_mean_arrival clk]
set trace_inputs [get_ports -filter "direction == input" trace*]
set trace_outputs [get_ports -filter "direction == output" trace*]
set_input_delay {*}$outside -max 330 $trace_inputs
set_input_delay {*}$outside -min 0 $trace_inputs
set_output_delay {*}$outside -max 330 $trace_outputs
set_output_delay {*}$outside -min 0 $trace_outputs

# axi4-lite
set outside [at_mean_arrival aclk]
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$outside -max 750 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 750 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# tap, 40% of the tck period at the pin
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay -clock tck -max $tap_budget [get_ports {tms tdi}]
set_input_delay -clock tck -min 0 [get_ports {tms tdi}]
set_output_delay -clock tck -max $tap_budget [get_ports {tdo tdo_en}]
set_output_delay -clock tck -min 0 [get_ports {tdo tdo_en}]

# scan, 40% of the clk period: at the pin while shifting, and from the mean
# clock arrival in the other modes
if {$scan_at_pin} {
  set outside [list -clock clk]
} else {
  set outside [at_mean_arrival clk]
}
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
