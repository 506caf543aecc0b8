E5: the retire notice's port buffers in SLVT, and the 1 GHz bin met
===================================================================

Release 1.2 left the 1 GHz database (run E4, :doc:`e4_epoch_patch`) open on one class of ends: the paths from the
retire notice (``ntc_done_valid``, ``ntc_done_draw``) into the epoch counters ``u_epoch.count_q`` and into
``u_gen_table.cmd_full_q``, -1.1 ps (TNS -6.8 ps) in the rounds' own timing after routing, -1.7 ps before routing,
and -1.8 ps by the sign-off command (S11, :doc:`s11_signoff`). E5 is round 11 on E4's final database, the smallest of the
planned changes first.

The cause
---------

Every failing end of E4 started at the notice, and the slowest cell of each such path was the port's fixed buffer,
the ``BUFx2`` at RVT that the floorplan puts behind every input pin (``PORT_BUFFER_CELL``): 47.5 ps of the worst
path at SS, against 9 to 35 ps for each of the 13 SLVT cells after it (E4's worst path, round 10's timing). The
buffers stay out of every repair's reach (dont-touch), so no round had changed them. A change of threshold is within
the clock-raise rules, and the pin still sees one buffer of the same size.

The change
----------

``flow/eco/fix_notice_port.tcl`` (round 11, ``ECO_FIXES_1000``) finds the failing paths of the port class at the
round's margin (5 ps), and gives each port buffer of ``ntc_done_valid`` or ``ntc_done_draw`` on them the SLVT cell
of its size, in place. It lifts the buffer's dont-touch mark for the swap alone and sets it again at once, so the
mark holds for every other step. Since a swap can leave the same ends failing through another bit of the notice,
the search repeats until no failing path of the class passes an RVT buffer of the notice. A first version searched
once: it swapped the buffer of ``ntc_done_draw[1]`` alone, and the same ends then failed through
``ntc_done_valid`` at -0.5 ps after routing; that database was discarded and the round run again with the repeat.

Touched cells
-------------

.. list-table:: Round 11's list of touched cells (``build/dsc_eco1000/reports/eco_11.touched.tsv``)
   :header-rows: 1

   * - Change
     - Instance
     - From
     - To
   * - threshold
     - ``port_buffer_ntc_done_draw_1_11704``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_SL``
   * - threshold
     - ``port_buffer_ntc_done_valid11706``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_SL``

Two cells, 1,612 of the 1,947 allowed in all rounds (E4 had 1,611: the buffer of ``ntc_done_draw[1]`` had counted
already, since round 7's legalization had moved it by 0.054 um). The port buffers of
``ntc_done_draw[0]``, ``[2]`` and ``[3]`` carried no failing path and stay RVT. Four nets were routed again (each
buffer's input and output), and the router left no markers. SLVT stays at 10.1% of 48,860 cells.

Before and after
----------------

E5 ran on commit 7ba8536's scripts in this session's build, from S11's copy of E4's final database (DEF sha256
f4ff19c9...). Round timing is the flow's extracted timing at SS, functional mode, 1000 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - E4 (round 10)
     - E5 (round 11)
   * - Round timing before routing: worst end of the notice class
     - -1.7 ps (round 10); -1.1 ps at the start of round 11
     - 5 ps or more on every end of the class: of the port class's ends, 46 lay under 5 ps before the swap and
       1 after it, which is not the notice's (below)
   * - Round timing after routing: setup WNS, TNS at SS
     - -1.1 ps, -6.8 ps (14 ends)
     - +3.2 ps, 0 (the notice's ends from +8.8 ps)
   * - Hold at SS, FF (round timing)
     - +29.5, +10.4 ps
     - +29.5, +10.4 ps
   * - Our flat timing at SS: setup, hold
     - -0.3 ps (S11), +29.5 ps
     - +5.2 ps, +29.5 ps
   * - Sign-off command, setup at SS
     - -1.8 ps, 21 ends, TNS -11.5 ps (S11)
     - +7.8 ps (E5's sign-off run, below)
   * - Sign-off command, setup at TT, FF; hold at SS, TT, FF
     - +121.7, +183.8 ps; +27.7, +18.1, +10.2 ps (S11)
     - +130.3, +190.3 ps; +27.7, +18.1, +10.2 ps
   * - Cells touched in all rounds, SLVT
     - 1,611, 10.1%
     - 1,612, 10.1%

The one end of the port class under 5 ps after the fix is not the notice's: ``scan_en`` into
``u_ahb_slave.rdata_q[15]/SE`` under its max-delay constraint, at +3.2 ps in the rounds' timing, the same as in
E4; no round touched it, our flat timing gives the worst path of that group at +26.1 ps and the sign-off command at
+25.8 ps. With the notice's ends lifted, the worst end of the database in the round's timing after routing is that
path, and in flat timing a tag SRAM read into ``u_fill.vict_cur[2]`` (+5.2 ps).

The paths that decided it
-------------------------

After the round, the worst notice paths run through the buffers that stayed RVT. ``make eco-cause ECO_BIN=1000``
on E5's hand-off views gives the three worst at +9.6, +9.8 and +9.8 ps in flat timing (``ntc_done_draw[2]`` into
``count_q[89]`` and ``count_q[88]``, ``ntc_done_draw[0]`` into ``count_q[96]``); the worst::

    ntc_done_draw[2] (in)                                        845.1   input delay 550 ps (55% of the period)
    port_buffer_ntc_done_draw_2_11705  BUFx2_ASAP7_75t_R   47.5  892.7   the port's fixed buffer, RVT
    rebuffer11735                      BUFx12f_ASAP7_75t_SL 22.1 914.8
    remap10635                         AND2x4_ASAP7_75t_SL 39.3  954.1   retiring[d]
    _43199_                            AND3x4_ASAP7_75t_SL 28.4  982.5
    remap17456                         AO22x2_ASAP7_75t_SL 25.4 1007.9   the slot check and begin_valid
    _43201_                            AO221x2_ASAP7_75t_SL 38.6 1046.6
    remap10966                         NOR2x2_ASAP7_75t_SL 11.9 1058.5
    remap10968                         AOI21x1_ASAP7_75t_SL 12.9 1071.4
    rebuffer22731                      BUFx6f_ASAP7_75t_SL 23.7 1095.1  begin_valid to the slots
    eco6_530                           AND2x4_ASAP7_75t_SL 31.4 1126.5  begin on the slot
    eco6_539                           INVx8_ASAP7_75t_SL  11.4 1137.9
    eco6_540                           AO32x1_ASAP7_75t_SL 23.8 1161.7  the count's next state, one gate
    u_epoch.count_q[89]/D                                       1161.8   required 1171.4, slack +9.6 ps

The sign-off command's worst, +7.8 ps, is ``ntc_done_draw[0]`` into ``count_q[96]``, also through an RVT port
buffer (47.4 ps). The swapped buffers take about 12 ps less: ``ntc_done_draw[1]``'s paths, the worst of E4, no longer
come near. So the planned second step, an RTL patch on the generation table's slot check, was not needed and was
not taken, and the register stage behind ``ntc_done`` stays the named next step should the bin ever need more.

Sign-off of E5
--------------

``make eco-signoff ECO_BIN=1000`` on E5's build (commit 7ba8536; about 70 minutes) ran our checks and the sign-off
command:

- Our checks: SLVT 10.1%; bump feed, floorplan (8 chains of 1,158 to 1,159 flops), scan shift and four-state reset
  passed; the touched-cell check passed (the 1,610 changed cells are the 1,612 listed ones, but for the two
  scan-enable buffers that were resized in round 7 and back in round 9) and its twin failed on a moved cell; the
  patch proof passed and its inverted twin differed; every round's netlist was proved equal (rounds 1 to 5 to the
  frozen RTL, 6 to 11 to the patched RTL) and the final netlist to the frozen RTL as well; flat timing passed:
  setup +5.2, +128.8, +188.6 ps and hold +29.5, +18.4, +10.4 ps at SS, TT, FF, ``core_clk`` skew 24.4, 20.7 and
  27.3 ps, insertion 269.3 ps at SS.
- The sign-off command: every check passed but ``slack``, whose only failing item was the pending row itself::

     FAIL  slack        36 of 37 items passed, 376 s
             fail pending/setup/func/SS: nothing fails under the pending row dsc_eco1000:slack:setup/func/SS: remove the row

  Its setup report at SS gives +7.8 ps (``ntc_done_draw[0]`` to ``u_epoch.count_q[96]``) and hold +27.7 ps. The
  row was removed (commit 30cff00), and release run S12 signs the bin off from a fresh clone
  (:doc:`s12_signoff`).

The hand-off model of the 1 GHz database gives the notice pins the input capacitance of the table in the
integration notes (``make notice-pin-caps``), and its setup arcs of the notice pins sit within 6 ps of flat timing
(``make eco-handoff-arcs ECO_BIN=1000`` with the notice pins in ``HANDOFF_ARCS``).
