Verification and sign-off
=========================

The block is signed off by the installed ``signoff`` command with ``signoff/dsc.toml``, which includes the
specification's locked limits. Only a whole run that ends in ``SIGNOFF PASS`` signs it off. What the command does not
judge is covered by a few scripts of our own, listed below. Every miss of either stands in ``signoff/pending`` or
``tb/pending`` with its figure.

Testbench
---------

The self-checking testbench (``tb/dsc_tb.sv``) was written from :doc:`interface` by an engineer who did not write
the RTL. It drives the four lookup ports, a hub model with a 16-deep request queue and fills in any order, a command
processor and driver model, and an AHB-Lite master. Its reference model predicts every answer, register and
counter. The hub model reads the driver's two heap copies when it serves a request and flags a fill read from a copy
that the driver has overwritten (R5).

The runs are named in ``design.json``. The workload run prints the throughput and latency figures and gives the
activity for the power check. The directed runs cover the review findings and the protocol models' cases, as
:doc:`design_review` and :doc:`models` name them.

Our own checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Check
     - What it does
     - Shown to fail on
   * - Four-state reset check (``make reset-check``)
     - Holds both resets, releases them, and fails on any unknown control output through the tag initialization,
       in the four-state simulator
     - a run that never asserts the resets (``make test-reset-check``)
   * - Scan shift check (``make scan-check``)
     - Shifts a pseudo-random stream through each of the eight chains of the stitched netlist at 10 ns, with both
       clocks in phase, and compares each output with its input one chain length later
     - chain 0 given one flop too many (``make test-scan-check``)
   * - Floorplan check (``make check-floorplan``)
     - Holds the placed design (in CI) and the final one (in ``make signoff``) and the flow's settings to
       utilization (52% within two points once routed, and down to 48% before the clock tree and hold buffers),
       keep-outs, pin sides and order, macro orientation, scan chains and routing layers
     - a DEF with one data SRAM flipped (``make test-check-floorplan``)
   * - SLVT share (``make slvt-check``)
     - Counts the cells of each threshold in the final netlist and fails above 35% of the cells
     - a five-cell netlist with three SLVT cells (``make test-slvt-check``)
   * - Bump feed (``make check-power-sources``)
     - Generates the IR check's feed points from the final layout (bumps on a 50 um pitch for each rail, each over
       its 16 um pad on the M9 straps) and fails if the committed ones differ or a bump has no strap under its pad
     - the committed feed with one point taken out (``make test-check-power-sources``)
   * - Flat timing (``make flat-timing``)
     - Times the hand-off netlist with its SPEF alone, one session for each corner and mode, and holds setup and
       hold to zero, and the skew and insertion delay of each functional clock at SS to 40 ps and 350 ps
     - the slow functional session at a 900 ps period (``make test-flat-timing``)
   * - Protocol models (``make model``)
     - Two Murphi models of the protocol, outside CI
     - each review fix switched off (``make model-faults``)

The block is flat, so flat timing covers one level. It runs in the layout tool's timer on the same netlist and
parasitics as the hand-off views, so it shows what the chip will see when it reads them.

CI
--

CI runs ``make test`` on every landing: lock, design, bench, mutants and coverage through the sign-off command,
the SLVT check's failing twin, the reset check and its failing twin, synthesis to global placement with timing at
both periods, the floorplan check and its failing twin, equivalence of the placed netlist with the RTL, the early
sign-off check on the placed DEF, and the scan shift check and its failing twin. Coverage joined at RTL freeze.
``make signoff`` runs outside CI. It rebuilds the layout from the checkout to GDS and the hand-off views, runs every
check above on the final database with its failing twin, and then the whole sign-off command. Every check runs even
when an earlier one fails.
