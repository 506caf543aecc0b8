S11: release run of three databases, with the 1 GHz logic ECO
============================================================

S11 is ``make signoff`` in a fresh clone of commit 7049d1c with an empty build folder (a link to an empty folder
under ``/var/cache``), eight layout threads, four for our checks and six sign-off jobs, in the two lanes of S10:
the 1 GHz bin's rounds, checks and sign-off in one; our checks of the 870 MHz database, its sign-off run and the
900 MHz bin in the other. It took 117 minutes, and make ended with exit status 2 (the target's own status 1),
because our flat timing check fails setup on the 1 GHz database by 0.3 ps, as listed.

Rebuilds
--------

R15's final netlist and DEF had the checksums of S8 to S10: ``6_final.v`` sha256 118cb25d..., ``6_final.def``
93e68017.... The 1 GHz bin's rounds 1 to 5 gave E3's round figures and DEF (40c73c96...), and rounds 6 to 10
those of E4 and its final DEF (f4ff19c9...).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsc_eco900 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsc_eco1000 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

The 900 MHz configuration's frozen check stopped again with "frozen.start is the final layout itself" (the 'tool:'
row, tried again as the machine's notes ask). The 1 GHz configuration's open item::

   OPEN  slack        35 of 36 items passed, 676 s
           fail setup/func/SS: -0.001791 ns (at least 0), ntc_done_draw[1] to u_epoch.count_q[96]$_SDFFE_PP0P_/D; 21 of 20112 endpoints miss, by 0.01153 ns in all

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 870 MHz (R15)
     - 900 MHz (E1)
     - 1 GHz (E4)
   * - Setup at SS, TT, FF (functional mode)
     - +43.7, +174.0, +239.3 ps
     - +27.5, +157.9, +223.2 ps
     - -1.8, +121.7, +183.8 ps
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
     - 737 added, 568 removed, 300 resized, 145 moved

Own checks
----------

On the 870 and 900 MHz databases every own check passed and every failing twin failed, as in S10. On the 1 GHz
database: SLVT 10.1% of 48,860 cells; bump feed equal to the committed one; floorplan check passed (8 chains of
1,158 to 1,159 flops); scan shift and four-state reset passed; the touched-cell check passed (the 1,609 changed
cells are the 1,611 listed ones, but for two scan-enable buffers that round 7 resized and round 9 resized back) and
its twin failed on a moved cell; the patched ``dsc_epoch`` was proved equal to the frozen one and the copy with an
inverted select differed (exit 1); rounds 1 to 5 were proved equal to the frozen RTL, rounds 6 to 10 to the patched
RTL, and the final netlist to the frozen RTL as well (twelve proofs, exit 0). Flat timing failed setup at SS, as
listed: -0.3 ps, TNS -0.5 ps. Its hold (+29.5, +18.4, +10.4 ps at SS, TT, FF), skew (24.4, 20.7 and 27.3 ps) and
insertion delay (269.3 and 275.6 ps at SS) passed.

After the run, on S11's build of the 1 GHz database, ``make eco-handoff-arcs ECO_BIN=1000`` gave the six port arcs
of S10 to 0.1 ps: the SS model differs from flat timing by +3.8, 0.0, 0.0, 0.0, -3.3 and -7.1 ps.
