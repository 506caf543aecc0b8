Runs
====

Every run of the flow that decided something. Timing is at SS with OCV derates and the clock uncertainty of the
functional constraints. Placed runs use ideal clocks and placement parasitics. "Area" is the design area reported
after placement (cells, taps and SRAMs), on the trial outline of 289.98 by 144.72 um up to R7 and on the frozen outline
of 282.852 by 140.4 um from R8. Overflow is the
global-route estimate's, DRC the router's checker. A dash is a stage the run did not reach.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 10 10 10 10 8 6 14

   * - Run
     - Commit
     - Stage
     - WNS 1149.4 ps
     - TNS 1149.4 ps
     - WNS 1111.1 ps
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - 2468256
     - placement, no repair after scan stitching
     - -217.4
     - n/a
     - -254.6
     - -4.2
     - 0
     - --
     - n/a
   * - P2
     - 665d336
     - placement, no repair after scan stitching
     - -187.6
     - -4,352
     - -224.8
     - -4.5
     - 0
     - --
     - 20,652
   * - P3
     - 0c3d7af
     - placement with setup repair
     - +16.3
     - 0
     - -14.8
     - -4.4
     - 0
     - --
     - 20,631
   * - P4a
     - 0c3d7af, ``NUM_REGIONS`` 32
     - placement with setup repair
     - +10.0
     - 0
     - -10.5
     - -4.2
     - 0
     - --
     - 19,616
   * - P4b
     - 0c3d7af, ``NUM_REGIONS`` 128
     - placement with setup repair
     - -9.0
     - -134
     - -33.1
     - -4.0
     - 0
     - --
     - 22,740
   * - R1
     - 64 regions, first clock tree, a quarter of every layer kept back
     - global route, stopped on overflow
     - +7.0 (global route)
     - 0
     - n/a
     - +10.0
     - 1,691 tracks on 1,654 edges
     - --
     - 59,337 cells
   * - R2
     - as R1, M2 0.25, M3 0.15, M4 to M7 0.10 kept back
     - detailed route
     - +41.9
     - 0
     - n/a
     - +7.8
     - 0
     - 0
     - 59,265 cells
   * - R4
     - 32 regions, fillers for each threshold
     - GDS
     - +24.4
     - 0
     - n/a
     - +3.5
     - 0
     - 0
     - 54,205 cells, 7,755 cell area
   * - R5
     - port buffers, one clock buffer per SRAM, fab_clk delay chain
     - GDS
     - +48.2
     - 0
     - n/a
     - +9.1
     - 0
     - 0
     - 49,885 cells, 7,392 cell area
   * - R7
     - 85cf8e0 scripts before their last cts.tcl edit; hold repair in both modes at SS and FF
     - GDS, hand-off views, whole sign-off (S1, and S2 after the bench fix: only IR fails)
     - +53.1 (sign-off)
     - 0
     - +30.2 (flow)
     - +4.5 at FF (sign-off)
     - 1 edge
     - 0
     - 51,706 cells, 7,542 cell area, 49.0%
   * - R8
     - afda650 to 04b8941: frozen outline 282.852 by 140.4 um, M6 dense over the tag row
     - GDS, hand-off views, whole sign-off S3 (slew and the run record fail)
     - +33.0 (sign-off)
     - 0
     - n/a
     - +8.1 at FF (sign-off)
     - 6 edges
     - 0
     - 53,744 cells, 7,646 cell area, 52.0%
   * - R9
     - as R8, SRAM clock buffers BUFx12f
     - GDS, hand-off views, flat timing
     - +57.9
     - 0
     - n/a
     - +9.4
     - n/a
     - 0
     - 53,496 cells, 7,652 cell area
   * - R10
     - as R9, SRAM clock buffers beside their leaf buffers
     - GDS, hand-off views, flat timing
     - +33.8
     - 0
     - n/a
     - +9.1
     - n/a
     - 0
     - 53,693 cells, 7,657 cell area
   * - R11
     - 0c681cd: as R9, repair_design after hold repair
     - GDS, hand-off views, flat timing, whole sign-off S4 and S5 from clean checkouts (S5: SIGNOFF PASS, flat timing skew fails)
     - +58.1 (sign-off)
     - 0
     - +38.2 (flat timing)
     - +8.4 at FF (sign-off)
     - 4 edges
     - 0
     - 53,543 cells, 7,653 cell area
   * - R12
     - as R11, tree skew bound 30 ps
     - GDS, hand-off views, flat timing (fab_clk insertion over 350 ps)
     - +42.5
     - 0
     - n/a
     - +5.0
     - n/a
     - 0
     - 54,361 cells, 7,752 cell area
   * - R13
     - 97f7d75
     - as R12's flow with the RTL of 36d7050, the tree built from its sinks, scan chains by leaf, delay cells for
       hold, both setup margins at 0
     - +44.6
     - 0
     - n/a
     - +10.5
     - 0
     - 0
     - 49,182 cells, 7,287 cell area
   * - R14
     - 97f7d75
     - as R13 with a setup margin of 30 ps and hold buffers kept off paths under 40 ps of setup slack
     - +47.9
     - 0
     - +31.7
     - +10.7
     - 0
     - 0
     - 48,375 cells, 7,223 cell area
   * - R15
     - 4678177
     - as R14 with the port side of each buffered net kept from repair; the frozen 870 MHz database
     - +40.5
     - 0
     - +24.4
     - +10.4
     - 0
     - 0
     - 48,691 cells, 7,224 cell area
   * - E1
     - a0e1699
     - the 900 MHz ECO on a copy of R15: two rounds, neither needed a change
     - n/a
     - n/a
     - +24.4
     - +10.4
     - 0
     - 0
     - 48,691 cells, 0 touched
   * - D1
     - e8b9ad3
     - diagnosis of R15 at 1000 ps (flat timing of its hand-off views): setup WNS -66.7 ps, TNS -3,162.9 ps at SS,
       in four classes of ends
     - n/a
     - n/a
     - n/a
     - +10.4
     - n/a
     - n/a
     - 48,691 cells
   * - E2
     - e8b9ad3
     - the 1 GHz ECO on a copy of R15, five rounds by class without the setup guard: -26.4 ps, TNS -371.0 ps at
       1000 ps (round timing)
     - n/a
     - n/a
     - n/a
     - +10.4
     - 0
     - 0
     - 48,691 cells, 312 touched
   * - E3
     - 9edde22
     - as E2 with the setup guard: -22.4 ps, TNS -388.1 ps at 1000 ps (round timing); the 1 GHz database,
       rebuilt line for line and signed off (OPEN, setup) in S10
     - n/a
     - n/a
     - n/a
     - +10.4
     - 0
     - 0
     - 48,691 cells, 296 touched
   * - E4
     - 93d3a8b
     - the 1 GHz logic ECO on E3: round 6 copies the next state of the patched ``dsc_epoch`` into the database
       (596 cells added, 568 removed), rounds 7 to 10 size it: -1.1 ps, TNS -6.8 ps at 1000 ps (round timing),
       14 ends; scratch build from S10's E3, rebuilt line for line and signed off (OPEN, setup -1.8 ps) in S11
     - n/a
     - n/a
     - n/a
     - +10.4
     - 0
     - 0
     - 48,860 cells, 1,611 touched
   * - E5
     - 7ba8536
     - round 11 on E4: the retire notice's port buffers on failing paths (``ntc_done_draw[1]``,
       ``ntc_done_valid``) take the SLVT ``BUFx2``: +3.2 ps, TNS 0 at 1000 ps (round timing; the notice's ends
       +8.8 ps), +7.8 ps by the sign-off command; build from S11's E4, rebuilt and signed off (PASS) in S12
     - n/a
     - n/a
     - n/a
     - +10.4
     - 0
     - 0
     - 48,860 cells, 1,612 touched

Hold is not repaired before the clock tree, so the placed hold figures are only a record. Routed runs (R) give the
flow's extracted timing after detailed routing unless marked as the sign-off command's. R3 and R6 were intermediate
layouts between the rows shown, recorded in :doc:`r1_route`. P4a and P4b were built
from a copy of the top with the parameter's default changed, since the testbench and the flow take the top as it
stands.

The derivative ``dsc_3x2`` runs at 1111.1 ps on the 3:2 outline of 245.16 by 162.0 um, with the flow's timing at SS
for setup and at FF for hold, at 8 threads (:doc:`f1_floorplan_3x2`). Routed runs give the flow's extracted timing
after detailed routing, with hold in shift mode added where it is worse. Overflow counts the gcell edges over the
adjusted capacity on the first global route and after the step's repair, and Cells the standard cells without taps
and fill.

.. list-table::
   :header-rows: 1
   :widths: 6 14 22 10 10 10 6 10

   * - Run
     - Commit
     - Stage
     - WNS 1111.1 ps
     - Hold WNS
     - Overflow
     - DRC
     - Cells
   * - F1
     - 841bfac, ``TAG_ROW`` under
     - global route, tag SRAMs under data SRAM B
     - +13.1 (global route)
     - +8.1 (global route)
     - none on the first route
     - --
     - 48,664
   * - F2
     - 841bfac, ``TAG_ROW`` north
     - detailed route, tag SRAMs on the north edge over data SRAM B
     - +39.1
     - +11.0
     - 2 / 6 edges
     - 0
     - 48,252
   * - F3
     - 88871a0
     - GDS and hand-off views, SRAM clock feeds from within 40 um, a sign-off run that had not finished (IR drop
       1.90% on VDD and 1.84% on VSS)
     - +46.1
     - +10.9
     - 2 / 1 edges
     - 0
     - 48,793
   * - F4
     - 09930e3
     - detailed route, return fences and notice-register leaf trim
     - +57.2
     - +10.6, shift +1.0
     - 1 / 13 edges
     - 0
     - 49,177
   * - F5
     - 15d9aec
     - detailed route from F4's clock tree, hold repair at global route on misses only
     - +62.0
     - +4.8, shift +1.6
     - 1 / 11 edges
     - 0
     - 47,600
   * - F5b
     - 15d9aec, ``PLACE_DENSITY`` 0.45
     - placement density 0.45, stopped in the clock tree step and discarded
     - -34.6 (placement)
     - -3.2 (placement)
     - --
     - --
     - 49,964 at the clock tree
   * - F6
     - f945f3e
     - detailed route, 16 rows kept out under the hub's pins, the layout that the pin plan is frozen on
     - +71.8
     - +8.7
     - 4 / 3 edges
     - 0
     - 48,636
   * - F7
     - 15d9aec, ``HOLD_SLACK_MARGIN`` 15
     - detailed route, hold margin of 15 ps (not taken)
     - +58.7
     - +7.0, shift +1.2
     - 2 / 8 edges
     - 0
     - 48,183
   * - H1
     - 15d9aec
     - diagnosis of hold repair at global route on R15's and F1's clock tree databases at 4 threads
       (:doc:`h1_hold_cells`): the hold call adds 1,044 cells on R15 and 1,501 on F1, and 67 and 151 on misses only
     - n/a
     - +10.0 at the end of the step, misses only
     - n/a
     - n/a
     - n/a
   * - S13
     - 9539db5
     - release run: F6 rebuilt from a fresh clone and signed off (:doc:`s13_signoff`), sign-off command
     - +75.5
     - +6.9
     - 4 and 3
     - 0
     - 48,636
   * - F8
     - 78b0f7a's pool with one-row clusters
     - GDS, F6's scripts with a spare-cell pool of 63 clusters of 12 cells, each in one row, fixed before global
       placement (:doc:`f8_spare_pool`); port 1's input hold fell in routing
     - +51.3
     - +1.0
     - 0 / 4 edges
     - 0
     - 48,778 (756 spares)
   * - F9
     - 78b0f7a
     - GDS, as F8 with each cluster in two rows; the derivative's layout in ``build/dsc_3x2`` (the same DEF), own
       checks pass once flat timing excuses the pool's open outputs
     - +50.0
     - +6.8
     - 0 / 5 edges
     - 0
     - 48,730 (756 spares)
   * - E6
     - 2e64ebe
     - the first metal-only revision on a copy of F9 (:doc:`e6_metal_eco`): ``ID`` 0x0D5C0101 and ``STATUS[2]``
       ``idle`` through 50 spares, 200 nets changed, M1 to M6 and V1 to V5; the stage's own extracted timing, sign-off +40.7 ps
     - +23.5
     - +6.8
     - n/a
     - 0
     - 48,730 (50 spares in use)
   * - S14
     - 2e64ebe
     - release run: all five databases rebuilt from a fresh clone, ``dsc_3x2`` and ``dsc_3x2_metal_eco`` signed off
       (:doc:`s14_signoff`), sign-off command, base
     - +53.0
     - +4.5
     - 0 / 5 edges
     - 0
     - 48,730 (756 spares)

The derivative ``dsc_w256`` runs the patched copy at 1111.1 ps on R15's die with R15's pins, with the flow's timing
at SS for setup and at FF for hold, at 8 threads (:doc:`w1_w256_floorplan`). Overflow counts the gcell edges over the
adjusted capacity after the global route step's repair.

.. list-table::
   :header-rows: 1
   :widths: 6 14 22 10 10 10 6 10

   * - Run
     - Commit
     - Stage
     - WNS 1111.1 ps
     - Hold WNS
     - Overflow
     - DRC
     - Cells
   * - W1
     - 80bf4a9
     - global route, one channel a bank in R15's bank span (:doc:`w1_w256_floorplan`)
     - +37.3 (global route)
     - +10.0 (global route)
     - 0
     - --
     - 51,230
   * - W2
     - 80bf4a9, ``SRAM_ARRANGEMENT`` shared
     - global route, two shared channels with both tags over R15's scan and notice pins
     - +25.6 (global route)
     - +10.0 (global route)
     - 1 edge
     - --
     - 50,528
   * - W3
     - 80bf4a9
     - GDS and hand-off views of W1; flat timing fails the 40 ps clock spread (41.9 ps)
     - +64.0
     - +5.5, shift +2.0
     - 0
     - 0
     - 51,230
   * - W4
     - 80bf4a9, ``CLOCK_SRAM_RADIUS`` 120
     - GDS from W1's placement, SRAM feeds searched within 120 um; flat timing fails shift hold at FF by 0.2 ps
     - +54.4
     - +6.0, shift +0.6
     - 0
     - 0
     - 50,749
   * - W5
     - 56e1d47, ``SRAM_ARRANGEMENT`` shared
     - global route, shared channels with the tags clear of R15's pins
     - +44.5 (global route)
     - +15.1 (global route)
     - 2 edges
     - --
     - 51,424
   * - W6
     - 56e1d47
     - GDS from W1's placement, hold repair aimed at 15 ps; the 256-bit derivative's layout, own checks pass
     - +53.2
     - +10.5, shift +8.3
     - 0
     - 0
     - 51,032 (852 spares)
   * - S15
     - 56e1d47
     - sign-off of W6 (:doc:`s15_signoff`), sign-off command
     - +54.1
     - +9.5
     - 0
     - 0
     - 51,032 (852 spares)
   * - S16
     - 705f834 (scripts of 56e1d47)
     - release run: all six databases rebuilt from a fresh clone, ``dsc_w256`` signed off (:doc:`s16_signoff`),
       sign-off command
     - +54.1
     - +9.5
     - 0
     - 0
     - 51,032 (852 spares)
   * - W7
     - dd52eaa (A12's settings)
     - GDS and hand-off views with port bands, kept x4 output drivers and the port-arc ECO; supersedes W6
       (:doc:`a1_port_arcs`); own checks pass, the arc table fails (679 arcs of 393 ports)
     - +31.7
     - +15.2, shift +15.2
     - 0
     - 0
     - 54,960 (852 spares)
   * - S17
     - f551e57
     - release run: all six databases rebuilt, ``dsc_w256`` (W7) signed off; ``dsc``'s routing check ended
       for want of memory, the arc table failed and its twin did not run (:doc:`s17_signoff`), sign-off command
     - +36.7
     - +12.4
     - 0
     - 0
     - 54,960 (852 spares)
   * - S18
     - 3d00fb3 (scripts of c405073)
     - release run of release 1.7: all six databases rebuilt with their checksums, W7 the same DEF as in S17;
       ``dsc``, ``dsc_eco1000``, ``dsc_3x2``, ``dsc_3x2_metal_eco`` and ``dsc_w256`` pass, ``dsc_eco900`` open on its
       'tool:' row; every own check and twin as required; the arc table fails (679 arcs of 393 ports), make exit 2
       (:doc:`s18_signoff`), sign-off command
     - +36.7
     - +12.4
     - 0
     - 0
     - 54,960 (852 spares)

Release 1.7 holds the derivative's port arcs to R15's (:doc:`a1_port_arcs`). Trials A1 to A12 start from W6's
synthesized copy and floorplan at the commits of the change; "Port arcs" is what the trial was judged by: port
paths that miss their targets on global-route estimates (``make arc-estimate``) or, once routed, arcs and ports
outside R15's 20 ps in the arc table.

.. list-table::
   :header-rows: 1
   :widths: 6 14 30 10 10 16 14

   * - Run
     - Commit
     - Stage
     - WNS 1111.1 ps
     - Hold WNS
     - Port arcs
     - Cells
   * - A1
     - 0459c7b plus port bands
     - global route, port bands at the pins, no arc targets
     - +40.6 (global route)
     - +15.0 (global route)
     - 572 late, 1,787 early paths
     - 49,936
   * - A4
     - plus arc targets
     - global route, targets timed in the tree and global-route steps
     - -14.9 (tree)
     - +15.0 (tree)
     - 1,459 late, 16 early paths
     - 54,837
   * - A5
     - plus kept x4 output drivers
     - global route, bounds eased by the flow's hold margins
     - -22.4 (global route)
     - +15.0
     - 392 late, 0 early paths
     - 54,074
   * - A6
     - plus notice band
     - global route, the epoch counters in the notice band, no late notice clocks
     - -7.4 (global route)
     - +12.1
     - 350 late, 1 early paths
     - 53,297
   * - A7
     - plus ``HOLD_DELAY_CELLS``
     - GDS and hand-off views, HB1xp67 alone, targets from global route on
     - +10.2
     - +9.7, shift +6.3
     - 2,562 arcs, 1,189 ports
     - 54,828
   * - A8
     - plus the port-arc ECO
     - A7 with three ECO rounds after detailed route
     - +16.9
     - +15.1
     - 1,368 arcs, 718 ports
     - 55,368
   * - A9
     - 7db0630
     - targets timed by the ECO alone
     - +31.6
     - +15.2
     - 900 arcs, 493 ports
     - 54,811
   * - A10
     - 7db0630 plus zero margins
     - A9's route, the ECO at unrelaxed targets and zero margins
     - +31.3
     - +9.0, shift +1.3
     - 1,216 arcs, 600 ports
     - 55,373
   * - A12
     - dd52eaa
     - A9's route, the ECO's hold repair keeping 14 ps of eased setup slack: layout W7
     - +32.7
     - +15.2
     - 679 arcs, 393 ports
     - 54,960
   * - A13
     - c15a3c3
     - W8's scripts with targets generated from R16's views (``make w256-arc-sdc``), arcs against R16; the ECO's
       setup stays at -1,577.5 ps at SS in every round, on ``scan_in[4]``, whose chain has a fab_clk head on R16 and
       a core_clk head here
     - +36.6
     - +7.3 (shift FF)
     - 821 arcs, 413 ports
     - 55,302
   * - A14
     - 5a2d868
     - A13 with R16's fab_clk chain (``SCAN_FAB_CHAIN = 4``); the ECO's setup stays at -69.7 ps at SS, on
       ``scan_out[7]``, whose chain ends 188 ps of buffers and wire from its pin
     - +38.7
     - +8.1 (shift FF)
     - 1,078 arcs, 513 ports
     - 55,389
   * - A15
     - 98252a4
     - A14 with the part before chain 4's lockup latch ending on ``u_ahb_slave.wdata_q[12]`` in place of the
       synchronizer flop ``u_ahb_slave.u_ack_sync.meta``; the ECO's setup ends at -92.8 ps at SS; the same DEF as W9
     - +28.8
     - +3.5 (shift FF)
     - 1,048 arcs, 507 ports
     - 55,683
   * - B1
     - working copy before 373e88c
     - W9's route, balanced targets where R16's window is narrower than a padded output's spread, and the late loads
       of an input moved up past its hold cells (:doc:`a16_port_arcs`)
     - +28.4
     - +3.5 (shift FF)
     - 718 arcs, 424 ports
     - 55,568
   * - B2
     - working copy before 373e88c
     - B1 with the SLVT HB1xp67 as the ECO's delay cell, which the resizer did not use; dropped
     - +28.3
     - +3.4 (shift FF)
     - 1,077 arcs, 567 ports
     - 55,694
   * - B3
     - working copy before 373e88c
     - B1 with hold cells on late paths made faster or passed by, before the repairs and after hold repair
     - +28.6
     - +3.5 (shift FF)
     - 577 arcs, 326 ports
     - 55,554
   * - B4
     - working copy of 373e88c
     - B3 with up to three BUFx2 ahead of the kept driver of an output short of its earliest target
     - +29.1
     - +3.5 (shift FF)
     - 443 arcs, 214 ports
     - 55,944

Records
-------

Release 1.8 lays every database out again on the RTL that mends the register bridge's reset window and the credit
count (:doc:`s20_signoff`). WNS and hold are at each database's own period, at SS and FF, from the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 6 14 40 16 14 10

   * - Run
     - Commit
     - Stage
     - Setup WNS
     - Hold WNS
     - Cells
   * - T1
     - 2cfe4bd
     - first layout of the mended RTL: the 2:1 block and the 3:2 derivative stop in the clock tree step, where the
       scan chain's input hangs on the kept net of ``ahb_hreadyout``
     - -
     - -
     - -
   * - T2
     - fefa517
     - the 2:1 block to sign-off with the old testbench: the electrical check fails on ``ntc_done_draw[2]`` and
       ``[3]``, which meet logic beside placement's buffer
     - met (figure not kept)
     - met
     - -
   * - S19
     - 32fc191
     - ``make signoff`` in a fresh clone: ``dsc``, ``dsc_3x2`` and ``dsc_w256`` pass; the metal revision fails slack
       (-39.1 ps) and slew (19 pins); the 1 GHz bin fails slack (-149.4 ps); stopped before its end
     - R16 +47.8, W8 +41.3
     - R16 +9.7, W8 +9.7
     - 49,260 (R16)
   * - E9
     - b6d1e1e
     - the metal revision with gate taps and AND2 or OR2 taps at 45 um (trials in :doc:`s20_signoff`)
     - +54.1
     - +7.3
     - 48,741, 92 spares in use
   * - S20
     - b6d1e1e
     - release run of release 1.8: ``dsc``, ``dsc_3x2`` and ``dsc_3x2_metal_eco`` pass, ``dsc_eco900``
       open on its 'tool:' row, ``dsc_eco1000`` fails slack (-149.4 ps), ``dsc_w256``'s run ended for want of memory
       and was repeated alone; the arc table fails (3,286 arcs of 1,116 ports); make exit 2 (:doc:`s20_signoff`)
     - R16 +47.8, E8 -149.4, E9 +54.1
     - R16 +9.7, E9 +7.3
     - 49,260 (R16)
   * - S21
     - 5a2d868
     - release run of release 1.9: ``dsc_3x2`` and ``dsc_3x2_metal_eco`` pass (the metal patch proof's twin fails as it
       must), ``dsc_eco900`` open on its 'tool:' row, ``dsc_eco1000`` open on slack (-149.4 ps); ``dsc``'s routing
       check lost a process to the kernel and its run was repeated alone and passed; ``dsc_w256`` failed its
       crossing check on the leaf order, mended in 144ce7d; make exit 2 (:doc:`s21_signoff`)
     - R16 +47.8, E8 -149.4, E9 +54.1
     - R16 +9.7, E9 +7.3
     - 49,260 (R16)
   * - W9
     - 144ce7d
     - the 256-bit derivative's lane again on S21's build: layout W9, the same DEF as trial A15
     - +32.3
     - +6.8
     - 55,683
   * - E10
     - 2aae93c
     - the 1 GHz bin's rounds fitted to R16, in a fresh clone with R16 and E7 (byte for byte as in S21): ``dsc_eco1000``
       passes, 1,256 cells touched (:doc:`e10_eco1000_r16`)
     - +4.3
     - +9.5
     - 49,454
   * - W10
     - 373e88c
     - the 256-bit derivative's lane in the same clone: balanced arc targets, trimmed and finer padding, B4's DEF;
       ``dsc_w256`` passes, the arc table fails on 443 arcs of 214 ports (:doc:`a16_port_arcs`)
     - +33.7
     - +5.1
     - 55,944

.. toctree::

   p1_fill_write_slot
   p3_repair_after_stitch
   p4_num_regions
   r1_route
   s1_first_signoff
   s2_signoff
   r8_frozen_outline
   s4_signoff
   r13_clock_hold
   e1_eco900
   s8_signoff
   e2_eco1000
   s10_signoff
   e4_epoch_patch
   s11_signoff
   e5_notice_port
   s12_signoff
   f1_floorplan_3x2
   h1_hold_cells
   s13_signoff
   f8_spare_pool
   e6_metal_eco
   s14_signoff
   w1_w256_floorplan
   s15_signoff
   s16_signoff
   a1_port_arcs
   s17_signoff
   s18_signoff
   s20_signoff
   s21_signoff
   e10_eco1000_r16
   a16_port_arcs
