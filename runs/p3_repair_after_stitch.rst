P3: repair after the scan stitch
================================

The scan stitch connects every flop's output to the next flop's scan input by location, and it ran after the
placement's last buffering, so P2 timed long unbuffered nets. P3 buffers again after the stitch and repairs setup on
the placed netlist.

The first try stopped in legalization::

    [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize

The legalizer counted the south strip's partial blockage, which holds the strip below 60% density for the buses, as
a full blockage, and the cells had only 7,716 um2 of rows left against their 7,817 um2. The blockage has done its
work once global placement has spread the cells, so it is now removed before the first legalization.

Setup repair then closed the placed design at 870 MHz. It resized 12,408 cells (7,576 of them to another Vt),
inserted 1,242 buffers, removed 1,679 and rebuilt 458 cones of logic. The SLVT share after it was 8% of the cells.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS 1149.4 ps
     - TNS 1149.4 ps
     - WNS 1111.1 ps
     - TNS 1111.1 ps
   * - P2
     - -187.6
     - -4,352
     - -224.8
     - -7,553
   * - P3
     - +16.3
     - 0
     - -14.8
     - -18.3

At 1111.1 ps two endpoints still fail: the miss buffer's reservation turn register (-14.8 ps) and the fill engine's
state register (-3.4 ps). Both are within 2% of the period, and the later stages repair again. The global-route
estimate has no overflow. Its tightest spot is 120% of what detailed routing can fill, at (85.5, 115.1) um over the
SRAM band, and 6.5% of the die is above 100%. The crossbar's demand over the SRAM band averages 46% of the free
horizontal tracks and reaches 212% in the worst 5 um bin (R11), which detailed routing has to show.
