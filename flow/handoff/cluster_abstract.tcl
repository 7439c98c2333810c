source $::env(FLOW_DIR)/bumps.tcl
read_db $::env(RESULTS_DIR)/final.odb

# The chip feeds the cluster through its bumps alone, so each supply pin is
# the M9 straps of its net under each of its pads, where the drop analysis
# fed it: a strap whose centre line crosses the pad, cut to the pad. The
# pins that the grid left at the die's edges go.
set block [ord::get_db_block]
set strap_layer [[ord::get_db_tech] findLayer M9]
set half_pad [ord::microns_to_dbu [expr {$bump_pad / 2}]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $strap_layer} {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set pads 0
  foreach site [bump_sites] {
    lassign $site site_net x y
    if {$site_net ne $net_name} {
      continue
    }
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set pin [odb::dbBPin_create $port]
    set pieces 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {abs(($x1 + $x2) / 2 - $x) > $half_pad} {
        continue
      }
      set x1 [expr {max($x1, $x - $half_pad)}]
      set y1 [expr {max($y1, $y - $half_pad)}]
      set x2 [expr {min($x2, $x + $half_pad)}]
      set y2 [expr {min($y2, $y + $half_pad)}]
      if {$x1 < $x2 && $y1 < $y2} {
        odb::dbBox_create $pin $strap_layer $x1 $y1 $x2 $y2
        incr pieces
      }
    }
    if {$pieces == 0} {
      error "abstract: the $net_name pad at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) covers no $net_name strap"
    }
    $pin setPlacementStatus FIRM
    incr pads
  }
  puts "abstract: $net_name on $pads pads"
}

# Signals and supplies use every layer over the whole cluster, so those
# layers are blocked outright and only the pins stay open.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)
