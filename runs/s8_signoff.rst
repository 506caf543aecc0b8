S6 to S9: sign-off of the frozen database and of the ECO
========================================================

Each run is ``make signoff`` in a fresh clone of main with an empty build folder (a link to an empty folder under
``/var/cache``), eight layout threads and six sign-off jobs, the two sign-off runs overlapping.

S6 (commit b3bf613) rebuilt layout R15 line for line, and then failed two things of our own. The floorplan check
stopped following scan chain 4 after 1,147 flops, at a ``CKINVDCx16`` that setup repair had put on the chain, while
the scan simulation shifted all 1,158 flops of that chain correctly. The check now looks through clock inverters as
well as buffers, inverters and delay cells. And the sign-off command refused to start, because the surviving
mutants had been listed in a second list of open items (``tb/pending``)::

    SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

S6 was stopped, and both fixes are in commit 143311e.

S8 (commit 143311e) passed every own check on the 870 MHz database, and the sign-off command signed it off::

    SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's sign-off failed its power check, and with it IR drop, because the workload still ran ``core_clk`` at the
870 MHz period::

    fail period/core_clk: the workload test=workload runs core_clk at 1.15 ns, and the mode func signs it off at
    1.1111 ns; pass the bench that period in power.workload

``signoff/dsc_eco900.toml`` now gives the workload ``+period_ns=1.1111``, which the bench takes before the design's
own period that the command appends (commit 29fe688). S8 was stopped during the ECO's sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - S5, layout R11
     - S8, layout R15
   * - Verdict of the 870 MHz configuration
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
   * - Setup at SS, TT, FF (functional mode)
     - +58.1, +182.4, +246.3 ps
     - +43.7, +174.0, +239.3 ps
   * - Hold at SS, TT, FF (worse of the two modes)
     - +25.0, +16.2, +8.4 ps
     - +27.8, +18.1, +10.2 ps
   * - core_clk skew at SS (our flat timing)
     - 45.9 ps, failed
     - 24.4 ps
   * - Insertion delay at SS, core_clk and fab_clk
     - 287.1 and 278.3 ps
     - 269.2 and 275.8 ps
   * - Routed standard cells
     - 53,543
     - 48,691
   * - Utilization of the core
     - 52.0%
     - 50.9%
   * - Static IR drop, VDD and VSS
     - 1.38% and 1.96%
     - 1.38% and 1.96%
   * - Power in the workload at TT, of it SRAMs
     - 96.9 and 86.1 mW
     - 96.8 and 86.1 mW
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - SLVT share
     - 9.5%
     - 9.6%
   * - Synthesized cells
     - 38,027
     - 38,153

Setup is lower at every corner and hold is higher. That misses the target of setup no worse than R11's, which
stands in ``signoff/pending``.

Rebuilds
--------

The 870 MHz database was built four times from the same RTL and layout scripts at eight threads: in the working
tree (R15) and in three fresh clones (S6, a build-only clone of commit 4678177, and S8). All four final netlists and
DEFs are the same:

.. code-block:: text

   118cb25d231b48a5eae8f9df54e97de01fd3ba765ac1b2a7af304a77e17b63ec  6_final.v
   93e680177aabc2ec81a9bffbe81ac093864f76ba6c1d44a741593d5972d66eef  6_final.def

The build-only clone took 7 min 49 s from synthesis to the final database.

S9, the release run
-------------------

S9 (commit 29fe688) is the release run. It rebuilt R15 with the same checksums as above, passed every own check on
both databases, and ran the ECO, whose two rounds needed no change, so the ECO's DEF is the frozen one. The sign-off
command gave::

    SIGNOFF OPEN dsc_eco900 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The open item is the frozen check on an ECO database equal to its start, listed with a 'tool:' reason. The ECO's
sign-off at 1.1111 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz database, S9
   * - Setup at SS, TT, FF (functional mode)
     - +27.5, +157.9, +223.2 ps
   * - Hold at SS, TT, FF (worse of the two modes)
     - +27.8, +18.1, +10.2 ps
   * - Static IR drop, VDD and VSS
     - 1.40% and 1.99%
   * - Power in the workload at TT, of it SRAMs
     - 98.1 and 87.1 mW
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
   * - Router violations, DRC, LVS
     - 0, pass, pass

The 870 MHz configuration ended as in S8, and ``make signoff`` exited 0 after 72 minutes::

    SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both sign-off runs renewed their figures in ``runs/signoff.csv`` (``--record``).

After S9, two of our own checks were simplified (commits 567554b and 240b296): the floorplan check follows scan
chains through any cell with one input and one output, and the ECO's equivalence check calls the flow's own target
with the ECO netlist. On R15 the floorplan check passes with 8 chains of 1,158 to 1,159 flops, and still fails on
the flipped SRAM. The ECO netlist of S9 is proved equal to the RTL in 22 s, and a netlist with one gate swapped ends
as not equivalent.
