F8 and F9: the derivative's spare-cell pool
===========================================

The 3:2 derivative ``dsc_3x2`` is laid out again with a pool of spare cells in its base layers, so that a later
functional change can be made in the metal and via layers only (specification, section on the metal-only revision).
This layout supersedes trial F6. F8 and F9 are the derivative's trials of the pool; they are not the 2:1 block's
placement runs F8 to P4 in the first table of :doc:`runs`.

Every trial ran the flow at 8 threads, from synthesis, in a build folder of its own. Timing is the flow's own, setup
at SS and hold at FF in functional mode (shift mode was never worse). Overflow counts the gcell edges over the
adjusted capacity on the first global route and after the step's repair, as in :doc:`f1_floorplan_3x2`.

.. list-table::
   :header-rows: 1

   * - Trial
     - Scripts and build folder
     - Change
     - Reached
   * - F8
     - the pool of 78b0f7a with one-row clusters (``SPARE_CLUSTER_ROWS`` not yet there), ``build/dsc_3x2_p1``
     - the pool: 63 clusters of 12 cells, each in one row, 5.35 um wide
     - GDS
   * - F9
     - 78b0f7a, ``build/dsc_3x2_p2``
     - the same clusters in two rows, 2.86 um wide (``SPARE_CLUSTER_ROWS`` 2)
     - GDS; taken, and built again in ``build/dsc_3x2`` with the same placed and final DEF

The pool
--------

``flow/dsc_3x2/spares.tcl``, which ``place.tcl`` sources after the return fences and before global placement, finds
the placeable area by query: the rows (the floorplan removed those under the hub's pins and inside the halos), less
each SRAM with its halo and any full placement blockage. Runs of row levels with the same span form zones: the south
strip, the four bank channels and the four spaces over data SRAM A (bank 2's with the bridge gap). Each zone takes the
fewest clusters on an n by m grid whose cells are at most 40 um in width plus height, so that no row site lies more
than ``SPARE_PITCH`` (20 um, the reach of a square 20 um grid) from a cluster's centre; the planning reach is 0.16 um
less (half a row and half a site) for the snap onto the rows. Each bank channel then takes one column of five. Each
cluster takes the nearest free span of its rows to its grid point, on the rows' sites and outside the return fences
and the taps, and its cells are created there, locked (FIXED in the DEF), every gate input on the cluster's tie net,
the outputs without a net, and ``set_dont_touch`` on every spare cell and tie net.

The pool's report on the taken layout (``build/dsc_3x2/reports/3_place_spares.rpt``)::

    spare pool: 63 clusters of 12 cells, 756 cells, 90.9 um2, each 2.86 um wide in 2 rows
    cells by type: INVx2_ASAP7_75t_L 63, BUFx4f_ASAP7_75t_L 63, NAND2x1_ASAP7_75t_L 63, NOR2x1_ASAP7_75t_L 63, AND2x2_ASAP7_75t_L 63, OR2x2_ASAP7_75t_L 63, AOI22x1_ASAP7_75t_L 63, OAI22x1_ASAP7_75t_L 63, TIELOx1_ASAP7_75t_L 63, XOR2x1_ASAP7_75t_L 63, NOR4xp75_ASAP7_75t_L 63, NAND4xp75_ASAP7_75t_L 63
    nearest cluster: 13.28 to 18.36 um apart (centres, Manhattan); moved 0.86 um at most from the grid
    reach: every row site within 19.82 um of a cluster's centre (sampled every 0.54 um), bound 20 um
    zone 0.54 to 244.62 by 4.86 to 52.11 um: 16 by 2 clusters, 15.3 by 23.6 um apart
    zone 19.28 to 37.21 by 52.11 to 140.40 um: 1 by 5 clusters, 17.9 by 17.7 um apart
    zone 79.87 to 97.79 by 52.11 to 140.40 um: 1 by 5 clusters, 17.9 by 17.7 um apart
    zone 147.31 to 165.24 by 52.11 to 140.40 um: 1 by 5 clusters, 17.9 by 17.7 um apart
    zone 207.90 to 225.83 by 52.11 to 140.40 um: 1 by 5 clusters, 17.9 by 17.7 um apart
    zone 118.58 to 165.24 by 140.40 to 161.73 um: 3 by 1 clusters, 15.6 by 21.3 um apart
    zone 58.00 to 97.79 by 140.40 to 161.73 um: 3 by 1 clusters, 13.3 by 21.3 um apart
    zone 186.03 to 225.83 by 140.40 to 161.73 um: 3 by 1 clusters, 13.3 by 21.3 um apart
    zone 0.54 to 37.21 by 140.40 to 161.73 um: 2 by 1 clusters, 18.3 by 21.3 um apart

All 12 masters are in the kit's LEF and Liberty as named (LVT), so none was replaced. The pool has 63 clusters and
756 cells where the plan estimated about 55 and 650: the rows add up to 21,339 um2 (the plan's 21,800 counted
area that the floorplan leaves without rows), and the bound is held per zone, so each zone's edges take a column
or row more than its area alone would. The channels need five clusters by 0.0005 um: four would put the farthest
site 20.0005 um from a centre. The strip's grid of 16 by 2 keeps the lowest clusters at 16.5 um, above the hub
edge's crowded band (4.9 to 15 um) where F6's overflowed edges lie.

The floorplan check (``flow/check_floorplan.tcl``) holds the pool on a level with ``SPARE_CELLS``: 63 clusters
(``SPARE_CLUSTERS``), each of one cell of every type and its tie cell, names ``spare_cNN_TYPE``, fixed, on a row's
sites, none in the kept-out rows, the fences, the halos or on a tap, no sequential type, every gate input on
``spare_cNN_tie`` and nothing else on it, every output open, dont_touch on cells and tie nets in a database (a DEF
does not carry it), and every row site within 20 um of a cluster's centre, sampled every 0.54 um along every row
(within 0.27 um of the exact maximum). The bound is measured to the centre, so each of a cluster's cells is within
about 21.4 um. Utilization is held to 52 +- 2 with and without the pool. On the 2:1 level the line reads
``SKIP spare pool: dsc has no spare pool (SPARE_CELLS is not set for this level)``. Its failing twin
``tests/cases/move_spare.py`` moves ``spare_c00_nand4`` two rows under the lowest row::

    FAIL spare pool: spare_c00_nand4 stands in the rows kept out under the hub's pins (4.32 um); spare_c00_nand4 at (8.856, 4.32) is on no row's sites; the row site at (0.54, 25.52) um lies 22.36 um from the nearest cluster's centre, more than 20 um

Every repair kept the pool: the resizer left the tie nets as they were at each step (``RSZ-9918 63 constant
output(s), such as spare_c00_tielo/L, ... were left so``), and the final database of F8, F9 and the taken build
holds all 756 spare cells with dont_touch (check on ``6_final.odb``).

F8 and F9 against F6
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - F6 (``build/dsc_3x2_f6_s13``)
     - F8, one-row clusters
     - F9, two-row clusters (taken)
   * - Setup WNS after placement
     - -5.8 ps
     - +33.9 ps
     - +28.9 ps
   * - Die over 100% in the placement's congestion estimate
     - 3.6%
     - 3.8%
     - 4.3%
   * - Hub edge demand, horizontal, mean and worst
     - 4.9%, 15.6%
     - 4.8%, 14.6%
     - 5.2%, 15.4%
   * - Setup WNS after the clock tree
     - +20.3 ps
     - +44.6 ps
     - +26.5 ps
   * - Setup WNS, fast hold WNS after global route
     - +35.6, +8.9 ps
     - +33.3, +10.1 ps
     - +28.1, +10.0 ps
   * - Hold cells, tree step and global route
     - 1,028 and 138
     - 1,006 and 69
     - 976 and 141
   * - Overflow, first route and after repair
     - 4 and 3 edges, x = 108.3 um, 11.4 to 14.8 um up
     - 0 and 4 edges, x = 97.5 to 162.5 um, 4.6 to 14.3 um up
     - 0 and 5 edges, x = 87.2 to 140.8 um, 7.4 to 16.5 um up
   * - Setup WNS, fast hold WNS after routing (flow)
     - +71.9, +8.7 ps
     - +51.4, +0.7 ps
     - +50.0, +6.6 ps
   * - Setup WNS, fast hold WNS of the final database (flow)
     - +71.8, +8.7 ps
     - +51.3, +1.0 ps
     - +50.0, +6.8 ps
   * - Router violations, router rule markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - Utilization placed, with and without the pool (floorplan check)
     - 49.7%
     - 50.1%, 49.8%
     - 50.0%, 49.7%
   * - Utilization routed, with and without the pool (floorplan check)
     - 50.8%
     - 51.0%, 50.8%
     - 50.9%, 50.7%
   * - Standard cells of the final database, of them spares
     - 48,636, none
     - 48,778, 756
     - 48,730, 756

What got worse than F6, and why
-------------------------------

Setup after placement and after the tree is better than F6's, and at global route 2.3 ps (F8) and 7.5 ps (F9) worse;
the routed setup is 20 ps lower than F6's on both, still +50 ps. The first global route ends with no edge over the
adjusted capacity on both trials, where F6 left 4, but after the step's repair F8 leaves 4 and F9 5 edges against
F6's 3, one track over each with free tracks, all in the columns of the M5 straps' via stacks (x = 87.2, 97.5,
108.3, 130.0, 140.8 and 162.5 um), where F4 and F5 had theirs. No cluster stands below 16.5 um, the hub edge's demand
at placement is F6's (14.6 to 15.6% worst), and the edges come from the repair's own cells; the F trials showed that
one or two edges do not rank two runs, and no trial here was repeated.

Hold at FF after routing fell on F8 to +0.7 ps, from +10.1 ps at global route. The worst ends are port 1's lookup
inputs into its skid registers, the class that leads on F5 and F6 as well::

     152.4  152.4   clock network delay (propagated)
      17.4  171.1 v port_buffer_lkp1_req_13_11157/Y (BUFx2_ASAP7_75t_R)
      21.1  192.1 v hold16363/Y (HB1xp67_ASAP7_75t_R)
     176.0  176.0   clock network delay (propagated)
               0.7   slack (MET)

With the pool, global placement put port 1's 40 skid registers at a mean height of 48.5 um (F8) and 51.5 um (F9),
against 26.2 um on F6, while the other ports' skid registers moved by 11 um or less (mean place). Each input then
runs about 58 um from its port buffer at the hub edge to a delay cell beside the register. On global route estimates
that delay cell gave 28.3 ps and the path +11.3 ps; extracted after routing it gives 21.1 ps. No cluster stands
where F6 placed those registers (x 14 to 17 um, y 19 to 34 um) or where they went; the same move on both trials
shows that it follows from the clusters' grid rather than their shape, but how global placement gets there was not
traced. F9 kept +6.6 ps on the same class (``lkp1_req[13]`` into ``head_req[13]``, whose path has no delay cell),
2.1 ps under F6's +8.7 ps. We took F9 for its hold.

No fix within the pool's files was found: the loss is the global route step's estimate of long port nets against
extraction, which the flow's hold margin (10 ps, F7) does not cover, and the registers' height is global placement's.
Options not tried: a fence for each port's lookup input registers over its pins, like the return fences, or a larger
hold margin for the derivative (F7: +2.2 ps for 529 more cells on F5).

Taken layout and checks
-----------------------

``make gds LEVEL=dsc_3x2`` in ``build/dsc_3x2`` (F6's folder moved to ``build/dsc_3x2_f6_s13``) gave F9's placed and
final DEF byte for byte (final DEF sha256 aacdd843...), with ``make handoff`` and ``make design-file``
(``period_ns`` 1.1111). ``make own-checks LEVEL=dsc_3x2``:

- SLVT 10.9% of cells and its twin, the bump feed and its twin, the floorplan check (``PASS spare pool (63 clusters of
  12 types, 756 cells, every row site within 19.8 um of a cluster's centre, bound 20 um)``, ``PASS utilization (50.9%
  with the spare pool, 50.7% without)``, scan chains of 1,158 and 1,159 flops) and its three twins, the scan shift
  check (``SCAN CHECK PASS``) and its twin, the four-state reset check (``RESET CHECK PASS``) and its twin, and the
  flat timing twin passed.
- Flat timing failed, on its parasitics item alone, in all six sessions::

      FAIL parasitics func slow: unannotated drivers 694, in part 0, other than tie cells 693

  The 693 drivers are the open outputs of the pool's 693 gates, which have no net and so no parasitics, and the
  check excused only tie cells. Every other item passed: setup +47.0 ps at SS, hold +5.1 ps at FF and +23.0 ps at SS,
  core_clk skew 22.6 ps and insertion 280.0 ps at SS (fab_clk 2.1 and 302.0 ps). ``flow/lib/flat_timing.tcl`` now
  also excuses outputs that have no net, as the sign-off command's parasitics check holds only loaded nets. Run again
  on the same build, flat timing passed in every session with the same figures (``PASS parasitics func slow:
  unannotated drivers 694, in part 0, open outputs 693, other than tie cells and open outputs 0``). The check is not
  a layout step, so R15's database is untouched by the change. Run again on S13's build of R15, it passed with
  ``open outputs 0`` and R15's figures (setup +42.4 ps at SS, hold +10.4 ps at FF).

CI's lane on the taken scripts (``make ci LEVEL=dsc_3x2 BUILD=build/dsc_3x2_ci``, synthesis to placement with its
checks, in 6 minutes) passed: the floorplan check and its three twins, equivalence of the placed netlist with the
pool (``Verdict: EQUIVALENT (exit 0)``) and its swapped-gate twin, and the early sign-off check (``PASS placement 2 of 2
items passed ... by the 45402 of 45402 cells that lie on one``, lock, exceptions, constrained and sdc). On the 2:1
level's placement of R15 (``build/dsc``), ``make check-floorplan test-check-floorplan`` passed with the line ``SKIP
spare pool`` and failed both of its twins as before.

What failed or went unchecked
-----------------------------

- Hold at FF after routing is +6.8 ps by the flow and +5.1 ps by flat timing, against F6's +8.7 and +8.4 ps, on port
  1's lookup inputs; F6's sign-off figure was 1.8 ps under the flow's, so the sign-off margin may be about +5 ps. The
  sign-off command was not run. Setup after routing is +50.0 ps against +71.8 ps.
- After the global route step's repair, 5 gcell edges stay one track over the adjusted capacity (F6: 3), at the hub
  edge in the M5 straps' columns; the review's ask of none there stays open. Each trial ran once, at 8 threads.
- The cause of port 1's registers moving with the pool was not traced, and neither fix named above was tried.
- The pool has 63 clusters and 756 cells (1.6% of the cells, 90.9 um2), more than the plan's estimate of 55 and 650.
- ``tools/flow.mk`` builds the placement from ``place.tcl`` but does not list ``spares.tcl`` among its prerequisites,
  so an edit of ``spares.tcl`` alone does not rebuild an existing placement; each trial here ran in a fresh folder.
- This record is not in the records' list of ``runs.rst`` (its derivative table links it).

