S15: sign-off of the 256-bit derivative's layout W6
===================================================

S15 is ``signoff run signoff/dsc_w256.toml -j 6`` on the database of trial W6 (:doc:`w1_w256_floorplan`), built in
``build/dsc_w256`` by the flow of commit 56e1d47 at eight threads, with the patched copy of commit 281e423 and its
synthesized netlist. Our own checks of ``make own-checks LEVEL=dsc_w256`` and the pin comparison ran on the same
database. The final DEF had sha256 cfdee7fc... and the netlist a60c116e....

.. code-block:: text

   SIGNOFF PASS dsc_w256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The design, bench, coverage and mutants checks gave the figures of the copy's partial runs (verification page):
4,000 lookups per 1,000 cycles, a longest hit of 6 cycles, 785 of 785 lines and 289 of 289 branches, 29 of 30 and 19
of 20 mutants with the released survivors 26 and 99, and mutant 17 set aside by the command's rule for RAM pins. The
equivalence checks proved the final netlist equal to the patched copy's synthesized netlist, and that netlist equal
to the patched RTL. LVS traced the GDS's metal to the cells' pins with the SRAMs as their LEF pins, as on ``dsc``.

.. list-table:: Figures of S15
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS, worse mode
     - +54.1 ps
     - +171.1 ps
     - +228.9 ps
   * - Hold WNS, worse mode
     - +22.4 ps (shift)
     - +13.8 ps (shift)
     - +9.5 ps (both modes)
   * - core_clk mean arrival
     - 267.2 ps
     - 195.6 ps
     - 155.5 ps

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - S15
   * - Static IR drop, VDD / VSS
     - 1.24% / 1.88% (13.2 mV worst)
   * - Power in the workload at TT, of it SRAMs
     - 87.6 / 76.5 mW
   * - Clock skew, port skew, clock slew (the command's)
     - 32.5 ps, 13.5 ps, 34.7 ps
   * - Cells placed, utilization (the command's)
     - 51,032, 51.2%
   * - Router violations, DRC markers judged
     - 0, 0 (73,703 markers in 14 rules that stock blocks break too)
   * - Die
     - 282.852 by 140.4 um, 39,712.4 um2

Our checks on W6, all passed with their twins failing:

.. code-block:: text

   SLVT 10.0% of cells (target under 20%, cap 35%)
   PASS utilization (51.1% with the spare pool, 50.8% without)
   PASS macro placement (8 SRAMs, single channels)
   PASS spare pool (71 clusters of 12 types, 852 cells, 0 in use, every row site within 19.4 um of a cluster's centre, bound 20 um)
   PASS scan chains (8 chains of 1158 to 1159 flops)
   SCAN CHECK PASS, RESET CHECK PASS
   clock core_clk corner slow mode func sinks 9192 macros 8 insertion_min_ps 257.1 insertion_max_ps 281.7 skew_ps 24.6
   flat timing passed in every session
   1652 pins against 1652: 0 missing, 0 extra, 0 differ
   PIN CHECK PASS

The pin comparison of S15 read the committed table of R15's pins, which came from R15's floorplan DEF of this
session's rebuild of ``dsc``. The comparison with R15's final DEF runs in the release run.

Not checked, or weak
--------------------

- The sign-off run used the layout's own build, not a clean start, and W6's placement was made before 56e1d47
  changed the clock and hold settings, which act from the tree step on. The release run rebuilds it from clean.
- ``ret0_valid``'s clock to output is 582.9 ps in flat timing against R15's 389.8 ps, and the slow model reads it
  38.5 ps early (integration notes). It meets the port budget.
- Before S15, a dry run of ``make -n level-signoff LEVEL=dsc_w256`` started the sign-off command on the same
  database, because make runs a recipe line that calls make even with ``-n``. It ended in ``SIGNOFF PASS`` with the
  same figures, and the rows that it recorded in ``runs/signoff.csv`` were not kept.
