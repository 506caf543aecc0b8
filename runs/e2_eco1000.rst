D1, E2 and E3: the 1 GHz timing ECO on the frozen database
============================================================

The 1 GHz speed bin is reached, as far as it is, by timing ECO rounds on a copy of the frozen 870 MHz database
(layout R15, commit 4678177), under the rules of the 900 MHz ECO (:doc:`e1_eco900`): cells may be sized, changed
in threshold, moved or added as buffers; flops, floorplan, pins, SRAM placement and the clock tree stay as frozen;
at most 1,947 touched cells (4% of R15's 48,691 standard cells) over all rounds of the bin; every round's netlist
equivalent to the RTL, hold kept at every corner and mode, SLVT at most 35% of cells. ``make eco ECO_BIN=1000``
builds it in ``build/dsc_eco1000``; the 900 MHz bin keeps its own copy and still touches no cell.

The bin's sign-off configuration ``signoff/dsc_eco1000.toml`` includes its own limits file, which differs from the
specification's only in core_clk's functional period and uncertainty::

    25,26c25,26
    < period_ns = 1.1494
    < uncertainty_ns = [0.008, 0.0345]
    ---
    > period_ns = 1.0
    > uncertainty_ns = [0.008, 0.030]

Its ``[frozen]`` table is the 900 MHz configuration's (shared in ``signoff/dsc_eco.toml``): it starts from R15's
DEF and keeps ports, pins, pin order, outline, logic, clock tree, and M8, V8 and M9.

D1: diagnosis at 1000 ps
------------------------

``make eco-diagnose ECO_BIN=1000`` times R15's hand-off netlist with its SPEF in six sessions, one corner and mode
each, with core_clk at 1000 ps, setup uncertainty 30 ps, hold uncertainty 8 ps, and the port shares, derates and
fab_clk unchanged (``flow/eco/diagnose.tcl``, sourced by the flat timing script). The slow functional session sorts
the ends that miss setup into classes and lists the hold delay cells on their paths; every session then times hold
through those cells. The whole report is ``runs/d1_diagnose_1000.txt`` (generated, commit e8b9ad3's scripts on the
database of commit 4678177).

.. list-table:: R15 at 1000 ps
   :header-rows: 1

   * - Corner
     - Setup WNS, TNS (func)
     - Hold WNS (func and shift)
   * - SS
     - -66.7 ps, -3,162.9 ps
     - +29.6 ps
   * - TT
     - +111.2 ps, 0
     - +18.4 ps
   * - FF
     - +177.3 ps, 0
     - +10.4 ps

Shift mode meets setup by over 4 ns at every corner. Only SS misses, in four classes:

.. list-table:: Failing setup ends at SS, functional mode
   :header-rows: 1

   * - Class
     - Ends
     - WNS
     - TNS
     - Ends with a hold delay cell on the path
   * - Tag SRAM inputs
     - 69
     - -66.7 ps
     - -1,860.7 ps
     - 59
   * - Data SRAM inputs
     - 3
     - -9.6 ps
     - -20.6 ps
     - 1
   * - Port paths
     - 43
     - -20.3 ps
     - -299.9 ps
     - 0
   * - Register to register
     - 69
     - -43.6 ps
     - -981.7 ps
     - 1

Causes, from the worst paths of each class:

- **Tag SRAM inputs: hold delay cells driving the SRAM pins.** The worst path, ``u_fill.remaining[4]`` into
  ``u_bank2.u_tag.u_macro/addr_in[5]`` (-66.7 ps), ends in ``hold21889`` (HB1xp67, RVT): 130.2 ps of delay and
  209 ps of slew into 9.06 fF, of which 5.00 fF is the SRAM's own pin and 4.06 fF the wire. Of the 77 delay cells
  on failing paths, 38 drive an SRAM pin directly (111.5 ps on average at SS) and 39 sit further up with small
  loads (44.0 ps). Every one of the 77 serves hold at FF in functional mode, and there it has more than it needs:
  ``hold21889`` leaves 75.0 ps of hold slack at its pin, and 28.7 ps would be left without it. By the estimate of
  the slack less the cell's own delay, 74 of the 77 ends would keep hold without their cell; three (``hold19627``,
  ``hold19573``, ``hold19635``) would miss by 6 to 12 ps. The ten tag ends without a delay cell end in weak cells
  on the same pins (an INVx1 at RVT with 60 ps and 123 ps of slew into 7.9 fF) or in deep logic (below).
- **Register to register: logic depth and the threshold mix.** The worst path, ``u_fill.waiter_tag[2]`` into
  ``u_fill.state[0]`` (-43.6 ps), runs through 16 cells, 14 of them RVT or LVT, with no wire over 6 ps.
- **Port paths: the port budget and the clock at the register.** The worst path, ``ntc_done_draw[1]`` into
  ``u_epoch.count_q[57]`` (-20.3 ps), has 45% of the period inside the block. The port buffer (BUFx2 at RVT, kept
  as the pins' known cell) takes 48.7 ps, and 13 logic cells, all SLVT, follow it. The capturing register's clock
  arrives 39 ps before the late arrival that the input delay counts from (the balanced tree's early leaf and the
  OCV derates), which the frozen clock tree keeps.
- **Data SRAM inputs: logic depth.** The fill engine's ``u_fill.index[17]`` reaches the data SRAMs' ``ce_in``
  through 21 cells, some of them RVT (an OA332x1 with 73.6 ps).

No path is limited by the SRAM's access or setup time alone. The tag SRAM's setup time is 50 ps, and on the path
from ``u_fill.waiter_port[5]`` into ``u_bank0.u_tag.u_macro/ce_in`` its clock arrives 46.2 ps before the
launching register's with the derates, 17.8 ps of which the reconvergence credit gives back.

Rounds
------

Each round takes one class and a fix chosen for its cause (``flow/eco/fix_*.tcl``, in the order of
``ECO_FIXES_1000``). The fixes share one sizing step (``flow/eco/size_paths.tcl``): for each failing end of the
class, worst first, it tries the allowed cells of its worst path, slowest first, and times every candidate at once
on the round's extracted parasitics. A change stays only if it gains setup slack at its end, lowers no failing path
through the cell or the drivers of its inputs, lowers neither the design's WNS below the target nor its TNS by more
than half a picosecond, and keeps hold through the cell at 15 ps or more at both corners and modes (or as it was,
if it was less). The rounds aim at 5 ps of setup slack, for the wires that the router lays again. Then, as in the
900 MHz ECO, the round legalizes only the changed cells, routes only their nets, extracts, and writes its list of
touched cells and the running total.

1. **Tag SRAM inputs, hold delay cells and the pin's driver** (``tag_sram``). Each delay cell on a failing path may
   become another delay cell or a buffer of any threshold, and the cell that drives the SRAM pin may take another
   size or threshold. The cause of the class is a weak cell on a 5 fF pin, so a buffer of the same hold but a
   stronger drive is the fix: ``hold21889`` became a BUFx4f at SLVT, and its end, at -66.7 ps before, meets
   1000 ps after the round.
2. **Register to register** (``register``). Each logic cell on a failing path may take another size or threshold,
   which acts on the threshold mix and on depth.
3. **Port paths** (``port``). The same, from the port buffer on; the buffer itself is kept.
4. **Data SRAM inputs** (``data_sram``). The same, on the fill engine's paths into the data SRAMs' enables.
5. **Tag SRAM inputs again, the logic** (``tag_sram_logic``). The ends that round 1 left have no delay cell to
   spare: their paths are up to 22 cells deep, many RVT or LVT. Every logic cell on them may take another size or
   threshold.

E3 is the 1 GHz database. Its figures, in each round's own timing at SS and FF, both modes:

.. list-table:: E3, commit 9edde22
   :header-rows: 1

   * - Round
     - Setup WNS, TNS at SS before
     - after
     - Hold WNS at FF after
     - Cells touched (all rounds)
     - Changes
     - Nets routed again
   * - 1 tag SRAM, delay cells
     - -66.7, -3,250.4 ps
     - -43.6, -1,549.3 ps
     - +10.4 ps
     - 115 (115)
     - 78 delay cells to buffers or SLVT delay cells (40 BUFx3, 25 BUFx4f, 8 HB1 or HB2, 5 other), 17 BUFx2 to
       larger buffers, 20 logic cells
     - 219
   * - 2 register
     - -43.6, -1,549.3 ps
     - -21.6, -521.3 ps
     - +10.4 ps
     - 111 (226)
     - 61 threshold swaps, 50 resized
     - 416
   * - 3 port
     - -21.6, -521.3 ps
     - -21.8, -522.5 ps
     - +10.4 ps
     - 37 (263)
     - 15 threshold swaps, 22 resized
     - 102
   * - 4 data SRAM
     - -21.8, -522.5 ps
     - -22.4, -493.5 ps
     - +10.4 ps
     - 7 (270)
     - 1 threshold swap, 6 resized
     - 17
   * - 5 tag SRAM, logic
     - -22.4, -493.5 ps
     - -22.4, -388.1 ps
     - +10.4 ps
     - 28 (296)
     - 9 threshold swaps, 19 resized
     - 69

Every round ended with no router marker, SLVT at 9.9 to 10.0% of cells, and hold at SS at +29.5 ps or more. Only the
port class fails after round 5: 45 ends from ``ntc_done_draw`` into ``u_epoch.count_q``, the worst
``ntc_done_draw[1]`` into ``u_epoch.count_q[57]`` at -22.4 ps. Its path, after the port buffer, is 13 SLVT cells,
and for every one of them no other size or threshold gains half a picosecond (a trial that timed each candidate of
each cell on the final database of E2 found gains of +0.4 ps at most). In its own timing before routing, port round
3 took TNS from -521.3 to -498.5 ps with WNS unchanged; after routing the rerouted nets gave that back (-522.5 ps)
and 0.2 ps of WNS.

E2 ran the same rounds before the sizing step had its guard. Its tag SRAM and register rounds traded the worst port
path for their own ends (from -20.3 to -26.4 ps), and it ended at -26.4 ps and -371.0 ps with 312 cells. The guard
keeps what was failing from getting worse, and E3 ends 4.0 ps better at the worst end for 17.1 ps more TNS.

.. list-table:: E2, commit e8b9ad3, without the guard
   :header-rows: 1

   * - Round
     - Setup WNS, TNS at SS after
     - Cells touched (all rounds)
   * - 1 tag SRAM, delay cells
     - -43.6, -1,545.4 ps
     - 117 (117)
   * - 2 register
     - -23.5, -536.2 ps
     - 119 (236)
   * - 3 port
     - -26.8, -564.5 ps
     - 48 (284)
   * - 4 data SRAM
     - -26.4, -488.0 ps
     - 7 (291)
   * - 5 tag SRAM, logic
     - -26.4, -371.0 ps
     - 22 (312)

The round scripts of E3 give the same database when run again: a second build of rounds 1 and 2 in the working
tree wrote the same ``eco_2.def`` (sha256 d0d64ef6...), and release run S10 (:doc:`s10_signoff`) rebuilt all five
rounds in a fresh clone to the same figures and the same final DEF (sha256 40c73c96...). In S10 the sign-off
command gives the 1 GHz database -22.4 ps of setup at SS with 46 ends and -400 ps in all, and our flat timing
-25.0 ps with 45 ends and -514.2 ps.

Strategies that leave the port class short
------------------------------------------

Three strategies of different kind were tried on the 1 GHz bin:

- **Delay cells at the SRAM pins** (round 1): closed 57 of the 69 tag SRAM ends by itself and took WNS from -66.7
  to -43.6 ps. It cannot act on port paths, which have no delay cell.
- **Sizing and threshold by class** (rounds 2 to 5, with and without the guard): closed every register, data SRAM
  and tag SRAM end. On the port paths it stops where every cell is SLVT at the size that times best.
- **Buffering by the resizer**: its setup repair with buffering, sizing and threshold swaps, on the global routes
  of the final database (round 5 of E3), took every buffer that it tried back, resized four cells, and moved WNS
  from -22.4 to -22.2 ps and TNS from -388.1 to -394.1 ps. On round 4 of E2 the same repair kept 311 buffers for
  4.3 ps of WNS, made TNS worse by 55 ps, and left a maximum-delay path into scan-enable pins 2.9 ps short.
  Neither was routed or kept.

What limits the port paths is set outside the ECO's reach: the port's outside share of 55% of the period, the port
buffer that the pins keep (BUFx2 at RVT, 49 ps), the capturing registers' clock 39 ps ahead of the late mean
arrival that the input delay counts from, and 13 levels of logic behind the buffer. A register stage behind
``ntc_done_draw`` or a shallower decode into the epoch counters would cut it; both change the RTL, which is locked
for this bin. The miss stands in ``signoff/pending``.
