S10: release run of three databases
===================================

S10 is ``make signoff`` in a fresh clone of commit d74d0b8 with an empty build folder (a link to an empty folder
under ``/var/cache``), eight layout threads, four for our checks and six sign-off jobs. Two lanes ran side by side:
the 1 GHz bin's rounds, checks and sign-off in one; our checks of the 870 MHz database, its sign-off run and the
900 MHz bin in the other. It took 131 minutes, most of it in that second lane, and make ended with exit status 2
(the target's own status 1), because our flat timing check fails setup on the 1 GHz database, as listed.

Rebuilds
--------

R15's final netlist and DEF had the checksums of S8 and S9: ``6_final.v`` sha256 118cb25d..., ``6_final.def``
93e68017.... The 1 GHz bin's five rounds gave the round figures of E3 exactly, and its final DEF the checksum of E3's
build in the working tree (sha256 40c73c96...).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsc_eco900 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsc_eco1000 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

The 1 GHz configuration's open item::

   OPEN  slack        35 of 36 items passed, 959 s
           fail setup/func/SS: -0.022381 ns (at least 0), ntc_done_draw[1] to u_epoch.count_q[57]$_SDFFE_PP0P_/D; 46 of 20112 endpoints miss, by 0.3999 ns in all

and its frozen check, which judges the 296 changed cells against the ECO's rules::

   PASS  frozen       9 of 9 items passed, 327 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 870 MHz (R15)
     - 900 MHz (E1)
     - 1 GHz (E3)
   * - Setup at SS, TT, FF (functional mode)
     - +43.7, +174.0, +239.3 ps
     - +27.5, +157.9, +223.2 ps
     - -22.4, +112.0, +177.0 ps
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
     - 29 of 30, 19 of 20
   * - Utilization
     - 50.9%
     - 50.9%
     - 51.0%
   * - Cells changed from R15 (sign-off's count)
     - --
     - 0
     - 296 resized, 135 of them also moved

Own checks
----------

On the 870 and 900 MHz databases every own check passed and every failing twin failed, as in S9. On the 1 GHz
database: SLVT 10.0% of cells; bump feed equal to the committed one; floorplan check passed (8 chains of 1,158 to
1,159 flops); scan shift and four-state reset passed; touched-cell check passed (the 296 changed cells are the 296
listed ones) and its twin failed on a moved cell; each of the five rounds' netlists proved equivalent to the RTL
(exit 0). Flat timing failed setup at SS, as listed: -25.0 ps, TNS -514.2 ps, 45 ends, all of them port paths into
``u_epoch.count_q``. Its hold (+29.5, +18.4, +10.4 ps at SS, TT, FF), skew (24.4 ps at SS) and insertion delay
(269.3 and 275.6 ps) passed.

After the run, on S10's build of the 1 GHz database: flat timing at SS meets 1111.1 ps with +21.6 ps and 1060 ps
with +0.2 ps, and misses 1052.6 ps by 2.9 ps at one end; the SS model's six port arcs differ from flat timing by
+3.8, 0.0, 0.0, 0.0, -3.3 and -7.1 ps (``make eco-handoff-arcs ECO_BIN=1000``).

After S10, commit ed6a463 merged the six flat timing sessions of ``make flat-timing`` and ``make eco-diagnose`` into
one make macro. Both targets were run again on S10's build with it: flat timing of R15 passed with the figures above,
and the diagnosis at 1000 ps wrote a report equal line for line to ``runs/d1_diagnose_1000.txt``.
