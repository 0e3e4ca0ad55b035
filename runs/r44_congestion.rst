r44: global-route overflow at the inner data columns, three attempts
====================================================================

The global_route_overflow row of signoff/pending read 5,173 tracks over the 25% routing reserve in r38 and r39, 4,172 of them on M6. Detailed routing has ended with 0 violations in every run since, so no edge is short of real tracks, but the row is open until global routing fits its reserve. The picture (runs/r44_congestion.png, drawn by scripts/floorplan_picture.py from the global route's congestion report over the floorplan of r42) shows where it lies: a strip about 6 um wide along the pin edges of the inner data columns, x 61 to 67 um on banks 0 and 2 and x 176 to 180 um on banks 1 and 3, nearly all horizontal.

.. image:: r44_congestion.png
   :width: 900

Overflow of r42 by 20 um bin, in tracks, labelled by the lower left corner in um:

::

        y\x     0    20    40    60    80   100   120   140   160   180   200   220   240
         260     .     .     .    28     .     .     .     5     8     .     .     .     .
         240     .     .     .    96     .     .     1     1    34     .     .     .     .
         220     .     .     .    99     .     5     .     2    68     .     .     .     .
         200     .     .     .    93     .    69    41     .    77     .     .     .     .
         180     .     .     .    73     .    33    25     .    11     7     .     .     .
         120     .     .     .   168     .     .     .     .    10    48     .     .     .
         100     .     .     6   218     .     1     2     1   193    47     2     .     .
          80     .     .     .   302     6    21     2     2   332     4     4     .     .
          60     .     .     .   226    16     9     2     .   244    20     .     .     .
          40     .     .     .   262     8     6     1     .   134     1     .     .     .
          20     .     .     .   274    11     .     .     .    54     .     .     .     .
           0     .     .     .   354    13     .     .     .     .     .     .     .     .
    3420 gcells overflow by 3805 tracks, 3724 horizontal and 81 vertical
    overflow by gcell owner: over bank2 data macro 1260, over bank3 data macro 676, no cells 533, over bank0 data macro 248, ...

Of the 3,805 tracks, 2,310 lie over the data macros themselves and 533 in gcells without cells, the macro halo. Over a macro, which blocks M1 to M4, M6 is the only horizontal layer, so the wires that leave the pins of an inner column eastward, toward the logic in the middle of the die, all climb to M6 at the pin edge.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup after the tree, SS
     - Kept
   * - r39
     - none
     - 5,173 tracks
     - -27.0 ps
     -
   * - r42
     - Hold structure (scan chains restitched by clock leaf, 11,000 fewer delay cells) and the clock gates split beside their registers (r40, r42)
     - 3,805 tracks
     - +4.7 ps
     - yes
   * - r44a
     - Each bank's read and write line registers (1,024 a bank) held in an inclusive region over its channel and 20 um of its mouth, so that their wires to the pins stay in the channel and their wires to the logic leave through the mouth
     - 219,664 tracks, 40.8% of the die above 100%
     - not timed
     - no
   * - r44b
     - Each bank write register, and the inverters behind it, moved after global placement to the middle of the macro pins that it drives, so that only its input crosses toward the logic
     - 4,873 tracks
     - -20.3 ps
     - no

In r44a the placer treated the regions as fences, emptied the channels of every other cell and crowded the middle band, which is what the soft blockages of r08 did too. In r44b the write registers' inputs, 512 a bank from the fill and store data in the middle of the die, crossed the inner columns in their place, and their longer paths cost 20 ps of setup. The read registers already sat in the channels in r42 (bank 0: median x 56.8 um, inside the channel from 37.3 to 59.3 um). The row therefore stays in signoff/pending with the r42 figure and this cause: horizontal wires between the inner columns' pins and the logic in the middle of the die, which only M6 carries over the macros. The figures come from the flow's global-route logs (5_1_grt.log, final congestion report) and its report after the tree (make report-cts). The reserve was not lowered.
