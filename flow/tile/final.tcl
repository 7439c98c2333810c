source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/clock_gates.tcl
source flow/tile/settings.tcl

set ::clock_tree_built 1
load_stage 9_eco $min_routing_layer $max_routing_layer

# parasitics of the finished tile, one set for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/mma_tile.spef
read_spef -corner slow $results/mma_tile.spef
read_spef -corner fast $results/mma_tile.spef

check_supplies $results final
check_constraints $results final

# the netlist leaves out the cells that have no function
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells $::env(TAP_CELL_NAME)] $results/final.v

# figures of the finished tile, on extracted wires
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1 > $results/final.skew.txt
report_clock_gates $results/final.gates.txt
report_checks -path_delay max -group_path_count 20 -format end > $results/final.ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/final.paths.txt
report_checks -path_delay min -group_path_count 5 > $results/final.hold.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $results/final.limits.txt
