source $::env(FLOW_DIR)/libraries.tcl
source flow/common/checks.tcl
set results $::env(RESULTS_DIR)
read_db $results/4_gplace.odb
read_sdc $::env(CLUSTER_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# A buffer at every port but the clocks, so that each pin has one known
# load and drive.
buffer_ports

# Setup repair rebuilds cones of logic, and once took the buffer of a port
# into a gate, so the port buffers are kept as placed.
set block [ord::get_db_block]
set kept 0
foreach port [$block getBTerms] {
  if {[string match clk* [$port getName]] || [$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL"} {
    continue
  }
  foreach term [[$port getNet] getITerms] {
    if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
      [$term getInst] setDoNotTouch 1
      incr kept
    }
  }
}
puts "detail_place: $kept port buffers kept"

# Slew, load and fanout first, then setup on estimated wires. The scan
# enable and the test mode are held by case analysis, so their trees are
# asked for. A fifth of each limit is kept in hand for the routes, since
# design repair is not run on them.
repair_design -case_ports -slew_margin 20 -cap_margin 20
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose

check_macros
check_supplies $results 5_dplace
check_constraints $results 5_dplace

write_db $results/5_dplace.odb
write_def $results/5_dplace.def

# figures of the stage, on estimated wires and ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $results/5_dplace.ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/5_dplace.paths.txt
report_checks -path_delay min -group_path_count 5 > $results/5_dplace.hold.txt

# congestion of a trial global route over the spine, which is not kept
global_route -allow_congestion -verbose -congestion_report_file $results/5_dplace.congestion.rpt
