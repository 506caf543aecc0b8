W1 to W6: the 256-bit derivative's floorplan
============================================

The level ``dsc_w256`` lays out the patched copy of the RTL, with one ``fakeram7_256x256`` for each bank's data, in
R15's die of 282.852 by 140.4 um with every pin where R15 has it, at 1111.1 ps. The plan and its derivations are in
the specification, section "Derivative with 256-bit data SRAMs". Trials W1 to W6 settled the bank row, the SRAM
clock feeds and the hold margin. W6 is the layout that sign-off run S15 judged.

Every trial ran the flow at 8 threads from the synthesized copy of commit 281e423's patch. Timing is the flow's own,
setup at SS and hold at FF, in functional mode unless a figure is marked as shift. Overflow counts gcell edges over
the adjusted capacity after the global route step's repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit and settings
     - Change
     - Reached
   * - W1
     - 80bf4a9, ``SRAM_ARRANGEMENT`` single, ``CLOCK_SRAM_RADIUS`` 80
     - one 30.19 um channel for each bank in R15's bank span
     - global route
   * - W2
     - 80bf4a9, ``SRAM_ARRANGEMENT`` shared, ``CLOCK_SRAM_RADIUS`` 80
     - two 60.39 um channels, each shared by two mirrored banks, both tags in the middle of the channel's top
     - global route
   * - W3
     - 80bf4a9, from W1's global route
     - W1 routed
     - GDS, hand-off views, flat timing, part of a sign-off run
   * - W4
     - 80bf4a9 with ``CLOCK_SRAM_RADIUS`` 120 and ``CLOCK_SRAM_CANDIDATES`` 24, from W1's placement
     - SRAM clock feeds searched farther
     - GDS, hand-off views, flat timing
   * - W5
     - 56e1d47, ``SRAM_ARRANGEMENT`` shared
     - W2 with each tag at R15's distance from its data SRAM, clear of R15's pins
     - global route
   * - W6
     - 56e1d47, from W1's placement
     - hold repair aims 15 ps
     - GDS, hand-off views, flat timing, our checks, sign-off run S15

One channel a bank or one channel a pair (W1, W2, W5)
-----------------------------------------------------

The four data SRAMs take 133.0 um of the row, so each arrangement keeps about 120 um for channels. W1 keeps R15's
bank spans: each data SRAM faces a channel of its own with its tag centred at the top, banks 0 and 1 with their
pins east and banks 2 and 3 mirrored, so that the north pins keep R15's gaps between banks. W2 mirrors banks 0 and 1,
and 2 and 3, about one channel each, with both tags side by side at the channel's top.

After placement W2 was ahead on setup (+7.4 against -79.4 ps, ideal clocks). W1's worst paths ran from
``ntc_done_valid`` into ``u_epoch.count_q``, whose notice pins stand between bank 2's data SRAM and bank 3's channel.
The clock tree's setup repair and the late leaves of ``CLOCK_LATE_PORTS`` mended them, with 4,620 buffers against
W2's 3,041, and W1 came out of global route ahead::

    W1  5_1_grt slow: setup WNS 37.3 ps, TNS 0.0 ps, hold WNS 26.7 ps, TNS 0.0 ps
    W1  5_1_grt fast: setup WNS 220.0 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
    W2  5_1_grt slow: setup WNS 25.6 ps, TNS 0.0 ps, hold WNS 24.2 ps, TNS 0.0 ps
    W2  5_1_grt fast: setup WNS 239.1 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps

W2 was not a fair trial. Its tags stood 2 um either side of the channel's middle, where R15's scan and notice pins
come down: bank 0's tag covered 8 scan pins and bank 3's tag 11 notice pins, three of each on M3 inside the tag's
blockage. W5 moved each tag to R15's distance from its data SRAM (6.64 um), which leaves the middle 13.7 um of the
channel free, and ran with W6's settings, so W5 and W6 compare the two arrangements on equal terms at global route.
The congestion at the SRAM pin edges is alike in both (the tightest gcells lie over the data SRAMs, where the crossbar
crosses on M6), but B's shared channels and its bridge gap carry more of the die over the detailed router's reach.

.. list-table:: The arrangements at placement and global route
   :header-rows: 1

   * - Figure
     - W1, one channel a bank
     - W2, shared, tags over pins
     - W5, shared, tags clear
     - W6, one channel a bank
   * - Setup WNS after placement, ideal clocks
     - -79.4 ps
     - +7.4 ps
     - not reported
     - as W1
   * - Setup WNS after the clock tree
     - +38.3 ps
     - +29.9 ps
     - +29.3 ps
     - +24.3 ps
   * - Setup buffers of the tree step's repair
     - 4,620
     - 3,041
     - 3,754
     - 4,386
   * - Hold cells, tree and global route steps
     - about 1,090
     - about 1,600
     - 1,335
     - 1,307
   * - Setup WNS, fast hold WNS after global route
     - +37.3, +10.0 ps
     - +25.6, +10.0 ps
     - +44.5, +15.1 ps
     - +30.1, +15.0 ps
   * - Overflow after repair
     - 0
     - 1 edge (M2)
     - 2 edges (1 on M2)
     - 0
   * - Tightest area after global route
     - 119%, 2.1% of the die over 100%
     - 120%, 3.2% over 100%
     - 120%, 3.4% over 100%
     - 119%, 2.3% over 100%
   * - Cells after global route
     - 51,230
     - 50,528
     - 51,424
     - 51,032 when routed
   * - Spare clusters
     - 71
     - 70
     - 70
     - 71

We took one channel a bank. It is the only arrangement that left global route with no overflow, in both of its
trials, and it held less of the die over the router's reach. W5 had 14 ps more setup at global route, which the
routed W6 no longer needs (+53.2 ps after routing).

The pool's first grid left a row site 20.25 um from the nearest cluster in both arrangements, because a cluster of
the 2:1 strip moved 1.35 um off its aim, beside a tap, where the 13 by 3 grid had 0.04 um to spare. The spare script
now lays the grid again with the reach lowered by the miss, and took 71 clusters within 19.44 um in its second try.
The 3:2 base's first try meets the bound, so its grid stays as it was (63 clusters, 19.82 um, seen on a placement
of that level with the script of commit b820e9b).

SRAM clock feeds (W3, W4)
-------------------------

W3 routed W1 with no router markers, and its flat timing failed the clock's 40 ps spread at SS::

    clock core_clk registers: 9184 from 256.9 to 279.8 ps
    clock core_clk SRAMs: 8 from 238.1 to 280.1 ps
    FAIL skew core_clk func slow: 41.9 ps, limit 40 ps

The outer data SRAMs' clock pins stand in the north corners of the die, at the top of their pin edges. Within the
80 um of W1 the tree step found no free buffer of the registers' arrival for banks 0 and 3::

    SRAM clock clkbuf_sram_u_bank0_u_data_u_macro fed beside clkbuf_leaf_67_core_clk, 301.3 ps against 270.9 ps aimed
    SRAM clock clkbuf_sram_u_bank3_u_data_u_macro fed beside clkbuf_leaf_40_core_clk, 235.0 ps against 270.9 ps aimed

Forty candidates within 80 um gave the same feeds. W4 searched 120 um with 24 candidates::

    SRAM clock clkbuf_sram_u_bank0_u_data_u_macro fed beside clkbuf_6_3__f_core_clk, 277.9 ps against 270.9 ps aimed
    SRAM clock clkbuf_sram_u_bank3_u_data_u_macro fed beside clkbuf_6_10__f_core_clk, 284.4 ps against 270.9 ps aimed
    balanced tree, core_clk at slow: registers 9184 from 263.2 to 283.5 ps (mean 270.7), SRAMs 8 from 271.6 to 276.9 ps, skew 20.3 ps

and its flat timing read 24.3 ps of spread at SS.

Hold margin (W4, W6)
--------------------

W4's flow kept 0.6 ps of hold in shift mode at FF, and flat timing of its hand-off views failed by 0.2 ps, from
``scan_in[3]`` into ``u_ahb_slave.rdata_q[30]``, the fab_clk head of chain 3::

    0.0  142.5 v input external delay
    ...   181.0 v u_ahb_slave.rdata_q[30]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
    -0.2   slack (VIOLATED)

The routed parasitics took up to 10 ps from hold ends that the global route step's repair had left at its margin.
W6 aims hold repair at 15 ps, as trial F7 did on the 3:2 derivative. Its flow reports::

    6_final slow: setup WNS 53.2 ps, TNS 0.0 ps, hold WNS 29.0 ps, TNS 0.0 ps
    6_final fast: setup WNS 228.8 ps, TNS 0.0 ps, hold WNS 10.5 ps, TNS 0.0 ps
    6_final shift_slow: setup WNS 4154.9 ps, TNS 0.0 ps, hold WNS 19.2 ps, TNS 0.0 ps
    6_final shift_fast: setup WNS 4455.5 ps, TNS 0.0 ps, hold WNS 8.3 ps, TNS 0.0 ps

.. list-table:: Routed trials
   :header-rows: 1

   * - Figure
     - W3
     - W4
     - W6
   * - Setup WNS at SS, flow
     - +64.0 ps
     - +54.4 ps
     - +53.2 ps
   * - Hold WNS at FF, functional and shift, flow
     - +5.5, +2.0 ps
     - +6.0, +0.6 ps
     - +10.5, +8.3 ps
   * - core_clk spread at SS, flat timing
     - 41.9 ps (fails)
     - 24.3 ps
     - see S15
   * - Hold in shift mode at FF, flat timing
     - +0.9 ps
     - -0.2 ps (fails)
     - see S15
   * - Cells
     - 51,230
     - 50,749
     - 51,032
   * - Router markers
     - 0
     - 0
     - 0

Against R15
-----------

R15 was laid out for 1149.4 ps and meets 1111.1 ps by +24.4 ps at SS in the 900 MHz round's own timing, with
+10.4 ps of hold at FF, no overflow and 48,691 cells. W6, laid out for 1111.1 ps from the start, routes with +53.2 ps
and +10.5 ps, no overflow and 51,032 cells: the 852 spares, and about 1,500 more buffers of the tree step's setup
repair, which mended the notice paths that the new bank row lengthened (W1's placement). R15's global route added
1,256 hold cells, and W6's tree and global route steps together added 1,307. R15's congestion map was not read again
for this comparison.

Not checked
-----------

W1, W2 and W5 were judged at global route only. The trials' own placement runs were not repeated at the release
run's clean start, so W6's figures are those of a layout whose placement was made before commit 56e1d47 changed the
clock and hold settings, which act only from the tree step on. The release run rebuilds the level from the start.
