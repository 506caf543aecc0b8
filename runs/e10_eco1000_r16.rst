E10: the 1 GHz bin's rounds fitted to R16
=========================================

Release 1.9 left the 1 GHz bin open at -149.4 ps of setup at SS (run E8, :doc:`s20_signoff` and
:doc:`s21_signoff`). Its eleven rounds had been written for R15 and were run as they stood on R16. E10 runs the same
eleven fixes on R16 after two changes to the rounds' scripts, and the bin is met again.

The causes
----------

We ran the rounds from S21's copy of R16 in scratch builds and read the worst paths after each round. Three causes
came out, one behind the other.

The plan of round 6 found no database net for a slot's begin load (the generation table's begin valid with the
command's slot) and copied that chain along with the next state: 685 cells, with the slot check at synthesis's
sizes between the notice pins and the counters. The cause was the plan's random values. The begin load is true on a
few in ten thousand patterns, and on R16 it came out 0 on all 4,096, so its signature told nothing and the plan
treated it as a net to copy. With 16,384 patterns the plan takes the database's net, copies 585 cells, and round 6
leaves -196.5 ps where E8 had -389.8 ps (trial A below).

The copied next state also takes the core reset from the buffered net behind the reset synchronizer, which gained
38 loads. The register paths on that net (into ``u_regs.scratch_q``) went from far inside the period to -23.3 ps
after round 6, and no round may work on that class after it. The plan now feeds a database net that registers alone
drive, and that would gain 16 or more loads, through a buffer of its own placed among the new loads (two such taps on
R16, trial B).

After those two, the resizer of rounds 7 to 10 still stopped early. The rounds timed the functional mode with
``scan_en`` free, and at 1000 ps on R16 the paths from ``scan_en`` into the scan enables of the ``fab_clk``
registers were the worst ends (-19.3 ps). Sign-off holds ``scan_en`` low, and the resizer may not touch those cells,
so it ended after three passes without gain and never reached the notice paths. In round 8 of trial B its table
starts and ends at -19.284 ps, with the scan enable of ``u_ahb_slave.wdata_q[29]`` as the worst end. The rounds now
time the functional mode as sign-off does, with ``scan_en`` held low, while shift mode keeps its own scenes at both
corners.

The changes
-----------

- ``flow/eco/cone_plan.py`` (commit 5b7008d): 16,384 patterns, and net taps for register-driven nets that gain 16
  or more loads.
- ``flow/eco/round.tcl`` (commit 2aae93c): the functional mode as sign-off times it.

The fixes of the rounds and their order (``ECO_FIXES_1000``) are unchanged. Trial B also tried a twelfth round with
the port class's cell-by-cell sizing after round 11. It changed six cells and took ``u_gen_table.cmd_full_q`` from
-4.1 to -6.0 ps after routing, so it was not kept.

Trials
------

Trials A to C ran on commit 2aae93c's scripts or their working copies, in scratch builds from S21's R16 (DEF
c6f69be7...). Figures are the rounds' own timing at SS after routing, functional mode, 1000 ps, as the worst end of
``core_clk`` outside the scan enables.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Round 6
     - Round 7
     - Round 11
   * - E8
     - the rounds as written for R15
     - -389.8 ps
     - -192.8 ps
     - -154.1 ps
   * - A
     - 16,384 patterns
     - -196.5 ps
     - -14.6 ps (``cmd_full_q``)
     - -8.5 ps (``u_regs.scratch_q[7]``, reset)
   * - B
     - A with net taps
     - -195.1 ps
     - -15.2 ps
     - -4.1 ps (``cmd_full_q``)
   * - C
     - B with ``scan_en`` held low in the rounds
     - -197.0 ps
     - -7.7 ps
     - +2.6 ps

E10
---

E10 is trial C rebuilt in a fresh clone of commit 2aae93c (``make gds handoff``, then ``make eco-signoff
ECO_BIN=1000`` and ``make eco-signoff ECO_BIN=900``, six layout threads, four sign-off jobs). R16 came out again
byte for byte (DEF c6f69be7..., netlist 0afc06a5...), and the bin's final DEF was trial C's (65c18605...).

.. list-table:: Rounds of E10, SS functional mode at 1000 ps (rounds' timing after routing)
   :header-rows: 1

   * - Round
     - Fix
     - Setup WNS, TNS
     - Cells this round
     - Touched in all rounds
   * - before
     -
     - -21.1 ps, -123.3 ps
     -
     -
   * - 1
     - tag SRAM
     - -16.6 ps, -83.4 ps
     - 19
     - 19
   * - 2
     - register
     - -16.6 ps, -50.7 ps
     - 17
     - 36
   * - 3
     - port
     - -11.8 ps, -36.4 ps
     - 5
     - 41
   * - 4
     - data SRAM
     - -11.8 ps, -36.3 ps
     - 6
     - 47
   * - 5
     - tag SRAM logic
     - -11.8 ps, -33.1 ps
     - 6
     - 52
   * - 6
     - epoch patch: 585 cells copied, one port tap and two net taps, 504 removed
     - -197.0 ps, -19,595.5 ps
     - 1,092
     - 1,141
   * - 7
     - epoch sizing
     - -7.7 ps, -14.0 ps
     - 425 (102 buffers added, 17 resized, 306 threshold)
     - 1,244
   * - 8
     - epoch sizing
     - -9.9 ps, -18.6 ps
     - 4
     - 1,245
   * - 9
     - epoch sizing
     - -10.3 ps, -19.3 ps
     - 14
     - 1,253
   * - 10
     - epoch sizing
     - -10.3 ps, -19.3 ps
     - 0
     - 1,253
   * - 11
     - notice port buffers to SLVT
     - +2.6 ps, 0
     - 3
     - 1,256

Hold stayed at +24.7 ps (SS) and +9.7 ps (FF) in every round, so no round repaired hold, and the router left no
markers. The bin touched 1,256 of its 1,970 cells and ends with 49,454 cells, 14.0% of them SLVT. Every round's
netlist was proved equal to the frozen RTL (rounds 1 to 5) or to the patched RTL (rounds 6 to 11), and the final
netlist to the frozen RTL. Our flat timing of the bin's hand-off views gives +2.7 ps of setup at SS, +126.8 ps at TT
and +185.4 ps at FF, and hold of +24.7, +18.5 and +9.7 ps.

The sign-off command passed every check of the bin but one. Its slack check failed only because the pending row of
the miss had nothing left under it::

    fail pending/*: nothing fails under the pending row dsc_eco1000:slack: remove the row

Setup at SS was +4.3 ps, from ``ntc_done_draw[3]`` to ``u_gen_table.cmd_full_q``. With the two rows of the miss
taken out of ``signoff/pending``, the sign-off run was repeated on E10's build:

.. code-block:: text

   SIGNOFF PASS dsc_eco1000: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

It gives setup of +4.3, +126.0 and +184.0 ps at SS, TT and FF, hold of +24.2, +17.8 and +9.5 ps, static IR drop of
1.49% (VDD) and 2.10% (VSS), and 102.7 mW in the workload at TT, 90.3 mW of it in the SRAMs. Its frozen check
passed on all eight items (698 cells added, 504 removed, 54 resized, 23 moved against R16).

The 900 MHz bin's rounds, run with the new ``round.tcl``, needed no change, so its database is R16 again and its
frozen check stops on its 'tool:' row as before (``SIGNOFF OPEN dsc_eco900``, 27 passed).

What failed or went unchecked
-----------------------------

- The margin is thin: +2.6 ps in the rounds' timing, +2.7 ps in our flat timing and +4.3 ps by the sign-off
  command, all at ``u_gen_table.cmd_full_q``, a path of the generation table's own logic from the notice pins,
  every cell of it SLVT. The rounds aim at 5 ps and do not reach it.
- Rounds 8 and 9 lost 2.6 ps after routing against what the resizer had gained before it; the resizer's estimate
  and the routed wires of the nets it changed disagree by that much.
- The patterns still do not prove a match: the plan's random values choose the nets, and the proofs of the round
  netlists check them afterwards (all passed).
