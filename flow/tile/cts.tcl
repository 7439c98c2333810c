source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/clock_gates.tcl
source flow/tile/settings.tcl

load_stage 5_dplace $min_routing_layer $max_routing_layer
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_gates $results/5_dplace.gates.txt

# the gates of the storage beside their registers
place_clock_gates {u_queue.* u_results.* u_regs.*}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_gates $results/6_cts.gates.txt

# one tree from the clock pin to every register, clock gate and SRAM
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# limits first, then setup at the slow corner and hold at both
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

check_macros
check_supplies $results 6_cts
check_constraints $results 6_cts

save_stage 6_cts

# figures of the stage, on estimated wires and the built tree
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1 > $results/6_cts.skew.txt
report_checks -path_delay max -group_path_count 20 -format end > $results/6_cts.ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/6_cts.paths.txt
report_checks -path_delay min -group_path_count 5 > $results/6_cts.hold.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $results/6_cts.limits.txt
