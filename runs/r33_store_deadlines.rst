r33: the flow on the store-deadline RTL
=======================================

r33 is the whole of ``make ci`` on commit 219ce0c, the RTL in which each store entry closes on its own deadline. The sign-off command's lock, design, bench and coverage checks passed, and mutants stayed open at 25 of 30 caught (the bar is 26). The flow then ran from synthesis through the clock tree and global routing, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - r30 (ffcdafb)
     - r33 (219ce0c)
   * - Synthesis estimate
     - met, 0 ps spare
     - missed by 44 ps
   * - Synthesized cells
     - 90,049
     - 91,658
   * - Setup WNS, TNS at SS after the tree
     - -94.7 ps, -184 ns
     - -160.6 ps, -475 ns
   * - Worst hold, SS and FF
     - 11.7 ps, 9.6 ps
     - 15.4 ps, 9.6 ps
   * - Global-route overflow
     - 5,033
     - 4,748
   * - Cells after hold repair
     - 129,525
     - 134,181
   * - Core clock skew, insertion at SS
     - 21.3 ps, 297.4 ps
     - 21.8 ps, 300.3 ps

The deadline fix made the store run pass, but it cost timing. The worst paths now run from the request pipeline's S2 line register to the write data pins of the data macros, 28 to 33 cells deep, through the one write line that every bank shares:

::

   -160.6  depth 28  u_req_pipe.s2_line_q[10] -> gen_bank[2].u_bank.gen_group[0].u_data_pair1_hi.u_macro/wd_in[43]
   -159.7  depth 31  u_req_pipe.s2_line_q[12] -> gen_bank[3].u_bank.gen_group[0].u_data_pair0_hi.u_macro/wd_in[110]

The fix is in the RTL: a write-line register in each bank at its channel mouth, where the plan already puts the bank's fill register, so that the macro inputs come straight from flops. This was not done in this run. The equivalence check proved the global-routed netlist equal to the RTL. Detailed routing was not started, because overflow and setup are both still open.
