R8 to R11: frozen outline, grid over the tag row, SRAM clocks
==============================================================

S2 left static IR drop as the only failing check: 3.38% on VDD and 4.03% on VSS, both at tag SRAMs against the
north edge. The tag SRAMs draw about 4.5 mW each in the workload, in 16.72 by 21.6 um, and the report gives a
macro's voltage at its M4 pin node nearest its centre. The standard cells just below a tag read 17 mV on VSS while the
tag itself read 28 mV, so most of the drop was inside the grid over the tag, not in the mesh above it. Over the SRAM
band M6 ran at four times the strip's pitch, so a tag's current ran along the 0.12 um M5 straps, at 3.9 ohm per um,
for up to 20 um to the next M6 strap. We compared grids with a drop estimate on R7's placement that used S2's
instance powers and bump points. It read 4.03% and 3.32% for S2's grid, against S2's 4.03% and 3.38%:

.. list-table::
   :header-rows: 1

   * - Grid (VSS bumps as in S2)
     - VSS drop, estimate
   * - S2: M6 at four times the strip's pitch over the whole band
     - 4.03%
   * - M6 at the strip's pitch over the tag row
     - 2.38%
   * - and at twice the strip's pitch over the data SRAMs
     - 2.14%
   * - M6 at the strip's pitch everywhere
     - 1.34%

We took the third row, because the crossbar runs on M6 over the data SRAMs. Moving the VSS bumps into the VDD rows
would also have helped (3.31% with S2's grid), but the bump map belongs to the chip, so it stays as the integration
notes state it.

The outline was then frozen for 52% utilization from R7's routed area (the specification gives the derivation):
282.852 by 140.4 um, against the trial's 289.98 by 144.72. The bump feed was generated again for it. A bump whose
centre lies over the block now counts also where its pad reaches past the edge, which keeps the east VDD column.

R8 was the first layout on the frozen outline. It routed clean, and a clean checkout rebuilt it to the same figures
(sign-off run S3). Its placed design stood at 49.8% and the routed one at 51.9%. S3 passed IR drop (1.38% VDD, 1.96%
VSS) and failed the slew limit at one hold buffer, and the new flat timing script found 56.0 ps of core_clk skew at
SS against the 40 ps budget::

    fail slew/func/SS: 1 pins over; worst hold23353/Y 0.3744 ns (at most 0.32)
    clock core_clk registers: 9166 from 240.2 to 279.6 ps
    clock core_clk SRAMs: 12 from 270.3 to 296.2 ps

Each SRAM's clock buffer was the leaf buffer's cell (BUFx4 at most), and it took 71 ps into the SRAM's 25 fF clock pin.
R9 gave those buffers the tree's strongest cell (BUFx12f). R10 also placed them beside their leaf buffers instead of
at the SRAM pins. The slew miss came from hold repair at global route, which had left that buffer at 520 ps with no
repair after it. R11 is R9 with a second repair_design after hold repair.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS at SS (flow)
     - Hold WNS at FF (flow)
     - core_clk skew at SS
     - Slew misses
     - Cells
   * - R8
     - +29.0 ps
     - +10.5 ps
     - 56.0 ps
     - 1 (S3)
     - 53,744
   * - R9
     - +57.9 ps
     - +9.4 ps
     - 46.3 ps
     - 1 (flow report)
     - 53,496
   * - R10
     - +33.8 ps
     - +9.1 ps
     - 41.4 ps
     - 0 (flow report)
     - 53,693
   * - R11
     - +55.3 ps
     - +9.2 ps
     - 45.9 ps
     - 0 (flow report)
     - 53,543
   * - R12
     - +42.5 ps
     - +5.0 ps
     - 31.8 ps
     - 0 (flow report)
     - 54,361

R12 was R11 with the tree builder's skew bound at 30 ps instead of 40 (``CTS_MAX_SKEW`` on make's command line).
It met the skew budget (31.8 ps), but the tree grew by about 50 ps of insertion delay, fab_clk's delay chain
followed it to 360.6 ps against the 350 ps given to the chip, setup slack fell by 13 ps and shift-mode hold to
+3.7 ps. R11 is therefore the layout of commit 0c681cd. Its skew misses the budget by 5.9 ps after three different
attempts (R9, R10, R12) and stands in ``signoff/pending`` with that figure. The SRAM clocks still come up to 6.3 ps
after the latest register. Hold buffers keep the routed design about 5,500 cells over the planned 48,000. The drop
estimates were a working aid and are not kept in the repository. Only the sign-off figures count.
