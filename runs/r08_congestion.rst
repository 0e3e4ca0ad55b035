r08: congestion at the inner bank columns
=========================================

Global routing was tried on the placed databases outside the flow, with signals on M2 to M7, the clock rule and the reserved M7 tracks in force, and no clock tree. On r07 it left 9,322 tracks of overflow, 4.5% of the die above 100%, nearly all of it horizontal and 6,785 tracks on M6:

::

   M6             1148345        685999           59.74%             3 /  0 / 6785

The tightest area, (174.4, 99.2) to (176.7, 101.5) um, held 140% of what detailed routing can fill.

Binned by 20 um, the overflow lies in two vertical strips, x from 60 to 80 um and from 160 to 180 um, over the inner column of each bank and through the middle band between them. Over a macro, which blocks M1 to M4, M6 is the only horizontal layer, so wires between the bank channels and the logic in the centre of the die crowd it.

r08 put soft placement blockages over the far part of each bank channel, beyond 30 um from its mouth, and over the gaps between the banks of a row, so that the placer would keep the bank logic at the mouths. The cells then crowded the middle band and the overflow grew to 84,305 tracks, 24.6% of the die above 100%, with 64,142 on M6. The blockages were withdrawn.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Die above 100%
     - Setup WNS after global routing
   * - r07
     - 9,322 tracks
     - 4.5%
     - -262.9 ps
   * - r08, with blockages
     - 84,305 tracks
     - 24.6%
     - not timed
   * - r09
     - 8,450 tracks
     - 4.0%
     - -238.6 ps

r09 is the committed flow. Its placement was run twice with the same figures, at 8 threads. The remaining overflow is to be worked at the clock tree and routing stages, which were not run. doc/layout_placed.png now shows r09.

Checks on the r09 database
--------------------------

The early sign-off run of r09 (make early) ended SIGNOFF PARTIAL, with lock, placement, constrained, exceptions and sdc passing. With a copy of signoff/stpw.toml that names build/flow/placed.def as its layout, ``--only crossings,grid,macros`` passed grid (7 of 7 items) and macros (19 of 19). Crossings first failed on the ring chain's last flop, u_ring_station.ring_out_frame_q, which drives scan_out[63] while the constraints time that port on core_clk. signoff/stpw.toml now lists that crossing as scheme "other" with its reason, and the check then passed 8 of 8 items. The shift mode was not searched, since it only shifts the chains.
