F1 to F7: the 3:2 derivative's floorplan
========================================

The level ``dsc_3x2`` lays out the frozen RTL of the descriptor cache again in an outline of 245.16 by 162.0 um for
a slot of about 3:2, at 1111.1 ps, beside the released 2:1 level ``dsc``. The plan and its derivations are in the
specification, section "Derivative in the 3:2 outline". Trials F1 to F7, with F5b beside F5, settled the bank row,
the SRAMs' clock feeds, the return crossbar at the hub edge, hold repair at global route and the rows kept out under
the hub's pins.

Every trial ran the flow at 8 threads. Timing is the flow's own, setup at SS and hold at FF in functional mode
unless a figure is marked as shift. Overflow counts the gcell edges over the adjusted capacity (the flow keeps back
25% of M2, 15% of M3 and 10% of M4 to M7) on the first global route and after the step's repair. In every trial
below, each such edge was one track over and still had free tracks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit and settings
     - Change
     - Reached
   * - F1
     - 841bfac, ``TAG_ROW`` under, ``TAG_GAP`` 2
     - tag SRAMs under data SRAM B
     - global route
   * - F2
     - 841bfac, ``TAG_ROW`` north, ``TAG_GAP`` 2.16 (the floorplan of 88871a0)
     - tag SRAMs on the north edge over data SRAM B
     - detailed route
   * - F3
     - 88871a0, from F2's placement
     - SRAM clock feeds from within 40 um
     - GDS, hand-off views, part of a sign-off run
   * - F4
     - 09930e3
     - return fences, notice-register leaf trim
     - detailed route
   * - F5
     - 15d9aec, from F4's clock tree
     - hold repair at global route on misses only
     - detailed route
   * - F5b
     - 15d9aec, ``PLACE_DENSITY`` 0.45
     - lower placement density
     - stopped in the clock tree step
   * - F6
     - f945f3e
     - 16 rows kept out under the hub's pins
     - detailed route
   * - F7
     - 15d9aec, ``HOLD_SLACK_MARGIN`` 15, from F4's placement
     - hold margin of 15 ps
     - detailed route

Tag SRAMs under or over data SRAM B (F1, F2)
--------------------------------------------

Two data SRAMs stacked are taller than the core, so all eight stand side by side, and a bank channel of 22 um is
too narrow for a tag SRAM with its halos. The tag SRAM can then go under data SRAM B, with the data SRAMs flush on
the north edge, or on the north edge over data SRAM B, with the data SRAMs below it. F1 put the tags under data
SRAM B with their pins west toward the channel's mouth (bottom edge at 54.288 um). F2 put them flush on the north
edge, 2.16 um above data SRAM B, so that their read data leaves beside the data SRAMs' address pins at the top
edge of those SRAMs.

F1 had less setup slack at every stage. Its worst core_clk path after global route ran from
``u_scrub.region_q[3]`` to bank 0's tag SRAM at +21.2 ps, where F2's was ``ntc_done_draw[0]`` into
``u_gen_table.cmd_ready_q`` at +37.7 ps. The worst path of both is the ``scan_en`` max-delay group into the SE pins
of ``u_ahb_slave`` (path group "path delay"), which is not a core_clk path. F1's global route summary::

    5_1_grt slow: setup WNS 13.1 ps, TNS 0.0 ps, hold WNS 25.4 ps, TNS 0.0 ps
    5_1_grt fast: setup WNS 219.8 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps

and F2's::

    5_1_grt slow: setup WNS 34.1 ps, TNS 0.0 ps, hold WNS 28.1 ps, TNS 0.0 ps
    5_1_grt fast: setup WNS 229.1 ps, TNS 0.0 ps, hold WNS 7.5 ps, TNS 0.0 ps

.. list-table:: F1 and F2
   :header-rows: 1

   * - Figure
     - F1, tags under data SRAM B
     - F2, tags on the north edge
   * - Setup WNS after placement
     - +7.4 ps
     - +13.9 ps
   * - Setup WNS after the clock tree
     - +8.8 ps
     - +26.0 ps
   * - Clock arrival at SS after the tree, registers
     - 281.4 to 304.1 ps
     - 270.3 to 292.2 ps
   * - Clock arrival at SS after the tree, SRAMs
     - 293.2 to 330.8 ps
     - 280.8 to 311.1 ps
   * - core_clk skew at the tree step
     - 49.3 ps
     - 40.8 ps
   * - Setup WNS, fast hold WNS after global route
     - +13.1, +8.1 ps
     - +34.1, +7.5 ps
   * - Overflow, first route and after repair
     - none on the first route (after 7 extra iterations), not recorded after repair
     - 2 and 6 edges
   * - Tightest area after global route
     - 119% at (114.0, 158.5) um, 2.9% of the die over 100%
     - 120% at (175.6, 133.4) um, 2.4% of the die over 100%
   * - Setup WNS, fast hold WNS, shift fast hold WNS after routing
     - not routed
     - +39.1, +11.0, +11.0 ps, no router markers
   * - Cells
     - 48,664 at global route
     - 48,252

We took F2. Its six edges over the adjusted capacity lay at the hub edge (x = 108.3, 119.1 and 130.0 um, 5 to 14 um
above it), which the following trials worked on. Both trials missed the 40 ps skew budget at the tree step because of
the SRAMs' clocks (next section). The sign-off command's early check of F2's placed DEF passed all five of its checks
(lock, placement, exceptions, constrained, sdc).

SRAM clock feeds (F3)
---------------------

Each SRAM is clocked by a BUFx12f at its clock pin, which a second BUFx12f feeds from beside a free tree buffer, and
the tree step keeps the feed that brings the SRAM closest to its aim, the latest register leaf less one trim band. In
F1 and F2 the candidates were ranked by arrival alone, and the best ones could lie the width of the block away. On F2
bank 0's data SRAM B was fed beside the same leaf buffer as two SRAMs of bank 2 and came 52 ps late::

    SRAM clock clkbuf_sram_u_bank0_u_data_b_u_macro fed beside clkbuf_leaf_114_core_clk, 331.5 ps against 279.6 ps aimed
    balanced tree, core_clk at slow: registers 9184 from 270.3 to 292.2 ps (mean 278.2), SRAMs 12 from 280.8 to 311.1 ps, skew 40.8 ps

The change (commit 88871a0) tries only free buffers within ``CLOCK_SRAM_RADIUS`` (40 um) of the SRAM's clock pin,
up to ``CLOCK_SRAM_CANDIDATES`` (12) of them, and judges each by the arrival at the SRAM's pin. F3 ran from F2's
placement. The same SRAM on F3, and the tree::

    SRAM clock clkbuf_sram_u_bank0_u_data_b_u_macro fed beside clkbuf_7_2__f_core_clk, 277.3 ps against 279.6 ps aimed
    balanced tree, core_clk at slow: registers 9184 from 270.3 to 288.7 ps (mean 278.1), SRAMs 12 from 275.4 to 286.3 ps, skew 18.4 ps

.. list-table:: F2 and F3
   :header-rows: 1

   * - Figure
     - F2
     - F3
   * - Clock arrival at SS after the tree, registers
     - 270.3 to 292.2 ps
     - 270.3 to 288.7 ps
   * - Clock arrival at SS after the tree, SRAMs
     - 280.8 to 311.1 ps
     - 275.4 to 286.3 ps
   * - core_clk skew at the tree step
     - 40.8 ps
     - 18.4 ps
   * - Setup WNS after the clock tree
     - +26.0 ps
     - +34.0 ps
   * - Setup WNS, fast hold WNS after global route
     - +34.1, +7.5 ps
     - +39.7, +11.1 ps
   * - Overflow, first route and after repair
     - 2 and 6 edges
     - 2 and 1 edges
   * - Setup WNS, fast hold WNS, shift fast hold WNS after routing
     - +39.1, +11.0, +11.0 ps
     - +46.1, +10.9, +10.9 ps
   * - Router markers
     - 0
     - 0
   * - Cells
     - 48,252
     - 48,793

F3 went on to GDS and hand-off views, and the sign-off command ran on its final database with the scripts of commit
88871a0. Static IR drop came to 1.90% on VDD and 1.84% on VSS, worst at bank 3's tag SRAM (x 236.2, y 151 um) on both
rails. Slack, corners, electrical, parasitics, routing, power, macros, lvs, equiv, crossings, bench, coverage and rtl
passed as well. The remaining checks had not finished when this record was written, so F3 has no verdict.

Return fences and notice-register trim (F4)
-------------------------------------------

The hub edge carries each port's return bus in the hub's order, and the plan bands each port's return registers
above its own pin segment. On F2 the placer spread port 1's return registers from 21.5 to 187.0 um against its pins
at 1.0 to 49.9 um, so return bits ran along the edge. Commit 09930e3 puts each port's 264 return registers (256
data, 6 tag, valid and err) in an exclusive region over the port's return pins. A region is as wide as the pins and
as deep as the registers need at ``RETURN_BAND_DENSITY`` (0.5), 4.59 um here, above the rows kept out. F4's placement
log and placement reports::

    return band 1: 264 registers in 7.8 to 49.8 um, 4.59 um deep
    port 1: segment 9.0 to 49.7 um, 90% of drivers above it, 0.6 um mean distance along the edge, 75% of neighbours in bit order
    hub edge   horizontal  17.0% mean  30.9% worst, vertical  11.3% mean  18.5% worst (of free tracks, 5 um bins)

Over the four ports, 89 to 90% of the return data drivers stand over their port's pin segment, at 0.5 to 1.9 um mean
distance along the edge, with 60 to 77% of neighbouring bits in bit order.

The notice port budget counts from the registers' mean clock arrival, and the notice paths into the epoch counters
were the 900 MHz database's worst on the 2:1 block. On F3's tree the 657 registers behind the notice pins arrived at
273.6 to 288.3 ps against a mean of 278.1 ps, so part of them were clocked early and took from that budget. The
tree step now moves every leaf buffer that clocks a notice register ahead of the mean to a slower threshold, one
step a round, until none is left. On F4::

    notice registers, round 1: 21 leaf buffers moved
    notice registers, round 2: 5 leaf buffers moved
    notice registers, round 3: 0 leaf buffers moved
    notice registers at slow: 657 from 291.0 to 301.8 ps against the registers' mean of 290.9 ps

.. list-table:: F3 and F4
   :header-rows: 1

   * - Figure
     - F3
     - F4
   * - Setup WNS after placement
     - +13.9 ps (F2's placement)
     - +5.3 ps
   * - Die over 100% in the placement's congestion estimate
     - 3.4% (F2's placement)
     - 3.0%
   * - Notice registers' clock arrival at SS, against the mean
     - 273.6 to 288.3 ps, mean 278.1 ps
     - 291.0 to 301.8 ps, mean 290.9 ps
   * - Clock arrival at SS after the tree, registers and SRAMs
     - 270.3 to 288.7 ps, 275.4 to 286.3 ps
     - 282.5 to 300.2 ps, 286.7 to 297.1 ps
   * - core_clk skew at the tree step
     - 18.4 ps
     - 17.6 ps
   * - Setup WNS after the clock tree
     - +34.0 ps
     - +23.4 ps
   * - Setup WNS, fast hold WNS after global route
     - +39.7, +11.1 ps
     - +45.8, +11.4 ps
   * - Overflow, first route and after repair
     - 2 and 1 edges
     - 1 and 13 edges
   * - Setup WNS, fast hold WNS, shift fast hold WNS after routing
     - +46.1, +10.9, +10.9 ps
     - +57.2, +10.6, +1.0 ps
   * - Hold cells, tree step and global route
     - 967 and 1,397
     - 999 and 1,677
   * - Cells
     - 48,793
     - 49,177

F4's worst setup path after routing is the notice path from ``ntc_done_valid`` into ``u_epoch.count_q[97]``, at
+57.2 ps. Two things got worse. The global route after repair left 13 edges over the adjusted capacity, at x = 81.5
to 130.0 um and 4.6 to 14.2 um above the hub edge, mostly in the columns of the M5 straps' via stacks at x = 97.5
and 130.0 um. In shift mode the path from ``scan_in[3]`` into ``u_ahb_slave.rdata_q[25]``, a fab_clk register,
kept only +1.0 ps of hold.

Hold repair at global route on misses only (F5)
-----------------------------------------------

F4's global route step added 1,634 hold cells in its hold repair call. The hold diagnosis (:doc:`h1_hold_cells`)
found that this call also pads ends that already meet the 10 ps margin on the routed estimates. Commit 15d9aec
gives the step the setting ``GRT_HOLD_MISSED_ONLY``, which ``dsc_3x2`` sets, so that the call only repairs ends under
the margin. F5 ran the global route step and all later steps on F4's clock tree database.

.. list-table:: F4 and F5
   :header-rows: 1

   * - Figure
     - F4
     - F5
   * - Hold cells at global route, setup repair's own and the hold call's
     - 43 and 1,634
     - 43 and 57
   * - Setup WNS, fast hold WNS after global route
     - +45.8, +11.4 ps
     - +45.8, +10.0 ps
   * - Overflow, first route and after repair
     - 1 and 13 edges
     - 1 and 11 edges
   * - Setup WNS, fast hold WNS, shift fast hold WNS after routing
     - +57.2, +10.6, +1.0 ps
     - +62.0, +4.8, +1.6 ps
   * - Router markers
     - 0
     - 0
   * - Cells
     - 49,177
     - 47,600

The setting took 1,577 cells out, and setup after routing gained 4.8 ps. Fast hold, however, fell by 5.2 ps between
global route and the routed database, where F4 lost only 0.8 ps. On F4 the padding had covered that drop. The worst
ends are the inputs of lookup port 1 into its skid and head registers, and the worst one carries a single delay cell
(F5's final hold report, trimmed)::

    Startpoint: lkp1_req[17] (input port clocked by core_clk)
    Endpoint: g_port[1].u_port.skid_req[17]$_DFF_P_
     155.7  155.7   clock network delay (propagated)
      17.3  174.0 v port_buffer_lkp1_req_17_11136/Y (BUFx2_ASAP7_75t_R)
      21.9  196.0 v hold15691/Y (HB1xp67_ASAP7_75t_R)
     175.8  175.8   clock network delay (propagated)
       7.4  191.2   library hold time
              4.8   slack (MET)

Density and rows kept out (F5b discarded, F6 taken)
---------------------------------------------------

F4 and F5 left 13 and 11 edges over the adjusted capacity after repair, 5 to 14 um above the hub edge, in the
columns of the M5 straps between the return fences. Both kept 8 rows (2.16 um) out under the hub's pins. We tried two
ways to thin out the cells there, both from F5's settings. F5b lowered ``PLACE_DENSITY`` from 0.60 to 0.45, and F6
keeps 16 rows (``HUB_KEEPOUT`` 4.32 um) out, so that the fences and the strip's rows start at 4.86 um.

F5b lost 40 ps of setup at placement and left more of the die over capacity (5.3% against 3.0% on F4's placement),
so we stopped it in the clock tree step and discarded it. Its placement reports::

    period 1111.1 ps: setup WNS -34.6 ps, TNS -34.6 ps, hold WNS -3.2 ps (ideal clocks, placement parasitics)
    hub edge   horizontal  13.7% mean  22.4% worst, vertical  11.2% mean  16.5% worst (of free tracks, 5 um bins)

F6 cleared most of the demand at the hub edge, and its remaining edges moved up into one column::

    hub edge   horizontal   4.9% mean  15.6% worst, vertical   9.4% mean  14.5% worst (of free tracks, 5 um bins)
    port 1: segment 9.0 to 49.7 um, 89% of drivers above it, 0.6 um mean distance along the edge, 76% of neighbours in bit order
    6_final slow: setup WNS 71.8 ps, TNS 0.0 ps, hold WNS 28.1 ps, TNS 0.0 ps
    6_final fast: setup WNS 240.5 ps, TNS 0.0 ps, hold WNS 8.7 ps, TNS 0.0 ps

.. list-table:: F5, F5b and F6
   :header-rows: 1

   * - Figure
     - F5 (8 rows, density 0.60)
     - F5b (density 0.45)
     - F6 (16 rows)
   * - Setup WNS after placement
     - +5.3 ps (F4's placement)
     - -34.6 ps
     - -5.8 ps (one end)
   * - Die over 100% in the placement's congestion estimate
     - 3.0% (F4's placement)
     - 5.3%
     - 3.6%
   * - Hub edge demand, horizontal, mean and worst
     - 17.0%, 30.9% (F4's placement)
     - 13.7%, 22.4%
     - 4.9%, 15.6%
   * - Return data drivers over their segment
     - 89 to 90% (F4's placement)
     - 89 to 92%
     - 89 to 91%
   * - Setup WNS after the clock tree
     - +23.4 ps (F4's tree)
     - +22.4 ps
     - +20.3 ps
   * - Setup WNS, fast hold WNS after global route
     - +45.8, +10.0 ps
     - stopped
     - +35.6, +8.9 ps
   * - Overflow, first route and after repair
     - 1 and 11 edges, x = 81.5 to 130.0 um, 4.6 to 14.2 um up
     - stopped
     - 4 and 3 edges, x = 108.3 um, 11.4 to 14.8 um up
   * - Setup WNS, fast hold WNS, shift fast hold WNS after routing
     - +62.0, +4.8, +1.6 ps
     - stopped
     - +71.8, +8.7, +8.7 ps
   * - Hold cells, tree step and global route
     - 999 (F4's tree) and 100
     - 948 at the tree step
     - 1,028 and 138
   * - Cells
     - 47,600
     - 49,964 at the tree step
     - 48,636

F6 was taken (commit f945f3e), and the router left no markers on it. Its tree clocks the registers at 280.5 to
303.3 ps and the SRAMs at 289.7 to 296.3 ps (skew 22.9 ps at SS), and the notice registers at 287.3 to 300.8 ps
against a mean of 287.3 ps. The worst fast hold after routing, +8.7 ps, runs from ``u_fill.index[9]`` into
``u_miss_link.miss_req[16]`` in both modes, so the shift path from ``scan_in[3]`` no longer leads.

Hold margin of 15 ps (F7, not taken)
------------------------------------

F7 asked whether a larger margin would win back the hold that F5 lost in routing. It is F5 with
``HOLD_SLACK_MARGIN=15`` on the make command line, built from F4's placement, so both the tree step and global route
repaired to 15 ps. It ran beside F6.

.. list-table:: F5 and F7
   :header-rows: 1

   * - Figure
     - F5 (margin 10 ps)
     - F7 (margin 15 ps)
   * - Hold cells, tree step and global route
     - 999 and 100
     - 1,225 and 403
   * - Setup WNS, fast hold WNS after global route
     - +45.8, +10.0 ps
     - +44.7, +15.0 ps
   * - Overflow, first route and after repair
     - 1 and 11 edges
     - 2 and 8 edges
   * - Setup WNS, fast hold WNS, shift fast hold WNS after routing
     - +62.0, +4.8, +1.6 ps
     - +58.7, +7.0, +1.2 ps
   * - Cells
     - 47,600
     - 48,183

F7 held 15.0 ps at global route but kept only +7.0 ps after routing, 2.2 ps more than F5 for 529 more hold cells, and
the shift path from ``scan_in[3]`` stayed at +1.2 ps. F6 reached +8.7 ps in both modes with the 10 ps margin, so the
margin stays at 10 ps.

What failed or went unchecked
-----------------------------

- No trial reached a global route with no gcell edge over the adjusted capacity at the hub edge, which the plan asks
  for before the pin plan is frozen. F1's first route ended with none, but its count after repair was not recorded
  and F1 was never routed. F2 to F7 (F5b aside) left 1 to 13 edges after repair. The pin plan is frozen on F6 with
  3 such edges, 11 to 15 um above the edge, and this stays an open item.
- F1 was not routed, and F5b was stopped in the clock tree step.
- Each trial is a single run at 8 threads. Global routing changes with the thread count (:doc:`h1_hold_cells`), and
  no trial was repeated, so a difference of one or two edges does not rank two trials.
- F6's fast hold after routing, +8.7 ps, is under the flow's 10 ps repair margin. Its global route step ended at
  +8.9 ps on an input of bank 2's data SRAM A, and paths into the SRAMs rest on their typical-only timing views.
- The shift path from ``scan_in[3]`` into the fab_clk register ``u_ahb_slave.rdata_q[25]`` kept +1.0 to +1.6 ps of
  hold on F4, F5 and F7. Its cause was not traced.
- F6's placement had -5.8 ps of setup at one end before the tree step, where it recovered to +20.3 ps.
- F3's sign-off run had not finished, and F4 to F7 had no sign-off run. The final figures of the derivative come from
  its release run.
