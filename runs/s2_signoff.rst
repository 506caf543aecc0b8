S2: whole sign-off with the bench and lists fixed
=================================================

S2 ran the whole sign-off command again on layout R7, from commit 85cf8e0's sources with the bench no longer judging
``scan_out``, the crossings listed and ``ahb_htrans[0]`` allowed. It took 56 minutes with six cores and wrote the
first row of ``runs/signoff.csv`` (``--record``). The verdict was ``SIGNOFF FAIL``: 27 checks passed and only the
static IR drop failed::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    PASS  coverage     4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.3793 % (at most 3), 23.7 mV at u_bank2.u_tag.u_macro (186.722, 133.92)
          fail drop/VSS: 4.0297 % (at most 3), 28.2 mV at u_bank3.u_tag.u_macro (257.732, 133.536)
    SIGNOFF FAIL dsc (not signed off): 27 passed; failed: ir

Both worst points are tag SRAMs at the top of their bank channels, against the north edge. The bumps are fed over
their 16 um pads on a 50 um pitch for each rail, VDD at 25, 75 and 125 um from the south edge and VSS at 50 and
100 um. On the trial outline, 144.7 um tall, no VSS bump lies within 45 um of the north edge, so the macro band's
current reaches the VSS bumps through the M8 and M9 mesh alone. That is R8's case. The two rows stand in
``signoff/pending`` until the mesh over the macro band is widened or the feed is moved, together with the outline
from 52% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
   * - Setup slack, func, SS / TT / FF
     - +53.1 / +186.1 / +247.6 ps
   * - Hold slack, worst (func and shift, FF)
     - +4.5 ps
   * - Clock latency, skew, port skew, clock slew
     - 297 ps, 39 ps, 25 ps, 33 ps
   * - Power in the workload at TT
     - 96.9 mW, of which 86.1 mW in the SRAMs
   * - Static IR drop, VDD / VSS
     - 3.38% / 4.03% (limit 3%)
   * - Placed cells, cell area, utilization
     - 51,706, 7,542 um2, 49.0%
   * - Mutants caught
     - 28 of 30 in the general draw, 19 of 20 in control logic
