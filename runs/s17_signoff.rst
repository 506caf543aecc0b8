S17: release run with the 256-bit derivative's layout W7
========================================================

S17 is ``make signoff`` in a fresh clone of commit f551e57 with an empty build folder (a link to an empty folder under
``/var/cache``), eight layout threads, four for our checks and six sign-off jobs, as in S16. The 256-bit derivative's
lane builds layout W7 (run record "A1 to A12") with the port bands, the kept output drivers and the port-arc ECO
step; after every lane the derivative's pins and, new, its port arcs are compared with R15's. It took 75 minutes
(4,524 s), and make ended with exit status 2: the arc table failed, as expected from trial A12, and the 2:1 block's
sign-off run failed one check that could not run (below). Release run S18 repeated it from commit 3d00fb3.

Rebuilds
--------

Every database that stands released kept its checksums: R15 ``6_final.v`` 118cb25d... and ``6_final.def``
93e68017...; the 1 GHz bin's rounds 5, 10 and 11 40c73c96..., f4ff19c9... and cdb4e4a3...; the 3:2 derivative F9
aacdd843... and its revision E6 6023e996.... The 256-bit derivative's final DEF and netlist (ee084e7d...,
78bb73bd...) are those of trial A12, whose arc table S17's repeats line for line.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL dsc (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsc_eco900 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_eco1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_3x2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_3x2_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_w256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 2:1 block's routing check did not run to its end: the kernel ended one of its router processes for want of
memory, and the command reported it as an error::

    ERROR routing      5 of 6 items passed, 653 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 57 STEP 2428 ;; ...
    Out of memory: Killed process 21337 (openroad.bin) total-vm:5803664kB, anon-rss:5415240kB, ...

The kernel's log dates the kill at 03:06:33, while S17's own lanes ran side by side: the sign-off runs of ``dsc``,
the 1 GHz bin, the 3:2 derivative and its revision, and the 256-bit derivative's layout steps, which now time six
scenes. A development build of ``dsc_w256`` in another folder had ended two minutes before. In S16 the same lanes
fitted in the machine's 47 GB. R15's database is the one that passed in S16 (same checksums), so this verdict is of
the run, not of the layout; it counts as a failure all the same.

The 900 MHz configuration's frozen check stopped again on its 'tool:' row, and our touched-cell check stood in.

The 256-bit derivative
----------------------

Sign-off command on W7: setup +36.7, +159.7 and +222.2 ps and hold +34.7, +20.2 and +12.4 ps at SS, TT and FF (the
worse mode); IR drop 1.24% VDD and 1.89% VSS; 88.1 mW in the workload, 76.5 mW of it in the SRAMs; clock skew 31.2 ps,
port skew 16.0 ps. Our checks on W7, all passed with their twins failing: flat timing setup +31.7 ps and hold
+34.3 ps at SS, hold +15.2 ps at FF, ``core_clk`` 236.8 to 267.5 ps at SS (30.8 ps of skew); SLVT 9.8% of 54,960
cells; utilization 51.8% with the pool and 51.5% without; port bands (11 fences, 2,109 cells, the farthest reaching
27.54 um in); scan shift, four-state reset, patch proof; pins 1,652 against 1,652 with 0 differing. The new twin
of the floorplan check failed on the port band moved off its pins, as it must.

The arc table failed, as trial A12 had::

    arcs worse by more than 20 ps: 679
    result FAIL

Because ``make signoff`` asked for the table and its twin in one make call, the twin did not run after the table
failed. Commit 62ffd50 calls each check and twin on its own, and S18 ran them all.
