# A functional ECO on a routed database: the cells that stand before the
# change are recorded, held in place while the new ones are placed, and
# compared with what is left afterwards.

proc standing_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getPlacementStatus]]
  }
  return $cells
}

proc new_cells {standing} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $standing [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Standing cells are locked while the new ones are legalized, so that only
# new cells move, and get their own status back afterwards.
proc hold_standing_cells {standing} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_standing_cells {standing} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name]} {
      $inst setPlacementStatus [lindex [dict get $standing $name] 2]
    }
  }
}

# the net's source through buffers and inverters: a port, or a cell that is
# neither, such as a clock gate
proc net_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input [$term getNet]
      }
    }
    if {$input eq ""} {
      return [$net getName]
    }
    set net $input
  }
  error "eco: no source found for [$net getName]"
}

# A new plain flop becomes the scan flop of its drive, on the clock leaf of
# the nearest scan flop of the same clock, and goes into that flop's chain
# just ahead of it.
proc splice_scan_flop {flop standing} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set name [$flop getName]
  set master [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "eco: new flop $name is a $master, which has no scan twin"
  }
  set clock [[$flop findITerm CLK] getNet]
  set source [net_source $clock]
  lassign [$flop getOrigin] x y

  set candidates {}
  foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getOrigin] other_x other_y
      lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst]
    }
  }
  set neighbour ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    if {[net_source [[$inst findITerm CLK] getNet]] eq $source} {
      set neighbour $inst
      break
    }
  }
  if {$neighbour eq ""} {
    error "eco: no scan flop shares the clock of $name ($source)"
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  $flop rename "${name}_plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  $scan setLocation $x $y
  $scan setPlacementStatus PLACED
  foreach pin {D QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $flop

  set leaf [[$neighbour findITerm CLK] getNet]
  [$scan findITerm CLK] connect $leaf
  [$scan findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set link [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  [$scan findITerm SI] connect $link
  [$neighbour findITerm SI] connect [[$scan findITerm QN] getNet]
  puts "eco: $name on [$leaf getName] ahead of [$neighbour getName] in its chain"
}

# Cells added, removed, resized and moved against the standing ones, with
# a record of the cells that the change took out or put in, fillers aside.
proc eco_summary {standing fill_masters record} {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  set stream [open $record w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    if {![dict exists $standing $name]} {
      incr added
      if {$master ni $fill_masters} {
        puts $stream "added $name $master[expr {[[$inst getMaster] isSequential] ? { sink} : {}}]"
      }
      continue
    }
    lassign [dict get $standing $name] master origin
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
    if {[$inst getOrigin] ne $origin} {
      incr moved
      puts "eco: moved $name from $origin to [$inst getOrigin]"
    }
  }
  set removed 0
  dict for {name entry} $standing {
    if {![dict exists $present $name]} {
      incr removed
      set master [lindex $entry 0]
      if {$master ni $fill_masters} {
        puts $stream "removed $name $master[expr {[[[ord::get_db] findMaster $master] isSequential] ? { sink} : {}}]"
      }
    }
  }
  close $stream
  puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"
  return [dict create added $added removed $removed resized $resized moved $moved]
}

# Fillers are taken out for the new cells and put back where they still
# fit, under their own names, so that fill changes only around new cells.
proc filler_cells {masters} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $fillers
}

proc restore_fillers {fillers standing} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set taken [dict create]
  foreach inst [new_cells $standing] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set dropped 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $right && $x < [lindex $span 1]} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    incr restored
  }
  puts "eco: $restored fillers put back, $dropped taken out for new cells"
}

# Standing cells, and nets that reach no new cell, are kept from repair,
# which then buffers and sizes only what the change brought.
proc hold_still {standing value} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $standing [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set standing_net 1
    foreach term [$net getITerms] {
      if {![dict exists $standing [[$term getInst] getName]]} {
        set standing_net 0
        break
      }
    }
    $net setDoNotTouch [expr {$value && $standing_net}]
  }
}

# What is left on extracted wires. The kit has one set of extraction
# rules, so both corners read the same parasitics.
proc extracted_violations {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  list setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}
