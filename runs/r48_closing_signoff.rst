r48: closing run, make signoff with --record on a clean checkout
================================================================

The closing run built commit 5374cea from a clean clone, with build/ empty, at the flow's default of 8 threads: ``make signoff SIGNOFF_ARGS=--record``. The target ran every project check and built the views, then ``signoff run signoff/stpw.toml -j 4 --record`` on the same build. It took 112 minutes 48 seconds in all, and every part passed. The layout is that of r47c exactly: the same restitch, clock tree, overflow, slack and cell figures.

Sign-off
--------

::

    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  electrical   13 of 13 items passed, 1044 s
    PASS  slack        45 of 45 items passed, 1047 s
    PASS  ir           2 of 2 items passed, 2398 s
            drop/VDD: 2.1176 % (at most 3), 14.8 mV at u_store_buffer.gen_data[4].u_data.u_macro (120.636, 50.64)
            drop/VSS: 2.4276 % (at most 3), 17 mV at gen_bank[2].u_bank.gen_group[0].u_tag_ways01.u_macro (32.262, 106.464)
    PASS  drc          3 of 3 items passed, 3787 s
    PASS  mutants      2 of 2 items passed, 3975 s
    PASS  sdc          21 of 21 items passed, 6042 s
    figures: synth_cells=97692 die_area_um2=75369 cell_area_um2=19521 power_mw=314.9 setup_slack_ns=0.015892 hold_slack_ns=0.003012
    SIGNOFF PASS stpw: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: every check passed

runs/signoff.csv holds the recorded figures.
