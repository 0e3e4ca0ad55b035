r04: scan_en across the clock domains
=====================================

The first placement (r03) read a worst setup slack of -427.7 ps, on scan_en into the scan enables of the ring station's flops:

::

   -427.8  depth 10  scan_en -> u_ring_station.frame_data_q[45]$_DFFE_PP_/SE

scan_en had an input delay against core_clk only, so the timer took its arrival to the ring_clk flops as a crossing between the two asynchronous clocks and picked the closest pair of edges. The functional constraints now give scan_en a second delay, against ring_clk at a fifth of its period, and a core_clk arrival is not timed at ring_clk flops, nor the reverse. Timed with the new constraints, the same database read -257.8 ps (r04), on logic paths inside the design.

Stitching the chains in r06 gave the same fault on the ring chain's ports (scan_out[63] at -483.3 ps). All scan ports, in both modes, now carry a delay against each clock, with the same two exceptions through them.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack
     - Worst endpoint
   * - r03
     - -427.7 ps
     - u_ring_station.frame_data_q[45]/SE
   * - r04
     - -257.8 ps
     - gen_bank[1] data macro ce_in
   * - r06
     - -483.3 ps
     - scan_out[63]
   * - r07
     - -181.5 ps
     - gen_bank[2] data macro addr_in[0]
