E1: the 900 MHz timing ECO on the frozen database
=================================================

The 870 MHz database is layout R15, frozen at commit 4678177. ``make eco`` copies its final database and applies
the ECO rounds in order (``flow/eco/round.tcl``), each one timing both modes at SS and FF with core_clk at
1111.1 ps and its setup uncertainty at 3% of that period (33.4 ps), the port shares and derates unchanged. A round
repairs only what misses at that period. It may size cells, change their threshold, move them or add buffers. Flops,
the floorplan, the pins, the SRAMs and the clock tree are kept from change (dont_touch on clock nets, their drivers
and every register), unchanged cells are locked around legalization, and only the touched nets are routed again.
Every round writes the list of the cells that it touched and the running total against the budget.

The budget is 4% of the frozen database's standard cells, taps, fillers, decaps and SRAMs left out: 1,947 of
48,691 cells. Fillers are placed again in every round and taps carry no logic, so counting them would almost triple
the budget without any of it being logic. A cell touched in several rounds counts once.

The sign-off configuration ``signoff/dsc_eco900.toml`` has its own limits file. It differs from the specification's
only in core_clk's functional period and its uncertainty::

    25,26c25,26
    < period_ns = 1.1494
    < uncertainty_ns = [0.008, 0.0345]
    ---
    > period_ns = 1.1111
    > uncertainty_ns = [0.008, 0.0333]

Its ``[frozen]`` table starts from the frozen database's DEF and keeps ports, pins, pin order, outline, logic and
the clock tree, and M8, V8 and M9, above the signal layers.

Rounds
------

R15 already meets 1.1111 ns. Its worst setup path at SS is a port path into ``u_epoch.count_q``, and port budgets
are shares of the period, so the path loses less than the 38.3 ps that the period does. Neither round found a miss:

.. code-block:: text

   eco_1_before slow: setup WNS 24.4 ps, TNS 0.0 ps, hold WNS 29.6 ps, TNS 0.0 ps
   eco_1_before fast: setup WNS 223.2 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps
   eco round 1: no change needed; 0 cells this round, 0 in all rounds against a limit of 1947 (4% of 48691 standard cells); SLVT 9.6% of 48691 cells; 32 s
   eco round 2: no change needed; 0 cells this round, 0 in all rounds against a limit of 1947 (4% of 48691 standard cells); SLVT 9.6% of 48691 cells; 34 s

The ECO database is therefore the frozen one, line for line. Flat timing of its hand-off netlist and SPEF at
1111.1 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (func)
     - Hold WNS (worse mode)
     - core_clk skew
     - core_clk insertion
     - fab_clk insertion
   * - SS
     - +26.3 ps
     - +29.6 ps
     - 24.4 ps
     - 269.2 ps
     - 275.8 ps
   * - TT
     - +157.8 ps
     - +18.4 ps
     - 20.4 ps
     - 198.5 ps
     - 200.6 ps
   * - FF
     - +223.9 ps
     - +10.4 ps
     - 27.1 ps
     - 166.4 ps
     - 156.3 ps

Trials
------

The ECO scripts were first tried on R11, whose round 1 added four hold buffers (HB1xp67) at 8 rerouted nets with
no router marker and round 2 needed none. Without ``-hold_missed_only`` the hold repair resized 1,721 cells and
added 1,205 buffers for four endpoints, so the rounds pad only the endpoints that miss. On R15 a first setting let
the rounds repair setup up to the flow's 30 ps margin, and they touched 14 cells for a margin that nothing missed.
That is padding, so the rounds now repair only misses. A trial sign-off of R14 at 1.1111 ns found one port whose
buffer had logic beside it (see the record of R13 to R15), which R15 mends.

Sign-off
--------

Release run S9 ran the sign-off command on the ECO database under its own configuration at 1.1111 ns. 28 checks
passed and the frozen check stayed open (below), so the database is not signed off. It gives setup +27.5, +157.9
and +223.2 ps and hold +27.8, +18.1 and +10.2 ps at SS, TT and FF, 98.1 mW in the workload, and 1.40% and 1.99% of
static drop. The workload runs at 1.1111 ns for that power, which
S8's first try at the ECO's sign-off had missed.

What failed or was not run
--------------------------

The sign-off command's frozen check stops when the ECO database equals its start ("frozen.start is the final
layout itself"), as it must here. That item stands in ``signoff/pending`` with a 'tool:' reason, and our own
``make eco-frozen`` compares the two databases in its place. It was seen to fail on a copy with one placement
moved.
