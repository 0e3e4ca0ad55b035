r10 to r24: the write line across the inner bank columns
========================================================

The global-route overflow of r09 (8,450 tracks, 6,234 of them on M6) lay in two narrow strips at the pin edges of the inner macro columns, over the macros and in the middle band next to the south mouths. The congestion report names the nets that cross those strips. Most of them were the 512 nets of the write line, each of which drives the same write data pin on the eight data macros of one half line in all four banks:

::

   net12371: INVx4/Y@144.72,111.51 (rebuffer12371) fakeram7_64x256/wd_in[129]@203.054,2.16 (gen_bank[3]...pair1_hi)
             fakeram7_64x256/wd_in[129]@143.804,2.16 (gen_bank[3]...pair0_hi) fakeram7_64x256/wd_in[129]@2.052,2.16 ...

The pins of one bit stand at the same height in all four channels of a row, so the shortest tree of such a net runs straight across both inner columns at the height of the pins, where M6 is the only horizontal layer. The rest were nets between logic in a channel and logic in the gap between the banks of a row, which the placer had filled with unrelated cells.

The fix that stays is a repeater on the write line for each bank, placed at its channel mouth in the middle band (flow/channels.tcl). Every write line net now runs through the band to the four mouths and down each channel. The repeaters are fixed and kept from repair, so that no later step joins the nets again.

Experiments
-----------

All runs below place the netlist of r09 again, so that their figures compare. The overflow is the total of the router's final congestion table, with the platform's 25% reserve on every layer. Slack is at SS with ideal clocks after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - WNS
     - TNS
   * - r09
     - committed floorplan
     - 8,450
     - -329.3 ps
     - -1,663 ns
   * - r22
     - write line repeaters at the mouths
     - 5,320
     - -322.8 ps
     - -1,552 ns
   * - r23
     - the same repeaters free to move and resize
     - 8,145
     - -301.8 ps
     - -1,588 ns
   * - r24
     - r22 with both tags at the outer corner of each mouth
     - 5,621
     - -497.3 ps
     - -2,736 ns
   * - r13
     - no gap between the banks of a row (45 um channels, a blocked 11 um slot), tags at the outer corners, store register files in one row, bank registers fenced in their channels, repeaters
     - 3,769
     - not timed
     -
   * - r19
     - r13 placed again
     - 4,164
     - -395.8 ps
     - -2,738 ns
   * - r20
     - r19 without repeaters
     - 4,936
     - -494.9 ps
     - -3,065 ns
   * - r21
     - r19 with only the read line registers fenced
     - 6,569
     - -409.9 ps
     - -2,126 ns

The r09 row is that floorplan placed again on this netlist. Its overflow is the r09 figure, which was not measured again.

Free repeaters (r23) are pulled back to where the shortest trees want them and lose the gain. The wider channels of r13 to r21 lowered the overflow further, but they cost 70 to 170 ps of setup on the write line and macro address paths, and their overflow moved by 2,000 tracks between placements of the same floorplan. They were not kept. Moving the tags alone (r24) gained nothing and cost timing.

An M6 grid with only the straps under M8 freed 9% of M6 but left 1,001 M1 rail segments unconnected, and was withdrawn.

What is left
------------

r22 leaves 5,320 tracks of overflow, 3,292 of them on M6, at the pin edges of the inner columns and at the mouths of banks 1 and 3. No edge is short of real tracks, so the router ends without an error, but detailed routing was not tried. The write line and the macro address paths are also the worst setup paths (depth 29 to 34). A register for each bank at its channel mouth, which the plan places there as the bank's fill register, would end both the broadcast and the long path. That is an RTL change.
