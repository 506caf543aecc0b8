S21: release run of release 1.9
===============================

Release 1.9 changes no RTL. It mends the metal revision's patch proof, whose twin had no verdict, and lays the
256-bit derivative out again towards port-arc targets generated from R16, the 2:1 block's layout since release 1.8,
with R16's fab_clk scan chain. S21 is ``make signoff SIGNOFF_FULL_JOBS=4`` in a fresh clone of commit 5a2d868 with an
empty build folder (a link to an empty folder under ``/var/cache``), eight layout threads, four for our checks and four
sign-off jobs in place of six, since S20 ran out of memory. It took 96 minutes (5,745 s), and make ended with exit
status 2. The clone stood outside the project's workspace, so the sign-off command's lock check had no locked copy to
compare and reads not applicable; ``signoff run --only lock`` in the workspace on the same commit passed for the four
levels that have locked limits (below).

- R16, E7, E8, F10 and E9 came out byte for byte as in S19 and S20 (final DEF c6f69be7..., bfbd5268...,
  f6e85e54..., dee16a57...; R16's netlist 0afc06a5...), with every sign-off figure of S20.
- The kernel ended one router process of the 2:1 block's sign-off run for want of memory (the routing check's
  ``tile21-1``, "openroad exited with -9", 03:58), so that run read ``SIGNOFF FAIL dsc``, failed on routing alone. It
  was repeated alone on S21's build with ``signoff run signoff/dsc.toml -j 6 --record`` (below).
- The 256-bit derivative's new layout failed the sign-off command's crossing check: the leaf order of its scan chains
  ended the fab_clk part of chain 4 on ``u_ahb_slave.u_ack_sync.meta``, whose output then fed the lockup latch.
  Commits 98252a4 and 144ce7d mend the leaf order, and the derivative's lane was run again on commit 144ce7d on
  S21's build, which gave layout W9 (below).
- The 900 MHz bin reads OPEN on its 'tool:' row again, tried with version 1.6d; our touched-cell check stood in
  (passed, and its twin failed on a moved cell).
- The 1 GHz bin reads OPEN on slack (-149.4 ps at SS), as in S20.
- The metal revision's patch proof passed and its twin failed at the next state of ``u_regs.rdata_q[1]``, as it must
  (commit 23d7beb, below).
- Every own check passed but the 1 GHz bin's flat timing (-151.8 ps) and the arc table, and every failing twin
  failed.

The metal revision's patch proof
--------------------------------

Until commit 23d7beb the proof compared the patched RTL, synthesized with every register kept, with the word-level
reference of the frozen RTL in replace mode. After the register bridge was mended in release 1.8 its twin, the patch
with ``ID`` bit 1 set as well, got no verdict (exit 2: no relation between the two designs' registers was found) in
S20 and in CI. Tries on the same inputs:

.. list-table::
   :header-rows: 1

   * - Job
     - Real patch
     - Twin
   * - replace mode, no reset (as in S20)
     - equal, exit 0
     - no verdict, exit 2
   * - replace mode, reset named, AHB select low in reset, 8 reset ticks
     - equal, exit 0
     - no verdict, exit 2 (budget used up at 824 s)
   * - strict mode against the word-level reference
     - no verdict, exit 2 (18,422 registers without partner)
     - no verdict, exit 2
   * - strict mode against the frozen RTL's netlist, both synthesized alike (commit 23d7beb)
     - equal, exit 0, in seconds
     - differs, exit 1, at the D input of ``u_regs.rdata_q[1]``

The patch adds no register, so both netlists have the same registers under the same names, and the strict mode
compares each register bit's next state and each output from the first frame. The frozen RTL's and the patched RTL's
synthesis each prove their own steps (the proof greps their logs for it), so a pass carries over to the RTL. S21's
lines::

    the patched RTL is equal register by register
    the patched RTL differs from the frozen RTL only in the next state of u_regs.rdata_q[0] u_regs.rdata_q[2]
    the patched RTL differs register by register
    the proof finds the change of ID bit 1, as expected

The twin's log names the D input of ``u_regs.rdata_q[1]`` as the one point that differs. After S21, commit a1f8966
made this proof an option of the mutant proof (``MUTANT_GOLDEN=netlist``, ``MUTANT_MODE=strict``) instead of a copy
of its steps; run on S21's inputs it gave the same two verdicts.

The 256-bit derivative
----------------------

The port-arc targets were generated again from R16's hand-off views and flat arcs (``make w256-arc-sdc LEVEL=dsc_w256``,
commit a1d788e). Trial A13 laid W8's scripts out towards them: the arc table found 821 arcs of 413 ports more than
20 ps worse than R16's, against S20's 3,286 of 1,116, but the port-arc ECO's setup stayed at -1,577.5 ps at SS in
every round, on ``scan_in[4]`` into ``u_fill.g_slot[0].data[83]``. R16's fab_clk flops head chain 4; W8's mean place
of those flops picked chain 3, so ``scan_in[3]`` and ``scan_in[4]`` fed flops of the other clock than on R16 and their
targets could not be met. ``SCAN_FAB_CHAIN = 4`` keeps R16's chain (commit 5a2d868, trial A14 and S21's layout, the
same DEF); the ECO's worst setup target is then -69.7 ps at SS, on ``scan_out[7]``, whose chain ends on
``u_gen_table.cmd_op_q[0]`` 188 ps of buffers and wire from its pin. A14 has 1,078 arcs of 513 ports outside, A15
(A14 with the leaf order of commit 98252a4) 1,048 of 507: with the scan chain moved the ECO converged elsewhere, and
the counts move by about a hundred ports from one layout to the next.

Two causes stand out among the failing ports of A14:

- R16's own SS model and its flat timing differ by more than 20 ps on 123 of the 513 failing ports, mostly the clock
  to output of return port 1 and of the miss interface. ``ret1_data[131]`` leaves 594.1 ps after the clock in R16's
  SS model and 662.7 ps in R16's flat timing, its earliest 567.3 and 628.3 ps. The targets take the smaller latest and
  the larger earliest of the two sources, so that port's window is empty: its latest may reach 608.1 ps and its
  earliest must stay above 614.3 ps. On the derivative's layouts the two agree within 20 ps on every return and miss
  port. Why R16's model departs from its flat timing was not looked into.
- Inputs that reach two port registers, such as ``lkp0_req[13]`` into ``head_req[13]`` and ``skid_req[13]``, carry
  the hold padding that the flow's hold repair put on them before routing (three HB1xp67 cells, 92 ps, on the shared
  net) and so miss their setup target by up to 103 ps, while their hold arc is 28 ps better than R16's. The ECO pads
  and sizes but does not take padding out.

Commit 98252a4 moved any flop whose data comes from the other clock away from the end of the part before a lockup
latch. In S21 that part ends, on R16 and on F10, on a bit of ``u_ahb_slave.rdata_q``, whose data comes from the core
half through one gate and which the crossing check accepts; 98252a4 moved that bit away, so its clock tree step, run
again on S21's placed R16 and F10, gave other DEFs than S21's. Commit 144ce7d moves only a synchronizer's first flop
(data from the other clock or a reset pin through buffers and inverters alone); with it the clock tree step gave
S21's DEFs of R16 and F10 byte for byte, so nothing after it changes there, and on the derivative the same DEF as
with 98252a4. The derivative was then laid out again in its lane on commit 144ce7d (layout W9, DEF 29d58891...). W9
passed the pin check (1,652 of 1,652 pins, 0 differing; the twin failed on ``core_clk`` alone) and the crossing
check, and the arc table failed on 1,048 arcs of 507 ports:

.. code-block:: text

   arcs worse by more than 20 ps: 1048
   result FAIL
   FAIL arc ret1_data[131] clock_to_out_max model_ss: R16 594.1 ps, dsc_w256 696.6 ps, 102.5 ps worse
   FAIL arc ret1_data[134] clock_to_out_max model_ss: R16 624.4 ps, dsc_w256 724.5 ps, 100.1 ps worse
   FAIL arc scan_out[7] clock_to_out_max model_ss: R16 410.6 ps, dsc_w256 499.6 ps, 89.0 ps worse

The 1 GHz bin
-------------

Its rounds ran as in S20 and gave E8's DEF again. One cause was ruled out: the bin's patched copy is synthesized at
the 870 MHz period (1149.4 ps), and synthesized at the bin's 1000 ps instead, the logic ECO's plan on R16 copies 687
cells where it copies 685, with the same select chain, so the period of that synthesis does not make the copied cone
deep. On R16 the plan finds no net of the database that computes ``count_load`` or the generation table's begin
valid, not even as a complement, so it copies that chain, and the failing paths run through it; on R15 it reused the
database's. Tuning the rounds for R16 stays open.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL dsc (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (repeated alone)
   SIGNOFF OPEN dsc_eco900 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsc_eco1000 (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_3x2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_3x2_metal_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dsc_w256 (not signed off): 26 passed; failed: crossings; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_w256: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (layout W9, commit 144ce7d)

The crossing check's line on S21's layout of the derivative::

    fail synchroniser/u_ahb_slave.req_q: u_regs.ack_q to u_ahb_slave.u_ack_sync.meta: stage 1 of 2 (u_ahb_slave.u_ack_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_4, u_ahb_slave.u_ack_sync.q

Figures
-------

R16, E7, E8, F10 and E9 have S20's figures (README). W9, from its sign-off run:

- Setup at SS / TT / FF: +32.3 / +166.3 / +232.4 ps; hold, both modes: +7.5 / +6.0 / +6.8 ps.
- Static IR drop VDD / VSS: 1.24% / 1.89%; power in the workload at TT: 88.2 mW, 76.5 mW of it in the SRAMs.
- Mutants 29 of 30 and 19 of 20 (survivors 26 and 99), line and branch coverage 100% and 100%.
- Our checks: 55,683 routed cells (852 spares; the port-arc ECO added 4,246), SLVT 8.6%, utilization 51.9% with
  the pool and 51.7% without, core_clk skew 20.5 ps at SS and insertion 261.0 ps (fab_clk 271.6 ps), pins 1,652 of
  1,652 at R16's places, the patch proof equal and its twin failing on the swapped fill data bits.
