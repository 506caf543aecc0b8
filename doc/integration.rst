Integration notes
=================

``dsc`` is one flat block of 282.852 by 140.4 um with its 12 SRAMs in a row along the north edge. The chip gets it as
databases of one layout. Since release 1.8 the 870 MHz database is layout R16, built from the RTL of commit fefa517,
which mends the register bridge's reset window and the credit count, with R15's layout scripts and one change to the
port buffer step, with ``core_clk`` at 1149.4 ps. The 900 MHz database is made from a copy of it by ``make eco`` and
is timed with ``core_clk`` at 1111.1 ps; no cell needed a change, so it is R16 itself (run E7). The 1 GHz database is
made from another copy by ``make eco ECO_BIN=1000``, whose eleven rounds touched 1,404 cells; it is timed with
``core_clk`` at 1000 ps and misses it by 149.4 ps at SS on R16 (run E8), so it is not signed off. A timing ECO may
only resize cells, swap their threshold, move them or add buffers. The 1 GHz bin also has a logic ECO: an RTL patch of
the epoch counters' next state that keeps their function, whose cells round 6 copies into the database in place of the
old ones. Registers keep their names, places, clocks and scan connections, so the ports, pins, outline, registers,
clock tree and the grid on M8 and M9 are those of R16 in every 2:1 database, and so is the logic but in that one cone
of the 1 GHz database. Its round 11 gives the retire notice's port buffers on failing paths the SLVT cell of their
size. ``fab_clk`` runs at 2500 ps in all three. What follows holds for all of them unless a table tells them apart.
The 3:2 derivative ``dsc_3x2`` is a fourth database with its own outline and pins, described in its own section
(`The 3:2 derivative`_). The derivative ``dsc_w256`` with 256-bit data SRAMs is a fifth, which takes the 2:1 block's
outline and pins (`The 256-bit derivative`_).

R16 keeps R15's outline, pins, SRAM places, grid and clock structure, and likewise F10, E9 and W9 (release 1.9) keep
those of F9, E6 and W7. The figures of the sections on R16, E7, F10 and E9 were measured on release run S21's build of
those databases with the flow's targets of commit 144ce7d. Their final DEFs are c6f69be7... for R16 and E7,
bfbd5268... for F10 and f6e85e54... for E9. The sign-off figures of every release 1.9 database are in the README's
table (run records S20 and S21). The 1 GHz database (E8) and the 256-bit derivative (W9) are to be laid out again, so
the detailed figures of their sections were not brought up to date. Where such a figure names no later run, it is
still that of E5 on R15 or of W7 (release 1.7). The hub must take its port timing from the release 1.9 hand-off views
(``make handoff``, ``make eco-handoff``), not from the tables here.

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
S21's build). The 1 GHz database keeps the tree as well. Its clock figures are not given for E8. On R15 its flat
timing differed from R15's by 0.2 ps at most (S11 before round 11, E5 and S12 after it, with the same figures), since
the ECO changed cells beside the tree's leaves but none of the tree's own: at SS ``core_clk`` arrived from 244.9 to
269.3 ps (24.4 ps of skew), at TT from 178.2 to 198.8 ps (20.7 ps), at FF from 139.4 to 166.7 ps (27.3 ps), and
``fab_clk`` from 270.9 to 275.6, 196.9 to 200.4 and 153.2 to 156.2 ps.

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

At 1000 ps the retire notices are the tightest inputs: the paths from ``ntc_done_draw`` and ``ntc_done_valid`` into
the epoch counters (``u_epoch.count_q``) met setup at SS by +7.8 ps in the sign-off command's timing and by +9.6 ps in
flat timing of the 1 GHz database on R15 (E5 and S12); on R16 they miss by 149.4 ps (E8, S20). Release 1.1's database
(E3) missed by 25.0 ps there (S10); the logic ECO of release 1.2 took the counters' next state to one gate (-1.8 ps,
S11), and round 11 of release 1.3 gave the port buffers of ``ntc_done_draw[1]`` and ``ntc_done_valid`` the SLVT
``BUFx2``. The 55% outside share therefore holds at 1000 ps with the margin above, and not much more.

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

The model is within 0.2 ps of flat timing on every notice pin. The 1 GHz database's notice arcs are not given for E8.
On R15 (``make eco-handoff-arcs ECO_BIN=1000`` with the same arcs on E5's build) they were about 30 ps shorter than
that layout's 870 MHz model's, because the logic ECO and round 11 made the paths behind the pins faster, and the model
read ``ntc_done_valid`` 6.0 ps pessimistic against flat timing:

.. list-table:: Setup of the retire notice pins in the 1 GHz SS model of E5 on R15 (falling edge)
   :header-rows: 1

   * - Pin
     - Model (ps)
     - Flat timing (ps)
   * - ``ntc_done_valid``
     - 116.2
     - 110.2
   * - ``ntc_done_draw[0]``
     - 113.9
     - 113.4
   * - ``ntc_done_draw[1]``
     - 106.8
     - 106.7
   * - ``ntc_done_draw[2]``
     - 113.0
     - 113.0
   * - ``ntc_done_draw[3]``
     - 61.9
     - 61.9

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

The 1 GHz column is not given for E8. In E5's models on R15 round 11 had routed the nets of ``ntc_done_valid`` and
``ntc_done_draw[1]`` again and given their port buffers the SLVT ``BUFx2`` (0.533 fF):

.. list-table:: Input capacitance of the retire notice pins in the 1 GHz SS model of E5 on R15
   :header-rows: 1

   * - Pin
     - Port buffer
     - Capacitance (fF)
   * - ``ntc_done_valid``
     - ``BUFx2`` SLVT
     - 6.182
   * - ``ntc_done_draw[0]``
     - ``BUFx2`` RVT
     - 5.963
   * - ``ntc_done_draw[1]``
     - ``BUFx2`` SLVT
     - 6.976
   * - ``ntc_done_draw[2]``
     - ``BUFx2`` RVT
     - 6.163
   * - ``ntc_done_draw[3]``
     - ``BUFx2`` RVT
     - 8.264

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
the chip against the model does not see. The 1 GHz database's six arcs are not given for E8. On R15 its model differed
from its flat timing by +3.8, 0.0, 0.0, 0.0, -3.3 and -7.1 ps (S10 on E3, S11 on the database after its logic ECO and
E5 after round 11, with the same six arcs to 0.1 ps), its arcs within 0.3 ps of R15's but for ``lkp0_valid`` setup
(115.4 ps against 146.9 ps): the ECO resized cells on its path into ``lkp_ready``, whose flat timing went from
142.9 ps (R15, at either period) to 111.6 ps.

Power
-----

The block is fed from the chip's bumps on M9, on a 50 um pitch for each rail. The VDD bump grid starts 25 um in from
the block's south-west corner in both directions, and the VSS grid is offset from it by half a pitch in both
directions. The static drop inside the block is signed off against 3% with that feed, so a bump map that lies
otherwise must be checked again.

.. list-table:: Static IR drop inside the block in the workload at TT, against 3% of 0.7 V (sign-off runs of S21)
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

The drops of the chip's grid and of ours add up, so the chip's grid and package may drop at most what the table
leaves at our bumps. The worst drops lie at the tag SRAMs of banks 1 (VDD) and 0 (VSS) in both databases, which
draw the most current for their area. E7 is R16's layout, and it drops more only because the workload runs at its
shorter period.

.. list-table:: Power in the workload of the testbench (``test=workload``, functional mode, TT; sign-off runs of S21)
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

Both figures are estimates, because the SRAMs' power comes from their typical view alone. S20 gave the same figures.
The 1 GHz database's drop and power are in the README's table (S20). Its figures from E5's sign-off run on R15 (and
S12) were 102.6 mW, 90.4 mW of it in the SRAMs, and a drop of 1.48% on VDD (10.4 mV) and 2.09% on VSS (14.6 mV),
which left the chip 1.52% and 0.91% (S10 gave the same figures for E3 and S11 after the logic ECO).

The 1 GHz database
------------------

Eleven ECO rounds on a copy of R15 touched 1,612 of the 1,947 cells that the bin allows (E5's build; release run
S12 rebuilt them from a fresh clone). Rounds 1 to 5 (run E3) resized cells: the tag SRAM inputs' hold delay cells
and their pin drivers, register-to-register logic, port paths, the data SRAM inputs and the tag SRAM paths' logic.
Round 6 is the logic ECO: it copies the next state of the patched ``dsc_epoch`` (``eco/dsc_epoch.patch``) into the
database, adding 596 cells (one of them a buffer beside the ``ntc_done_draw[1]`` port buffer), removing 568, and
rewiring the data pins of the 128 counter registers. Rounds 7 to 10 size the new logic and the paths in front of it
(run E4). Round 11 gives the port buffers of ``ntc_done_draw[1]`` and ``ntc_done_valid`` the SLVT ``BUFx2`` in
place (run E5). A cell touched in several rounds counts once. Pins, outline, SRAMs, registers, clock tree and the
grid above M7 are R15's; the block has 48,860 standard cells against R15's 48,691, 10.1% of them SLVT.

.. list-table:: ECO rounds of the 1 GHz bin, round timing at SS and FF after routing, 1000 ps (E3, E4, E5)
   :header-rows: 1

   * - Round
     - Fix
     - Cells this round
     - Touched in all rounds
     - Setup WNS at SS
     - Hold WNS at SS, FF
   * - 1
     - tag SRAM inputs
     - 115 (111 resized, 4 threshold)
     - 115
     - -43.6 ps
     - +29.6, +10.4 ps
   * - 2
     - register paths
     - 111 (50 resized, 61 threshold)
     - 226
     - -21.6 ps
     - +29.5, +10.4 ps
   * - 3
     - port paths
     - 37 (22 resized, 15 threshold)
     - 263
     - -21.8 ps
     - +29.5, +10.4 ps
   * - 4
     - data SRAM inputs
     - 7 (6 resized, 1 threshold)
     - 270
     - -22.4 ps
     - +29.5, +10.4 ps
   * - 5
     - tag SRAM paths' logic
     - 28 (19 resized, 9 threshold)
     - 296
     - -22.4 ps
     - +29.5, +10.4 ps
   * - 6
     - logic ECO of the RTL patch
     - 1,164 (596 added, 568 removed)
     - 1,433
     - -246.7 ps
     - +29.5, +10.4 ps
   * - 7
     - sizing of the copied logic
     - 468 (121 added, 55 resized, 286 threshold, 6 moved)
     - 1,580
     - -14.9 ps
     - +29.5, +10.4 ps
   * - 8
     - sizing of the copied logic
     - 51 (20 added, 25 resized, 5 threshold, 1 moved)
     - 1,603
     - -12.7 ps
     - +29.5, +10.4 ps
   * - 9
     - sizing of the copied logic
     - 15 (14 resized, 1 threshold)
     - 1,610
     - -7.9 ps
     - +29.5, +10.4 ps
   * - 10
     - sizing of the copied logic
     - 4 (resized)
     - 1,611
     - -1.1 ps
     - +29.5, +10.4 ps
   * - 11
     - the notice's port buffers to SLVT
     - 2 (threshold)
     - 1,612
     - +3.2 ps
     - +29.5, +10.4 ps

The patched ``dsc_epoch`` has the ports, registers and function of the frozen one; the equivalence checker proves
the two modules equal, every round's netlist from round 6 on equal to the patched RTL, and the final netlist equal
to the frozen RTL as well. The interface of the 1 GHz database is therefore the frozen design's, cycle for cycle.

On R15 it met 1000 ps at every corner and mode; on R16 (E8) setup at SS is -149.4 ps, +10.9 ps at TT and
+94.8 ps at FF, and hold +24.2, +17.9 and +9.4 ps (S20). On R15 the sign-off command gave setup +7.8, +130.3 and
+190.3 ps and hold
+27.7, +18.1 and +10.2 ps at SS, TT and FF (E5's sign-off run and S12); the tightest ends are the retire notice's
paths into ``u_epoch.count_q`` through the port buffers that stayed RVT. Our flat timing of the hand-off views
gives setup +5.2 ps at SS (a tag SRAM read into ``u_fill.vict_cur[2]``; the notice's worst is +9.6 ps) and hold
+29.5, +18.4 and +10.4 ps.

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
in the outline of R15 and closed at 1111.1 ps (900 MHz) without ECO. It drops into R15's slot. The die of 282.852 by
140.4 um, the core, every pin with its name, layer and shape, and the pin order are those of R15, and so are the
ports, modes, port shares, constraints, the eight scan chains and the bump feed points. The chip's floorplan, hub
placement, bump map and constraints therefore serve both databases. The netlist, parasitics and timing models are
the derivative's own, and the chip must time it with them. Since release 1.7 the layout is W7 (run record "A1 to
A12: the 256-bit derivative's port arcs against R15's"), which holds the port arcs to R15's far closer than the first
layout W6 (run record "W1 to W6: the 256-bit derivative's floorplan") and supersedes it; both read the same ``ID``.
Release run S17 built W7 from commit f551e57 and judged it; release run S18, from commit 3d00fb3, rebuilt the same
DEF and netlist and gave the same figures, so each figure below marked S17 stands for S18 too. Release 1.8 laid it
out again as W8 on the mended RTL, and release 1.9 as W9, with R16's ``fab_clk`` scan chain and port-arc targets
from R16 (run record S21); the picture is W9. The plan is in :doc:`spec` (section "Derivative with 256-bit data
SRAMs").

.. image:: dsc_w256_layout.png
   :alt: Routed 256-bit derivative without its upper routing layers

Each data SRAM stands flush on the north edge in R15's span of its bank and faces a channel of its own, 30.19 um
wide, with the bank's tag SRAM at the top of the channel. Banks 0 and 1 have their data SRAM west of the channel and
banks 2 and 3 are mirrored, so the north pins keep R15's gaps between the banks. Each bank's output register
(``res_data``) stands in a fence along its data SRAM's read pins. The registers of each hub interface stand in a fence
at its pins on the south edge (return, lookup skid, miss and fill), and the notice registers with the draw slots'
consumer counts in one under bank 3's tag SRAM, 24 um below the notice pins (`Port arcs of the 256-bit
derivative`_). The base layers carry a spare pool of the 3:2 derivative's kind (`Spare cells and metal-only
revisions`_), 71 clusters of 12 cells.

.. list-table:: What differs from R15
   :header-rows: 1

   * - Item
     - R15 (``dsc``, ``dsc_eco900``)
     - ``dsc_w256`` (W7)
   * - ``ID``
     - 0x0D5C0100
     - 0x0D5C0200
   * - Data SRAMs
     - eight ``fakeram_256x128``, two a bank (``u_data_a``, ``u_data_b``)
     - four ``fakeram7_256x256``, one a bank (``u_bank<b>.u_data.u_macro``)
   * - Tag SRAMs
     - four ``fakeram7_128x64``
     - the same, at R15's height
   * - Clock pins of ``core_clk``
     - 9,196, 12 of them SRAMs
     - 9,192, 8 of them SRAMs
   * - Macro power in the IR check
     - 8 x 6 + 4 x 2 = 56 mW
     - 4 x 12 + 4 x 2 = 56 mW
   * - Spare cells
     - none
     - 852 in 71 clusters

The 256x256's Liberty view has the 256x128's clock to output, setup, hold, pin capacitances and energy per
transition, and the limits count it at 12 mW, twice a 256x128 for twice the bits. The macros therefore add up to the
2:1 block's 56 mW in the IR check. Software tells the derivative from R15 by ``ID`` (:doc:`interface`, section "ID
values").

``make pin-check LEVEL=dsc_w256`` compares every pin of the final DEF with R15's by name, layer and shape. On W7 it
found 1,652 pins against 1,652, 0 missing, 0 extra and 0 differing (S17), as on W6 (S16). The pin script reads the
committed table of R15's pins (``flow/dsc_w256/r15_pins.tsv``, written from R15's DEF by ``flow/lib/def_pins.py``),
and in ``make signoff`` the check compares them with R15's final DEF, which the same run rebuilds.
Its twin ``make test-pin-check LEVEL=dsc_w256`` moves ``core_clk`` two tracks and failed on that pin alone, as it
must.

W7 has 54,960 cells when routed, 9.8% of them SLVT (5,411), about 3,500 more than W6's 51,032 for the padding that
holds its outputs no earlier than R15's. The cells, taps and SRAMs take 51.8% of the core with the spare pool and
51.5% without it (S17).

Clocks of the 256-bit derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits are those of ``dsc`` (`Clocks`_). Flat timing of W7's hand-off netlist with its SPEF at 1111.1 ps
(``make flat-timing LEVEL=dsc_w256`` in S17, functional mode, and shift mode gives the same figures):

.. list-table:: Clock insertion delay and skew of dsc_w256 (layout W7, S17)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest arrival (ps)
     - Latest arrival (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 236.8
     - 267.5
     - 30.8
   * - ``core_clk``
     - TT
     - 176.0
     - 192.7
     - 16.7
   * - ``core_clk``
     - FF
     - 137.3
     - 155.5
     - 18.2
   * - ``fab_clk``
     - SS
     - 272.7
     - 275.3
     - 2.6
   * - ``fab_clk``
     - TT
     - 196.8
     - 199.4
     - 2.7
   * - ``fab_clk``
     - FF
     - 152.1
     - 154.7
     - 2.6

The latest arrival of ``core_clk`` at SS is 1.7 ps earlier than on R15 (267.5 against 269.2 ps); on W6 it was 12.5 ps
later (281.7 ps). The spread is wider than W6's 24.6 ps, since the port bands put about 2,100 registers on the south
edge, farthest from the clock pin, and still within the 40 ps limit. The clock pins of the outer data SRAMs stand
toward the north corners, away from the tree buffers, so their feeds are searched within 120 um of them. Within
80 um the spread came to 41.9 ps on W6's placement (trial W3).

Port arcs of the 256-bit derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan holds every port arc of the derivative to R15's (:doc:`spec`, section "Port arcs"). ``make arc-table
LEVEL=dsc_w256`` sets each signal port's setup and hold, and earliest and latest clock to output, from the SS and FF
models and from flat timing of the same netlist and SPEF, beside R15's, with the pins and clock ports switching at
zero slew, the clock uncertainty left out and no OCV derate on clock to output, as the models are written. An arc is
worse where it is later, or for the earliest clock to output earlier, and fails above 20 ps. ``make signoff`` runs it
with its twin once both layouts stand.

.. list-table:: Ports whose arcs are more than 20 ps worse than the 2:1 block's (R15's for W6 and W7, R16's for W9)
   :header-rows: 1

   * - Interface
     - Ports with arcs
     - W6 (S16)
     - W7 (S17)
     - W9 (S21)
   * - Return, ``ret0`` to ``ret3``
     - 1,056
     - 823
     - 275
     - 311
   * - Lookup, ``lkp0`` to ``lkp3``
     - 168
     - 111
     - 58
     - 125
   * - Miss
     - 36
     - 27
     - 12
     - 30
   * - Fill
     - 263
     - 172
     - 32
     - 0
   * - Notices
     - 22
     - 19
     - 5
     - 20
   * - Register bus
     - 85
     - 49
     - 4
     - 10
   * - Scan
     - 16
     - 11 (and ``scan_in[3]``, ``scan_in[4]`` on another clock)
     - 7
     - 9
   * - Resets
     - 2
     - 0
     - 0
     - 2
   * - All, and the arcs among them
     - 1,648
     - 1,212, 3,450 arcs
     - 393, 679 arcs
     - 507, 1,048 arcs

W9 (release 1.9, run record S21) is compared with R16, the 2:1 block's layout since release 1.8, and was repaired
towards targets generated from R16's views. Its 507 ports fall into the classes that the list below gives for W7:
inputs whose setup is later (lookup, notices) and return, miss and register-bus outputs. On 124 of them R16's own SS
model and flat timing differ by more than 20 ps. A hub closed against R16's model must time W9 again with W9's own
models for those ports, which the release run's ``build/dsc_w256/arcs/arc_table.tsv`` lists.

The worst arc of each interface on W7 in each source, as R15/W7 in ps and how much W7 is worse (S17):

.. code-block:: text

   interface     SS model                                 SS flat                                  FF model                                 FF flat
   return        ret1_data[46] latest 401.6/469.2 +67.6   ret1_data[245] latest 643.6/708.5 +64.9  ret1_data[46] latest 212.0/251.2 +39.1   ret1_data[173] earliest 354.1/327.2 +26.9
   lookup        lkp1_req[38] setup -20.9/37.0 +57.9      lkp1_req[38] setup -20.9/37.0 +57.9      lkp1_req[38] setup -40.7/-13.2 +27.5     lkp1_req[38] setup -40.7/-13.2 +27.5
   miss          miss_req[10] latest 424.4/462.3 +37.9    miss_req[0] earliest 421.9/395.4 +26.6   miss_req[10] latest 228.2/244.4 +16.3    miss_req[0] earliest 229.7/215.2 +14.4
   fill          fill_data[148] setup -68.0/-18.5 +49.5   fill_data[148] setup -68.0/-18.5 +49.5   fill_data[148] setup -56.2/-34.2 +22.0   fill_data[148] setup -56.2/-34.2 +22.0
   notices       ntc_done_draw[3] setup 94.7/139.6 +44.9  ntc_done_draw[3] setup 94.7/139.6 +44.9  ntc_done_draw[3] setup 47.1/80.2 +33.0   ntc_done_draw[3] setup 47.1/80.1 +33.0
   register bus  ahb_hrdata[10] latest 438.9/467.6 +28.7  ahb_hrdata[18] earliest 421.0/394.5 +26.5 ahb_hrdata[26] latest 285.5/298.9 +13.4  ahb_hrdata[31] earliest 233.2/218.5 +14.8
   scan          scan_out[6] latest 409.5/457.8 +48.3     scan_in[0] setup -98.2/-51.5 +46.7       scan_out[6] latest 222.6/260.8 +38.2     scan_in[0] setup -66.7/-42.9 +23.8
   resets        core_rst_n setup -181.2/-168.7 +12.5     core_rst_n setup 41.3/53.0 +11.7         core_rst_n setup -114.5/-98.1 +16.3      core_rst_n setup 21.4/34.8 +13.4

What the hub must still re-time. The table does not pass, so a hub that was closed against R15's model must time
the derivative again with the derivative's own models for the 393 ports, which ``build/dsc_w256/arcs/arc_table.tsv``
lists with every arc of both layouts:

- Inputs whose setup is later: 58 lookup ports (up to 57.9 ps at SS), 32 fill ports (49.5 ps), the retire notice
  (44.9 ps) and the scan inputs (46.7 ps). Each port's data reaches two or more registers, one clock gate apart,
  and the input's hold cells, which the functional budget needs, stand ahead of the fork, so the register that sets
  setup is not the one that sets hold. Their hold is within 20 ps of R15's.
- Return outputs, 275 ports: 133 leave later than R15's latest by more than 20 ps and 148 earlier than R15's
  earliest by more than 20 ps (at most 28.3 ps), six of them both in different sources. R15's own slow outputs
  leave up to 703 ps after the edge at SS in flat timing; the derivative pads them, and where the padded path's
  rise and fall lie further apart than R15's (up to 70.0 ps against a median of 32 ps on both layouts), or R15's
  model and flat timing disagree, no clock to output fits both ends of the window.
- Miss, register-bus and scan outputs, a few ports each, by the same two causes.
- ``scan_out[6]``: R15's SS model reads its own flat clock to output 83 ps early, so no layout whose model and flat
  timing agree can come within 20 ps of both.

Where the derivative is better than R15 the table does not count it: the latest clock to output of 52% of the return
outputs in flat timing at SS, and of the lookup and fill outputs, is earlier than R15's.

The models carry no OCV derate on clock to output, on either layout, because the chip applies its own to the model;
flat timing here leaves it out in the same way. W6's weak output ``ret0_valid`` (582.9 ps in flat timing against
R15's 389.8 ps, read 38.5 ps early by its model) now leaves at 393.2 ps in flat timing at SS and its model reads
389.2 ps: its register stands in the return band at its pin and drives it through a kept ``INVx4``.

Timing and power of the 256-bit derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block the uncertainties and derates are those of ``dsc`` at 1111.1 ps (`Port timing`_). Flat timing of
W7 gives setup +31.7, +157.5 and +220.3 ps and hold +34.3, +20.1 and +15.2 ps at SS, TT and FF, the worse of the two
modes (hold is worst in shift mode at SS and TT), against W6's +55.2 / +170.7 / +229.0 and +21.1 / +11.3 / +8.5 ps.

Release run S17's sign-off run on W7 (``signoff run signoff/dsc_w256.toml -j 6``) ended in ``SIGNOFF PASS``. The
sign-off command gives setup +36.7, +159.7 and +222.2 ps and hold +34.7, +20.2 and +12.4 ps at SS, TT and FF, the
worse of the two modes (W6 in S15: +54.1 / +171.1 / +228.9 and +22.4 / +13.8 / +9.5 ps). Its tightest setup ends at
every corner are the retire notice's paths into ``u_epoch.count_q``, whose registers now stand in the notice band;
its worst output setup at SS is +142.3 ps (``ret1_data[183]``) and its worst output hold +41.4 ps at FF
(``ret0_data[29]``).

The bumps are those of ``dsc`` (`Power`_), and so are the committed feed points. The worst VDD drop lies at bank
1's tag SRAM and the worst VSS drop at bank 0's data SRAM, the westmost.

.. list-table:: Static IR drop of dsc_w256 in the workload at TT, against 3% of 0.7 V
   :header-rows: 1

   * - Rail
     - Worst drop in the block
     - Left for the chip
     - Run
   * - VDD
     - 1.24% (8.7 mV)
     - 1.76% (12.3 mV)
     - S17 (W7; S15 on W6 the same)
   * - VSS
     - 1.89% (13.2 mV)
     - 1.11% (7.8 mV)
     - S17 (W7; S15 on W6 1.88%)

In the workload at 1111.1 ps (functional mode, TT) the derivative draws 88.1 mW, 76.5 mW of it in the SRAMs (S17 on
W7; 87.6 mW on W6 in S15).
The 2:1 block's 900 MHz database draws 98.1 mW, 87.1 mW of it in the SRAMs (S9 and S11). The limits add the same
56 mW for the macros on both, but four data SRAMs with the 256x128's energy per transition take half the power of
eight in the Liberty views. Both figures are estimates, as for ``dsc``.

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
