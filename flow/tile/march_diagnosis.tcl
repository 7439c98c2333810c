source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/tile/settings.tcl

# the routed and signed-off tile of release 1.0
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START_DB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layout_rules $min_routing_layer $max_routing_layer
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer

set standing [standing_cells]
set fillers [filler_cells $fill_cells]
global_route -start_incremental

# The new netlist is the final 1.0 netlist with the changed registers'
# fan-in cones taken from the patched RTL's synthesis. Registers that get
# another signal have their cones changed, and gates that drive nothing any
# more go.
set changed_nets [apply_netlist $::env(ECO_NETLIST)]
puts "eco: $changed_nets nets changed"

# new flops join the chain of their nearest neighbour on the same clock
foreach inst [new_cells $standing] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    splice_scan_flop $inst $standing
  }
}

# new cells go into free sites next to their logic, the rest stays
remove_fillers
hold_standing_cells $standing
detailed_placement
check_placement -verbose
release_standing_cells $standing

# only the changed nets are routed again
global_route -end_incremental -congestion_report_file $results/9_eco.congestion.rpt
detailed_route -output_drc $results/9_eco.drc.rpt -verbose 1

# One round of repair of what the change broke, on extracted wires.
# Standing cells are held as they are, so repair buffers nets and sizes
# only new cells.
set found [extracted_violations $results/9_eco.changed.spef]
puts "eco: after the change $found"
set limits [expr {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout]}]
set setup [expr {[dict get $found setup] < 0}]
set hold [expr {[dict get $found hold] < 0}]
if {$limits || $setup || $hold} {
  global_route -start_incremental
  hold_still $standing 1
  if {$limits} {
    repair_design
  }
  if {$setup} {
    repair_timing -setup
  }
  if {$hold} {
    repair_timing -hold -hold_margin $hold_margin
  }
  hold_still $standing 0
  hold_standing_cells $standing
  detailed_placement
  release_standing_cells $standing
  global_route -end_incremental -congestion_report_file $results/9_eco.congestion.rpt
  detailed_route -output_drc $results/9_eco.drc.rpt -verbose 1
  puts "eco: after the repair [extracted_violations $results/9_eco.repaired.spef]"
}
check_antennas -report_file $results/9_eco.antennas.txt

restore_fillers $fillers $standing
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $results 9_eco

eco_summary $standing $fill_cells $results/9_eco.cells.txt
save_stage 9_eco
