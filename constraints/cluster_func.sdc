# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# control clock
# clk_ctl is clk divided by two in the chip's clock generator and arrives on
# its own port with its rising edges on rising edges of clk, so both are
# created at their ports with aligned waveforms and timed as one domain.
create_clock -name clk_ctl -period 2000 -waveform {0 1000} [get_ports clk_ctl]
set_clock_uncertainty -setup 30 [get_clocks clk_ctl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctl]

# test inputs
# Functional operation holds scan enable and the clock gates' test enable
# low. test_mode low also selects the reset synchronizers' outputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The reorder SRAMs have a typical view only, so their own delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival clk_ctl]

# source ports
# The cluster router drives the beats and reads the credits unregistered from
# its allocator, so 650 ps of each cycle are outside.
set source_inputs [get_ports -filter "direction == input" src*]
set source_outputs [get_ports -filter "direction == output" src*]
set_input_delay {*}$core -max 650 $source_inputs
set_input_delay {*}$core -min 0 $source_inputs
set_output_delay {*}$core -max 650 $source_outputs
set_output_delay {*}$core -min 0 $source_outputs

# output ports
set result_inputs [get_ports -filter "direction == input" out*]
set result_outputs [get_ports -filter "direction == output" out*]
set_input_delay {*}$core -max 450 $result_inputs
set_input_delay {*}$core -min 0 $result_inputs
set_output_delay {*}$core -max 450 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# control port
# The two low address bits are ignored and drive nothing. A delay counted
# from a register's clock pin leaves such a port unconstrained, so theirs
# count from the clock.
set unread_inputs [get_ports {ctl_araddr[0] ctl_araddr[1] ctl_awaddr[0] ctl_awaddr[1]}]
set control_inputs {}
foreach port [get_ports -filter "direction == input" ctl_*] {
  if {[lsearch -exact $unread_inputs $port] < 0} {
    lappend control_inputs $port
  }
}
set control_outputs [get_ports -filter "direction == output" ctl_*]
set_input_delay {*}$control -max 1000 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_input_delay -clock clk_ctl -max 1000 $unread_inputs
set_input_delay -clock clk_ctl -min 0 $unread_inputs
set_output_delay {*}$control -max 1000 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

# scan ports
# The chains are idle here, but their first and last flip-flops are
# functional ones. The tester drives and reads nothing in this mode, so the
# ports get a token 200 ps outside and those paths are timed within a cycle.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 200 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 200 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$control -max 200 [get_ports {scan_in[20]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$control -max 200 [get_ports {scan_out[20]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[20]}]

# resets
# rst_n and rst_ctl_n assert asynchronously and reach only the clear pins of
# the reset synchronizers' first stages, which release them synchronously.
# Each is launched by its own domain's clock, and the bound keeps its wires
# short. Removal is not a real check there, because the synchronizer's second
# stage absorbs a release that falls near an edge.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_ctl [get_ports rst_ctl_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n rst_ctl_n}]
set_false_path -hold -from [get_ports {rst_n rst_ctl_n}]
