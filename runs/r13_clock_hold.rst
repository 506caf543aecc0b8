R13 to R15: clock tree from its sinks, hold buffers at their causes
===================================================================

R11 signed the command off but failed our flat timing on core_clk skew, 45.9 ps at SS against 40 ps, and routed
53,543 cells against 43,793 placed. R9, R10 and R12 had tuned the stock tree without a diagnosis, so this round
started from R11's sink arrivals and from a count of its added cells.

Where the skew came from
------------------------

We listed the SS arrival of all 9,166 registers and 12 SRAM clock pins of R11 from its hand-off netlist and SPEF.
Within one leaf buffer the registers spread by at most 5.3 ps, and the 502 leaf buffers explain 99.4% of the
variance, so the spread lies between branches. Sorted by cause:

.. list-table::
   :header-rows: 1

   * - Grouping
     - Share of the variance
     - What it shows
   * - Structure around the clock gates
     - 35.3%
     - 1,491 registers behind the 112 gates with eight registers and one BUFx12f below them arrive first
       (mean 247.4 ps, from 241.3). The gates' clock pins are fed from 116.6 to 187.2 ps and the gate-to-register
       delay runs from 60.0 to 161.2 ps, and one only partly offsets the other.
   * - Distance from the clock pin
     - 12.5%
     - The wrong way round for a trunk: the registers within 40 um of the pin average 261.0 ps, those 200 to 240 um
       away 252.7 ps.
   * - Region
     - 9.8%
     - 406 free registers on eight-buffer paths in the bridge gap and north of channel 2 arrive last (mean 262.7,
       up to 275.8 ps), with the return crossbar's port 3 gate (up to 280.8 ps).
   * - Depth
     - 9.1%
     -
   * - Gated against free
     - 1.1%
     - means 254.3 and 255.8 ps

The SRAM pins came at 263.0 to 287.1 ps, those of banks 2 and 3 at depth eight. A placed trunk would not have helped,
since distance is not the cause, so we balanced the branches where they differ. One buffer stage costs 25 to 30 ps at
SS, too coarse for a 40 ps budget, so ``cts.tcl`` now moves whole branches between thresholds: the highest tree
buffer whose leaves all sit more than 5 ps from the middle of the register spread moves one step (SL, L, R) a round,
and never back. The SRAMs hang on their own BUFx12f at the pin, fed by a second one placed beside a free-clock buffer
whose arrival puts the SRAM 5 ps before the latest register leaf. The fab_clk chain's last buffer is swapped for the
faster cell that lands closest to core_clk without passing it, because whole BUFx2 steps overshot to 360.6 ps in
R12.

Where the hold buffers came from
--------------------------------

R11's hold cells by endpoint class, with the worst slack before hold repair at the fast corner (functional and shift
mode, estimated wires):

.. list-table::
   :header-rows: 1

   * - Class
     - Hold cells
     - Ends under 10 ps
     - Worst slack, FF func / shift
   * - Scan inputs (SI) in shift mode
     - 3,283
     - 1,443
     - -25.3 / -60.4 ps
   * - Port inputs to registers (``fill_data``, ``lkp*_req``)
     - about 1,820
     - 885
     - -28.1 / -54.7 ps
   * - SRAM inputs (``wd_in``, ``addr_in``)
     - 971
     - 169
     - -31.4 / -17.5 ps
   * - Register to register
     - about 200
     - 53
     - +5.7 / -37.8 ps
   * - Not resolved
     - about 96
     -
     -

Of 9,750 added cells, 6,367 were hold cells (4,248 in the clock tree step, 2,119 at global route), 2,211 came from
setup and design repair, 679 were clock cells and 493 port buffers. Three causes were found:

- 5,212 of 9,241 scan hops joined flops on different leaf buffers and carried 3,316 buffers, against 35 on
  same-leaf hops. The chains were stitched by location before the tree existed. They are now re-ordered by leaf
  after the tree, each chain keeping its flops, its lockup latch and its last flop: cross-leaf hops fall to 794.
- The shift scenes were created after the wires were estimated, so R11 repaired shift hold on bare pins (TNS
  -25 ns against -14 ns with wires) and even left -10.8 ps of shift hold at global route. The steps now estimate
  wires after both modes exist.
- The platform's ``*xp*`` pattern bars the kit's delay cells HB1xp67 to HB4xp67 as well, so every delay was a chain
  of BUFx2. At FF an HB4 adds 42 ps against 14 ps for a BUFx2, in 1.4 times the area. Hold repair alone may now use
  the RVT delay cells. They are slow at SS, so hold repair may no longer take a path's setup slack below 40 ps
  (``HOLD_SETUP_MARGIN``), the 38.3 ps that the clock raise takes plus a little.

Runs
----

Trials on R11's placement (old RTL), 4 threads, flat timing at SS and FF:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk skew
     - Setup SS
     - Hold SS / FF
     - Routed cells
   * - R11
     - none
     - 45.9 ps
     - +56.4 ps
     - +25.3 / +9.2 ps
     - 53,543
   * - hold fix2
     - leaf order, HB cells, shift wires (stock tree)
     - not run
     - +31.8 ps (sign-off)
     - +9.7 ps FF (sign-off)
     - 49,151
   * - tree run 2
     - branches balanced, SRAMs aimed at the middle of the spread, with fix2
     - 23.2 ps
     - +8.8 ps
     - +30.8 / +6.9 ps
     - 48,749
   * - tree run 3
     - SRAMs aimed at the late end
     - 25.0 ps
     - +46.0 ps
     - +31.3 / +9.3 ps
     - 48,625

In run 2 the paths into the SRAMs, which also carry the SRAMs' 50 ps of hold delay, set the worst setup slack, which
is why run 3 clocks the SRAMs late in the spread. A fourth trial ranked feed points by arrival alone and picked
far-away buffers (87.8 ps of skew at the tree step), so the candidates are now tried in turn and the best kept.

R13 and R14 are the first layouts of the changed RTL (commit 36d7050) with the new tree and the hold fixes, at 8
threads. R13 repairs setup to zero and lets hold buffers take setup to zero. R14 aims setup repair 30 ps above zero
and keeps hold buffers off paths with less than 40 ps of setup slack. Flat timing of the hand-off netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Layout
     - core_clk skew SS / FF
     - Insertion core / fab at SS
     - Setup SS / TT / FF
     - Hold SS / TT / FF
     - Routed cells
   * - R11
     - 45.9 / 37.0 ps
     - 287.1 / 278.3 ps
     - +56.4 / -- / -- ps
     - +25.3 / -- / +9.2 ps
     - 53,543
   * - R13
     - 22.4 / 25.8 ps
     - 267.1 / 275.9 ps
     - +45.7 / +173.2 / +239.4 ps
     - +29.6 / +16.3 / +10.0 ps
     - 49,182
   * - R14
     - 24.8 / 26.3 ps
     - 269.8 / 275.8 ps
     - +45.5 / +177.1 / +240.1 ps
     - +30.4 / +18.5 / +10.7 ps
     - 48,375

   * - R15
     - 24.4 / 27.1 ps
     - 269.2 / 275.8 ps
     - +42.4 / +174.0 / +240.1 ps
     - +29.6 / +18.4 / +10.4 ps
     - 48,691

Hold at TT and FF is the worse of the two modes. R14 has 807 fewer cells than R13 and more hold slack for the same
setup, so its margins were kept (``SETUP_SLACK_MARGIN`` 30, ``HOLD_SETUP_MARGIN`` 40). The ECO's trial sign-off of R14
at 1.1111 ns then failed one electrical item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: ntc_done_draw[3]

Setup repair, working to its 30 ps margin on the port path from ``ntc_done_draw[3]``, had hung two gates on the port's
side of its buffer. The buffers were already kept from repair, and now the port's side of each buffered net is kept
as well. R15 is R14 with that change (commit 4678177). It is the 870 MHz database that was frozen, and a clean
checkout rebuilt it (sign-off run S6).

What is still short
-------------------

Setup at SS is 14.0 ps below R11's in R15 (+42.4 against +56.4 ps), so the target of no worse setup than R11 is
missed. In tree run 3 the worst path was the port path from ``ntc_done_draw[3]`` into
``u_epoch.count_q[9]``: its register is now clocked 11 ps earlier than R11's against the mean arrival that the
port budget counts from. A side trial with the stock hold steps and the balanced tree also lost setup at the tree
step (3.5 ps against R11's 12.7), so the balancing costs setup too, not only the delay cells. Global route still adds
1,300 to 1,600 hold cells in every run, mostly on port inputs and SRAM paths that slip under 10 ps between the tree's
estimates and global route. The cause was not found. The SRAM paths rest on typical-only SRAM views, so their hold
figures are estimates.
