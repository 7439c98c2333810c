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
