Verification and sign-off
=========================

The block is signed off by the installed ``signoff`` command with ``signoff/dsc.toml``, which includes the
specification's locked limits. Only a whole run that ends in ``SIGNOFF PASS`` signs it off. What the command does not
judge is covered by a few scripts of our own, listed below. Every miss of either stands in ``signoff/pending`` with
its figure.

Testbench
---------

The self-checking testbench (``tb/dsc_tb.sv``) was written from :doc:`interface` by an engineer who did not write
the RTL. It drives the four lookup ports, a hub model with a 16-deep request queue and fills in any order, a command
processor and driver model, and an AHB-Lite master. The master sits alone on the bus, where HREADY is the slave's
own HREADYOUT, or with ``+shared_bus`` on a bus with other slaves, where HREADY comes from the default slave until
this slave is selected. The reference model predicts every answer, register and counter. The hub model reads the
driver's two heap copies when it serves a request and flags a fill read from a copy that the driver has overwritten
(R5).

The runs are named in ``design.json``. A run can name several tests, separated by commas, and between them both
domains go back into reset with a new environment. The workload run prints the throughput and latency figures and
gives the activity for the power check. The directed runs cover the review findings and the protocol models' cases,
as :doc:`design_review` and :doc:`models` name them. Every run prints the longest wait of a lookup from its transfer
to its answer. The figures below are from the RTL with the mended reset window and credit count (commit fefa517), in
the simulator that the sign-off command uses. The eight runs of one test give the figures that they gave on the RTL
before it. The longest wait from a lookup's first refusal to its acceptance comes from the turn probe (below).

.. list-table::
   :header-rows: 1
   :widths: 16 48 10 13 13

   * - Run
     - Traffic and checks
     - Cycles
     - Transfer to answer
     - Refusal to acceptance
   * - ``workload``
     - Hit window on four ports and four banks (lookup rate and hit latency), then mixed misses, fills, heap
       writes and retirements
     - 18,339
     - 497
     - 87
   * - ``random`` seed 1
     - Random lookups, draws and heap writes on four hot regions, with register traffic beside them
     - 17,944
     - 562
     - 85
   * - ``random`` seed 2
     - The same on eight regions with more sets and tag variants
     - 18,598
     - 491
     - 82
   * - ``core_reset,core_reset_min``
     - Core resets under traffic, with the hub discarding requests that were dequeued before them (S1, S2), then
       minimum-width core resets around a register write
     - 12,624
     - 400
     - 121
   * - ``fab_reset,fab_reset_window``
     - Fabric resets during register accesses while the cache runs, then transfers addressed at the first edges
       after a fabric reset on a shared bus
     - 3,755
     - 347
     - 71
   * - ``regs``
     - Every register, error responses and the drop counters
     - 70,718
     - 78
     - none refused
   * - ``directed_a,credit_extra``
     - Hits beside fill answers (R1), a full miss buffer, withheld credits and full waiter lists (R2), epochs (R4),
       then an extra credit pulse and pulses beside requests
     - 7,452
     - 555
     - 140
   * - ``directed_b``
     - Scrubs beside fills, fills that install nothing, scrubs under load
     - 16,444
     - 620
     - 92
   * - ``directed_c``
     - Four sustained miss streams, the turn order with fills let go one at a time (model case 11), and
       back-to-back fills to one bank (S4)
     - 9,783
     - 668
     - 248
   * - ``directed_d``
     - Pinned ways, replacement order, full waiter lists, misses that meet, unsent fills, a scrub that meets a
       fill, command order
     - 20,335
     - 466
     - 78
   * - ``generations``
     - Publishes over all regions and 260 on one region, with scrubs
     - 226,181
     - 329
     - 82

The eleven runs took 14 to 16 s together in the sign-off command's bench check before the reset window and credit
count were mended. On the mended RTL, at four jobs, they took 8.6 s of simulation and the check 62 s with its build.

Reset window and credit count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three tests cover the register bridge around resets and the credit count of the miss link. They run behind older
tests rather than in runs of their own, because the sign-off command allows twelve runs and the metal revision's
design file adds its ``idle`` run to the eleven of ``design.json``.

``fab_reset_window`` runs on a shared bus. With ``fab_rst_n`` low for four fabric cycles and the bus idle, it
addresses a write and a read of ``SCRATCH`` at the first, second and third edge after ``fab_rst_n`` rises, the write
first in one pass and the read first in the next. Each transfer must end either with ERROR and nothing done, or
with OKAY and done, and one addressed at the third edge or later must end OKAY. ``SCRATCH`` is read back after every
pass. In every run the master also checks that HREADYOUT is high from the fourth edge that samples ``fab_rst_n``
low, and that the slave is ready and OKAY whenever no transfer of its own is in the data phase. We take the fourth
edge because the core's ready outputs fall at the fourth edge of a core reset, and a transfer cut off in its wait
state keeps HREADYOUT low until the third. ``fab_reset`` retries a first access that gets ERROR at the first two
edges, after checking that a refused write left ``SCRATCH`` alone.

``credit_extra`` first measures the edges from a lookup's transfer to its miss request on an idle cache. It then
sends a second lookup with the hub keeping its credits, and places one ``miss_credit`` pulse at the edge that loads
``miss_valid``, while all 16 credits are home. 24 more lookups then miss on distinct keys. The pulse must be dropped
and counted in ``DROPPED_CREDITS`` before any credit returns, exactly 16 requests must leave, and ``STATUS`` must
show 0 credits and 9 entries in use. Once the hub returns its credits, the other nine keys are sent and each key is
requested once. In a second part the hub answers every request with a pulse in the request's own cycle, which is
kept, so the count stays at 16 while four ports miss. Forty ``STATUS`` reads beside that traffic must show 16
credits. The hub model fails any request that arrives while the block holds no credit.

``core_reset_min`` holds ``core_rst_n`` low for 7.55 ns, the integration notes' minimum of three cycles of both
clocks. A word write is addressed at a fabric edge from two before the fall to two after it, and the fall lies
1.1 ns or 0.5 ns before that edge, or 0.1 ns or 0.7 ns after it. After the tag initialization ``SCRATCH`` must read
0, or the written value if the write ended OKAY after the release. Eight more trials write ``DROPPED_CREDITS``
while the hub sends a credit pulse at every edge from the third after the release, and the count must not lose a
pulse.

On the RTL before the mend (commit 10009f5) each test failed in the simulator, ``fab_reset_window`` with

.. code-block:: text

   ERROR cycle 8: ahb_hreadyout 0 4 fabric cycles into the fabric reset
   ERROR cycle 218: write of SCRATCH at edge 1 after the fabric reset ended OKAY, then SCRATCH reads 3c3c0000, not 5eed0000
   ERROR cycle 248: read of SCRATCH at edge 1 after the fabric reset got OKAY with 00000000, SCRATCH holds 3c3c0000

``credit_extra`` with

.. code-block:: text

   ERROR cycle 214: miss request id 2 sent without a credit
   ERROR cycle 389: 17 miss requests on 16 credits after an extra pulse, expected 16
   ERROR cycle 407: register 010 read 00000000, expected 1
   ERROR cycle 707: STATUS 00100f01 shows 15 credits while every request meets a credit pulse

and ``core_reset_min`` in 7 of its 20 ``SCRATCH`` trials, the first of them

.. code-block:: text

   ERROR cycle 339: write of 5a000000 to 00c at edge -2 of a core reset falling -1.10 ns from edge 0 ended ERROR 6.05 ns after the release, SCRATCH reads 5a000000 after the reset

The HREADYOUT check failed every other run there as well, at the fabric reset that starts it. The same
``SCRATCH`` trials failed with ``core_clk`` at 1.1111 ns. On the mended RTL all eleven runs pass, and so do the
twelve of the metal revision's copy and the eleven of the ``dsc_w256`` copy.

These tests leave three things open:

- The counter trials of ``core_reset_min`` also passed on the RTL before the mend. A refused write that lands at
  the first core edge after the release clears a counter that has counted nothing yet, and an event in the cycle of
  a clearing write is counted after the clear, so such a write can't be seen at the pins. The trials catch only a
  write that lands later.
- A count that is one low only between the load of ``miss_valid`` and the request leaving shows in ``STATUS`` only
  when the register file takes the read in such a cycle. On the RTL before the mend 5 of the 40 reads did.
- The pulse of ``credit_extra`` is placed from the measured lead of the lookup path. If the request then leaves at
  another edge, the test fails as a fault of the bench.

Turn order of refused lookups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification bounds how long a refused lookup can wait for a miss buffer entry. While a lookup is its port's
head (its oldest refused lookup), at most three kept entries go to other ports before it is accepted, and a lookup
behind two older refused lookups of its port sees at most nine. We check this at the pins in ``directed_c`` and
inside the design with a probe in every run.

At the pins, ``directed_c`` fills all 16 entries from four miss streams, one port to a bank, holds the fills, and
then lets them go one at a time, each after the previous one's miss request. Every freed entry is then a kept
entry, and the key of the request that follows shows which lookup took it. The run fails when an entry goes to a
lookup while an older lookup of the same port still waits, when a port's oldest waiting lookup sees a fourth entry
go to other ports, or when one of its first three waiting lookups sees more than three entries go to other ports for
itself and for each older one.

The probe (``tb/dsc_turn_probe.sv``) is bound into the design by ``tb/dsc_turn_probe_bind.sv``. It follows every
slot of each outstanding queue, takes the oldest lookup that has been refused and not yet accepted as the port's
head, and counts the entries that the reservation holder's head takes while other ports have heads. It fails the
run with an assertion at a fourth such entry for one head, at more than three for each older refused lookup of the
same port, when the kept entry goes to a lookup that is not the holder's head, and when the ports' own head or the
reservation disagrees with the head that it found. ``+turn_bound=N`` sets the bound in place of three. The probe
reaches inside the design, which the sign-off command does not allow in its bench (the design check fails on a
hierarchical name or a ``bind`` into ``dut``, and the bench also runs on netlists). It is therefore left out of
``design.json`` and runs as our own check, ``make turn-probe``. ``make turn-probes`` runs it with its twin on the
frozen RTL and on the patched copies of the metal revision and of ``dsc_w256``, in CI's lane ``turn``: about 6 minutes
for all three at four jobs, most of it the three builds (run on the working tree of commit 7db0630, 35 runs with
BENCH PASS and no probe error, the longest wait 248 cycles in ``directed_c`` on each, and each twin failing at
``+turn_bound=2``). In all eleven runs the heads saw at most three kept entries go to other ports and the refused lookups at
most nine.

The miss streams of ``directed_c`` have a hub delay of 150 to 250 cycles, so the count bound also gives a bound in
cycles, which the run asserts on every lookup from transfer to answer:

#. A busy entry is freed within 362 cycles. Its request leaves within 16 cycles, waits at most 16 in the hub's
   queue and then the largest delay of 250, and at most 16 fills of 5 cycles each go before it.
#. A turn ends within 452 cycles: 362 for the next freed entry, and 90 for the holder's replay to reach the miss
   buffer, because fills can hold its bank for 16 fills. Each stream has its own bank, so no other port's replay
   stands in its way.
#. A new lookup has at most five older lookups of its port ahead of it (three outstanding, the stage register and
   the input queue). Each of the six waits at most three turns of other ports as the head, so the lookup takes its
   entry within 24 turns and is answered after its own fill, within 24 x 452 + 362 + 10 = 11,220 cycles.

The bound charges every turn a whole round trip, so it is loose. The run measured 668 cycles from transfer to
answer and 444 cycles from transfer to the miss request. The earlier bound of 1,068 cycles assumed that no younger
lookup of the port takes an entry first, which the RTL before the head reservation did not keep.

Both checks were seen to fail once. We copied the RTL of the previous revision, whose reservation served any
lookup of the holder's port, under the build folder and bound the probe into it without the head comparison,
because that RTL has no head. The probe failed ``directed_c`` early in the miss streams:

.. code-block:: text

   turn probe: port 1 slot 2 took the kept entry, but its head is slot 1

With the run let go on, a head saw up to 30 kept entries go to other ports, and every run that refuses a lookup
(all but ``regs``) failed. The pin-level check failed the same ``directed_c`` run with 25 errors, the first of
them:

.. code-block:: text

   port 1: an entry went to a lookup behind 2 older waiting lookups of its port

On the current RTL, ``+turn_bound=2`` fails ``directed_c`` in the miss streams when the head of port 1 sees a third
kept entry go to other ports.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

On the RTL with the head reservation, the sign-off command's mutant check caught 29 of 30 mutants over all modules
(one more was proved equivalent and replaced) and 19 of 20 in control logic, against bars of 85% and 70%. Before the
change it caught 28 of 30 and 19 of 20 (sign-off run S5). The mutant that survived there in the old allocation
verdict (``refused_for_entry``) went with that logic. The two that survive also survived before the change, and
neither changes an output:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no output changes
   * - 26
     - ``rtl/dsc_port.sv`` line 214, ``!replay`` stuck at 1 in the enable of ``g_entry[1].u_gate_entry``
     - In a replay cycle the stage lookup is also written into the free slot that the next new lookup would take.
       A slot's entry is read only while the slot is refused, and a free slot is taken only by a new lookup's
       issue, which writes the entry again in the same cycle. Only the clock gate's activity changes.
   * - 99
     - ``rtl/dsc_issue.sv`` line 155, ``fill_grant && !fill_req_answer`` stuck at 1 in the load of ``cont_key``
       and ``cont_gen``
     - The registers then follow the fill engine's key and generation in every cycle. The engine holds both from
       the fill's release to its last answer, so the check and write slots, the only fill slots that read them,
       see the same values. A scrub's write slot does not use the key.

Each mutant is kept as a patch in ``tests/mutants`` so that the equivalence check can compare the mutated RTL with the
original. Neither comparison reached a verdict: for 26 three tries within 45 minutes and for 99 three within 49
minutes ended without an answer, with the modules that the mutation does not reach as black boxes. Both stand in
``signoff/pending`` with their figures. Coverage is 785 of 785 lines and 289 of 289 branches, with the one
exclusion in ``dsc_fill`` that ``signoff/dsc.toml`` gives.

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
       in the four-state simulator, on the RTL and SRAM models of the level's design file and sign-off
       configuration
     - a run that never asserts the resets (``make test-reset-check``)
   * - Scan shift check (``make scan-check``)
     - Shifts a pseudo-random stream through each of the eight chains of the stitched netlist at 10 ns, with both
       clocks in phase, and compares each output with its input one chain length later. The SRAM models are those
       of the level's sign-off configuration
     - chain 0 given one flop too many (``make test-scan-check``)
   * - Floorplan check (``make check-floorplan``)
     - Holds the placed design (in CI) and the final one (in ``make signoff``) and the flow's settings to
       utilization (52% within two points once routed, and down to 48% before the clock tree and hold buffers),
       keep-outs, pin sides and order, macro orientation, scan chains and routing layers. For ``dsc_3x2`` it
       also holds the tag row on the north edge over data SRAM B, the data SRAMs 2.16 um under it, and no row
       within 4.32 um of the hub edge. For ``dsc_w256`` it also holds each port band of ``port_bands.tcl``: the
       fence overlapping its pins along their edge and reaching no more than 40 um in from it, and every register of
       the band's interface in its group and inside it
     - a DEF with one data SRAM flipped, and one with bank 1's tag SRAM lowered by 2.16 um; for ``dsc_w256`` also
       one with port 1's return band moved 60 um east, off its pins (``make test-check-floorplan``)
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
   * - Turn probe (``make turn-probe``; ``make turn-probes`` in CI)
     - Follows each port's head inside the design in every run of the level's design file, and fails past three
       kept entries to other ports for one head, past three for each older refused lookup, or when the kept entry
       goes to another lookup. ``make turn-probes`` runs it with its twin on the frozen RTL and on the patched
       copies of the metal revision and of ``dsc_w256``
     - the RTL before the head reservation, and ``+turn_bound=2`` on the current RTL (``make test-turn-probe``)
   * - Pins against R15 (``make pin-check LEVEL=dsc_w256``)
     - Compares every pin of the final DEF with those of R15 by name, layer and shape, and fails on a missing, extra
       or differing pin
     - ``core_clk`` moved two tracks, which must fail on that pin alone (``make test-pin-check LEVEL=dsc_w256``)
   * - Port arcs against R15 (``make arc-table LEVEL=dsc_w256``, in ``make signoff``)
     - Sets every signal port's setup and hold, and earliest and latest clock to output, from the SS and FF models
       and from flat timing of the same netlist and SPEF, beside R15's, and fails on an arc worse than R15's by
       more than 20 ps, on a port that one side lacks, on arcs that relate to another clock, and on an arc that a
       source can't give
     - R15 against a copy of its views with ``ret0_valid``'s latest clock to output 25 ps later in the SS model,
       which must fail on that arc alone, and R15 against itself, which must pass (``make test-arc-table``)
   * - Equivalence of the placed netlist (in CI)
     - Proves the placed netlist equal to the RTL with scan held off, the scan output removed from both sides and
       X in the reference kept strict
     - a copy of the netlist with one AND2 at an output turned into an OR2, in CI
   * - ECO touched cells (``make eco-frozen``)
     - Every standard cell that differs from the frozen DEF (added, removed, of another cell, moved or turned) must
       stand in a round's list of touched cells, and every listed cell must differ; fillers and decaps are placed
       anew and left out. With no cell touched the ECO database must also be the frozen one line for line, which
       stands in for the sign-off command's frozen check, since that check stops when the two are the same
     - a frozen copy with one logic cell moved (``make test-eco-frozen``)
   * - Equivalence of each ECO round (in ``make eco-checks``)
     - Proves every round's netlist equal to the RTL, as the placed netlist's check does. In the 1 GHz bin the
       rounds from the RTL patch's round on are proved against the patched RTL, and the final netlist also
       against the frozen RTL
     - the placed netlist's twin in CI, since both run the same target
   * - The 1 GHz bin's RTL patch (``make eco-patch-proof ECO_BIN=1000``, in CI)
     - Proves the patched ``dsc_epoch`` equal to the frozen one, both from any state, registers paired by name
     - a copy of the patch with the retirement's select inverted in one place, which must differ
       (``make test-eco-patch-proof ECO_BIN=1000``, in CI)
   * - Layout scripts' commands (``make router-commands-check``, in CI)
     - Looks every command and option of the scripts in ``flow/`` and of the constraints up in OpenROAD's command
       list, help and procedure bodies, so that the router's own commands stand only in ``tools/``; options handed
       over in a list are not seen
     - a script that calls two of the router's own commands directly (``make test-router-commands-check``, in CI)
   * - Protocol models (``make model``)
     - Two Murphi models of the protocol, outside CI
     - each review fix switched off (``make model-faults``)

Every check above but the ECO ones and the pin check also runs on the 3:2 derivative (``LEVEL=dsc_3x2``) and on
the 256-bit derivative (``LEVEL=dsc_w256``), at their period of 1111.1 ps and with their own failing twins. The pin
check is the 256-bit derivative's alone. The hold diagnosis (``make hold-diagnosis``) is a report, not a check: it
runs the global route step again on a tree database and splits each hold end's change by cause and end class (run
record H1).

The block is flat, so flat timing covers one level. It runs in the layout tool's timer on the same netlist and
parasitics as the hand-off views, so it shows what the chip will see when it reads them.

Metal-only revision
-------------------

The derivative's metal revision (``dsc_3x2_metal_eco``) reads 0x0D5C0101 in ``ID`` and adds the ``idle`` bit in
``STATUS[2]`` (:doc:`interface`, section Idle). Its RTL, testbench and reference model are the released ones with
``eco/dsc_3x2_metal_eco.patch`` applied, and ``rtl/`` and ``tb/`` stay as locked. ``make metal-patch`` copies
``rtl/`` and ``tb/`` (the reference model and the include files with them) into ``build/dsc_3x2_metal_eco/source``,
applies the patch there and writes a design file beside the copy that names it, with ``core_clk`` at 1111.1 ps and
one more run, ``+test=idle``. The sign-off command runs the revision's bench from that design file.

What the patched bench checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model expects 0x0D5C0101 at every read of ``ID``. For ``STATUS`` the bench notes at every core edge
whether the pins show work held in the cache: a lookup transferred and not yet answered, a credit out, a fill taken
at one of the two edges before, a notice command waiting, or the tag initialization. An edge counts as drained once
the cache has been ready and quiet for two edges with every credit home. The register file takes a read at some
core edge between the start of the data phase and the completion of the access, so we judge every OKAY read of
``STATUS`` over that window of edges:

- When every edge in the window is held, ``idle`` must read 0, and when every edge is drained, it must read 1.
- A read whose window lies wholly in the tag initialization must return 0x00001000.
- The reserved bits must be 0 and both counts at most 16, and ``idle`` may read 1 only with initialization done,
  16 credits home and no entry in use.

These reads come from the register traffic that runs beside the cache traffic, from every ``STATUS`` check of the
directed runs, and from the reset and ``idle`` runs below. ``core_reset`` now asserts the core reset alone twice in
the middle of traffic. The first access after the first reset ends reads ``ID``, and after the second it reads
``STATUS``, which is judged. The bench then polls ``STATUS`` through the tag initialization, and at least three
reads must fall inside it. ``fab_reset`` adds two fabric resets during reads. After the first, the first access
reads ``STATUS``, which must be OKAY and initialized and is judged, and after the second it reads ``ID``.

The run ``+test=idle`` holds one kind of work at a time and reads ``STATUS`` while it is held and after it drains:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Step
     - Work held
     - ``idle`` read
   * - Tag initialization
     - a core reset with no traffic, at least three reads inside the initialization
     - 0x00001000, then 1
   * - Hits in flight
     - one hit every six cycles on each port, 60 reads started at staggered cycles
     - 0, then 1
   * - Misses waiting
     - six misses in the miss buffer with their fills held and every credit home (``STATUS`` shows 16 credits and
       6 entries)
     - 0, then 1
   * - Credits out
     - six credits kept by the hub with no entry in use (10 credits)
     - 0, then 1
   * - Fills queued
     - 480 fills with no request, one at every edge, so the fill queue is the only work held
     - 0, then 1
   * - Notice command waiting
     - a prepare that waits for its region's previous generation, readable for a draw in flight
     - 0, then 1
   * - No work of the cache
     - a draw in flight alone, and a scrub after a publish (``STATUS[1]`` must show it)
     - 1

In these steps the bench also fails when a read's window gives no single answer, so none of them can pass on a
mixed window.

Function and proofs
~~~~~~~~~~~~~~~~~~~

The figures below are from release run S14 (run E6's trials gave the same), through the sign-off command under
``signoff/dsc_3x2_metal_eco.toml`` and our own targets. The run time of the simulator runs is from the trials.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result (S14)
   * - Design
     - PASS
   * - Bench
     - 16 of 16 items, the 12 simulator runs together about 14.6 s
   * - Coverage
     - 785 of 785 lines and 289 of 289 branches
   * - Mutants, all modules and control logic
     - 29 of 30 and 19 of 20, survivors 26 and 99, the same two mutations as on the released RTL (``'!replay'``
       stuck at 1 in ``dsc_port`` and ``'fill_grant && !fill_req_answer'`` stuck at 1 in ``dsc_issue``)
   * - Patch proof (``make metal-patch-proof``)
     - equal register by register, exit 0, under a minute
   * - Its twin (``make test-metal-patch-proof``)
     - differs at the next state of ``u_regs.rdata_q[1]``, exit 1

The patch proof shows that the patch changes nothing but the next state of ``u_regs.rdata_q`` bits 0 and 2. It
takes the patch's RTL hunks alone, synthesizes the patched and the frozen RTL at the lowest effort with every
register kept (each synthesis proves its own steps, and the proof fails if its log does not say so), and runs the
equivalence check between the two netlists with the registers paired by name (strict mode). The patch adds no
register, so the pairing is one to one. ``tools/cut_registers.py`` first gives the D input of each of the two bits a
new free input on both sides, so the check must then find the next state of every other register bit and every
output equal. The twin runs the same proof on a copy of the patch whose ``ID`` is 0x0D5C0103, which also changes
bit 1 of the read data, and must find a difference at the next state of ``u_regs.rdata_q[1]``. Until release 1.8
the proof compared the patched RTL with the word-level reference of the frozen RTL in replace mode; after the
register bridge was mended the twin got no verdict there (exit 2), with or without a named reset, while the real
patch still passed.

The patched bench was also shown to fail. On the frozen RTL it fails all 12 runs. We then broke each of the eight
terms of ``idle`` in turn, one hand mutant a term, and each was caught:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Term of ``idle`` broken
     - Runs that failed
   * - initialization flag
     - ``idle``, ``core_reset``
   * - ports' busy flags
     - ``idle``
   * - banks' busy flags
     - ``idle``
   * - return valids
     - ``idle``
   * - miss buffer entries in use
     - ``idle``, ``directed_d``
   * - credit count
     - ``idle``
   * - fill queue
     - ``idle``
   * - command register
     - ``idle``, ``random``

These mutants were made by hand in scratch copies of the patched RTL and are not kept in the repository, so this
result can't be repeated from the checkout.

The stage's checks
~~~~~~~~~~~~~~~~~~

``make metal-eco-checks`` runs on the revision's routed database. Every check runs even when an earlier one fails,
and the target fails if any of them did.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Check
     - What it does
     - Shown to fail on
   * - Layer report (``make metal-eco-layers``)
     - Compares every wire segment, patch and via of the final DEF with the base's, by net, layer and coordinates. A
       via counts on its cut layer and on both metal layers that it joins. Fails when V6, M7, V7, M8, V8 or M9
       differs in any shape, or when either DEF can't be read in full
     - the final DEF with one M7 segment moved by a track (``make test-metal-eco-layers``), which must fail on M7
   * - Wiring (``make metal-eco-wiring``)
     - The router's rule check and a connectivity check of every net on the final DEF. Fails on any rule marker or
       wiring fault
     - the final DEF with the wiring of one new net taken off (``make test-metal-eco-wiring``)
   * - Timing (``make metal-eco-timing``)
     - Extracted timing of both modes at SS and FF at 1111.1 ps. Fails on negative setup or hold slack on any path,
       on a scene with no path through the new nets, on a pin over a slew, load or fanout limit, or on a
       constraint in the log that matched nothing
     - the same at 700 ps (``make test-metal-eco-timing``), which must fail setup on a path through the new nets
   * - Equivalence of the final netlist
     - Proves the final netlist equal to the patched RTL as the placed netlist's check does, with the patched
       copy's synthesis stages as hints. Only exit 0 passes
     - the placed netlist's twin in CI, since both run the same target
   * - Floorplan check, spare pool
     - The derivative's floorplan check on the revision's database. A spare whose output drives a net counts as in
       use and its inputs may leave the tie net. Every unused spare keeps all its inputs on its cluster's tie net,
       which must reach no other pin
     - the base's twins (a flipped SRAM, a lowered tag SRAM, a spare moved into the kept-out rows)

The SLVT, bump feed, scan shift, reset and flat timing checks of Our own checks also run on the revision, each
with its failing twin. The twins of the floorplan check and of the bump feed run on the base's database, and only
while the base's build is up to date. The reset check simulates the revision's patched copy, from the design file
beside it (`Simulations of patched copies`_).

The sign-off run then holds the revision to its base with the sign-off command's frozen check (every cell of the
base with its master and place, ports, pins, pin order, outline, clock tree, and V6 to M9), and proves the final
netlist equal to the patched copy's synthesized netlist (``equiv``) and that netlist equal to the patched RTL
(``rtl``).

In CI, ``make metal-checks`` also runs the sign-off command's early check on the patched copy's synthesized netlist
under the revision's configuration, in about 2 minutes.

What is open
~~~~~~~~~~~~

- A read whose window holds both held and drained edges may read either value, so a wrong ``idle`` in such a
  window is not seen.
- The bench bounds the drain time only as :doc:`interface` does, from the last answer, fill, credit and command to
  the second core edge after. How long the work itself takes is not bounded by these checks.
- ``idle`` is a new path across the blocks into the register file, and the bench sees it only through ``STATUS``
  reads at the pins.
- The turn probe runs in CI on the frozen RTL and on both patched copies, but not on a netlist, since it reaches
  inside the design by name.

256-bit data SRAM derivative
----------------------------

The derivative ``dsc_w256`` keeps the released RTL and bench but for two things. Each bank's data array is one
256x256 SRAM (``u_bank<b>.u_data.u_macro``) in place of the pair ``u_data_a`` and ``u_data_b``, and ``ID`` reads
0x0D5C0200. ``variants/dsc_w256.patch`` makes both changes, and ``rtl/`` and ``tb/`` stay as locked. ``make
w256-patch`` copies ``rtl/`` and ``tb/`` into ``build/dsc_w256/source``, applies the patch there and writes a design
file beside the copy that names it, with ``core_clk`` at 1111.1 ps. In the bench the patch changes only the ``ID``
value that the reference model expects, so the derivative runs the released bench's eleven runs.

Function figures
~~~~~~~~~~~~~~~~

The figures below come from the sign-off command's lock, design, bench, mutants and coverage checks under
``signoff/dsc_w256.toml`` with four jobs, on commit 43bce86 plus uncommitted files. The verdict of that run is
PARTIAL, because only these checks ran, and each of them passed. The full sign-off run S15 on layout W6 (commit
56e1d47) gave the same figures and ended in ``SIGNOFF PASS``.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Check
     - ``dsc_w256``
     - Released (S14)
   * - Bench
     - 15 of 15 items, all 11 runs pass
     - 15 of 15 (``dsc_3x2``)
   * - Workload figures
     - 4,000 lookups per 1,000 cycles, longest hit 6 cycles, 1,205 lookups per 1,000 cycles over all runs, 18,404
       cycles
     - those of ``dsc_3x2``, which runs at the same period
   * - Mutants, all modules and control logic
     - 29 of 30 and 19 of 20, survivors 26 and 99
     - 29 of 30 and 19 of 20, survivors 26 and 99
   * - Coverage
     - 785 of 785 lines and 289 of 289 branches
     - the same

The two survivors are the released ones (``'!replay'`` stuck at 1 in ``dsc_port`` and ``'fill_grant &&
!fill_req_answer'`` stuck at 1 in ``dsc_issue``, see `Mutants and coverage`_). Neither touches the patched lines, and
both stay in ``signoff/pending``. One more mutant was proved equivalent and replaced (number 2, ``a_error`` stuck at 1
in ``u_bank3.b_tag_en``). Mutant 17 was set aside by the sign-off command's rule for RAM pins and then replaced. It
inverts address bit 0 at the new macro of bank 1, which exchanges the two ways' words for every read and write
alike, so no output can show it.

Patch proof
~~~~~~~~~~~

``make w256-patch-proof`` proves that the patch changes nothing outside the data array and the ``ID`` constant. It
takes the patch's RTL hunks alone and compares the patched copy with the frozen RTL in the equivalence check's
replace mode, in which every power-up of the patched side must behave like some power-up of the frozen side.
``tools/w256_cut.py`` first cuts the data array on both sides at one 256-bit black box, ``dsc_data_cut u_data``:

- On the frozen side, the pair of 128-bit instances becomes one box with the pair's enable, write enable and
  address, the whole of ``fill_data`` and the whole of ``data_rd``. The two halves always take the same enable,
  write enable and address, so the pair is one array of 256 words of 256 bits by construction.
- On the patched side, the one instance of the 256-bit wrapper becomes the same box with the patch's own
  connections.

The script fails when it doesn't find the frozen pair's text exactly once, or when an instance of the wrapper
remains. The box's 266 inputs are compared on both sides, and its 256 outputs are paired by name. The patched copy's
``ID_VALUE`` is set back to the frozen value once the script has checked that the line holds 0x0D5C0200 and that it
is the only difference in ``dsc_regs.sv``. With the constant set back, every output and every bit of the register
file's read data stays compared. Cutting the two read data bits that differ (8 and 9) would instead have freed those
bits for every register read. The bench checks the ``ID`` value itself, since its reference model expects
0x0D5C0200 at every read of ``ID``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Result (commit 43bce86 plus uncommitted files)
   * - ``make w256-patch-proof``
     - equal, exit 0, 1,140 outputs, 1,364 box input pins and 9,451 registers on each side, 5.8 s in the check
       and 13 s for the target
   * - ``make test-w256-patch-proof``
     - differs at ``u_bank*.u_data.wdata[127]`` and ``[128]``, exit 1, 32 s in the check and 39 s for the target

The twin applies a copy of the patch in which fill data bits 127 and 128 are swapped on their way into the data
SRAM, and it must find a difference. The same target then checks that the cut refuses a ``dsc_regs.sv`` with a
second change (``CONFIG_VALUE``) and a frozen copy whose pair is already gone (exit 1 each). In a single trial that
is not kept as a target, read data bits 127 and 128 were swapped instead, and the check found that difference too,
at ``u_bank0.res_data[128]`` (exit 1). That trial shows that the box outputs are paired by name.

The proof does not cover the wrapper ``dsc_sram_data`` or the macro's model, since both lie inside the cut. The
patch changes only the wrapper's widths and macro name, and the pin connections are the released ones. The macro's
model was written from its pin list. The bench, and the sign-off command's gate simulation and RTL equivalence in
the full run, check both.

Simulations of patched copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four-state reset check, the scan shift check and the turn probe take their RTL, bench and SRAM models from the
level's design file and from the ``[[macro]]`` models of its sign-off configuration (``tools/sim_files.py``). Each
level therefore simulates its own sources, which for ``dsc_w256``, the metal revision and the 1 GHz bin are their
patched copies (:doc:`design_review`, finding N2). Before that, the reset check of a patched level ran on the frozen
RTL, and the scan check could not elaborate the derivative's netlist. The checks of the copies ran on commit 43bce86
plus uncommitted files, and those of layout W6's netlist on commit 56e1d47.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Check
     - Sources
     - Result
   * - Reset check
     - ``dsc_w256``'s copy
     - PASS, and the twin without reset FAIL
   * - Reset check
     - the metal revision's copy
     - PASS, and the twin FAIL
   * - Reset check
     - the 1 GHz bin's copy (``build/dsc_eco1000``)
     - PASS, and the twin FAIL
   * - Scan shift check
     - W6's final netlist with the copy's SRAM models
     - PASS, 8 chains of 1,158 to 1,159 flops, 0 bits wrong, and the twin with chain 0 one flop longer FAIL
   * - Turn probe
     - ``dsc_w256``'s copy
     - 11 runs, BENCH PASS, longest wait from refusal to acceptance 248 cycles (``directed_c``), and at
       ``+turn_bound=2`` the probe asserts in ``directed_c``
   * - Turn probe
     - the metal revision's copy
     - 12 runs with ``idle``, BENCH PASS, longest wait 248 cycles, and at ``+turn_bound=2`` the probe asserts in
       ``directed_c``

The longest wait is that of the released RTL (`Testbench`_). The turn probe took 3 to 6 minutes for each level at
four jobs.

Layout checks
~~~~~~~~~~~~~

The derivative's layout runs the checks of `Our own checks`_ with their failing twins at 1111.1 ps, the pin check
among them. Its floorplan check also holds each SRAM at its place in the bank row, and a twin moves one data SRAM off
that place. The figures of layout W6 (pins, flat timing, clocks and the SLVT share) and of sign-off run S15 are in
:doc:`integration` (section "The 256-bit derivative").

CI
--

CI runs ``make test`` on every landing, in nine lanes side by side with their logs in ``build/ci``. Each lane's
thread count is pinned from the processor count, about a fifth of it for the function checks and for each flow, so
that together they stay within it. The lanes run lock, design, bench, mutants and coverage through the sign-off
command, the SLVT check's failing twin, the reset check and its failing twin, synthesis to global placement with
timing at both periods, the floorplan check and its failing twin, equivalence of the placed netlist with the RTL and
its failing twin, the early sign-off check on the placed DEF, the scan shift check and its failing twin, the proof
of the 1 GHz bin's RTL patch against the frozen module with its failing twin, and the check that the layout scripts
call only OpenROAD's commands, with its failing twin. The 3:2 derivative's flow runs as well, to global placement
with the floorplan check and its twins, equivalence of its placed netlist and its twin, and the early sign-off check
under ``signoff/dsc_3x2.toml``.

The metal revision's checks run in a lane of their own. The lane makes and synthesizes the patched copy, runs lock,
design and bench through the sign-off command under ``signoff/dsc_3x2_metal_eco.toml``, the patch proof and its
failing twin, and the early sign-off check on the copy's synthesized netlist. The revision's mutants and coverage
run only in ``make signoff``. The 256-bit derivative has two lanes. One runs lock, design and bench through the
sign-off command under ``signoff/dsc_w256.toml`` on the patched copy, with the patch proof and its failing twin. The
other runs the derivative's flow to global placement with the floorplan check and its twins, equivalence of the
placed netlist and its twin and the early sign-off check, and then the reset and scan shift checks with their twins
on the copy and its placed netlist. The last three lanes, ``turn``, ``turn_metal`` and ``turn_w256``, each run the
turn probe with its twin at two jobs, on the frozen RTL, the metal revision's copy and the 256-bit derivative's copy.
Until commit 75ea846 one lane ran the three one after the other, and CI took 1,818 s and 2,328 s in clean clones of
commits aa59be4 and 7f709bc, with that lane ending 21 and 29 minutes after the other six. CI was not timed again after the split.
Coverage joined at RTL freeze.

``make signoff`` runs outside CI. It rebuilds the layout from the checkout to GDS and the hand-off views, runs every
check above on the final database with its failing twin, and then the whole sign-off command. It then copies the
final database for each ECO speed bin, 900 MHz and 1 GHz, runs its rounds, builds its GDS and hand-off views,
runs the SLVT, bump feed, floorplan, scan, reset and flat timing checks on it at the bin's period with the
touched-cell check and the equivalence of every round's netlist, and the sign-off command under the bin's own
configuration. The 1 GHz bin, the 3:2 derivative and the 256-bit derivative each run in a lane of their own beside
the 870 and 900 MHz work; the 256-bit derivative's lane starts once the 870 MHz layout is routed, since with three
flat layouts routing at once the machine's 47 GB ran out in release run S17, and release run S18 still came within
1 GB of it. The 3:2 derivative's lane builds the base's layout to GDS and then signs the base off
(hand-off views, our checks and the sign-off command under ``signoff/dsc_3x2.toml``) beside the metal revision. For
the revision it synthesizes the patched copy, builds the revision's database from the base's routed one, runs ``make
metal-eco-checks``, the patch proof and its twin, and the whole sign-off command under
``signoff/dsc_3x2_metal_eco.toml``. The 256-bit derivative's lane makes and synthesizes the patched copy, builds the
derivative's layout to GDS with its hand-off views, runs our checks of it with their twins and the whole sign-off
command under ``signoff/dsc_w256.toml``, and then the patch proof and its twin. Once every lane has ended, ``make
signoff`` compares the derivative's pins and port arcs with those of the R15 database that the same run built
(``make pin-check``, ``make arc-table``), and runs each check's twin in a make call of its own. Every check runs even
when an earlier one fails.
