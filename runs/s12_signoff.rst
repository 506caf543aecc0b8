S12: release run of three databases, the 1 GHz bin signed off
=============================================================

S12 is ``make signoff`` in a fresh clone of commit 30cff00 with an empty build folder (a link to an empty folder
under ``/var/cache``), eight layout threads, four for our checks and six sign-off jobs, in the two lanes of S10 and
S11: the 1 GHz bin's rounds, checks and sign-off in one; our checks of the 870 MHz database, its sign-off run and the
900 MHz bin in the other. It took 114 minutes, and make ended with exit status 0: every
own check passed and every failing twin failed, the 870 MHz and 1 GHz databases signed off, and the 900 MHz one
stayed open only on its 'tool:' row.

Rebuilds
--------

Commit 30cff00 calls the router's own commands through ``tools/router_commands.tcl`` (commits 287f149 and
ebb695d), with the same arguments. R15's final netlist and DEF had the checksums of S8 to S11: ``6_final.v`` sha256
118cb25d..., ``6_final.def`` 93e68017.... The 1 GHz bin's rounds 1 to 5 gave E3's DEF (40c73c96...), rounds 6 to 10
E4's (f4ff19c9...), and round 11 the DEF of E5's build (cdb4e4a3...), with E5's round figures. The 900 MHz bin's
two rounds changed no cell.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsc_eco900 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_eco1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 900 MHz configuration's frozen check stopped again with "frozen.start is the final layout itself" (the 'tool:'
row, tried again with version 1.6d, as also on S11's build earlier in the session); our touched-cell check stood in
and passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 870 MHz (R15)
     - 900 MHz (E1)
     - 1 GHz (E5)
   * - Setup at SS, TT, FF (functional mode)
     - +43.7, +174.0, +239.3 ps
     - +27.5, +157.9, +223.2 ps
     - +7.8, +130.3, +190.3 ps
   * - Hold at SS, TT, FF (worse of the two modes)
     - +27.8, +18.1, +10.2 ps
     - +27.8, +18.1, +10.2 ps
     - +27.7, +18.1, +10.2 ps
   * - Static IR drop, VDD and VSS
     - 1.38% (9.66 mV), 1.96% (13.7 mV)
     - 1.40% (9.82 mV), 1.99% (13.9 mV)
     - 1.48% (10.4 mV), 2.09% (14.6 mV)
   * - Power in the workload at TT, of it SRAMs
     - 96.8, 86.1 mW
     - 98.1, 87.1 mW
     - 102.6, 90.4 mW
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (patched RTL)
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
     - 100%, 100% (patched RTL)
   * - Utilization
     - 50.9%
     - 50.9%
     - 51.0%
   * - Synthesized cells
     - 38,153
     - 38,153
     - 38,302 (patched RTL)
   * - Cells changed from R15 (sign-off's count)
     - --
     - 0
     - 737 added, 568 removed, 302 resized, 145 moved

The 1 GHz bin's worst setup end at SS is ``ntc_done_draw[0]`` into ``u_epoch.count_q[96]`` (+7.8 ps), through the
port buffer that stayed RVT. Against S11 only the 1 GHz database's setup changed (-1.8 to +7.8 ps at SS) and its
count of resized cells (300 to 302, the two port buffers); hold, IR drop, power, cells and the other two databases'
figures are S11's. ``runs/signoff.csv`` is S12's.

Own checks
----------

On the 870 and 900 MHz databases every own check passed and every failing twin failed, as in S11. On the 1 GHz
database: SLVT 10.1% of 48,860 cells; bump feed equal to the committed one; floorplan check passed (8 chains of
1,158 to 1,159 flops); scan shift and four-state reset passed; the touched-cell check passed (the 1,610 changed
cells are the 1,612 listed ones, but for the two scan-enable buffers that round 7 resized and round 9 resized back)
and its twin failed on a moved cell; the patched ``dsc_epoch`` was proved equal to the frozen one and the copy with
an inverted select differed (exit 1); rounds 1 to 5 were proved equal to the frozen RTL, rounds 6 to 11 to the
patched RTL, and the final netlist to the frozen RTL as well (twelve proofs, exit 0). Flat timing passed: setup
+5.2, +128.8 and +188.6 ps and hold +29.5, +18.4 and +10.4 ps at SS, TT and FF; ``core_clk`` skew 24.4, 20.7 and
27.3 ps; insertion delay 269.3 ps (``core_clk``) and 275.6 ps (``fab_clk``) at SS.

After the run, on S12's build: ``make eco-handoff-arcs ECO_BIN=1000`` gave the six port arcs of S10 and S11 to
0.1 ps (the SS model against flat timing: +3.8, 0.0, 0.0, 0.0, -3.3 and -7.1 ps); the same target with the notice
pins in ``HANDOFF_ARCS``, and ``make handoff-arcs`` likewise on R15, gave the notice setup arcs of the integration
notes; ``make notice-pin-caps`` gave the notice pins' input capacitance there. All equal E5's build's figures.
