S14: release run of five databases, the spare pool and the first metal-only revision signed off
===============================================================================================

S14 is ``make signoff`` in a fresh clone of commit 2e64ebe with an empty build folder (a link to an empty folder under
``/var/cache``), eight layout threads, four for our checks and six sign-off jobs, in three lanes as in
:doc:`s13_signoff`. The derivative's lane now builds the base with its spare pool, signs it off, and beside that
builds the metal-only revision on a copy of the base's final database (``make metal-eco-signoff``): the patched
RTL's synthesis, the stage's own checks with their twins, the patch proof with its twin, and the sign-off run under
``signoff/dsc_3x2_metal_eco.toml``. It took 123 minutes (7,386 s), and make ended with exit status 0, so every own
check passed and every failing twin failed.

A first start of S14 from commit b7155d6 was lost with its machine before it ended. Its build did not survive, and
S14 started again from a fresh clone of 2e64ebe, which adds only the picture target and its optional marks.

Rebuilds
--------

R15's final netlist and DEF had the checksums of S8 to S13: ``6_final.v`` sha256 118cb25d..., ``6_final.def``
93e68017.... The 1 GHz bin's rounds gave E3's DEF (40c73c96...), E4's (f4ff19c9...) and E5's (cdb4e4a3...). The
derivative's final DEF was trial F9's (aacdd843...; netlist d7941d19...), and the revision's final DEF was
6023e996... (netlist 99dff44e...).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsc_eco900 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_eco1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_3x2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_3x2_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 900 MHz configuration's frozen check stopped again with "frozen.start is the final layout itself" (the 'tool:'
row, tried again with version 1.6d); our touched-cell check stood in and passed. The three 2:1 databases gave S13's
sign-off figures to the last digit; ``runs/signoff.csv``, which S14 rewrote, changes only in the derivative's row and
the revision's new one.

The revision's frozen check, against the base's final database::

    base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0
    layer/V6, layer/M7, layer/V7, layer/M8, layer/V8, layer/M9: 0 changes each
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 200

Its equivalence checks proved 1,132 of 1,132 outputs and 9,268 of 9,268 registers' next states, clocks and resets of
the final netlist equal to the patched RTL's synthesized netlist, and the RTL check that netlist equal to the patched
RTL. Our patch proof gave exit 0 and its twin exit 1.

The derivative and its revision
-------------------------------

.. list-table:: dsc_3x2 and dsc_3x2_metal_eco in S14 (sign-off command unless named otherwise)
   :header-rows: 1

   * - Figure
     - ``dsc_3x2`` (F9)
     - ``dsc_3x2_metal_eco`` (E6)
   * - Setup at SS, TT, FF (functional mode)
     - +53.0, +167.6, +227.4 ps
     - +40.7, +168.6, +228.3 ps
   * - Hold at SS, TT, FF (worse of the two modes)
     - +21.9, +13.4, +4.5 ps
     - +22.2, +14.5, +5.4 ps
   * - Flat timing, setup and hold (ours)
     - +47.0, +164.3, +225.2 ps and +19.1, +14.1, +5.1 ps
     - +23.5, +163.8, +226.0 ps and +19.3, +14.0, +5.9 ps
   * - ``core_clk`` skew and insertion at SS (ours)
     - 22.6 ps, 257.4 to 280.0 ps (``fab_clk`` 299.9 to 302.0 ps)
     - the same
   * - Static IR drop, VDD and VSS
     - 1.88% (13.1 mV), 1.82% (12.7 mV), both at bank 3's tag SRAM
     - the same
   * - Power in the workload at TT, of it SRAMs
     - 98.02, 87.07 mW
     - 98.05, 87.08 mW
   * - Die area and aspect (goals)
     - 39,715.9 um2, 1.513
     - the same
   * - Utilization, our check with and without the pool
     - 50.9%, 50.7%
     - 52.4%, 52.2% (core from the DEF's rows)
   * - Spare pool
     - 63 clusters, 756 cells, none in use
     - 50 in use
   * - SLVT share (ours)
     - 10.9%
     - 10.9%
   * - Bench, mutants, coverage
     - 15 of 15, 29 of 30 and 19 of 20, 785 of 785 lines and 289 of 289 branches
     - 16 of 16, 29 of 30 and 19 of 20, 785 of 785 lines and 289 of 289 branches

The worst hold ends of both are ``lkp1_req[13]`` into port 1's ``head_req[13]`` at TT and FF. The base's hold at FF
(+4.5 ps) is the least of the five databases: the pool pushed port 1's skid registers about 23 um up from their pins
(:doc:`f8_spare_pool`).

Log lines
---------

From ``build/signoff_dsc_3x2_metal_eco.log``::

    PASS layer check: kept layers unchanged: V6 M7 V7 M8 V8 M9
    PASS spare pool (63 clusters of 12 types, 756 cells, 50 in use, every row site within 19.8 um of a cluster's centre, bound 20 um)
    the layer check fails on a moved M7 segment, as expected
    the wiring check fails on a net without wiring, as expected
    PASS limits: no pin over a slew, load or fanout limit
    PASS  frozen       12 of 12 items passed
    SIGNOFF PASS dsc_3x2_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Port arcs
---------

``make handoff-arcs`` on the base and on the revision, after the run, on S14's hand-off views (slow model against flat
timing at 1111.1 ps, ps)::

    arc                                  base model  base flat  revision model  revision flat
    lkp0_valid setup rise                      50.0       49.5            50.4           49.8
    lkp1_req[39] hold fall                    173.6      173.6           173.0          173.0
    fill_data[0] setup fall                   -85.0      -85.0           -85.0          -85.0
    fill_valid hold fall                      136.6      136.6           136.7          136.7
    ret0_valid clock_to_out_max               390.6      399.3 (rise)    479.7          491.4 (fall)
    miss_valid clock_to_out_min fall          396.8      402.4           396.8          402.5

``ret0_valid``'s register now also drives a spare of ``idle`` over a long wire, so its clock to output grew by about
90 ps. The output keeps its share at 1111.1 ps (output setup at SS +204.5 ps on the worst output, ``miss_req[21]``).

What went unchecked
-------------------

The turn probe was not rerun on the patched RTL. In the revision's lane the four-state reset check simulates the
frozen RTL that the project's design file names, not the patched copy.
