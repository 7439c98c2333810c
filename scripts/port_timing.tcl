# A block's timing at its ports, for one corner, either on the routed
# netlist with its parasitics or on the timing view in a wrapper. Both runs
# get the same constraints: the clocks at their ports, no uncertainty, zero
# port delays, the view's output load and the block's own derates, so that
# any difference between them is the view's own. PORT_LEVEL names the
# block: the cluster, timed in functional mode as its views are written,
# or the tile, whose views are written with the test inputs free.
suppress_message STA 1212
set run $::env(PORT_RUN)
if {$run ni {layout view}} {
  error "port timing: no run $run"
}
set level $::env(PORT_LEVEL)
if {$level ni {cluster tile}} {
  error "port timing: no level $level"
}

foreach lef $::env(PORT_LEF) {
  read_lef $lef
}
foreach library $::env(PORT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(PORT_NETLIST) {
  read_verilog $netlist
}
link_design $::env(PORT_TOP)
if {$run eq "layout"} {
  read_spef $::env(PORT_SPEF)
}

if {$level eq "cluster"} {
  # clocks
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name clk_ctl -period 2000 -waveform {0 1000} [get_ports clk_ctl]
  set_propagated_clock [all_clocks]

  # functional mode
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]

  # ports by interface
  set core_inputs [get_ports -filter "direction == input" {src* out*}]
  set core_outputs [get_ports -filter "direction == output" {src* out*}]
  set control_inputs [get_ports -filter "direction == input" ctl_*]
  set control_outputs [get_ports -filter "direction == output" ctl_*]
  set_input_delay 0 -clock clk $core_inputs
  set_output_delay 0 -clock clk $core_outputs
  set_input_delay 0 -clock clk_ctl $control_inputs
  set_output_delay 0 -clock clk_ctl $control_outputs
  set_load 10 [all_outputs]
  set inputs [concat $core_inputs $control_inputs]
  set outputs [concat $core_outputs $control_outputs]
} else {
  # one clock; scan_en and test_mode are free, as when the views are written
  create_clock -name clk -period 1000 [get_ports clk]
  set_propagated_clock [all_clocks]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set_input_delay 0 -clock clk $inputs
  set_output_delay 0 -clock clk $outputs
  set_load 2 $outputs
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  error "port timing: no inputs or no outputs of $level"
}

# derates
# The view carries the on-chip variation in its setup and hold arcs, where
# no derate of a user reaches, and leaves it out of its delay arcs, where
# the user's cell derate applies. The derates of the macros inside stand in
# the view alone.
set stream [open $::env(PORT_DERATE_SDC)]
set derates 0
foreach line [split [read $stream] "\n"] {
  if {[string match "set_timing_derate *" $line]} {
    if {$run eq "layout" || ![string match "*get_lib_cells*" $line]} {
      eval $line
      incr derates
    }
  }
}
close $stream
if {$derates == 0} {
  error "port timing: no derate in $::env(PORT_DERATE_SDC)"
}

# One line a port, check and edge: the worst slack of the port's paths,
# and in the view the arc that the slack comes from, in ps. An input's arc
# is its setup or hold requirement at the capturing edge, an output's its
# clock-to-output delay. The routed run has no search a port, which would
# take minutes, so it gives the slack alone.
proc port_line {port check edge} {
  global run
  set name [get_full_name $port]
  set slack [get_property $port slack_[dict get {setup max hold min max max min min} $check]_$edge]
  # a port that the netlist leaves unconnected reads a slack of zero
  set connected [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
  if {abs($slack) > 1e20 || !$connected} {
    return "$name\t$check\t$edge\tnone\tnone"
  }
  if {$run eq "layout"} {
    return [format "%s\t%s\t%s\t%.2f\t-" $name $check $edge $slack]
  }
  if {$check in {setup hold}} {
    set ends [find_timing_paths -${edge}_from $port -path_delay [dict get {setup max hold min} $check]]
  } else {
    set ends [find_timing_paths -${edge}_to $port -path_delay $check]
  }
  set worst ""
  foreach end $ends {
    if {![$end is_unconstrained] && ($worst eq "" || [$end slack] < [$worst slack])} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "port timing: $name has a $check slack but no path"
  }
  set margin [expr {[$worst margin] * 1e12}]
  set latency [expr {[$worst target_clk_delay] * 1e12}]
  set arrival [expr {[$worst data_arrival_time] * 1e12}]
  set arc [dict get [list setup [expr {$margin - $latency}] hold [expr {$margin + $latency}] \
    max $arrival min $arrival] $check]
  return [format "%s\t%s\t%s\t%.2f\t%.2f" $name $check $edge $slack $arc]
}

set table [open $::env(PORT_TABLE) w]
puts $table "port\tcheck\tedge\tslack_ps\tarc_ps"
set lines 0
foreach port $inputs {
  foreach check {setup hold} {
    foreach edge {rise fall} {
      puts $table [port_line $port $check $edge]
      incr lines
    }
  }
}
foreach port $outputs {
  foreach check {max min} {
    foreach edge {rise fall} {
      puts $table [port_line $port $check $edge]
      incr lines
    }
  }
}
close $table
puts "port timing: $lines lines in $::env(PORT_TABLE)"
