source $::env(FLOW_DIR)/libraries.tcl
source flow/common/checks.tcl
set results $::env(RESULTS_DIR)
read_db $results/8_route.odb
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# The kit has one set of extraction rules, so both corners read the same
# parasitics.
proc extract {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc violations {} {
  list setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

# The constraints come after the parasitics, as at sign-off, because the
# port budgets count from the register nearest the mean arrival as the
# extracted wires give it.
extract $results/9_eco.routed.spef
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

# Margins of this stage alone: sign-off extracts the wires itself and read
# slews up to 21 ps over the flow's on the same layout, so pins within 30 ps
# of the kit's 320 ps limit count as over it here, and setup or hold within
# 5 ps of zero is repaired. Sign-off reads the constraints without these.
set_max_transition 290 [current_design]
set timing_margin 5
set found [violations]
puts "eco: before $found"

# pins over a slew or load limit, from the timer's report
# The test inputs are let free for it: the timer skips the limits on nets
# that case analysis holds constant, and sign-off does not (the enables of
# the spine's clock gates, fed from test_mode, were over the slew limit).
proc limit_pins {} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set text [with_output_to_variable report_text {report_check_types -violators -max_slew -max_capacitance}]
  set_case_analysis 0 $test_ports
  set pins {}
  foreach line [split $report_text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The next larger cell of the same function and flavour that may be used.
proc larger_master {master} {
  if {![regexp {^(.+?)x([0-9p]+)(f?)(_ASAP7_75t_[RLS]L?)$} [$master getName] -> base drive fast flavour]} {
    return ""
  }
  set candidates {}
  foreach other [[$master getLib] getMasters] {
    if {[regexp "^${base}x\[0-9p\]+f?${flavour}\$" [$other getName]] && [$other getArea] > [$master getArea]
        && ![dont_use [$other getName]]} {
      lappend candidates [list [$other getArea] [$other getName]]
    }
  }
  if {![llength $candidates]} {
    return ""
  }
  return [lindex [lsort -real -index 0 $candidates] 0 1]
}

# clk_ctl against clk on extracted wires
# The tree's wires were estimated at the clock tree stage, which put clk
# about 18 ps later at SS than extraction does, while the delay cells of
# clk_ctl are mostly gate and come out as estimated. Delay cells are taken
# out of the chain at the port, or added there, while the worse corner
# gains by it, each counted at the chain's mean delay a cell.
proc pin_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "eco: no arrival of $clock at $pin"
  }
  expr {($early + $late) / 2}
}

proc control_chain {} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm clk_ctl] getNet]
  while 1 {
    set next ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [string match clock_control_delay* [[$term getInst] getName]]} {
        set next [$term getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

proc control_gaps {} {
  lmap corner {slow fast} { expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival clk_ctl $corner]} }
}

proc worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]
}

set block [ord::get_db_block]
set control_pin [[$block findBTerm clk_ctl] getBBox]
set control_location [list [ord::dbu_to_microns [$control_pin xCenter]] [ord::dbu_to_microns [expr {[$control_pin yMax] + 2000}]]]
set chain [control_chain]
require {[llength $chain] > 0} "eco: no delay cells on clk_ctl"
set gaps [control_gaps]
set steps [lmap corner {slow fast} {
  set first [get_pins [[lindex $chain 0] getName]/A]
  set last [get_pins [[lindex $chain end] getName]/Y]
  expr {([pin_arrival $last $corner clk_ctl] - [pin_arrival $first $corner clk_ctl]) / [llength $chain]}
}]
set change 0
foreach count {-1 -2 -3 -4 -5 1 2 3 4 5} {
  if {$count > 0 && [llength $chain] - $count < 1} {
    continue
  }
  set predicted [lmap gap $gaps step $steps { expr {$gap + $count * $step} }]
  if {[worst_gap $predicted] < [worst_gap [lmap gap $gaps step $steps { expr {$gap + $change * $step} }]] - 1.0} {
    set change $count
  }
}
puts [format "eco: clk minus clk_ctl %.1f ps slow, %.1f ps fast, %.1f and %.1f ps a delay cell, %d cells out" \
  {*}$gaps {*}$steps $change]
set found [dict merge $found [list control $change]]

# One round on the routed cluster, of what fails alone: the fillers come
# out, changed cells are placed between the standing ones, the routes of
# nets whose cells changed are redone and the fillers go back in. Design
# repair stays out for the reason given at global routing: a net over a
# limit gets a larger driver instead, and a buffer where that is not enough.
set limit_pins [limit_pins]
if {[llength $limit_pins] || $change != 0 || [dict get $found setup] < $timing_margin || [dict get $found hold] < $timing_margin} {
  remove_fillers
  global_route -start_incremental

  set port_net [[$block findBTerm clk_ctl] getNet]
  for {set cell 0} {$cell < $change} {incr cell} {
    set first [lindex $chain $cell]
    set output [[$first findITerm Y] getNet]
    foreach term [$output getITerms] {
      if {[$term getInst] ne $first} {
        $term disconnect
        $term connect $port_net
      }
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
  }
  for {set cell 0} {$cell < -$change} {incr cell} {
    insert_buffer -net clk_ctl -buffer_cell BUFx2_ASAP7_75t_L -location $control_location \
      -buffer_name clock_control_delay -net_name clock_control_delay_out
  }
  if {$change != 0 && [$port_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$port_net getWire]
  }
  # each driver once, however many of its loads are over
  set resized {}
  foreach pin $limit_pins {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {[$inst getName] in $resized} {
      continue
    }
    lappend resized [$inst getName]
    set larger [larger_master [$inst getMaster]]
    if {$larger ne ""} {
      puts "eco: [$inst getName] from [[$inst getMaster] getName] to $larger for $pin"
      replace_cell [get_cells [$inst getName]] $larger
    }
  }

  # A buffer where the wire itself is too slow, for the loads still over,
  # halfway between the driver and their centre. A
  # driver still over its capacitance after resizing has all its loads
  # moved behind the buffer, so that it drives half the wire.
  set buffers 0
  set over {}
  set drivers {}
  foreach pin [limit_pins] {
    set net [get_nets -of_objects [get_pins $pin]]
    set name [get_full_name $net]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    dict set drivers $name $driver
    if {[get_full_name $driver] eq [get_full_name [get_pins $pin]]} {
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        dict lappend over $name [get_full_name $load]
      }
    } else {
      dict lappend over $name $pin
    }
  }
  dict for {net pins} $over {
    dict set over $net [lsort -unique $pins]
  }
  # Loads far apart get a buffer for each group, each group's loads within
  # 40 um of its first: one buffer for four clock gates beside the driver
  # and one 190 um away drove 200 um of wire, 368 ps of slew at SS.
  set reach [expr {40 * [ord::microns_to_dbu 1]}]
  dict for {net pins} $over {
    set driver [sta::sta_to_db_pin [dict get $drivers $net]]
    lassign [$driver getAvgXY] - driver_x driver_y
    set groups {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] - load_x load_y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] seed_x seed_y members
        if {abs($load_x - $seed_x) + abs($load_y - $seed_y) <= $reach} {
          lset groups $index [list $seed_x $seed_y [concat $members [list [list $pin $load_x $load_y]]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $load_x $load_y [list [list $pin $load_x $load_y]]]
      }
    }
    foreach group $groups {
      set members [lindex $group 2]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set count [llength $members]
      set middle [list [ord::dbu_to_microns [expr {($sum_x / $count + $driver_x) / 2}]] \
        [ord::dbu_to_microns [expr {($sum_y / $count + $driver_y) / 2}]]]
      set label "eco_slew_[incr buffers]"
      insert_buffer -load_pins [get_pins [lmap member $members { lindex $member 0 }]] -buffer_cell BUFx4f_ASAP7_75t_R \
        -location $middle -buffer_name $label -net_name ${label}_out
      puts "eco: buffer at $middle for $count loads of $net"
    }
  }
  if {[dict get $found setup] < $timing_margin} {
    repair_timing -setup -setup_margin $timing_margin
  }
  if {[dict get $found hold] < $timing_margin} {
    repair_timing -hold -hold_margin $timing_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results/9_eco.drc.rpt -verbose 1
  check_antennas -report_file $results/9_eco.antennas.txt

  set fill_cells {}
  foreach flavour {R L} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  extract $results/9_eco.repaired.spef
  puts "eco: after [violations], with the test inputs free [llength [limit_pins]] pins over a limit"
}

# ports beside a tile
# The south pins begin at tile 5's east edge, so the M7 track of the first
# pin runs 48 nm from the tile's abstract, which obstructs M6 up to its
# boundary, and no via from that track to M6 can stand beside the tile. The
# router had taken such a net down to M6 at its cell in the channel rows,
# with two spacing faults that no later round cleared. The one cell on the
# net of each port whose pin stands within 0.2 um of a tile's side moves
# into the spine's first row straight above the pin, so the net climbs past
# the tile on M7.
set beside {}
set reach [expr {[ord::microns_to_dbu 0.2]}]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [$term getBBox]
  foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "mma_tile"} {
      continue
    }
    set box [$tile getBBox]
    set near_edge [expr {abs([$pin xMin] - [$box xMax]) <= $reach || abs([$pin xMax] - [$box xMin]) <= $reach}]
    set within [expr {[$pin yMin] >= [$box yMin] && [$pin yMax] <= [$box yMax]}]
    if {$near_edge && $within && [llength [$net getITerms]] == 1} {
      lappend beside [list [$term getName] [[lindex [$net getITerms] 0] getInst] [$pin xMin] [$box yMax]]
    }
  }
}
if {[llength $beside]} {
  remove_fillers
  global_route -start_incremental
  foreach entry $beside {
    lassign $entry port cell x top
    $cell setLocation $x [expr {$top + [ord::microns_to_dbu 1.08]}]
    $cell setPlacementStatus PLACED
  }
  detailed_placement
  foreach entry $beside {
    lassign $entry port cell
    puts "eco: [$cell getName] on $port placed at [lmap value [$cell getLocation] { ord::dbu_to_microns $value }]"
  }
  global_route -end_incremental
  detailed_route -output_drc $results/9_eco.drc.rpt -verbose 1
  check_antennas -report_file $results/9_eco.antennas.txt
  set fill_cells {}
  foreach flavour {R L} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

check_supplies $results 9_eco

write_db $results/9_eco.odb
write_def $results/9_eco.def
