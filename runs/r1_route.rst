R1 to R7: clock tree and routing
================================

R1 was the first clock tree and global route, still at 64 regions. Global route stopped with overflow on 1,654
edges, 1,691 tracks in all. The overflow was against the capacity left after the flow's layer adjustments, and
every edge still had free tracks. It sat in the south strip along the pin edge, where the return buses turn into
the hub's pin order, not over the SRAM band that R11 had feared. Four global-route trials on R1's tree compared
how much of each layer is kept back. Keeping a quarter of M2 for pin access, 15% of M3 and a tenth above left 11 to
14 overflowing edges, and R2 routed clean with it (0 violations).

R4 was the first layout at 32 regions that reached GDS, and its quick sign-off check found three faults:

- shift-mode hold of -166 ps at SS, because the fab_clk tree ran about 190 ps ahead of core_clk and shift times the
  two clocks in phase;
- 15 SRAM clock pins at 407 ps slew, because three SRAMs hung on one leaf buffer up to 104 um away;
- 70 ports that met logic with no buffer between.

R5 gave each SRAM its own clock buffer beside its pin, fed from the nearest leaf net, added a buffer at every
port, and put a delay chain at the root of fab_clk that keeps it no earlier than core_clk at either corner. R6
rebalanced the chain at both corners, and R7 repaired hold in both modes at SS and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Shift hold (ps)
     - Cells
   * - R4
     - +24.4
     - +3.5
     - -166 (SS, quick sign-off check)
     - 54,205
   * - R5
     - +48.2
     - +9.1
     - -11.8 (FF, quick sign-off check)
     - 49,885
   * - R6
     - +45.9
     - +9.0
     - -2.7 (TT), -1.2 (FF)
     - 50,621
   * - R7
     - +50.7 (flow), +53.1 (sign-off)
     - +6.1 (flow), +4.5 (sign-off, FF)
     - +4.5 (sign-off)
     - 51,706

Hold repair adds about 3,700 buffers after the tree and 2,400 more at global route, which takes the routed design
to 51,706 cells against the planned 48,000. Between the tree and global route the shift-mode hold estimate falls by
40 to 60 ps, which causes the second batch. Repairing hold only after global route, and a finer delay chain, are the
next things to try.
