source $::env(FLOW_DIR)/libraries.tcl
source flow/common/checks.tcl
source flow/common/clock_gates.tcl
set results $::env(RESULTS_DIR)
read_db $results/5_dplace.odb
read_sdc $::env(CLUSTER_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
report_clock_gates $results/5_dplace.gates.txt

# the gates of the control port's registers beside them
place_clock_gates {u_axil.* u_bridge.*}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_gates $results/6_cts.gates.txt

# The tree builder puts SRAMs on the tree of the tiles, which runs ahead of
# the registers by the tiles' own insertion delay. So the reorder SRAMs'
# clock pins leave the clock net before the tree is built and join the
# register tree next to them afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set term [$inst findITerm $pin]
    lappend sram_pins $term
    $term disconnect
  }
}

# trees of clk and clk_ctl from their pins in the middle of the south edge
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $clock_buffers -max_skew 50

# leaves of clk with no clock gate above them
proc ungated_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} { $pin getInst } else continue }]
    if {[llength $driver] != 1 || ![string match BUF* [[[lindex $driver 0] getMaster] getName]]} {
      return ""
    }
    set net [[[lindex $driver 0] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set leaves {}
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $net]} {
    dict set roots $net [ungated_root $net]
  }
  if {[dict get $roots $net] eq "clk"} {
    lappend leaves [list $net {*}[$inst getLocation]]
  }
}

# A buffer of its own for each SRAM, beside it, one level above the
# nearest leaf's buffer. The SRAM's clock pins load 25 fF each, so the
# buffer is a strong one, and its own wire and load take about the time of
# the level that it skips. The SRAM buffers of one tree net hang from a
# driver of their own, fed from the same net as that net's driver, because
# on the tree's net itself they loaded a branch that the tree builder had
# balanced without them: in one build seven of them, 100 um apart, gave
# that net 54 ps of slew, and the registers two levels below came 85 ps
# after the mean.
set feeds [dict create]
foreach term $sram_pins {
  set sram [$term getInst]
  set output [[$sram findITerm rclk] getNet]
  if {$output eq "NULL"} {
    lassign [$term getAvgXY] found x y
    set leaf [lindex [lsort -real -index 0 [lmap entry $leaves {
      list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] [lindex $entry 0]
    }]] 0 1]
    set leaf_buffer [lindex [lmap pin [$leaf getITerms] { if {[$pin isOutputSignal]} { $pin getInst } else continue }] 0]
    set parent_net [[$leaf_buffer findITerm A] getNet]
    set parent_buffer [lindex [lmap pin [$parent_net getITerms] { if {[$pin isOutputSignal]} { $pin getInst } else continue }] 0]
    set tree_net [[$parent_buffer findITerm A] getNet]
    if {![dict exists $feeds [$tree_net getName]]} {
      set tree_driver [lindex [lmap pin [$tree_net getITerms] { if {[$pin isOutputSignal]} { $pin getInst } else continue }] 0]
      set label "clock_sram_feed_[dict size $feeds]"
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $label]
      set feed [odb::dbNet_create $block ${label}_out]
      $feed setSigType CLOCK
      [$driver findITerm A] connect [[$tree_driver findITerm A] getNet]
      [$driver findITerm Y] connect $feed
      $driver setLocation {*}[$tree_driver getLocation]
      $driver setPlacementStatus PLACED
      dict set feeds [$tree_net getName] $feed
      puts "cts: $label beside [$tree_driver getName] for the SRAM buffers on [$tree_net getName]"
    }
    set feed [dict get $feeds [$tree_net getName]]
    set name "clock_[string map {. _ \\ {} [ {} ] {}} [$sram getName]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $term connect $output
  puts "cts: [$sram getName]/[[$term getMTerm] getName] on [$output getName]"
}

# the trees evened out with the SRAMs on them
estimate_parasitics -placement
repair_clock_tree -max_skew 50

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_ctl against clk
# clk_ctl reaches its few registers far sooner than clk reaches the spine,
# and the two are timed as one domain, so buffers at the root of clk_ctl
# delay it towards the mean arrival of clk. The tree of clk is mostly wire
# and the delay cells are mostly gate, so the two corners differ: a cell
# goes in only while the worse corner gains by it, as the last cell's
# measured delay predicts.
proc control_gaps {} {
  lmap corner {slow fast} { expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival clk_ctl $corner]} }
}

proc worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]
}

set control_pin [[$block findBTerm clk_ctl] getBBox]
set control_location [list [ord::dbu_to_microns [$control_pin xCenter]] [ord::dbu_to_microns [expr {[$control_pin yMax] + 2000}]]]
set delay_cells 0
set gaps [control_gaps]
set step {15.0 10.0}
while {[worst_gap $gaps] > [worst_gap [lmap gap $gaps delay $step { expr {$gap - $delay} }]]} {
  insert_buffer -net clk_ctl -buffer_cell BUFx2_ASAP7_75t_L -location $control_location \
    -buffer_name clock_control_delay -net_name clock_control_delay_out
  incr delay_cells
  estimate_parasitics -placement
  set before $gaps
  set gaps [control_gaps]
  set step [lmap old $before new $gaps { expr {$old - $new} }]
}
puts [format "cts: %d delay cells on clk_ctl, clk minus clk_ctl %.1f ps slow, %.1f ps fast" $delay_cells {*}$gaps]

# port registers to the mean
# Sign-off holds the registers on port paths within 30 ps of their clock's
# mean arrival at every corner. A late one takes its clock one level up the
# tree (above its clock gate where it has one), and an early one gets a
# delay cell in front of its clock pin.
proc port_registers {} {
  set names {}
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^clk}]
  foreach inst [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set names [get_full_name $inst] 1
  }
  return $names
}

proc port_offsets {clock registers} {
  set offsets {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    dict for {pin time} $pins {
      set name [get_full_name [$pin instance]]
      if {![dict exists $registers $name]} {
        continue
      }
      set offset [expr {$time - $mean}]
      if {![dict exists $offsets $name] || abs($offset) > abs([lindex [dict get $offsets $name] 0])} {
        dict set offsets $name [list $offset $pin]
      }
    }
  }
  return $offsets
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc skip_level {term} {
  set driver [net_driver [$term getNet]]
  if {$driver eq ""} {
    return 0
  }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    return [skip_level [$driver findITerm CLK]]
  }
  if {![string match BUF* $master]} {
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  if {[info exists ::held_nets] && [$upper getName] in $::held_nets} {
    return 0
  }
  $term disconnect
  $term connect $upper
  dict set ::moved_onto [$upper getName] $upper
  return 1
}

set port_limit 20.0
set ::moved_onto [dict create]
set registers [port_registers]
proc balance_port_registers {registers} {
  global port_limit delay_cells
  foreach clock {clk clk_ctl} {
    for {set round 0} {$round < 4} {incr round} {
      set moved 0
      dict for {name found} [port_offsets $clock $registers] {
        lassign $found offset pin
        if {abs($offset) <= $port_limit} {
          continue
        }
        set term [sta::sta_to_db_pin $pin]
        if {$offset > 0} {
          incr moved [skip_level $term]
        } else {
          set label "clock_port_delay_[incr delay_cells]"
          insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
            -location [lmap value [[$term getInst] getLocation] { ord::dbu_to_microns $value }] \
            -buffer_name $label -net_name ${label}_out
          incr moved
        }
        puts [format "cts: %s of %s %.1f ps from the mean" $name $clock $offset]
      }
      if {!$moved} {
        break
      }
      estimate_parasitics -placement
    }
    set offsets [lmap found [dict values [port_offsets $clock $registers]] { lindex $found 0 }]
    if {[llength $offsets]} {
      puts [format "cts: port registers of %s within %.1f ps of the mean" $clock [worst_gap $offsets]]
    }
  }
}

balance_port_registers $registers

# A net that feeds SRAM buffers runs along the row of SRAMs, and a net one
# level up the tree, onto which the port step moved registers, spans the
# area of several leaf buffers (26 reorder output registers on one such net
# had 67 ps of clock slew against 60). Registers on either kind move to
# buffers of their own, one beside each unit's registers, fed from the level
# above that net by the same cell as the net's own driver, so that they keep
# its arrival.
set relieved [dict merge $feeds $::moved_onto]
set uppers {}
dict for {name feed} $relieved {
  set driver [net_driver $feed]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lappend uppers [[[$driver findITerm A] getNet] getName]
  # each unit's registers in groups within 20 um of a group's first, since
  # one buffer at the centre of a reorder port's 11 registers left 69 ps of
  # clock slew at the farthest
  set units [dict create]
  set seeds [dict create]
  set reach [expr {20 * [ord::microns_to_dbu 1]}]
  foreach pin [$feed getITerms] {
    if {![$pin isOutputSignal] && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      set unit [lindex [split [[$pin getInst] getName] .] 0]
      lassign [[$pin getInst] getLocation] x y
      set group ""
      dict for {key seed} $seeds {
        lassign $seed seed_unit seed_x seed_y
        if {$seed_unit eq $unit && abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          set group $key
          break
        }
      }
      if {$group eq ""} {
        set group "${unit}_[dict size $seeds]"
        dict set seeds $group [list $unit $x $y]
      }
      dict lappend units $group $pin
    }
  }
  dict for {unit sinks} $units {
    set sum_x 0
    set sum_y 0
    foreach pin $sinks {
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set label "clock_[string map {. _ \\ {} [ {} ] {}} $name]_[string map {\\ {} [ {} ] {}} $unit]"
    set buffer [odb::dbInst_create $block [$driver getMaster] $label]
    set output [odb::dbNet_create $block ${label}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach pin $sinks {
      $pin disconnect
      $pin connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    puts "cts: [llength $sinks] registers of $unit on $name behind [$buffer getName]"
  }
}

# the registers moved off those nets balanced again, without going back to
# them or further up
estimate_parasitics -placement
set ::held_nets [concat [dict keys $relieved] $uppers]
balance_port_registers $registers

# limits first, then setup at the slow corner and hold at both
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_placement -verbose

check_macros
check_supplies $results 6_cts
check_constraints $results 6_cts

write_db $results/6_cts.odb
write_def $results/6_cts.def

# figures of the stage, on estimated wires and the built trees
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  puts [format "mean arrival %s: clk %.1f ps, clk_ctl %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival clk_ctl $corner]]
}
report_clock_skew -digits 1 > $results/6_cts.skew.txt
report_checks -path_delay max -group_path_count 20 -format end > $results/6_cts.ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/6_cts.paths.txt
report_checks -path_delay min -group_path_count 5 > $results/6_cts.hold.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $results/6_cts.limits.txt
