# A stage stops here rather than hand on a layout that later steps would
# time, route or judge wrongly.

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "check: $message"
  }
}

# Every timing endpoint is constrained. The report can also hold library
# warnings from the timing update, so only its findings count.
proc check_constraints {results stage} {
  set report $results/$stage.constraints.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
  set stream [open $report]
  set findings [regexp -all -line {^Warning: There} [read $stream]]
  close $stream
  require {$findings == 0} "constraints leave gaps, see $report"
}

# macros fixed inside the core, on the manufacturing grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    require {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro $name is not fixed"
    require {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "macro $name lies outside the core"
    lassign [$inst getOrigin] x y
    require {$x % $grid == 0 && $y % $grid == 0} "macro $name is off the manufacturing grid"
    foreach {other other_box} $boxes {
      set apart [expr {[$box xMax] <= [lindex $other_box 0] || [lindex $other_box 2] <= [$box xMin] || [$box yMax] <= [lindex $other_box 1] || [lindex $other_box 3] <= [$box yMin]}]
      require {$apart} "macros $name and $other overlap"
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  require {[llength $boxes] > 0} "no macro found"
}

# Every supply pin is on its net, and each supply net is one connected
# grid; before the cells are legal only the grid and the macros count.
proc check_supplies {results stage {legal 1}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        require {[$term getNet] ne "NULL"} "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net -error_file $results/$stage.grid_$net.rpt
    } else {
      check_power_grid -net $net -floorplanning -error_file $results/$stage.grid_$net.rpt
    }
  }
}

# Clock gates: how far each one stands from the registers it drives, and
# the worst setup and hold of the enables at the slow corner.
proc report_clock_gates {file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set stream [open $file w]
  set distances {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gate_box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + [$box xMin] + [$box xMax]}]
      set sum_y [expr {$sum_y + [$box yMin] + [$box yMax]}]
      incr sinks
    }
    require {$sinks > 0} "clock gate [$inst getName] drives nothing"
    set distance [expr {(abs($sum_x / $sinks - [$gate_box xMin] - [$gate_box xMax]) + abs($sum_y / $sinks - [$gate_box yMin] - [$gate_box yMax])) / 2.0 / $units}]
    lappend distances $distance
    puts $stream [format "gate %s  sinks %d  %.1f um from their centre" [$inst getName] $sinks $distance]
  }
  set count [llength $distances]
  if {$count > 0} {
    set sorted [lsort -real $distances]
    puts $stream [format "clock gates %d  median %.1f um  largest %.1f um from the centre of what they drive" \
      $count [lindex $sorted [expr {$count / 2}]] [lindex $sorted end]]
  }
  close $stream
  if {$count > 0} {
    set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input"]
    report_checks -path_delay max -corner slow -to $enables -format end -group_path_count 5 >> $file
    report_checks -path_delay min -corner slow -to $enables -format end -group_path_count 5 >> $file
  }
}
