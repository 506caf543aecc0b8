E4: the 1 GHz bin's logic ECO on the epoch counters
===================================================

Release 1.1 left the 1 GHz database (run E3, :doc:`e2_eco1000`) with one class of ends open: the port paths from
the retire notice (``ntc_done_draw``, ``ntc_done_valid``) into the epoch counters ``u_epoch.count_q``, -22.4 ps at
SS by the sign-off command and -25.0 ps by our flat timing (S10, :doc:`s10_signoff`). Three strategies within the
clock-raise rules had been spent on it. Of the causes that the record named, logic depth is the one that is ours
to change, so E4 changes it: an RTL patch of ``dsc_epoch`` that keeps its function, applied as a logic ECO to the
1 GHz copy only. The 870 MHz database and the 900 MHz bin are built as released; the lock's RTL, testbench and
design file stay as they are, and the patch lives in ``eco/dsc_epoch.patch``.

The cause
---------

``make eco-cause ECO_BIN=1000`` times E3's hand-off views (S10's build) at the slow corner, functional mode, 1000
ps, and writes the three worst paths of the class to ``runs/e4_cause_paths.txt`` (generated; its header names the
commit and build). The worst, with its cells grouped by what they compute::

    ntc_done_draw[1] (in)                                        850.6   input delay 550 ps (55% of the period)
    port_buffer_ntc_done_draw_1_11704  BUFx2_ASAP7_75t_R   51.3  901.8   the port's fixed buffer
    rebuffer11734                      INVx5_ASAP7_75t_SL  19.2  921.1   the draw in both polarities
    rebuffer20958                      INVx2_ASAP7_75t_SL  13.3  934.4
    remap15873                         AND3x2_ASAP7_75t_SL 25.1  959.5   u_epoch: retiring[d], the decode of
    _43226_                            AND3x1_ASAP7_75t_SL 23.5  982.9     draw == d with valid, ready, count == 1
    remap17458                         AO22x2_ASAP7_75t_SL 27.9 1010.8   u_gen_table: the slot check
    _43307_                            OR3x2_ASAP7_75t_SL  39.7 1050.5     !inflight[cmd_draw] | retiring[cmd_draw]
    remap10967                         NOR2x2_ASAP7_75t_SL 11.3 1061.8     and begin_valid
    remap10968                         AOI21x1_ASAP7_75t_SL 17.1 1079.0
    rebuffer12606                      BUFx12f_ASAP7_75t_SL 24.3 1103.3  begin_valid to the 16 slots
    _53001_                            AND2x4_ASAP7_75t_SL 23.2 1126.5   u_epoch: begin on slot d
    _53007_                            AO221x1_ASAP7_75t_SL 28.4 1154.9  u_epoch: the count's next state (load,
    _53008_                            AO331x1_ASAP7_75t_SL 36.8 1191.7    decrement, hold, reset)
    _53009_                            INVx1_ASAP7_75t_SL  10.2 1201.9
    u_epoch.count_q[57]/D                                       1201.9   required 1176.9, slack -25.0 ps

The two others (ends ``count_q[103]``, -18.2 ps, and ``count_q[9]``, -18.1 ps) run the same way: the same port,
the same decode into ``retiring``, the generation table's slot check in four gates, the buffer of ``begin_valid``
and the slot's begin select, then two or three gates of next state (two OA331 on ``count_q[103]``; AO221, AO331
and an inverter on ``count_q[9]``).

So the decoded retirement enters the counters' next state twice. Directly, as ``done_slot[d]`` into the
decrement's enable, it is short. The long way leaves ``u_epoch`` as ``retiring``, passes the generation table's
check that the command's slot is free, and comes back as ``begin_valid``, the select of the begin's load. That
select lands at the head of the next state: the frozen RTL writes the count as a priority chain (a begin loads,
else a retirement decrements, else the count holds, under a synchronous reset), and synthesis folded the chain
into two complex gates and an inverter after the slot's begin select, with the select at their first level. The
13 levels after the port buffer are two port inverters, two gates of decode, four of the slot check, one buffer,
one slot select and three of next state. Only the last three, and the way the select enters them, are
``dsc_epoch``'s next-state logic; the slot check is the generation table's, and the decode is ``dsc_epoch``'s
output ``retiring``, which the generation table reads.

The patch
---------

``eco/dsc_epoch.patch`` restructures the count's next state with the module's function kept exactly: the stepped
count (the decrement, 0 for a slot not in flight, 0 under reset) and the begin's load (0 under reset) depend on
registers alone and are formed first; the decoded retirement selects the stepped count over the count; the
begin's slot select chooses the load last, as one gate for each bit. Each select and its complement are written
apart, and the selected values are kept (``keep``), so that synthesis builds each select as one gate after the
values that it chooses between. The compare with one is formed from registers (``count_last``) and the notice
port enters ``retiring`` last. The patch changes no port, register or reset value.

- ``make eco-patch-proof ECO_BIN=1000`` proves the patched module equal to the frozen one (the equivalence checker, mode
  ``replace``, both sides from any state, registers paired by name): equivalent.
- ``make test-eco-patch-proof ECO_BIN=1000`` runs the same proof on a copy of the patch with the retirement's
  select inverted in one place (``{8{!count_step[d]}}``): not equivalent (exit 1), as it must be.
- Both run in CI (``make test``), about a minute together.

The round
---------

Round 6 starts from E3's final database. ``make eco ECO_BIN=1000`` applies the patch to a copy of the RTL in
``build/dsc_eco1000/source``, writes the design file of that copy (``build/dsc_eco1000/design.json``, which
differs from the project's only in the file of ``dsc_epoch``), and synthesizes the copy with the frozen synthesis
script, settings, period and constraints (``build/dsc_eco1000/synth/dsc.v``, with its stages). The synthesis is
flat, so ``u_epoch``'s next-state logic is the fan-in cone of its 128 count registers' data pins, which also runs
through the generation table's slot check.

``flow/eco/cone_plan.py`` then plans the copy of those cones into the database: it pairs registers by name, runs
both cones on 4,096 random values of their leaves (register outputs and ports), takes a database net wherever a
new net behaves alike and lies no deeper, and copies the rest of the new cone. ``flow/eco/fix_epoch_patch.tcl``
applies the plan: it adds the copied cells, rewires the 128 data pins (registers keep their names, places, clocks
and scan connections), removes the database cells that then drive nothing, places each new cell at the mean
place of its loads from the registers back, and leaves them to the round's legalization; nets of new cells and
nets that lost a pin are routed again, all others keep their wires. The plan reuses the database's decode, its
slot check and its ``begin_valid`` (208 nets), so that only the next state itself is new. A port that the
database carries in the needed polarity only on its fixed port buffer reaches the new cells through a buffer of
their own beside it, so that the port buffer gains one load.

The copied cells come at synthesis's sizes and thresholds for the frozen clock, so the rounds after it
(``flow/eco/fix_epoch_size.tcl``) give the copied cells on failing port paths their SLVT twin, and let the
resizer size and buffer at high effort with every cell kept but the copied ones and those on failing paths of
the class; hold is repaired only where it fails (it did not fail in any round).

Trials before the rounds were fixed
-----------------------------------

These ran in scratch folders from E3's round 5 database, on the working tree between commits ecedcd4 and 93d3a8b,
and are kept here for what they showed; none of their databases is used. Figures are the round's own timing at
SS, functional mode, 1000 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 35 20 40

   * - Trial
     - What
     - Setup WNS
     - What it showed
   * - T1
     - a first patch (values kept, each select's complement left to synthesis), database nets reused only where
       they depend on registers alone
     - -414.8 ps after routing, before any sizing
     - the copied slot check and decode came at synthesis's RVT x1 sizes; 1,245 cells in the round
   * - T2
     - the patch as committed, any database net reused that lies no deeper; new cells at the mean of all their
       pins
     - -78.3 ps after SLVT twins and the resizer at normal effort
     - the fixed port buffers gained loads (52 to 92 ps), and new cells stood far from their registers
   * - T3
     - T2 with a port tap buffer and new cells among their loads
     - -25.0 ps at normal effort, -25.6 ps at an area price of 100, -14.7 ps at high effort
     - placement among the loads was worth over 50 ps
   * - T4
     - T3 with the earlier fixes' cell-by-cell sizing (SLVT sizes) after the resizer
     - unchanged at -25.0 ps and -14.7 ps (19 and 12 cells changed)
     - left out of the rounds; a round of it after round 10 changed one cell and gained nothing
   * - T5
     - the database's buffered copy of a signal preferred over its first driver
     - -159.0 ps after the resizer, 1,222 router markers
     - dropped
   * - T6
     - a patch whose last select is ``begin_valid`` itself, one gate for each of the 128 bits
     - -32.3 ps at high effort
     - ``begin_valid`` then drives 128 gates through three buffers (82 ps); the slot's select is the better last gate
   * - T7
     - the resizer at high effort with no cell kept out of its reach
     - -7.7 ps
     - 6,109 cells touched, three times the budget; the rounds keep every cell but the copied ones and those on
       failing paths of the class out of its reach

E4: rounds 6 to 10
------------------

E4 is the run of the committed rounds (commit 93d3a8b's scripts) in a scratch build from E3's round 5 database,
as S10 built it. Round timing is the flow's extracted timing after each round's detailed route; "before" is the
round's timing of the database that it starts from.

.. list-table:: Rounds of E4, SS functional mode at 1000 ps
   :header-rows: 1

   * - Round
     - Fix
     - Setup WNS, TNS after routing
     - Cells this round
     - Touched in all rounds
     - SLVT
   * - E3 (round 5)
     - tag SRAM logic
     - -22.4 ps, -388.1 ps
     - 28
     - 296
     - 10.0%
   * - 6
     - ``epoch_patch``: 596 cells copied (one of them a port tap), 568 removed, 128 data pins rewired
     - -246.7 ps, -89,611.4 ps
     - 1,164
     - 1,433
     - 9.2%
   * - 7
     - ``epoch_size``: 291 copied cells to SLVT, the resizer on 633 cells (before routing -15.2 ps)
     - -14.9 ps, -335.7 ps
     - 468 (121 buffers added, 55 resized, 286 threshold, 6 moved)
     - 1,580
     - 10.0%
   * - 8
     - ``epoch_size`` (before routing -11.4 ps)
     - -12.7 ps, -164.3 ps
     - 51
     - 1,603
     - 10.1%
   * - 9
     - ``epoch_size`` (before routing -9.4 ps)
     - -7.9 ps, -28.6 ps
     - 15
     - 1,610
     - 10.1%
   * - 10
     - ``epoch_size`` (before routing -1.7 ps)
     - -1.1 ps, -6.8 ps
     - 4
     - 1,611
     - 10.1%

An eleventh and a twelfth ``epoch_size`` round changed no cell. The touched count of all rounds counts each
cell once: 27 of the cells that rounds 1 to 5 had resized were among the 568 that round 6 removed. Hold held at
+29.5 ps (SS) and +10.4 ps (FF) in every round, so no round repaired hold; the router left no markers. The
fast corner meets setup by over 110 ps throughout.

The ends that still miss after round 10 are 13 bits of the counters and ``u_gen_table.cmd_full_q``, all within
1.1 ps. The worst path, round 10's timing::

    ntc_done_draw[1] (in)                                        852.3
    port_buffer_ntc_done_draw_1_11704  BUFx2_ASAP7_75t_R   47.5  899.8   the port's fixed buffer
    rebuffer11734                      INVx3_ASAP7_75t_SL   9.3  909.2
    rebuffer22632                      BUFx12f_ASAP7_75t_SL 20.3 929.5
    _43187_                            INVx5_ASAP7_75t_SL  18.4  947.9
    _43175_                            AND3x4_ASAP7_75t_SL 28.0  975.8   retiring[d]
    rebuffer22759                      BUFx6f_ASAP7_75t_SL 20.5  996.4
    _43176_                            AND3x1_ASAP7_75t_SL 21.6 1018.0
    _43201_                            AO221x2_ASAP7_75t_SL 35.1 1053.2  the slot check and begin_valid
    remap10966                         NOR2x2_ASAP7_75t_SL 11.7 1064.8
    remap10968                         AOI21x1_ASAP7_75t_SL 17.8 1082.6
    rebuffer22731                      BUFx6f_ASAP7_75t_SL 23.5 1106.1  begin_valid to the 16 slots
    rebuffer12606                      BUFx6f_ASAP7_75t_SL 18.7 1124.9
    _53187_                            AND2x4_ASAP7_75t_SL 22.5 1147.4  begin on slot 12
    eco6_575                           AO32x1_ASAP7_75t_SL 24.8 1172.2  the count's next state, one gate
    u_epoch.count_q[96]/D                                       1172.2   required 1171.1, slack -1.1 ps

The patch took the next state from three gates after the slot's begin select to one: 75.4 ps after that select
in E3 (the cause, above), 24.8 ps here.
What is left in front of it is not ``dsc_epoch``'s next state: the fixed port buffer and the port's inverters
(96 ps), the decode of ``retiring`` (70 ps), the generation table's slot check and ``begin_valid`` (65 ps), and
the buffering of ``begin_valid`` to its 16 slot selects (42 ps), all SLVT at their best sizes after the
resizer's rounds.

Sign-off (release run S11)
--------------------------

S11 (:doc:`s11_signoff`) rebuilt rounds 1 to 10 from a fresh clone of commit 7049d1c: the round figures above
exactly, and the final DEF of E4's scratch build (sha256 f4ff19c9...). The sign-off command gives::

   SIGNOFF OPEN dsc_eco1000 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  slack        35 of 36 items passed, 676 s
           fail setup/func/SS: -0.001791 ns (at least 0), ntc_done_draw[1] to u_epoch.count_q[96]$_SDFFE_PP0P_/D; 21 of 20112 endpoints miss, by 0.01153 ns in all
   PASS  frozen       8 of 8 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 407 s
   PASS  rtl          6 of 6 items passed, 864 s

``equiv`` compares the final netlist with the patched copy's synthesis and ``rtl`` with the patched RTL, both named
by the bin's configuration. ``frozen`` keeps ports, pins, pin order, outline, clock tree and M8 to M9 (``logic``
is left out, since round 6 adds and removes logic cells); it counts 737 cells added, 568 removed, 300 resized and
145 moved. Our checks on the database: SLVT 10.1% of 48,860 cells; bump feed, floorplan (8 chains of 1,158 to 1,159
flops), scan shift and four-state reset passed; the touched-cell check passed (the 1,609 changed cells are the 1,611
listed ones, two scan-enable buffers having been resized in round 7 and back in round 9), and its twin failed; the
patched module was proved equal to the frozen one and its inverted twin differed; rounds 1 to 5 were proved
against the frozen RTL, rounds 6 to 10 against the patched RTL, and the final netlist also against the frozen RTL
(all exit 0). Flat timing fails setup at SS by 0.3 ps (TNS -0.5 ps), as listed; hold, skew (24.4 ps) and
insertion delay (269.3 and 275.6 ps at SS) pass.

So the 1 GHz bin misses by 1.8 ps at SS by the sign-off command, 1.1 ps in the rounds' timing and 0.3 ps in ours.
The patch's test was 5 ps of slack on every end of the class in the rounds' timing before routing,
and the best was -1.7 ps (round 10). By that test the next step is a register stage behind ``ntc_done``, which
changes when a retirement takes effect: it needs a review by a fresh reviewer, the protocol model with the stage
in, the interface and integration notes, a testbench patch and scan and clock exceptions for its registers before
it is built. It was not started in release 1.2, and the miss stands in ``signoff/pending``.

Release 1.3 then closed the bin without that stage: round 11 gave two of the notice's port buffers the SLVT cell of
their size (run E5, :doc:`e5_notice_port`).
