S13: release run of four databases, the 3:2 derivative signed off
=================================================================

S13 is ``make signoff`` in a fresh clone of commit 9539db5 with an empty build folder (a link to an empty folder
under ``/var/cache``), eight layout threads, four for our checks and six sign-off jobs, now in three lanes: the
1 GHz bin's rounds, checks and sign-off in one; the 3:2 derivative's layout, hand-off views, our checks and its
sign-off run in another (``make level-signoff LEVEL=dsc_3x2``); our checks of the 870 MHz database, its sign-off run
and the 900 MHz bin in the third. It took 114 minutes, and make ended with exit status 0 (every own check passed and every failing twin failed).

A first start of S13 from the same commit was stopped after 34 minutes, because a process-kill command given for
another job matched the sign-off command's processes and ended three of its runs; that build was discarded and S13
started again from a fresh clone.

Rebuilds
--------

Commit 9539db5 runs the layout steps from ``flow/lib`` with each level's own files, after the moves of commits
841bfac and 133a46e. R15's final netlist and DEF had the checksums of S8 to S12: ``6_final.v`` sha256 118cb25d...,
``6_final.def`` 93e68017.... The 1 GHz bin's rounds gave E3's DEF (40c73c96...), E4's (f4ff19c9...) and E5's
(cdb4e4a3...). The derivative's final DEF was trial F6's (257e3767...), netlist sha256 7f4f72f6....

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsc_eco900 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_eco1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_3x2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 900 MHz configuration's frozen check stopped again with "frozen.start is the final layout itself" (the 'tool:'
row, tried again); our touched-cell check stood in and passed. The three 2:1 databases gave S12's sign-off figures
to the last digit (``runs/signoff.csv``, which S13 rewrote with the derivative's row added).

The derivative
--------------

.. list-table:: dsc_3x2 in S13 (sign-off command unless named otherwise)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, TT, FF (functional mode)
     - +75.5, +185.5, +240.5 ps
   * - Hold at SS, TT, FF (worse of the two modes)
     - +17.9, +11.4, +6.9 ps
   * - Flat timing, setup and hold (ours)
     - +75.8, +182.9, +239.4 ps and +19.2, +12.3, +8.4 ps
   * - ``core_clk`` skew and insertion at SS (ours)
     - 31.6 ps, 268.2 to 299.8 ps (``fab_clk`` 309.6 to 311.5 ps)
   * - Static IR drop, VDD and VSS
     - 1.88% (13.1 mV), 1.82% (12.7 mV), both at bank 3's tag SRAM
   * - Power in the workload at TT, of it SRAMs
     - 98.0, 87.0 mW
   * - Die area and aspect (goals)
     - 39,715.9 um2, 1.513
   * - Utilization
     - 50.8% over the core (our check), 52.3% over the rows (sign-off command)
   * - Cells
     - 38,167 synthesized, 48,636 routed, 11.4% SLVT
   * - Router violations, DRC, LVS
     - 0, pass, pass
   * - Mutants and coverage
     - 29 of 30 and 19 of 20, 100% lines and branches

Excerpt of the derivative's sign-off log (``build/dsc_3x2/signoff.log``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 291 s
   PASS  lvs          7 of 7 items passed, 414 s
   PASS  bench        15 of 15 items passed, 926 s
   PASS  slack        36 of 36 items passed, 1076 s
           note: paths that touch fakeram7_128x64, fakeram_256x128 are estimates: the timing views are typical only
   PASS  routing      6 of 6 items passed, 1473 s
   PASS  ir           2 of 2 items passed, 1714 s
   PASS  drc          3 of 3 items passed, 2590 s
   PASS  mutants      2 of 2 items passed, 2732 s
   PASS  clocks       16 of 16 items passed, 4596 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dsc_3x2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of its flat timing at SS (``build/dsc_3x2/flat_timing/func_slow.rpt``):

.. code-block:: text

   corner slow mode func setup_wns_ps 75.8 setup_tns_ps 0.0 hold_wns_ps 28.1 hold_tns_ps 0.0
   clock core_clk corner slow mode func sinks 9196 macros 12 insertion_min_ps 268.2 insertion_max_ps 299.8 skew_ps 31.6
   clock fab_clk corner slow mode func sinks 85 macros 0 insertion_min_ps 309.6 insertion_max_ps 311.5 skew_ps 1.9

The derivative's sign-off run took 4,602 seconds, most of it the exceptions check's functional timing audit (about
an hour at one thread while the other lanes ran). Its worst hold end at FF is a port input of port 1 in both modes;
the sign-off command's hold (+6.9 ps) lies 1.5 ps under our flat timing's.

Before S13, the same database (built in the working tree from commit f945f3e's scripts, the same DEF) had passed
our checks and every sign-off item up to mutants in a sign-off run that the same wrong kill command ended before its
exceptions, clocks, constrained, sdc and goals items; that run is not counted.
