# A layout stage that may take its routed design to a new netlist:
# apply_netlist FILE has the router change the design until every register,
# block and output port gets the signal of FILE, keeping the cells and wires
# that still serve. It returns the number of nets whose pins changed.
proc apply_netlist {netlist} {
  return [update_netlist $netlist]
}

source $::env(STAGE_SCRIPT)
