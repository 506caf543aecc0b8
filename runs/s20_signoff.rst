S20: release run of release 1.8, on the mended RTL
===================================================

The RTL of commits 2cfe4bd and fefa517 mends three faults at the register bridge and the credit link (the AHB-Lite
slave's reset window, a credit pulse one edge before a request leaves, and a write answered ERROR around a core reset
of the minimum width). Every database carries that RTL, so each was laid out again from its scripts, or its ECO run
again on the new base: the 2:1 block as layout R16, the 900 MHz bin as run E7, the 1 GHz bin's eleven rounds as run
E8, the 3:2 derivative as layout F10, its metal revision as run E9 and the 256-bit derivative as layout W8. Their
names follow the old ones, which they supersede (R15, E1, E5, F9, E6 and W7).

S20 is ``make signoff`` in a fresh clone of commit b6d1e1e with an empty build folder (a link to an empty folder
under ``/var/cache``), eight layout threads, four for our checks and six sign-off jobs, as in S18. It took 78 minutes (4,650 s), and make
ended with exit status 2: the 1 GHz bin failed setup, the 256-bit derivative's sign-off run was ended by the kernel
for want of memory and its lane failed with it, and the arc table failed. Every own check but the 1 GHz bin's flat
timing passed, and every failing twin failed (the arc table's and the pin check's included) but one: the metal
revision's patch-proof twin got no verdict from the equivalence check (exit 2) where it must fail (see the README's
open items). The 256-bit
derivative's sign-off run was then repeated alone on S20's build at four jobs (below).

Before S20
----------

The first layout of the mended RTL (commit 2cfe4bd) stopped in the clock tree step of the 2:1 block and of the 3:2
derivative. With ``hreadyout = !state_q[0]``, synthesis drove the pin straight from the state register's QN, and the
scan chain's next input hung on that net. The port buffer step then kept the port's net, and restitching the chain
by leaf had to take that input off a kept net. Commit fefa517 encodes the state so that bit 0 is ``hreadyout``
itself, and the pin is driven by an inverter like every other register output.

A trial sign-off on that layout (scripts of fefa517, the old testbench) failed the sign-off command's electrical
check on two inputs::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: ntc_done_draw[2], ntc_done_draw[3]

and the 256-bit derivative's on ``ntc_done_draw[0]``. Placement had put one buffer at each of these pins, so the port
buffer step saw no logic there, inserted no buffer and left the nets free. Setup repair later remapped an inverter
and an AND2 onto the pins' side of placement's buffer. Commit 32fc191 keeps the net of every input that placement
buffered as well (17 of them on R16, 15 on F10, 14 on W8), and the check passed from then on.

Run S19, ``make signoff`` on commit 32fc191 in a fresh clone, passed ``dsc``, ``dsc_3x2`` and ``dsc_w256`` and failed
the metal revision and the 1 GHz bin, both as described below. It was stopped before its end, once the cause of the
revision's miss was found, so its 900 MHz verdict, pin check and arc table were not reached. S20's databases of R16,
E8, F10 and W8 are S19's byte for byte (the same final DEF and netlist checksums).

The metal revision, run E9
--------------------------

On F10 the revision's plan (the step of run record E6, unchanged) failed the sign-off command's slack and electrical
checks in S19::

    fail slew/func/SS: 19 pins over; worst spare_c41_nand4/B 0.5655 ns (at most 0.32), spare_c52_or2/A 0.389 ns (at most 0.32)
    fail setup/func/SS: -0.039071 ns (at least 0), g_port[3].u_port.stage_valid$_SDFF_PP0_/QN to u_regs.rdata_q[2]$_DFFE_PP_/D

The worst path ran up the reduction tree of ``idle`` through four levels of NAND4 and NOR4 in four clusters, with
wires of 127 um (from ``spare_c19_nor4``) and 110 um (from ``spare_c38_nor4``) driven by NOR4xp75 outputs, 251 ps and
230 ps each. Our own timing of the revision gave -96.0 ps. On F9 the same tree had met setup by 51.1 ps; F10's
registers stand elsewhere, and the pool's nearest free spares of each type lay farther apart. The bank registers
that the tree reads sit together near (61, 15) um, and the buffers of the clusters around them were all taken by
other registers' taps, so their outputs drove up to 70 um of new wire at 0.37 to 0.38 ns.

Commit 4bce298 gives the plan two more moves. A gate whose output reaches a load beyond the reach drives it through
a tap near the gate, as a far register already did. A tap may also be a free AND2 or OR2 with both inputs on the
net, which the pool holds beside its buffer in every cluster. The trials ran the stage and our timing of it on S19's
F10 in a scratch build:

.. list-table::
   :header-rows: 1

   * - Plan
     - Taps (registers, gates)
     - Setup at SS, our timing
     - Pins over the slew limit
   * - as in E6 (buffers only, 60 um)
     - 10, 0
     - -96.0 ps
     - 19
   * - gate taps, buffers only, 60 um
     - 10, 9
     - +50.1 ps
     - 20
   * - gate taps, buffers, AND2 and OR2, 60 um
     - 16, 9
     - +52.2 ps
     - 8 (``u_bank1.a_error`` drives 57 um at 375 ps)
   * - the same at 45 um (E9)
     - 25, 19
     - +52.2 ps
     - 0
   * - the same at 40 um
     - 28, 18
     - +52.3 ps
     - 7 (earlier taps took the cells near the bank registers)

Commit b6d1e1e sets 45 um with the three tap types. E9's report lines (S20)::

    plan: 92 spares bound in 29 clusters, 2 registers rewired, 25 registers and 19 gates tapped; AND2x2_ASAP7_75t_L 16, BUFx4f_ASAP7_75t_L 14, NAND2x1_ASAP7_75t_L 2, NAND4xp75_ASAP7_75t_L 28, NOR2x1_ASAP7_75t_L 3, NOR4xp75_ASAP7_75t_L 7, OR2x2_ASAP7_75t_L 22
    plan: mean distance from target 19.4 um, largest 75.3 um
    nets changed: 239 (92 new, 116 gained pins only, 31 lost a pin and gained or kept others)
    route: 239 nets routed, 0 violations on them, 692 among held wires alone
    layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
    layers unchanged: V6 M7 V7 M8 V8 M9
    PASS limits: no pin over a slew, load or fanout limit
    PASS setup slow: worst slack 52.2 ps over all paths
    PASS hold fast: worst slack 8.1 ps over all paths

The sign-off command's frozen check found 0 changes on each of its 12 items, so the revision moved, resized and added
no cell. It uses 92 of the 756 spares against E6's 50, 44 of them as taps (the plan's report gives 25 registers and
19 gates tapped).

The 1 GHz bin, run E8
---------------------

The bin's eleven rounds are the scripts of runs E3 to E5, written for R15, run as they stand on R16. They do not
close it. Rounds 1 to 5 took setup at SS from the frozen database's -21.1 ps to -16.6 ps. Round 6, the logic ECO
of the epoch patch, left -389.8 ps, and the sizing rounds reached -192.8 ps (round 7) and -171.1 ps (round 8);
rounds 9 and 10 changed no cell, and round 11 gave -154.1 ps. On R15 round 6 had left -246.7 ps and round 7
-14.9 ps. The sign-off command gives::

    fail setup/func/SS: -0.14943 ns (at least 0), ntc_done_draw[0] to u_epoch.count_q[95]$_SDFFE_PP0P_/D; 40 of 20114 endpoints miss, by 5.364 ns in all

The failing paths run from the retire notice pins through round 6's copied cone (16 cells after the port buffer)
into the epoch counters. Round 7's resizer, which may change only the copied cells and the cells on failing paths of
that class (780 cells), found nothing more after round 8, and the bin has 566 cells of its 1,970 budget left. The
bin stands in ``signoff/pending`` with this figure. Tuning its rounds for R16 (the port tap and cell places of round
6 first) is the next work.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsc_eco900 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dsc_eco1000 (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_3x2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_3x2_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_w256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (repeated alone)

The 900 MHz configuration's frozen check stopped on its 'tool:' row as before, and our touched-cell check stood in
(passed; its twin failed on a moved cell). S20 read the pending list of commit b6d1e1e, which did not yet hold the
1 GHz bin's rows; with them the bin reads OPEN.

In S20 the 256-bit derivative's sign-off run was ended by the kernel ("Killed" after its grid check, 23:21) while the
3:2 derivative's and the metal revision's checks, and both ECO bins' rounds, checks and sign-off runs, shared the
machine. In S19, with the same lanes, it had passed with 28 checks; S19 peaked at 46.6 GB of the machine's 47 GB. The
run was repeated alone with ``signoff run signoff/dsc_w256.toml -j 4 --record`` on S20's build of W8, at four jobs in
place of six to leave room for the two ECO bins' runs that were still going.

The 256-bit derivative
----------------------

W8's pins passed against R16's final DEF (1,652 of 1,652, 0 differing), and the pin check's twin failed on
``core_clk`` alone. The arc table failed on 3,286 arcs of 1,116 ports, against W7's 679 of 393::

    arcs worse by more than 20 ps: 3286
    result FAIL
    FAIL arc ret1_data[115] clock_to_out_max model_ss: R15 411.4 ps, dsc_w256 669.2 ps, 257.7 ps worse
    FAIL arc ret3_data[72] clock_to_out_max flat_ss: R15 425.8 ps, dsc_w256 664.3 ps, 238.5 ps worse
    FAIL port scan_in[3]: its arcs relate to core_clk in R15 and to fab_clk in dsc_w256

The table's column "R15" is the 2:1 block in ``build/dsc``, which is R16 now. The reference moved: W8's port-arc
targets are still the ones generated from R15's views (``constraints/dsc_w256_arcs_*.sdc``), and R16's own arcs
differ from R15's, for example at the notice inputs, whose setup at SS is -93.4 ps on R16. W8 was repaired towards
R15 and is compared with R16. The port-arc ECO's report also shows its setup targets unmet in every round
(``arcs_slow setup -1510.7`` before each of its three rounds, against W7's -108.0, -37.9 and -37.9 ps), which was not
looked into. The scan inputs 3 and 4 now reach the chains of the other clock on one side, since R16's and W8's scan
stitching differ. Generating the targets again from R16 (``make w256-arc-sdc``) and laying W8 out again is the next
work.

Figures
-------

Sign-off command (S20, each database's own period, SS / TT / FF):

.. list-table::
   :header-rows: 1

   * - Database
     - Setup (ps)
     - Hold (ps)
     - IR drop VDD / VSS
     - Power / of it SRAMs (mW)
   * - R16
     - +47.8 / +174.9 / +241.5
     - +24.2 / +17.8 / +9.7
     - 1.39% / 1.97%
     - 96.9 / 86.1
   * - E7
     - +31.6 / +158.7 / +225.4
     - +24.2 / +17.8 / +9.7
     - 1.41% / 2.00%
     - 98.2 / 87.0
   * - E8
     - -149.4 / +10.9 / +94.8
     - +24.2 / +17.9 / +9.4
     - 1.49% / 2.10%
     - 102.7 / 90.3
   * - F10
     - +54.5 / +175.2 / +236.9
     - +25.4 / +14.9 / +7.9
     - 1.88% / 1.82%
     - 98.0 / 87.0
   * - E9
     - +54.1 / +175.1 / +236.1
     - +25.2 / +15.0 / +7.3
     - 1.88% / 1.82%
     - 98.1 / 87.0
   * - W8
     - +41.3 / +165.8 / +232.1
     - +21.0 / +11.9 / +9.7
     - 1.24% / 1.89%
     - 88.1 / 76.5

Mutants caught were 29 of 30 and 19 of 20 at every level, with survivors 26 and 99 as before (98 in the 1 GHz bin's
patched copy, the same mutant); line and branch coverage 100%. Our flat timing at SS: R16 setup +46.2 ps, core_clk
skew 23.5 ps and insertion 274.2 to 297.6 ps; F10 +51.4 ps, 18.1 ps; W8 +36.4 ps, 30.7 ps; E9 +51.3 ps; E8
-151.8 ps. Checksums of the final DEFs: R16 c6f69be7... (netlist 0afc06a5...), E7 the same, E8 dee16a57..., F10
bfbd5268..., E9 f6e85e54..., W8 bc79d4e0... (netlist d370d7e7...).

The pictures in the README and the integration notes were drawn again from S20's build (``make doc-picture``,
``derivative-picture``, ``w256-picture`` and ``metal-eco-picture``). In the metal revision's picture the marks of the
92 spares in use came out red after the reduction to 32 colours, a few of them speckled.

What failed or went unchecked
-----------------------------

- The 1 GHz bin misses setup by 149.4 ps (above); its rounds are not tuned for R16.
- The arc table fails on 1,116 ports, mostly because its reference moved to R16 while W8's targets stayed R15's.
- The 256-bit derivative's sign-off run needed a second start alone; ``make signoff`` can run out of memory.
- The integration notes' detailed figures (port arcs by interface, models, clocks by group, IR maps) were not
  measured again on the release 1.8 layouts.
- CI was not timed on the release 1.8 commits before they landed.
