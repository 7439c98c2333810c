# The gates named by the patterns go to the centre of the registers that
# they drive, so that each gated branch of the tree starts beside its group;
# detailed placement then makes them legal.
proc place_clock_gates {patterns} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set selected 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set selected 1
      }
    }
    if {!$selected} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {[$box xMin] + [$box xMax]}]
      incr sum_y [expr {[$box yMin] + [$box yMax]}]
      incr sinks
    }
    require {$sinks > 0} "clock gate $name drives nothing"
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $sinks / 2 - [$master getWidth] / 2}] [expr {$sum_y / $sinks / 2 - [$master getHeight] / 2}]
    incr moved
  }
  puts "placed $moved clock gates at the centre of their registers"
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
