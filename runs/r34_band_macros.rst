r34: macros out of the middle band
==================================

In r33 the global route after the clock tree overflowed by 4,748 tracks over the 25% reserve, 2,820 of them on M6. The congestion map put almost all of it in one strip, 8 um wide, along the east end of the store register files (x = 170 to 178 um) from y = 80 to 230 um, which runs across the middle band and into the mouths of banks 1 and 3. The nets in that strip were short ones between cells on both sides of it, so the strip was a cut that too many wires crossed, not a crowd of cells. The last register file stood at x = 177 to 186 um, inside the x range of the east channel mouths (178 to 204 um), and only M6 crosses a register file.

Probes of global routing on the placed design, without the clock tree, compared three floorplans on the r33 netlist:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow at placement
     - WNS at placement
   * - r33: window table in front of the west mouths, store files east of the centre
     - 7,256
     - -374.3 ps
   * - window table east of the west mouths, store files between it and the east mouths
     - 6,294
     - -253.2 ps
   * - window table in the north gap, store files in the band centred between the mouths
     - 6,001
     - -278.1 ps
   * - window table in the north gap, store files in the south gap (kept)
     - 1,062
     - -455.7 ps

Moving the window table alone moved the strip to its west edge, in front of the west mouths. Only a band with no macro but the tags cleared it. The kept floorplan has the worse placement slack, but its worst paths are the same ones as in r33, from the S2 line register to the data and tag macros through the shared write line, which the planned write register per bank removes.

The kept floorplan was then taken through the clock tree, hold repair and global routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - r33
     - r34
   * - Global-route overflow (M6)
     - 4,748 (2,820)
     - 1,252 (778)
   * - Setup WNS, TNS at SS after the tree
     - -160.6 ps, -475 ns
     - -137.1 ps, -443 ns
   * - Worst hold, SS and FF
     - 15.4 ps, 9.6 ps
     - 11.5 ps, 9.3 ps
   * - Hold delay cells, cells after repair
     - 18,316, 134,181
     - 16,268, 131,803
   * - SLVT share
     - 22.5%
     - 23.5%

The 1,252 tracks left lie at the pin edges of the two inner macro columns, most over the top of bank 3's west column and its first tag file, where only M6 is free. The nets there are bank 3's tag read data and store read data that cross the column to the band. A detailed route of the r33 design, with almost four times this overflow, ended with 8 violations after 9 rounds in 2.5 minutes at 4 threads, so detailed routing is not held back for this residue.
