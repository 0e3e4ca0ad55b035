# Layout commands of the place-and-route tool for the ECO

# An attempt that can be taken back, with its placement and wiring
proc open_attempt {} {
  begin_trial
}

proc keep_attempt {} {
  end_trial -keep
}

proc undo_attempt {} {
  end_trial -undo
}
