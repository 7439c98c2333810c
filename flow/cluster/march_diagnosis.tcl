source $::env(FLOW_DIR)/libraries.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
set results $::env(RESULTS_DIR)

# the routed and signed-off cluster of release 1.0, with the tiles timed by
# the views of the changed tile
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

set fill_cells {}
foreach flavour {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set standing [standing_cells]
set fillers [filler_cells $fill_cells]
global_route -start_incremental

# The new netlist is the final 1.0 netlist with the changed registers'
# fan-in cones taken from the patched RTL's synthesis.
set changed_nets [apply_netlist $::env(ECO_NETLIST)]
puts "eco: $changed_nets nets changed"

foreach inst [new_cells $standing] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    splice_scan_flop $inst $standing
  }
}

remove_fillers
hold_standing_cells $standing
detailed_placement
check_placement -verbose
release_standing_cells $standing

global_route -end_incremental -congestion_report_file $results/9_eco.congestion.rpt
detailed_route -output_drc $results/9_eco.drc.rpt -verbose 1

# One round of repair of what the change broke, on extracted wires, with
# standing cells and nets held as they are, and with the margins of the 1.0
# routed stage: slews within 30 ps of the kit's
# limit and setup or hold within 5 ps of zero count as misses. The
# constraints are read again after the parasitics, because the port budgets
# count from the extracted clock arrivals.
proc cluster_violations {spef} {
  set found [extracted_violations $spef]
  read_sdc $::env(CLUSTER_SDC)
  set_propagated_clock [all_clocks]
  set_max_transition 290 [current_design]
  list setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}
set timing_margin 5
set found [cluster_violations $results/9_eco.changed.spef]
puts "eco: after the change $found"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/9_eco.changed.paths.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $results/9_eco.changed.limits.txt
set limits [expr {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout]}]
set setup [expr {[dict get $found setup] < $timing_margin}]
set hold [expr {[dict get $found hold] < $timing_margin}]
if {$limits || $setup || $hold} {
  global_route -start_incremental
  hold_still $standing 1
  if {$limits} {
    repair_design
  }
  if {$setup} {
    repair_timing -setup -setup_margin $timing_margin
  }
  if {$hold} {
    repair_timing -hold -hold_margin $timing_margin
  }
  hold_still $standing 0
  hold_standing_cells $standing
  detailed_placement
  release_standing_cells $standing
  global_route -end_incremental -congestion_report_file $results/9_eco.congestion.rpt
  detailed_route -output_drc $results/9_eco.drc.rpt -verbose 1
  puts "eco: after the repair [cluster_violations $results/9_eco.repaired.spef]"
}
check_antennas -report_file $results/9_eco.antennas.txt

restore_fillers $fillers $standing
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $results 9_eco

eco_summary $standing $fill_cells $results/9_eco.cells.txt
write_db $results/9_eco.odb
write_def $results/9_eco.def
