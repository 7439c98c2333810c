source $::env(FLOW_DIR)/libraries.tcl
source flow/common/checks.tcl
source flow/common/clock_gates.tcl
set results $::env(RESULTS_DIR)
read_db $results/9_eco.odb
source $platform/setRC.tcl

# parasitics of the routed cluster, one set for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/mma_cluster.spef
read_spef -corner slow $results/mma_cluster.spef
read_spef -corner fast $results/mma_cluster.spef

# The constraints come after the parasitics, as at sign-off, because the
# port budgets count from the register nearest the mean arrival as the
# extracted wires give it.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

check_supplies $results final

# A netlist reader takes a net and a cell of one name as a clash.
set block [ord::get_db_block]
foreach net [$block getNets] {
  require {[$block findInst [$net getName]] eq "NULL"} "final: net and cell both named [$net getName]"
}
check_constraints $results final

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $results/final.v

# figures of the routed cluster, on extracted wires
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  puts [format "mean arrival %s: clk %.1f ps, clk_ctl %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival clk_ctl $corner]]
}
report_clock_skew -digits 1 > $results/final.skew.txt
report_clock_gates $results/final.gates.txt
report_checks -path_delay max -group_path_count 20 -format end > $results/final.ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/final.paths.txt
report_checks -path_delay min -group_path_count 5 > $results/final.hold.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $results/final.limits.txt
