Integration notes
=================

``dsc`` is one flat block of 282.852 by 140.4 um with its 12 SRAMs in a row along the north edge. The chip gets it as
databases of one layout. Since release 1.8 the 870 MHz database is layout R16, built from the RTL of commit fefa517,
which mends the register bridge's reset window and the credit count, with R15's layout scripts and one change to the
port buffer step, with ``core_clk`` at 1149.4 ps. The 900 MHz database is made from a copy of it by ``make eco`` and
is timed with ``core_clk`` at 1111.1 ps; no cell needed a change, so it is R16 itself (run E7). The 1 GHz database is
made from another copy by ``make eco ECO_BIN=1000``, whose eleven rounds touched 1,256 cells. It is timed with
``core_clk`` at 1000 ps, meets it at SS by 4.3 ps and is signed off (run E10). A timing ECO may only resize cells,
swap their threshold, move them or add buffers. The 1 GHz bin also has a logic ECO: an RTL patch of the epoch
counters' next state that keeps their function, whose cells round 6 copies into the database in place of the old ones.
Registers keep their names, places, clocks and scan connections, so the ports, pins, outline, registers, clock tree
and the grid on M8 and M9 are those of R16 in every 2:1 database, and so is the logic but in that one cone of the
1 GHz database. Its round 11 gives the retire notice's port buffers on failing paths the SLVT cell of their size.
``fab_clk`` runs at 2500 ps in all three. What follows holds for all of them unless a table tells them apart. The 3:2
derivative ``dsc_3x2`` is a fourth database with its own outline and pins, described in its own section
(`The 3:2 derivative`_). The derivative ``dsc_w256`` with 256-bit data SRAMs is a fifth, which takes the 2:1 block's
outline and pins (`The 256-bit derivative`_).

R16 keeps R15's outline, pins, SRAM places, grid and clock structure, and likewise F10 and E9 (release 1.9) keep
those of F9 and E6. The figures of the sections on R16, E7, F10 and E9 were measured on release run S21's build of
those databases with the flow's targets of commit 144ce7d. Their final DEFs are c6f69be7... for R16 and E7,
bfbd5268... for F10 and f6e85e54... for E9, and their sign-off figures are in the README's table (run records S20
and S21). The 1 GHz database is run E10, built in a fresh clone of commit 2aae93c (final DEF 65c18605...), and the
256-bit derivative is layout W10, built in the same clone on commit 373e88c (final DEF 2b83dd48...). R16 came out of
that clone byte for byte as in S21. Every figure of E10 and W10 below, their sign-off figures included, was measured
on that build. The hub must take its port timing from the hand-off views of these databases (``make handoff``,
``make eco-handoff``, ``make handoff LEVEL=dsc_w256``), not from the tables here.

Hub edge
--------

The front-end hub abuts the south edge and its ports are already placed. Our pins on that edge follow its order,
west to east:

#. port 1: ``lkp1_valid``, ``lkp1_ready``, ``lkp1_req[0]`` to ``[39]``, ``ret1_valid``, ``ret1_err``,
   ``ret1_tag[0]`` to ``[5]``, ``ret1_data[0]`` to ``[255]``
#. port 3, in the same order
#. miss and fill: ``miss_valid``, ``miss_req[0]`` to ``[33]``, ``miss_credit``, ``fill_valid``, ``fill_ready``,
   ``fill_id[0]`` to ``[3]``, ``fill_err``, ``fill_data[0]`` to ``[255]``
#. port 0
#. port 2

The pin script (``flow/dsc/pins.tcl``) is the only place that writes this order. The command processor's notices,
the AHB-Lite slave, the clocks, resets and scan pins are on the north edge. ``core_clk`` enters at the middle of that
edge.

Clocks
------

The chip's clock plan can count on at most 350 ps of insertion delay from the ``core_clk`` and ``fab_clk`` pins to
our registers and SRAM clock pins at SS, and on at most 40 ps of skew among them. ``core_clk`` reaches 9,197 clock
pins, 12 of them SRAMs, and ``fab_clk`` 85 registers. The figures below come from flat timing of R16's hand-off
netlist with its SPEF in functional mode (``make flat-timing``). Shift mode gives the same figures. Skew is the
spread between the earliest and the latest arrival.

.. list-table:: Clock insertion delay and skew, layout R16 (S21's build, commit 144ce7d)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest arrival (ps)
     - Latest arrival (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 274.2
     - 297.6
     - 23.5
   * - ``core_clk``
     - TT
     - 199.5
     - 220.8
     - 21.3
   * - ``core_clk``
     - FF
     - 157.0
     - 177.7
     - 20.7
   * - ``fab_clk``
     - SS
     - 304.6
     - 314.1
     - 9.5
   * - ``fab_clk``
     - TT
     - 220.8
     - 230.0
     - 9.2
   * - ``fab_clk``
     - FF
     - 171.8
     - 180.4
     - 8.6

S19, S20 and S21 built R16 with the same final DEF, and our own checks in S20 and S21 gave the same figures at SS. The
900 MHz database has the same clock tree, and its flat timing at 1111.1 ps gives the same figures at every corner (E7,
S21's build). The 1 GHz database keeps the tree as well, since its rounds leave the clock tree as it is (the sign-off
command's frozen check on E10). Its flat timing at 1000 ps differs from R16's by 0.3 ps at most (E10). At SS
``core_clk`` arrives from 274.5 to 297.7 ps (23.2 ps of skew), at TT from 199.4 to 220.9 ps (21.5 ps) and at FF from
156.9 to 177.7 ps (20.8 ps), and ``fab_clk`` arrives as on R16 at every corner.

Port timing
-----------

Inputs and outputs are constrained as shares of the period of their clock, counted from the mean clock arrival at
our registers, so the same constraints serve every period. The outside share is what the chip may spend before an
input reaches our pin, or after an output leaves it. Every input is driven by a BUFx2 in the constraints.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside share
     - At 1149.4 ps
     - At 1111.1 ps
     - At 1000 ps
     - Output load
   * - Lookups in, descriptors out
     - 40% of ``core_clk``
     - 459.8 ps
     - 444.4 ps
     - 400.0 ps
     - 4 fF
   * - Miss requests out, fills in
     - 45% of ``core_clk``
     - 517.2 ps
     - 500.0 ps
     - 450.0 ps
     - 4 fF
   * - Command and retire notices
     - 55% of ``core_clk``
     - 632.2 ps
     - 611.1 ps
     - 550.0 ps
     - 8 fF
   * - AHB-Lite
     - 50% of ``fab_clk``
     - 1250 ps
     - 1250 ps
     - 1250 ps
     - 8 fF

At 1000 ps the retire notices are the tightest inputs. On the 1 GHz database (E10) the worst path at SS runs from
``ntc_done_draw[3]`` through the generation table's logic into ``u_gen_table.cmd_full_q``. It meets setup by +4.3 ps
in the sign-off command's timing and by +2.7 ps in flat timing. The paths into the epoch counters
(``u_epoch.count_q``), whose next state round 6 rebuilds from the RTL patch, keep +31.2 ps in the rounds' own timing
after round 11 (``u_epoch.count_q[76]``). Round 11 gives the port buffers of ``ntc_done_valid``, ``ntc_done_draw[0]``
and ``ntc_done_draw[1]`` the SLVT ``BUFx2``. The 55% outside share therefore holds at 1000 ps with the margin above,
and not much more.

The notice pins' setup in R16's slow model, against ``core_clk`` at the block's pin, and flat timing of the same
netlist and SPEF (``make handoff-arcs`` with ``HANDOFF_ARCS="ntc_done_valid:setup ntc_done_draw[0]:setup ..."``
on S21's build). E7's model gives the same figures at 1111.1 ps. The edge is the one that flat timing finds worst.

.. list-table:: Setup of the retire notice pins in R16's SS model
   :header-rows: 1

   * - Pin
     - Edge
     - Model (ps)
     - Flat timing (ps)
   * - ``ntc_done_valid``
     - fall
     - 102.8
     - 102.7
   * - ``ntc_done_draw[0]``
     - rise
     - 96.3
     - 96.3
   * - ``ntc_done_draw[1]``
     - fall
     - 92.7
     - 92.7
   * - ``ntc_done_draw[2]``
     - fall
     - 92.0
     - 92.0
   * - ``ntc_done_draw[3]``
     - rise
     - 94.2
     - 94.0

The model is within 0.2 ps of flat timing on every notice pin. The 1 GHz database's model (``make handoff-arcs``
with the bin's build folder, period and design file and the same arcs, on E10's build) gives setup 6.5 to 22.9 ps
shorter, because its rounds made the paths behind the pins faster. It is within 0.1 ps of flat timing, and the worst
end is ``u_gen_table.cmd_full_q`` on every pin in both databases.

.. list-table:: Setup of the retire notice pins in the 1 GHz SS model (run E10)
   :header-rows: 1

   * - Pin
     - Edge
     - Model (ps)
     - Flat timing (ps)
   * - ``ntc_done_valid``
     - fall
     - 79.9
     - 79.8
   * - ``ntc_done_draw[0]``
     - fall
     - 87.3
     - 87.3
   * - ``ntc_done_draw[1]``
     - rise
     - 77.2
     - 77.2
   * - ``ntc_done_draw[2]``
     - fall
     - 84.9
     - 84.9
   * - ``ntc_done_draw[3]``
     - rise
     - 87.7
     - 87.6

The notice pins' input capacitance in R16's hand-off models (``make notice-pin-caps``, its 870 MHz column, on S21's
build; E7's models give the same figures) is mostly the wire from the pin to its first cell. That cell is the port
buffer ``BUFx2`` at RVT on three pins, whose own pin is 0.507 fF in the kit's SS library. Placement had already put
a ``BUFx6f`` at SLVT on ``ntc_done_draw[2]`` and ``[3]`` (1.201 fF), and the port buffer step keeps such a net.

.. list-table:: Input capacitance of the retire notice pins in R16's SS model (TT and FF within 0.3 fF)
   :header-rows: 1

   * - Pin
     - First cell
     - Capacitance (fF)
   * - ``ntc_done_valid``
     - ``BUFx2`` RVT
     - 7.682
   * - ``ntc_done_draw[0]``
     - ``BUFx2`` RVT
     - 6.092
   * - ``ntc_done_draw[1]``
     - ``BUFx2`` RVT
     - 6.049
   * - ``ntc_done_draw[2]``
     - ``BUFx6f`` SLVT
     - 7.388
   * - ``ntc_done_draw[3]``
     - ``BUFx6f`` SLVT
     - 7.100

In E10's models (the 1 GHz column of the same target, on E10's build) round 11 has given the port buffers of
``ntc_done_valid``, ``ntc_done_draw[0]`` and ``ntc_done_draw[1]`` the SLVT ``BUFx2`` (0.533 fF), and the router has
routed their nets again. ``ntc_done_draw[2]`` and ``[3]`` keep placement's ``BUFx6f``. The pins of ``ntc_done_valid``
and ``ntc_done_draw[1]`` carry 1.0 and 1.4 fF more than on R16.

.. list-table:: Input capacitance of the retire notice pins in the 1 GHz SS model of E10 (TT and FF within 0.3 fF)
   :header-rows: 1

   * - Pin
     - First cell
     - Capacitance (fF)
   * - ``ntc_done_valid``
     - ``BUFx2`` SLVT
     - 8.705
   * - ``ntc_done_draw[0]``
     - ``BUFx2`` SLVT
     - 6.112
   * - ``ntc_done_draw[1]``
     - ``BUFx2`` SLVT
     - 7.431
   * - ``ntc_done_draw[2]``
     - ``BUFx6f`` SLVT
     - 7.302
   * - ``ntc_done_draw[3]``
     - ``BUFx6f`` SLVT
     - 7.199

Inside the block, setup and hold are checked with the clock uncertainty below and 5% OCV on cells and wires. The
SRAMs carry 10% because they have a typical view only.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk`` at 1149.4 ps
     - 34.5 ps (3% of the period)
     - 8 ps
   * - ``core_clk`` at 1111.1 ps
     - 33.4 ps (3% of the period)
     - 8 ps
   * - ``core_clk`` at 1000 ps
     - 30.0 ps (3% of the period)
     - 8 ps
   * - ``fab_clk``
     - 75 ps
     - 8 ps

The Liberty models are written at the period of their database. Their setup and hold checks include the 5% OCV
derate but no clock uncertainty, and their clock-to-output arcs carry no derate. The chip must therefore add its own
uncertainty and derate when it times the model.

``make handoff-arcs`` (and ``make eco-handoff-arcs``, with ``ECO_BIN=1000`` for the 1 GHz database) sets six port
arcs of the SS model beside flat timing of the same netlist and SPEF. The 870 and 900 MHz databases give the same
table, since their layout is the same and the arcs don't depend on the period (R16 and E7 on S21's build):

.. list-table:: Port arcs of R16's slow model and flat timing
   :header-rows: 1

   * - Arc
     - Model (ps)
     - Flat timing (ps)
     - Difference (ps)
   * - ``lkp0_valid`` setup, rise
     - 89.5
     - 88.8
     - +0.7
   * - ``lkp1_req[39]`` hold, fall
     - 152.8
     - 152.8
     - 0.0
   * - ``fill_data[0]`` setup, fall
     - -6.8
     - -6.8
     - 0.0
   * - ``fill_valid`` hold, fall
     - 141.7
     - 141.7
     - 0.0
   * - ``ret0_valid`` clock to output, max, rise
     - 455.9
     - 458.9
     - -3.0
   * - ``miss_valid`` clock to output, min, fall
     - 448.1
     - 454.7
     - -6.6

The model reads the earliest clock to output of ``miss_valid`` 6.6 ps early, so a hold check at the chip against the
model has 6.6 ps in hand. It reads the latest clock to output of ``ret0_valid`` 3.0 ps early, which a setup check at
the chip against the model does not see. The 1 GHz database's model and flat timing give the same six arcs within
0.1 ps of R16's (run E10, the same target with the bin's build folder, period and design file).

Power
-----

The block is fed from the chip's bumps on M9, on a 50 um pitch for each rail. The VDD bump grid starts 25 um in from
the block's south-west corner in both directions, and the VSS grid is offset from it by half a pitch in both
directions. The static drop inside the block is signed off against 3% with that feed, so a bump map that lies
otherwise must be checked again.

.. list-table:: Static IR drop inside the block in the workload at TT, against 3% of 0.7 V (sign-off runs)
   :header-rows: 1

   * - Database
     - Rail
     - Worst drop in the block
     - Left for the chip
   * - 870 MHz (R16)
     - VDD
     - 1.39% (9.70 mV)
     - 1.61% (11.3 mV)
   * - 870 MHz (R16)
     - VSS
     - 1.97% (13.8 mV)
     - 1.03% (7.2 mV)
   * - 900 MHz (E7)
     - VDD
     - 1.41% (9.86 mV)
     - 1.59% (11.1 mV)
   * - 900 MHz (E7)
     - VSS
     - 2.00% (14.0 mV)
     - 1.00% (7.0 mV)
   * - 1 GHz (E10)
     - VDD
     - 1.49% (10.4 mV)
     - 1.51% (10.6 mV)
   * - 1 GHz (E10)
     - VSS
     - 2.10% (14.7 mV)
     - 0.90% (6.3 mV)

The drops of the chip's grid and of ours add up, so the chip's grid and package may drop at most what the table
leaves at our bumps. The worst drops lie at the tag SRAMs of banks 1 (VDD) and 0 (VSS) in all three databases, which
draw the most current for their area. E7 is R16's layout, and it drops more only because the workload runs at its
shorter period. E10 runs the workload at 1000 ps and drops more again.

.. list-table:: Power in the workload of the testbench (``test=workload``, functional mode, TT, sign-off runs)
   :header-rows: 1

   * - Database
     - ``core_clk`` in the workload
     - Power
     - Of it in the SRAMs
   * - 870 MHz (R16)
     - 1.15 ns
     - 96.9 mW
     - 86.1 mW
   * - 900 MHz (E7)
     - 1.112 ns
     - 98.2 mW
     - 87.0 mW
   * - 1 GHz (E10)
     - 1.0 ns
     - 102.7 mW
     - 90.3 mW

The figures of R16 and E7 in both tables come from the sign-off runs of S21, and S20 gave the same. Those of E10
come from its own sign-off run. All of them are estimates, because the SRAMs' power comes from their typical view
alone.

The 1 GHz database
------------------

Run E10 took a copy of R16 through eleven ECO rounds at 1000 ps, which touched 1,256 of the 1,970 cells that the bin
allows (4% of R16's 49,260). Its rounds run with the scripts of commit 2aae93c, which fit the logic ECO's plan and the
rounds' timing to R16 (run record "E10: the 1 GHz bin's rounds fitted to R16"). Rounds 1 to 5 resize cells or swap
their threshold on the tag SRAM inputs, register-to-register logic, port paths, the data SRAM inputs and the tag SRAM
paths' logic. Round 6 is the logic ECO. It copies the next state of the patched ``dsc_epoch``
(``eco/dsc_epoch.patch``) into the database as 585 cells, adds a tap beside the port buffer of ``ntc_done_valid`` and
two taps on register-driven nets that would gain 16 or more loads, removes 504 cells and rewires the data pins of the
128 counter registers. Rounds 7 to 10 size the new logic and the paths in front of it, and round 10 found nothing left
to change. Round 11 gives the port buffers of ``ntc_done_valid``, ``ntc_done_draw[0]`` and ``ntc_done_draw[1]`` the
SLVT ``BUFx2`` in place. Every round times the functional mode with ``scan_en`` held low, as sign-off does, and a cell
touched in several rounds counts once. Pins, outline, SRAMs, registers, clock tree and the grid above M7 are R16's.
The block has 49,454 standard cells against R16's 49,260, 14.0% of them SLVT.

Before round 1 the copy missed 1000 ps by 21.1 ps at SS in the rounds' timing. Hold stayed at +24.7 ps at SS and
+9.7 ps at FF after every round, so no round repaired hold.

.. list-table:: ECO rounds of the 1 GHz bin, round timing at SS after routing, 1000 ps (run E10)
   :header-rows: 1

   * - Round
     - Fix
     - Cells this round
     - Touched in all rounds
     - Setup WNS at SS after the round
   * - 1
     - tag SRAM inputs
     - 19 (18 resized, 1 threshold)
     - 19
     - -16.6 ps
   * - 2
     - register paths
     - 17 (8 resized, 9 threshold)
     - 36
     - -16.6 ps
   * - 3
     - port paths
     - 5 (resized)
     - 41
     - -11.8 ps
   * - 4
     - data SRAM inputs
     - 6 (4 resized, 2 threshold)
     - 47
     - -11.8 ps
   * - 5
     - tag SRAM paths' logic
     - 6 (3 resized, 3 threshold)
     - 52
     - -11.8 ps
   * - 6
     - logic ECO of the RTL patch
     - 1,092 (588 added, 504 removed)
     - 1,141
     - -197.0 ps
   * - 7
     - sizing of the copied logic
     - 425 (102 added, 17 resized, 306 threshold)
     - 1,244
     - -7.7 ps
   * - 8
     - sizing of the copied logic
     - 4 (resized)
     - 1,245
     - -9.9 ps
   * - 9
     - sizing of the copied logic
     - 14 (8 added, 1 resized, 5 threshold)
     - 1,253
     - -10.3 ps
   * - 10
     - sizing of the copied logic
     - 0
     - 1,253
     - -10.3 ps
   * - 11
     - the notice's port buffers to SLVT
     - 3 (threshold)
     - 1,256
     - +2.6 ps

The patched ``dsc_epoch`` has the ports, registers and function of the frozen one. On E10 the equivalence check
proved the two modules equal, the netlists of rounds 1 to 5 equal to the frozen RTL, those of rounds 6 to 11 equal to
the patched RTL, and the final netlist equal to the frozen RTL as well. The interface of the 1 GHz database is
therefore the frozen design's, cycle for cycle.

E10 meets 1000 ps at every corner and mode. The sign-off command gives the figures below and signs the database off
(``SIGNOFF PASS dsc_eco1000`` with 28 checks passed). Lock, antenna, rebuilt, levels, faults and record were not
applicable, the lock check because the clone stands outside the workspace. The lane's first sign-off run on E10
failed only its slack check, because the pending row of the bin's earlier miss had nothing left under it. With the
miss's two pending rows taken out (the sign-off command's slack row and our flat timing's), the run was repeated on
the same build and passed.

.. list-table:: Timing of the 1 GHz database (run E10)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, sign-off command
     - +4.3 ps
     - +126.0 ps
     - +184.0 ps
   * - Hold, sign-off command, both modes
     - +24.2 ps
     - +17.8 ps
     - +9.5 ps
   * - Setup, our flat timing
     - +2.7 ps
     - +126.8 ps
     - +185.4 ps
   * - Hold, our flat timing, both modes
     - +24.7 ps
     - +18.5 ps
     - +9.7 ps

The tightest setup end at SS and TT is the path from ``ntc_done_draw[3]`` into ``u_gen_table.cmd_full_q``, in both
timers, and at FF a path from ``ntc_done_draw[0]`` into ``u_gen_table.mask_q[199]``. The margin at SS is thin, since
the rounds aim at 5 ps and reach +2.6 ps in their own timing. The sign-off command's frozen check counts 698 cells
added, 504 removed, 54 resized and 23 moved against R16, and finds no change to the ports, pins, pin order, outline,
clock tree, M8, V8 or M9.

The 3:2 derivative
------------------

``dsc_3x2`` is the same RTL laid out again for a slot of about 3:2, closed at 1111.1 ps (900 MHz) without ECO. It is
a database of its own, with its own pins, timing models and sign-off (``signoff/dsc_3x2.toml``). Ports, their order,
modes and port shares are those of ``dsc``, so the chip's RTL and constraints serve both. The layout is F10, the
scripts of trial F9 on the RTL of release 1.8 (final DEF bfbd5268..., the same in S19, S20 and S21). It carries a
pool of 756 spare cells (`Spare cells and metal-only revisions`_) and supersedes F9 and release 1.4's layout, trial
F6. The plan and its derivation are in :doc:`spec` (section "Derivative in the 3:2 outline").

.. image:: dsc_3x2_layout.png
   :alt: Routed 3:2 derivative without its upper routing layers

F10's die is 245.160 by 162.000 um (39,715.9 um2, aspect 1.51). The four tag SRAMs stand flush on the north edge,
each over its bank's data SRAM B, and the eight data SRAMs stand side by side 2.16 um under the tag row. The strip
under the data SRAMs holds the ports, the crossbar, the miss and fill logic and each port's return registers, which
stand in a fence right over the port's return pins. The rows within 4.32 um of the south edge are left empty.

Hub edge of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The south edge carries the same 1,523 pins in the hub's order as ``dsc`` (`Hub edge`_), on a mean pitch of 0.1597 um
from x = 1.068 um, turning through M5, M3 and M7 (the first pin on M5). Pins on one layer are 0.479 um apart. The
hub's ports for this slot must be placed to these positions; they differ from the 2:1 block's after the first pin.

.. list-table:: Pin segments on the south edge (x of the first and last pin centre, um, F10's final DEF)
   :header-rows: 1

   * - Segment
     - Pins
     - From
     - To
   * - Port 1
     - 306
     - 1.068
     - 49.744
   * - Port 3
     - 306
     - 49.932
     - 98.640
   * - Miss and fill
     - 299
     - 98.796
     - 146.385
   * - Port 0
     - 306
     - 146.512
     - 195.237
   * - Port 2
     - 306
     - 195.408
     - 244.089

On the north edge, ``core_clk`` enters at x = 122.576 um, the middle of the edge. ``fab_clk`` (117.132 um),
``fab_rst_n`` and the 52 AHB-Lite inputs (117.328 to 122.064 um) stand west of it, and the 34 AHB-Lite outputs
(123.132 to 127.836 um) and ``core_rst_n`` (127.989 um) east of it. The 22 notice pins stand between 184.620 and
188.556 um, and the 17 scan pins between 56.604 and 60.489 um. The tag SRAMs take the rest of the edge.

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of F10's hand-off netlist with its SPEF, functional mode, at 1111.1 ps (``make flat-timing
LEVEL=dsc_3x2``; shift mode gives the same figures). The limits are the same as for ``dsc``: at most 350 ps of
insertion delay and 40 ps of skew at SS.

.. list-table:: Clock insertion delay and skew of dsc_3x2 (layout F10, S21's build)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest arrival (ps)
     - Latest arrival (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 270.2
     - 288.3
     - 18.1
   * - ``core_clk``
     - TT
     - 197.6
     - 215.9
     - 18.3
   * - ``core_clk``
     - FF
     - 155.2
     - 175.3
     - 20.1
   * - ``fab_clk``
     - SS
     - 302.8
     - 304.7
     - 1.9
   * - ``fab_clk``
     - TT
     - 219.6
     - 221.1
     - 1.5
   * - ``fab_clk``
     - FF
     - 170.6
     - 171.8
     - 1.2

The latest arrival of ``core_clk`` at SS is 9.3 ps earlier than on R16 (288.3 against 297.6 ps), and the skew 5.4 ps
smaller, although the block is 21.6 um taller and the return registers stand in their fences along the south edge.
``fab_clk`` runs behind ``core_clk`` by design: the chain at its root holds its mean arrival no earlier than
``core_clk``'s at both corners, for shift mode.

Port timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port shares and loads are those of `Port timing`_ at 1111.1 ps. The slow timing model against flat timing of the
same netlist and SPEF (``make handoff-arcs LEVEL=dsc_3x2``):

.. list-table:: Port arcs of the slow model and flat timing at 1111.1 ps (layout F10, S21's build)
   :header-rows: 1

   * - Arc
     - Model (ps)
     - Flat timing (ps)
     - Difference (ps)
   * - ``lkp0_valid`` setup, rise
     - 36.6
     - 36.6
     - 0.0
   * - ``lkp1_req[39]`` hold, fall
     - 189.9
     - 189.9
     - 0.0
   * - ``fill_data[0]`` setup, fall
     - -92.3
     - -92.3
     - 0.0
   * - ``fill_valid`` hold, fall
     - 183.9
     - 183.9
     - 0.0
   * - ``ret0_valid`` clock to output, max, rise
     - 428.7
     - 449.3
     - -20.7
   * - ``miss_valid`` clock to output, min, fall
     - 447.9
     - 472.0
     - -24.1

As for ``dsc``, the model leaves out the clock uncertainty and the derate on clock to output, which the chip applies
to it. The model reads both clock-to-output arcs more than 20 ps early. A hold check at the chip against the model has
24.1 ps in hand on ``miss_valid``, but a setup check on ``ret0_valid`` is 20.7 ps optimistic. Flat timing gives setup
+51.4, +173.6 and +233.5 ps and hold +22.6, +14.7 and +6.1 ps at SS, TT and FF, the worse of the two modes
(``make flat-timing LEVEL=dsc_3x2``, S21's build). The sign-off command gives setup +54.5, +175.2 and +236.9 ps and
hold +25.4, +14.9 and +7.9 ps (S20 and S21). The metal revision's own arcs and timing are in
`Spare cells and metal-only revisions`_.

Power and IR drop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bumps keep the chip's 50 um pitch for each rail from the block's south-west corner, as for ``dsc``, which puts 15
VDD and 12 VSS bumps over the 3:2 outline. The worst drops lie at bank 3's tag SRAM on both rails, whose nearest VSS
pad ends about 20 um to its west.

.. list-table:: Static IR drop of dsc_3x2 in the workload at TT, against 3% of 0.7 V
   :header-rows: 1

   * - Rail
     - Worst drop in the block
     - Left for the chip
     - Run
   * - VDD
     - 1.88% (13.2 mV)
     - 1.12% (7.8 mV)
     - S21, layout F10
   * - VSS
     - 1.82% (12.7 mV)
     - 1.18% (8.3 mV)
     - S21, layout F10

In the workload at 1111.1 ps (functional mode, TT) the derivative draws 98.0 mW, 87.0 mW of it in the SRAMs (S21's
sign-off run on F10, the same as S20), 0.2 mW less than the 2:1 block's 900 MHz database. Both figures are
estimates, as for ``dsc``.

Spare cells and metal-only revisions
------------------------------------

The derivative's base layers hold a pool of spare gates, so that a small functional change can later be made in new
metal and via masks alone. The base has carried the pool since trial F9, which replaced release 1.4's layout
(trial F6), and F10 keeps F9's scripts. The plan is in :doc:`spec` (section "Metal-only revision of the
derivative").

The pool has 63 clusters of 12 cells, 756 spares in all (1.6% of F10's 48,741 cells, 90.9 um2). Each cluster is two
rows high and holds an inverter, a buffer, a NAND2, NOR2, AND2, OR2, AOI22, OAI22, XOR2, NOR4 and NAND4, all LVT, and
a tie-low cell. The clusters stand on a grid of about 20 um (``SPARE_PITCH``), and every row site lies within 19.8 um
of a cluster's centre (F10's floorplan check in S21). The spares are named ``spare_cNN_TYPE`` and are placed and fixed
before global placement. The pool has no flip-flops, so no spare is in a scan chain, and no cluster stands in the rows
kept out under the hub's pins. Every input is tied to its cluster's tie cell and every output is open. The 2:1
databases (``dsc``, ``dsc_eco900`` and ``dsc_eco1000``) carry no spares, so any functional change to them needs all
layers.

A metal-only revision wires free spares into the logic and reads existing registers from their QN pins. It can use
only the pool's cell types, and it moves, resizes and adds no cell. It therefore can't add a register, a pin, a clock
gate or a hold buffer, or change an SRAM. A change that needs a flip-flop, a new port, more gates than the free
spares near the spot, or a different cell size is an all-layer ECO.

The first revision
~~~~~~~~~~~~~~~~~~

Level ``dsc_3x2_metal_eco`` is made by ``make metal-eco`` on a copy of the routed base. The current database is run
E9 on F10 (final DEF f6e85e54...), made with the stage of run E6 and the taps of release 1.8. It rewires the next
state of ``u_regs.rdata_q[0]`` and ``u_regs.rdata_q[2]``, so that ``ID`` reads 0x0D5C0101 and ``STATUS[2]`` is the
new ``idle`` bit. The pins, outline, clock tree and base layers are the base's, and the chip's constraints,
floorplan and hub placement serve both. Its netlist, parasitics and timing models differ from the base's, and the
chip must time the revision with its own models.

.. list-table:: The first metal-only revision, base figures in brackets (run E9 on F10, S21's build)
   :header-rows: 1

   * - Figure
     - ``dsc_3x2_metal_eco``
   * - Spares in use
     - 92 in 29 clusters: ``NAND4xp75`` 28, ``OR2x2`` 22, ``AND2x2`` 16, ``BUFx4f`` 14, ``NOR4xp75`` 7,
       ``NOR2x1`` 3 and ``NAND2x1`` 2
   * - Spares used as taps
     - 44: ``OR2x2`` 18, ``BUFx4f`` 14 and ``AND2x2`` 12
   * - Registers rewired and registers read
     - 2 and 116
   * - Nets changed
     - 239 (92 new, 116 gained pins, 31 lost a pin)
   * - Layers changed, the new masks
     - M1 to M6 and V1 to V5
   * - Layers kept
     - V6, M7, V7, M8, V8 and M9
   * - Setup at SS and hold at FF, flat timing
     - +51.3 and +7.5 ps (+51.4 and +6.1 ps)
   * - Setup at SS, TT and FF, sign-off command
     - +54.1, +175.1 and +236.1 ps (+54.5, +175.2 and +236.9 ps)
   * - Hold at SS, TT and FF, sign-off command
     - +25.2, +15.0 and +7.3 ps (+25.4, +14.9 and +7.9 ps)
   * - New paths, setup at SS and hold at FF, flow timing
     - +85.0 ps (``word_q[1]`` to ``rdata_q[2]``) and +54.7 ps

The cone reads 116 registers: the 105 of ``idle``, ``busy_q`` and the ten bits of ``word_q`` that select ``ID`` and
``STATUS``. A register farther than 45 um from the spare that reads it, or a gate farther than that from a load,
drives the long wire through a tap, which is a ``BUFx4f`` or an ``AND2x2`` or ``OR2x2`` with both inputs on the net.
E9 taps 25 registers and 19 gates. M1 and V1 change because the new vias land on the spares' M1 pins, and M6 and V5
because two old nets whose wiring reached M6 were routed again on M2 to M5. The revision's setup at SS is within
0.4 ps of the base's by the sign-off command and within 0.1 ps in flat timing, and its worst path lies in the base's
logic. Hold closes with no new delay cells.

The slow model of the revision against flat timing (``make -f Makefile -f tools/metal_eco.mk handoff-arcs
LEVEL=dsc_3x2 BUILD=build/dsc_3x2_metal_eco`` on S21's views) gives the base's arcs within 1.0 ps, except the latest
clock to output of ``ret0_valid``: 443.9 ps in the model and 465.1 ps in flat timing, against 428.7 and 449.3 ps on
the base (rising edge on both). Its register's output net now also drives an input of ``spare_c10_nand4`` in the
tree of ``idle``. The output still keeps its share at 1111.1 ps, and the sign-off command's output setup at SS is
+220.5 ps on the worst output (``miss_req[25]``, +220.1 ps on the base).

``ID``'s low byte is the metal revision, so software can tell the revision (0x0D5C0101) from the base. It can't
tell the base F10 from the earlier bases F9 and F6, because all of them read the released ``ID``. ``STATUS[2]``
reads 0 on the base layers, so software must check ``ID`` before it waits on ``idle``.

Stopping the cache
~~~~~~~~~~~~~~~~~~

``idle`` is defined in :doc:`interface` (section "Idle"). Before ``core_rst_n`` is asserted or ``core_clk`` is
stopped, the lookup clients stop sending lookups and the command processor stops sending commands on ``ntc_cmd``.
Software then polls ``STATUS`` until ``idle`` reads 1. Fills for requests already sent, credits and retire notices
must keep flowing during the poll, because misses complete only with their fills and a waiting command may complete
only after later retirements. A reset or clock stop before ``idle`` reads 1 loses the work held (`Resets`_).

The 256-bit derivative
----------------------

``dsc_w256`` is the same RTL with each bank's two 256x128 data SRAMs replaced by one ``fakeram7_256x256``, laid out
in the 2:1 block's outline and closed at 1111.1 ps (900 MHz) without timing ECO. It drops into the 2:1 block's slot.
The die of 282.852 by 140.4 um, the core, every pin with its name, layer and shape, and the pin order are those of
R16, and so are the ports, modes, port shares, constraints, the eight scan chains and the bump feed points. The
chip's floorplan, hub placement, bump map and constraints therefore serve both databases. The netlist, parasitics and
timing models are the derivative's own, and the chip must time it with them.

The layout is W10, built in a fresh clone of commit 373e88c (final DEF 2b83dd48...). It is made by W9's scripts but
for the port-arc targets and the port-arc ECO step after routing. The targets now balance each output's latest and
earliest clock to output, and the ECO trims the hold padding that stands ahead of a fork and pads outputs in finer
steps (run record "A16: port arcs of the 256-bit derivative against R16", trial B4, whose final DEF W10 repeats). W10
keeps W9's outline, pins, SRAM places and fences, and supersedes W9 and every earlier layout of the derivative, all of
which read the same ``ID``. The picture is W10's (``make w256-picture`` on its build). The plan is in :doc:`spec`
(section "Derivative with 256-bit data SRAMs").

.. image:: dsc_w256_layout.png
   :alt: Routed 256-bit derivative without its upper routing layers

Each data SRAM stands flush on the north edge in R16's span of its bank and faces a channel of its own, 30.19 um
wide, with the bank's tag SRAM at the top of the channel. Banks 0 and 1 have their data SRAM west of the channel and
banks 2 and 3 are mirrored, so the north pins keep R16's gaps between the banks. Each bank's output register
(``res_data``) stands in a fence along its data SRAM's read pins. The registers of each hub interface stand in a fence
at its pins on the south edge (return, lookup skid, miss and fill), and the notice registers with the draw slots'
consumer counts in one under bank 3's tag SRAM, 24 um below the notice pins (`Port arcs of the 256-bit
derivative`_). The base layers carry a spare pool of the 3:2 derivative's kind (`Spare cells and metal-only
revisions`_), 71 clusters of 12 cells.

.. list-table:: What differs from R16
   :header-rows: 1

   * - Item
     - R16 (``dsc``, ``dsc_eco900``)
     - ``dsc_w256`` (W10)
   * - ``ID``
     - 0x0D5C0100
     - 0x0D5C0200
   * - Data SRAMs
     - eight ``fakeram_256x128``, two a bank (``u_data_a``, ``u_data_b``)
     - four ``fakeram7_256x256``, one a bank (``u_bank<b>.u_data.u_macro``)
   * - Tag SRAMs
     - four ``fakeram7_128x64``
     - the same, at R16's height
   * - Clock pins of ``core_clk``
     - 9,197, 12 of them SRAMs
     - 9,193, 8 of them SRAMs
   * - Macro power in the IR check
     - 8 x 6 + 4 x 2 = 56 mW
     - 4 x 12 + 4 x 2 = 56 mW
   * - Spare cells
     - none
     - 852 in 71 clusters

The 256x256's Liberty view has the 256x128's clock to output, setup, hold, pin capacitances and energy per
transition, and the limits count it at 12 mW, twice a 256x128 for twice the bits. The macros therefore add up to the
2:1 block's 56 mW in the IR check. Software tells the derivative from R16 by ``ID`` (:doc:`interface`, section "ID
values").

``make pin-check LEVEL=dsc_w256`` compares every pin of the final DEF with R16's by name, layer and shape. On W10 it
found 1,652 pins against 1,652, 0 missing, 0 extra and 0 differing. The pin script reads the committed table of R15's
pins (``flow/dsc_w256/r15_pins.tsv``, written from R15's DEF by ``flow/lib/def_pins.py``), which R16 keeps, and the
check compares the final DEF with R16's final DEF of the same build. Its twin ``make test-pin-check LEVEL=dsc_w256``
moves ``core_clk`` two tracks and failed on that pin alone, as it must.

W10 has 55,944 cells when routed, 8.9% of them SLVT (4,986). The port-arc ECO's three rounds took the routed
database from 51,437 cells to 55,944. The cells, taps and SRAMs take 52.0% of the core with the spare pool and 51.7%
without it (floorplan check on the final database).

Clocks of the 256-bit derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits are those of ``dsc`` (`Clocks`_). Flat timing of W10's hand-off netlist with its SPEF at 1111.1 ps
(``make flat-timing LEVEL=dsc_w256``, functional mode, and shift mode gives the same figures):

.. list-table:: Clock insertion delay and skew of dsc_w256 (layout W10)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest arrival (ps)
     - Latest arrival (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 240.5
     - 261.1
     - 20.6
   * - ``core_clk``
     - TT
     - 177.5
     - 193.0
     - 15.5
   * - ``core_clk``
     - FF
     - 139.7
     - 156.7
     - 17.0
   * - ``fab_clk``
     - SS
     - 269.2
     - 271.6
     - 2.4
   * - ``fab_clk``
     - TT
     - 195.0
     - 197.2
     - 2.2
   * - ``fab_clk``
     - FF
     - 151.4
     - 153.4
     - 2.0

The latest arrival of ``core_clk`` at SS is 36.5 ps earlier than on R16 (261.1 against 297.6 ps), and its spread is
20.6 ps against R16's 23.5 ps. The clock pins of the outer data SRAMs stand toward the north corners, away from the
tree buffers, so their feeds are searched within 120 um of them. Searched within 80 um, the spread exceeded the
40 ps limit on an earlier placement (run record "W1 to W6: the 256-bit derivative's floorplan").

Port arcs of the 256-bit derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan holds every port arc of the derivative to the 2:1 block's (:doc:`spec`, section "Port arcs"). ``make
arc-table LEVEL=dsc_w256`` sets each signal port's setup and hold, and earliest and latest clock to output, from the
SS and FF models and from flat timing of the same netlist and SPEF, beside R16's, with the pins and clock ports
switching at zero slew, the clock uncertainty left out and no OCV derate on clock to output, as the models are
written. An arc is worse where it is later, or for the earliest clock to output earlier, and fails above 20 ps. Each
arc counts once for every source (model or flat timing, SS or FF) in which it fails. ``make signoff`` runs the table
with its twin once both layouts stand.

.. list-table:: Ports whose arcs are more than 20 ps worse than R16's (layout W10)
   :header-rows: 1

   * - Interface
     - Ports with arcs
     - Ports that fail
     - Failing arcs
   * - Return, ``ret0`` to ``ret3``
     - 1,056
     - 156
     - 313
   * - Lookup, ``lkp0`` to ``lkp3``
     - 168
     - 26
     - 68
   * - Miss
     - 36
     - 6
     - 7
   * - Fill
     - 263
     - 0
     - 0
   * - Notices
     - 22
     - 14
     - 36
   * - Register bus
     - 85
     - 2
     - 2
   * - Scan
     - 16
     - 8
     - 14
   * - Resets
     - 2
     - 2
     - 3
   * - All
     - 1,648
     - 214
     - 443

The table fails on W10, worst by 54.3 ps (``ret1_data[130]``, latest clock to output, SS model), so the derivative
does not meet the plan. Its twin passed R16 against itself and failed on the worsened arc alone, as it must. Three
causes remain (run record A16). On 89 of the failing ports R16's own SS model and flat timing differ by more than
20 ps on the failing arc, so no clock to output fits the window that both sources give (``ret1_data[131]``, whose
latest clock to output R16's model puts at 594.1 ps and R16's flat timing at 662.7 ps). Inputs that reach two port
registers carry the functional mode's hold padding ahead of the fork, and the ECO trims it only as far as hold at FF
allows (``lkp0_req[13]``, whose setup is 36.7 ps later than R16's at SS and its hold 4.0 ps better). And W10's
``core_clk`` reaches its registers sooner than R16's (`Clocks of the 256-bit derivative`_), while the table measures
from the clock pin, so notice and scan inputs without padding set up later than on R16.

The worst arc of each interface on W10 in each source, as R16/W10 in ps and how much W10 is worse:

.. code-block:: text

   interface     SS model                                 SS flat                                  FF model                                 FF flat
   return        ret1_data[130] latest 585.9/640.3 +54.3  ret1_data[204] latest 684.7/737.6 +52.9  ret1_data[68] latest 211.6/242.9 +31.2   ret1_data[213] earliest 365.0/338.1 +26.9
   lookup        lkp0_req[13] setup -65.8/-29.1 +36.7     lkp0_req[13] setup -65.8/-29.1 +36.7     lkp2_req[22] setup -55.5/-33.8 +21.7     lkp2_req[22] setup -55.5/-33.8 +21.7
   miss          miss_req[22] latest 449.5/474.9 +25.5    miss_req[28] earliest 479.4/456.5 +22.9  miss_req[24] latest 227.9/237.9 +10.0    miss_req[22] earliest 251.9/240.5 +11.4
   fill          fill_data[25] hold 145.3/158.6 +13.3     fill_data[25] hold 145.3/158.6 +13.3     fill_data[154] setup -50.2/-36.8 +13.5   fill_data[154] setup -50.2/-36.8 +13.5
   notices       ntc_done_draw[2] setup 92.0/140.6 +48.6  ntc_done_draw[2] setup 92.0/140.6 +48.6  ntc_done_valid setup 49.7/72.3 +22.7    ntc_done_valid setup 49.6/72.3 +22.7
   register bus  ahb_hrdata[28] latest 495.0/519.8 +24.8  ahb_hwdata[22] setup -71.9/-52.7 +19.2   ahb_haddr[3] setup -64.7/-49.0 +15.6     ahb_haddr[3] setup -64.7/-49.0 +15.6
   scan          scan_out[7] latest 410.6/464.2 +53.6     scan_in[1] setup -140.7/-105.0 +35.7     scan_out[7] latest 220.5/262.8 +42.3     scan_out[7] earliest 297.1/274.9 +22.2
   resets        fab_rst_n setup -231.8/-185.5 +46.3      fab_rst_n setup 49.3/59.8 +10.6          fab_rst_n setup -136.8/-111.7 +25.2      fab_rst_n setup 23.6/28.0 +4.4

A hub that was closed against R16's model must time the derivative again with W10's own models for the 214 ports,
which ``build/dsc_w256/arcs/arc_table.tsv`` lists with every arc of both layouts. They fall into these groups:

- Inputs whose setup is later: 26 lookup ports (up to 36.7 ps), 14 notice ports (48.6 ps) and the scan inputs
  ``scan_in[1]``, ``[2]``, ``[3]`` and ``[6]`` (35.7 ps). No hold arc of an input fails, and no fill port fails.
- Return outputs, 156 ports. 149 of them leave later than R16's latest by more than 20 ps (up to 54.3 ps) and 73
  earlier than R16's earliest (up to 40.6 ps), 66 of them both, though not in the same source. On 80 of them R16's
  model and flat timing disagree by more than 20 ps on the failing arc.
- Miss outputs (``miss_req[0]``, ``[22]``, ``[24]``, ``[28]``, ``[31]`` and ``[32]``, up to 25.5 ps), the register
  bus's ``ahb_hrdata[26]`` and ``[28]`` (24.8 ps) and the scan outputs ``scan_out[1]``, ``[5]``, ``[6]`` and ``[7]``,
  by the same causes.
- ``core_rst_n`` and ``fab_rst_n``, whose setup in the SS model is 36.1 and 46.3 ps later than R16's. The target
  generator gives the resets no target.

``scan_out[7]`` shows how far R16's own sources can part. R16's SS model puts its latest clock to output at 410.6 ps,
107.7 ps before R16's flat timing (518.3 ps). W10's model reads 464.2 ps, 53.6 ps later than R16's model, while
W10's flat timing (496.5 ps) is 21.8 ps earlier than R16's. Where the derivative is better than R16 the table does
not count it. The latest clock to output of 407 of the 1,056 return outputs in flat timing at SS is earlier than
R16's.

The models carry no OCV derate on clock to output, on either layout, because the chip applies its own to the model.
Flat timing here leaves it out in the same way. ``ret0_valid`` leaves at 461.9 ps in flat timing at SS against R16's
458.9 ps, and W10's model reads 458.7 ps.

Timing and power of the 256-bit derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block the uncertainties and derates are those of ``dsc`` at 1111.1 ps (`Port timing`_). W10's sign-off run
in its lane ended in ``SIGNOFF PASS dsc_w256`` with 27 checks passed. Lock, frozen, antenna, rebuilt, levels, faults
and record were not applicable, the lock check because the clone stands outside the workspace. Hold is worst in shift
mode at every corner in both timers.

.. list-table:: Timing of dsc_w256 (layout W10), hold the worse of the two modes
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, sign-off command
     - +33.7 ps
     - +167.0 ps
     - +229.9 ps
   * - Hold, sign-off command
     - +9.2 ps
     - +7.7 ps
     - +5.1 ps
   * - Setup, our flat timing
     - +28.4 ps
     - +162.5 ps
     - +229.6 ps
   * - Hold, our flat timing
     - +4.9 ps
     - +3.5 ps
     - +4.4 ps

In the functional mode alone our flat timing gives hold of +24.8, +20.2 and +15.3 ps. The sign-off command's tightest
setup ends are the retire notice's paths into ``u_epoch.count_q``, whose registers stand in the notice band
(``ntc_done_draw[2]`` at SS, ``ntc_done_valid`` at TT and FF). Its worst output setup at SS is +125.3 ps
(``ret1_data[204]``) and its worst output hold +57.1 ps at FF (``ret0_data[169]``).

The bumps are those of ``dsc`` (`Power`_), and so are the committed feed points. The worst VDD drop lies at bank
1's tag SRAM and the worst VSS drop at bank 0's data SRAM, the westmost.

.. list-table:: Static IR drop of dsc_w256 in the workload at TT, against 3% of 0.7 V (layout W10)
   :header-rows: 1

   * - Rail
     - Worst drop in the block
     - Left for the chip
   * - VDD
     - 1.24% (8.7 mV)
     - 1.76% (12.3 mV)
   * - VSS
     - 1.89% (13.2 mV)
     - 1.11% (7.8 mV)

In the workload at 1111.1 ps (functional mode, TT) the derivative draws 88.2 mW, 76.5 mW of it in the SRAMs (W10's
sign-off run). The 2:1 block's 900 MHz database draws 98.2 mW, 87.0 mW of it in the SRAMs (E7, S21). The limits add
the same 56 mW for the macros on both, but four data SRAMs with the 256x128's energy per transition take half the
power of eight in the Liberty views. Both figures are estimates, as for ``dsc``.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous active-low inputs. Each takes effect two cycles of its clock after
the pin changes, in both directions. Each must be held low for at least three cycles of both clocks (7.5 ns), so
that its synchronizer in the other domain sees it.

The hub's link side must be reset with ``core_rst_n``. Our credit count restarts at 16, so the hub's request queue
must restart empty. The hub must also discard the response of every request that it dequeued before a core reset,
including reads still in L2. Miss ids are reused after the reset, and the block can't tell a late response with a
reused id from a new one, so it would install the old data under the new key.

The command processor, the lookup clients and the driver restart with the core. A core reset returns every region
to generation 0 with no readable previous generation and every draw slot to idle. The driver therefore reloads each
region's copy 0, the command processor discards retirements of draws begun before the reset, and the clients discard
lookups in flight. Lookups, fills and commands transferred at the first three core edges that sample ``core_rst_n``
low are lost, and the ready outputs are low from the fourth.

A fabric reset alone leaves the cache running and drops a register access in progress. A transfer addressed at the
first or second ``fab_clk`` edge after ``fab_rst_n`` rises gets ERROR and is not performed, so a master that starts at
once after the reset must repeat it.

Driver rules
------------

To write a new generation of region r, the driver works in four steps:

#. It sends a prepare for r.
#. It waits until the command channel accepts the next command, since the prepare has then completed.
#. It writes the spare copy, the one selected by the low bit of the next generation, and waits until that write has
   reached memory.
#. It sends a publish for r.

A lookup transferred after the publish completes sees the new generation. The previous generation stays readable
only for the draws that were in flight at the publish, so a draw records the generation current at its begin and
its lookups name its own draw slot.

Every draw slot must be retired as many times as it has consumers, and a begin for a slot waits until its previous
draw has retired. The protocol models showed that the readability rule also needs two rules from the command
processor and its consumers:

#. A draw's lookups start only after its begin has completed, that is after ``ntc_cmd_ready`` has risen again
   following the begin's transfer.
#. A consumer sends the last retirement of a draw only after every lookup of that draw has been answered on
   ``ret<p>``. Otherwise a draw still in flight can lose the generation it reads.

The 900 MHz ECO
---------------

The ECO works in rounds on a copy of R16, each round starting from the one before. A round times both modes at SS
and FF with ``core_clk`` at 1111.1 ps and repairs only what misses there, by resizing cells, swapping their
threshold, moving them or adding buffers. All rounds together may touch at most 4% of the frozen database's standard
cells, counted without taps, fillers, decaps and SRAMs, which is 1,970 of R16's 49,260. A cell touched in several
rounds counts once, and the SLVT share must stay under 35%.

R16 already meets the raised clock, so neither round of run E7 found anything to repair:

.. list-table:: ECO rounds of E7 on R16 (S21's build)
   :header-rows: 1

   * - Round
     - Setup at SS before
     - Hold at FF before
     - Cells touched
     - Cells in all rounds
     - SLVT share
   * - 1
     - +30.0 ps
     - +9.7 ps
     - 0
     - 0 of 1,970
     - 14.0%
   * - 2
     - +30.0 ps
     - +9.7 ps
     - 0
     - 0 of 1,970
     - 14.0%

The 900 MHz database is therefore the layout of R16 line for line (final DEF c6f69be7...), and only its constraints
and hand-off views differ. Flat timing of its hand-off netlist and SPEF at 1111.1 ps gives +30.1, +160.9 and
+227.1 ps of setup and +24.7, +18.5 and +9.7 ps of hold at SS, TT and FF (S21's build). The slack before each round
is the flow's extracted timing, from which flat timing of the hand-off views differs by 0.5 ps at most here.

Figures that are estimates
--------------------------

The SRAMs (``fakeram7_128x64``, ``fakeram_256x128`` and, on ``dsc_w256``, ``fakeram7_256x256``) have a typical view
only, which every corner uses with twice
the cells' derate. Every figure that rests on them is an estimate:

- setup and hold of paths that start or end at an SRAM, at every corner, and the port arcs that pass through one
- the SRAM clock pins' share of the insertion delay and skew, whose load comes from the typical view
- the SRAMs' power, which comes from the typical view at every corner, and with it the total power and the static
  IR drop

Hand-off views
--------------

``make handoff`` writes the views of the 870 MHz database to ``build/dsc/handoff``, ``make eco-handoff`` those
of the 900 MHz database to ``build/dsc_eco900/handoff``, and ``make eco-handoff ECO_BIN=1000`` those of the 1 GHz
database to ``build/dsc_eco1000/handoff``, timed at 1000 ps. ``make handoff LEVEL=dsc_3x2`` writes those of the 3:2
derivative to ``build/dsc_3x2/handoff``, timed at 1111.1 ps. ``make metal-eco-handoff`` writes those of its
metal-only revision to ``build/dsc_3x2_metal_eco/handoff``, and ``make handoff LEVEL=dsc_w256`` those of the 256-bit
derivative to ``build/dsc_w256/handoff``, both timed at 1111.1 ps as well. All six write the same set of files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dsc.gds``
     - Layout with the standard cells merged in. The SRAM cells are empty, because the kit has no layout for them,
       so the chip must merge its own.
   * - ``dsc.lef``
     - Abstract with the signal and supply pins and the blockages
   * - ``dsc.v``
     - Routed netlist
   * - ``dsc_slow.lib``, ``dsc_typical.lib``, ``dsc_fast.lib``
     - Timing models at SS, TT and FF, functional mode
   * - ``dsc_slow.spef``, ``dsc_typical.spef``, ``dsc_fast.spef``
     - Parasitics of each corner
   * - ``dsc_func.sdc``, ``dsc_shift.sdc``
     - Constraints of each mode, with this layout's reference pins for the port delays

The kit has one set of extraction rules, so the three SPEF files hold the same extraction under each corner's name.
Each timing model is written in a session of its own corner, from the functional constraints without
``set_driving_cell``, because the chip counts its own drivers.
