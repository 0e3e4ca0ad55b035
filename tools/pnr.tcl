# Layout commands of the place-and-route tool

# Hold nets to a range of routing layers in global and detailed routing
proc hold_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Count opens, dead ends and rings in the routed wires
proc wiring_faults {} {
  check_wiring
}

# Price the clock period in cell area for setup repair: percent of area that one percent of period is worth
proc price_period {ratio} {
  set_opt_config -area_per_period $ratio
}

# Extract the routed wires with the given rules and hand the result to the timer
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Repair hold only where an endpoint is below the margin. By default the repair also pads endpoints that meet
# the margin, against coupling and variation that no constraint of this block sets (RSZ-9495).
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
