# Timing commands of the place-and-route tool for the hand-off models

# Time the inputs of a gate that share one net one by one, as OpenSTA and sign-off do. By default the tool times
# them as switching together, which moves such a gate's late and early delays apart by up to 13 ps at SS.
proc time_tied_inputs_apart {} {
  set_joint_inputs 0
}
