# Run by OpenROAD with FLOORPLAN_DEF, PLACED_DEF, SETTINGS and the flow's
# kit variables set. A miss whose key stands in tb/pending is reported
# as open, and a pending key that passes fails, so that its row is removed.

source flow/common/setup.tcl

# targets of the specification
set target_aspect_ratio 1.6
set target_utilization 54.0
set utilization_tolerance 1.0
set target_edge bottom
set target_top_layer M6
set target_chains 2
set target_masters {fakeram_256x128 2 fakeregfile_128x64 4}

set failures 0
set open_items 0

set pending {}
if {[file exists tb/pending]} {
  set stream [open tb/pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*([^\s#:]+)\s} "$line " -> key]} {
      lappend pending $key
    }
  }
  close $stream
}
set missed {}

proc verdict {key passed text} {
  global failures open_items pending missed
  if {$passed} {
    puts "pass  $key  $text"
  } elseif {$key in $pending} {
    puts "open  $key  $text"
    incr open_items
  } else {
    puts "FAIL  $key  $text"
    incr failures
  }
  if {!$passed} {
    lappend missed $key
  }
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# centre of an instance pin, in database units
proc term_centre {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the output pin that drives a net, "port" for an input port, or NULL
proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return port
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Cells, taps and macros of a DEF over its rows, read as text, so that the
# floorplan and the placed stage need no second database.
proc def_utilization {file} {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stream [open $file]
  set text [read $stream]
  close $stream
  set cells 0.0
  foreach {line master} [regexp -all -inline -line {^\s*- \S+ (\S+) } [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]] {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
      error "check_layout: no master $master in $file"
    }
    set cells [expr {$cells + double([$found getWidth]) * [$found getHeight] / $dbu / $dbu}]
  }
  set rows [regexp -all -inline -line {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $text]
  if {[llength $rows] == 0} {
    error "check_layout: no rows in $file"
  }
  set x_low Inf
  set y_low Inf
  set x_high -Inf
  set y_high -Inf
  foreach {line site x y columns lines step_x step_y} $rows {
    set site_height ""
    foreach lib [$db getLibs] {
      if {[$lib findSite $site] ne "NULL"} {
        set site_height [[$lib findSite $site] getHeight]
      }
    }
    set x_low [expr {min($x_low, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set x_high [expr {max($x_high, $x + $columns * $step_x)}]
    set y_high [expr {max($y_high, $y + $site_height)}]
  }
  list $cells [expr {double($x_high - $x_low) * ($y_high - $y_low) / $dbu / $dbu}]
}

# settings of the flow
source $::env(SETTINGS)
verdict tile_settings_outline [expr {abs($die_width - $target_aspect_ratio * $die_height) <= 0.054}] \
  "settings give a die of $die_width x $die_height um"
verdict tile_settings_layers [expr {$max_routing_layer eq $target_top_layer && $min_routing_layer in {M1 M2}}] \
  "signals route on $min_routing_layer to $max_routing_layer"
verdict tile_settings_pins [expr {$pin_edge eq $target_edge && [string index $pin_layer 1] <= [string index $target_top_layer 1]}] \
  "pins on the $pin_edge edge on $pin_layer"
verdict tile_settings_chains [expr {$scan_chains == $target_chains}] "$scan_chains scan chains"

read_technology
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]

# utilization at the floorplan: cells, taps and macros over the core
lassign [def_utilization $::env(FLOORPLAN_DEF)] cell_area core_area
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict tile_layout_utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of the core at the floorplan, aim %.1f +- %.1f" $utilization $target_utilization $utilization_tolerance]

# the placed stage
puts "placed stage: $::env(PLACED_DEF)"
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
# the width is rounded to whole sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
verdict tile_layout_outline [expr {abs([$die dx] - $target_aspect_ratio * [$die dy]) <= $site_width}] \
  [format "die %.3f x %.3f um, %.4f:1" [microns [$die dx]] [microns [$die dy]] [expr {double([$die dx]) / [$die dy]}]]

# macros: their count, and keep-outs that no cell enters
set macros {}
set counts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict incr counts [[$inst getMaster] getName]
  }
}
verdict tile_layout_macros [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $target_masters]}] "macros $counts"

set halo [ord::microns_to_dbu $macro_halo]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
verdict tile_layout_keepouts [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# ports: all on the pin edge and no higher than the top signal layer
set off_edge {}
set too_high {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$port getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne $target_top_layer} {
          lappend too_high [$port getName]
        }
        continue
      }
      if {[$box yMin] != [$die yMin]} {
        lappend off_edge [$port getName]
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend too_high [$port getName]
      }
    }
  }
}
verdict tile_layout_pin_edge [expr {[llength $off_edge] == 0}] \
  "[llength $off_edge] signal pins off the south edge [lrange $off_edge 0 4]"
verdict tile_layout_pin_layers [expr {[llength $too_high] == 0}] \
  "[llength $too_high] pins off their layers (signals up to $target_top_layer, supplies on it) [lrange $too_high 0 4]"

# wires of signal nets up to the top signal layer, where the stage has any
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
verdict tile_layout_signal_layers [expr {$high_wires == 0}] "$high_wires signal wire shapes above $target_top_layer"

# Each macro's pins face its logic: the cells on its signal nets lie on the
# side of its centre line where its pins are. Nets of over 100 pins (the
# clock, test and BIST controls) say nothing of where that logic is.
foreach macro $macros {
  set box [$macro getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set edges {west 0 east 0 south 0 north 0}
  set logic_x 0.0
  set logic_y 0.0
  set cells 0
  foreach term [$macro getITerms] {
    if {[$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$term getNet] getITerms]] > 100} {
      continue
    }

    # the edge nearest to the pin
    lassign [term_centre $term] x y
    set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    dict incr edges [lindex [lsort -real -stride 2 -index 1 $gaps] 0]

    foreach other [[$term getNet] getITerms] {
      set inst [$other getInst]
      if {$inst ne $macro && [$inst isPlaced]} {
        set other_box [$inst getBBox]
        set logic_x [expr {$logic_x + ([$other_box xMin] + [$other_box xMax]) / 2.0}]
        set logic_y [expr {$logic_y + ([$other_box yMin] + [$other_box yMax]) / 2.0}]
        incr cells
      }
    }
  }
  set side [lindex [lsort -integer -stride 2 -index 1 -decreasing $edges] 0]
  set logic_dx [expr {$logic_x / max(1, $cells) - $centre_x}]
  set logic_dy [expr {$logic_y / max(1, $cells) - $centre_y}]
  set offset [dict get [list west [expr {-$logic_dx}] east $logic_dx south [expr {-$logic_dy}] north $logic_dy] $side]
  verdict tile_layout_macro_facing [expr {$cells > 0 && $offset > 0}] \
    [format "%s %s: pins on the %s edge, its %d cells centred %.1f um east and %.1f um north of it" \
      [$macro getName] [$macro getOrient] $side $cells [microns [expr {round($logic_dx)}]] [microns [expr {round($logic_dy)}]]]
}

# Scan chains, traced back from each scan output through buffers and
# inverters, flop by flop from QN to SI, to the scan input.
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"} {
    incr flops
  }
}
set lengths {}
array set on_chain {}
set broken {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  set in [$block findBTerm "scan_in\[$chain\]"]
  if {$out eq "NULL" || $in eq "NULL"} {
    lappend broken "chain $chain has no ports"
    continue
  }
  set net [$out getNet]
  set length 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      lappend broken "chain $chain stops at net [expr {$net eq "NULL" ? "none" : [$net getName]}]"
      break
    }
    if {$driver eq "port"} {
      if {[lsearch -exact [lmap term [$net getBTerms] { $term getName }] "scan_in\[$chain\]"] < 0} {
        lappend broken "chain $chain starts at another port"
      }
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
      if {[info exists on_chain([$inst getName])]} {
        lappend broken "chain $chain meets [$inst getName] twice"
        break
      }
      set on_chain([$inst getName]) $chain
      incr length
      set net [[$inst findITerm SI] getNet]
    } else {
      set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set term } else continue }]
      if {[llength $inputs] != 1} {
        lappend broken "chain $chain runs into [$inst getName] ([$master getName])"
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  lappend lengths $length
}
set left_out [expr {$flops - [array size on_chain]}]
verdict tile_layout_scan_chains [expr {[llength $broken] == 0 && $left_out == 0 && $flops > 0}] \
  "[llength $lengths] chains of $lengths flops, $flops scan flops, $left_out off the chains [lrange $broken 0 2]"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict tile_layout_scan_balance [expr {[llength $lengths] == $target_chains && $spread >= 0 && $spread <= 1}] \
  "chain lengths $lengths"

foreach key $pending {
  if {[string match tile_layout_* $key] || [string match tile_settings_* $key]} {
    if {$key ni $missed} {
      puts "FAIL  $key  stands in tb/pending but passes: remove the row"
      incr failures
    }
  }
}

puts "check_layout: $failures failed, $open_items open"
if {$failures > 0} {
  exit 1
}
