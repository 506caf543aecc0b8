Design review
=============

The plan was reviewed twice before design work, by readers who had only the requirements and the plan and worked
concrete cases through it. The first round gave R1 to R12, the second S1 to S4. After RTL freeze, the changed
reservation rule for S3 was reviewed with only the requirements and the changed plan as input, which gave T1 to T8.
The derivative ``dsc_3x2`` has a table of its own below. Its budgets were reviewed before layout, which gave V1 to V4.
Its plan (specification, section "Derivative in the 3:2 outline") was written after two trial global routes, F1
and F2, and then reviewed once by a reader who had only the requirements and that section, which gave W1 to W15.
The plan of the derivative's metal-only revision was reviewed once more, which gave M1 to M5. The derivative with
256-bit data SRAMs, ``dsc_w256``, was reviewed once, which gave N1 to N4 in the last table.
Each row gives the failing case, its severity, the fix now in the specification or the layout scripts, and the test,
check or run that covers it. Test names are the testbench's runs (``+test=NAME``) and the protocol models of
:doc:`models`.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 27 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Port 0 streams hits to bank 1 while a fill in bank 2 answers a port-0 waiter. Both bank outputs hold a result
       for port 0 in one cycle, and the return port has no back-pressure, so a descriptor is lost.
     - Issue matching gives each port one operation a cycle. A fill answer holds its bank and the ports it answers.
     - ``directed_a`` (hits on one port while fills answer waiters on it, every tag answered once); pipeline model
   * - R2
     - high
     - A lookup refused by a full miss buffer two cycles after issue is lost, because the skid register already holds
       a newer lookup.
     - An outstanding queue per port keeps every issued lookup until its verdict, and refusals replay from it.
     - ``directed_a`` (17 distinct misses with credits withheld, nine waiters on one descriptor)
   * - R3
     - high
     - A scrub and a fill read and write one set. The tag macro has no bit mask, so the later write puts back a
       stale word and a tag names the wrong data.
     - Every read-modify-write holds its bank from the read to the write.
     - ``directed_b`` (a scrub and fills on one set) and ``directed_d`` (the same in every bank); pipeline model
   * - R4
     - high
     - A draw's last retirement and a publish in one cycle leave the region live on a draw that never retires. A
       begin on a slot that retires in that cycle is dropped, and a begin with no consumers never leaves flight.
     - Retirements act first in a cycle. A begin on a busy slot waits. Zero consumers leave the slot idle.
     - ``directed_a`` (same-cycle retirement with a begin and with a publish, a waiting begin, zero consumers);
       message and pipeline models
   * - R5
     - high
     - The driver writes generation 6 over the copy that generation 4 still uses, and a miss of generation 4 is
       filled with generation 6's data.
     - A prepare command completes only when the previous generation has cleared, and the driver writes the spare
       copy after it.
     - every run: the hub model flags a fill read from an overwritten copy; message model
   * - R6
     - high
     - The hub's first credits arrive during our reset and are lost. A fill from before a core reset lands in a new
       entry with the same id.
     - The credit count resets to 16 and the hub's link side shares ``core_rst_n``. Extra credits and fills for
       ids without a request are dropped and counted.
     - ``core_reset`` (core reset alone with misses outstanding, then a lookup in the first cycle after it);
       ``regs`` (dropped counts)
   * - R7
     - high
     - A core reset alone, after an odd number of register accesses, leaves the bridge's toggles out of step, so a
       write is replayed and the next access completes on a stale acknowledge.
     - A four-phase handshake whose idle state is its reset state. Each reset reaches the other domain and holds
       both halves. ERROR while the core is in reset.
     - ``core_reset`` and ``fab_reset`` (each reset alone in the middle of a register access, then an access in the
       first cycle after it)
   * - R8
     - high
     - The macro band draws about 2.7 W/mm2, and one feed point a bump reads about 4% of drop against 3%.
     - Bumps fed over their 16 um pad footprint, M8 widened over the macro band. In the workload the tag SRAMs
       draw 4.5 mW each, and S2 still read 4.03%, so M6 is dense again over the tag row and half as sparse over
       the data SRAMs.
     - sign-off power and IR on the routed layout (runs S1 and S2 failed, S3 and S4 on the frozen outline)
   * - R9
     - high
     - The budgets left out the 5% derate and the skew and had no 900 MHz column; at 900 MHz the crossbar was 86 to
       124 ps short.
     - Budgets restated at both clocks, every stage sized for 900 MHz.
     - placed timing at both periods (runs P3 and P4), sign-off timing of the routed layout (run S1)
   * - R10
     - medium
     - A scrubber that wins over lookups cut the rate to three a cycle when heap writes are frequent.
     - The scrubber takes idle tag cycles and at least one slot in 16.
     - ``workload`` (conflict-free rate and the whole-run rate with fills and heap writes)
   * - R11
     - medium
     - About 1,500 wires cross the middle of the block against about 1,130 free M6 tracks with stock straps.
     - A layer plan per bus, sparse M6 straps over the data SRAMs (half the strip's density since R8), soft
       blockages under the buses.
     - congestion of the placed trial (run P3), of the first global route (run R1) and of R8 on the frozen
       outline
   * - R12
     - medium
     - A fill to a set whose two ways are pinned has no victim. A fill with ``fill_err`` would be installed.
     - Such a fill installs nothing and answers its waiters; so do fills with ``fill_err``, with a key already
       present, or with a generation in scrub or older.
     - ``directed_b`` (each case) and ``directed_d`` (both ways pinned in every bank, with their hits checked)
   * - S1
     - high
     - A request dequeued before a core reset is still in L2. After the reset its id is reused for another key, and
       the late response is installed under that key.
     - The hub discards the responses of every request dequeued before a core reset (integration notes).
     - ``core_reset`` (the hub model discards them, and a reused id is answered correctly)
   * - S2
     - high
     - A core reset alone leaves generations and draw counts out of step with the driver and the command processor,
       so a new draw's count is decremented by an old draw's retirements.
     - Reset values are specified, and the command processor, clients and driver restart with the core.
     - ``core_reset``
   * - S3
     - medium
     - With all entries busy and four ports missing every cycle, a plain priority encoder gives every freed entry to
       port 0, and port 3's miss is refused forever.
     - Ports with refused lookups take turns for freed entries, and the turn holder's entry is kept for its oldest
       refused lookup alone (changed after RTL freeze; reviewed again as T1 to T8).
     - ``directed_c`` (four sustained miss streams and the turn order with fills let go one at a time, kept entries
       per head checked at the ports, longest answer 668 cycles against a derived bound of 11,220); the turn probe;
       the pipeline model's age counter (proved for two ports)
   * - S4
     - medium
     - Victim choice needs the resident ways' regions from the generation table, a round trip of about 400 um inside
       the tag read cycle.
     - A fill holds its bank for three slots: the read; the check register, with the resident ways' table entries
       registered beside the fill engine; then the pinned check, victim choice and write.
     - ``directed_c`` (back-to-back fills to one bank beside lookups of the same sets); placed timing of the fill
       path (runs P1 to P3)
   * - T1
     - high
     - A head refused while its key's fill starts hits on its replay, and a turn that ends only on a miss-buffer accept
       never ends.
     - The head is accepted by a hit on its replay too, and the port reports it.
     - the turn probe; ``directed_c``
   * - T2
     - high
     - The head is not defined while its replay is in flight, so its replay could lose the kept entry, or a second
       copy could be replayed.
     - A head stays the head until accepted, and each refusal gives one replay.
     - RTL assertions in the port; the turn probe compares its own head with the port's
   * - T3
     - high
     - Nothing gives the holder's replay priority at its bank, so another port's replays could keep it out.
     - Replays go ahead of new lookups at each bank and take turns among ports (stated in the plan).
     - ``directed_c``; the turn probe's count of kept entries per head
   * - T4
     - medium
     - A head refused for a full waiter list keeps the turn and one idle entry until the key's fill answers.
     - Accepted and stated in the plan; the bound counts turns, not cycles.
     - ``directed_a`` and ``directed_d`` (full waiter lists) under the turn probe
   * - T5
     - medium
     - The order of turns and the first holder were not given, and the bound of three needs port order after the
       holder.
     - Port order after the holder. After reset, and when the turn passes with no head waiting, the first holder
       is free.
     - the pipeline model; the turn probe
   * - T6
     - medium
     - Two same-cycle outcomes were open: the kept entry in the cycle the head is accepted, and an entry freed by a
       fill in the same cycle.
     - The turn passes one cycle after the accept with the entry still kept, and a freed entry can be taken from
       the next cycle.
     - the turn probe
   * - T7
     - medium
     - "No new lookup while refused ones await replay" could be read as a limit on ``lkp<p>_ready``.
     - The rule is about issue to the banks. Ready falls only when the queues are full, as the interface states.
     - ``directed_c``; ``random``
   * - T8
     - low
     - A core reset did not say that the turn is cleared.
     - The interface lists the turn and the outstanding lookups among the state a core reset clears.
     - ``core_reset``

Derivative in the 3:2 outline
-----------------------------

Here "Covered by" names the sign-off check, our own check, the clock step's report line or the trial that shows the
fix. The release run S13 gives the final figures.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 27 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - medium
     - An outline of about 3:2 with the frozen area could leave the limits (39,700 to 39,725 um2, aspect 1.45 to
       1.55) or lose ``dsc``'s pin sides, macro orientations and 52% utilization.
     - Die 245.16 by 162.0 um (39,715.9 um2, aspect 1.513), pin sides, orientations N and FN and utilization held
       as on ``dsc``.
     - sign-off ``goals``; ``make check-floorplan``; trial F6 (50.8% routed)
   * - V2
     - high
     - At 900 MHz the notice port budget is 382 ps after uncertainty, 25 ps setup and 40 ps skew, and the notice
       paths into the epoch counters were the 900 MHz database's worst (+24.4 ps on layout R15). A tree that clocks
       those registers ahead of the mean arrival takes the difference from the budget.
     - Notice pins in the gap between banks 2 and 3 with the epoch tracker beside them. The clock step moves the
       notice registers' leaf buffers to a slower threshold until none arrives ahead of the registers' mean.
     - the clock step's line "registers behind ntc_* at slow" (trial F6: 287.3 to 300.8 ps against a mean of 287.3 ps);
       sign-off ``slack``; release run S13
   * - V3
     - high
     - All 1,523 wide pins on about 243 um: 6.26 pins a um against 5.42, about 9 tracks a pin after the layer
       adjustments against 10.4, under the 9.1 at which layout R1's global route overflowed at the edge.
     - Each port's return registers in a fence over its own return pins (trial F4), 16 rows kept out under the pins
       (trial F6), pin plan frozen on F6.
     - ``make place-reports`` (drivers over their segments, RUDY at the edge); ``make check-floorplan`` (rows kept
       out); global route congestion report; trials F4 and F6; sign-off ``routing``; release run S13
   * - V4
     - high
     - The data SRAMs can't stack (2 x 84 um against a 161.46 um core), the 2:1 bank row (282 um) doesn't fit, a 22
       um channel can't hold a tag SRAM with its halos, and tags under the data SRAMs put the tag read data about
       100 um from the data SRAM address.
     - Banks with 22 um channels, tag SRAMs on the north edge over data SRAM B, data SRAMs 2.16 um under them, all
       macros N or FN (trials F1 and F2).
     - ``make check-floorplan`` (its test lowers bank 1's tag SRAM and must fail); trials F1 and F2
   * - W1
     - high
     - The edge has 56.4 tracks per um for 6.26 pins per um, 9.0 a pin, and 8.6 once the M5 and M7 straps are
       counted, below R1's failing 9.1. Trial F2 left 6 gcell edges over 5 to 14 um above the edge, and port 1's
       return registers spread over 21.5 to 187.0 um against its 1.0 to 49.9 um segment.
     - Straps counted in the edge budget. Return fences (trial F4) and 16 rows kept out (trial F6). Frozen on F6,
       whose repair left 3 edges one track over with free tracks and no markers. A route with no overflow at the
       edge stays open.
     - ``make place-reports``; global route congestion report; trials F4 to F7; sign-off ``routing``; release run
       S13
   * - W2
     - high
     - The plan aimed each SRAM's feed by the feeding buffer's arrival, though the SRAM pin is one BUFx12f stage
       (25 to 44 ps at SS) later. In trial F2 bank 0's data SRAM B came 18.9 ps after the latest register, skew
       40.8 ps.
     - The aim is the arrival at the SRAM clock pin, the feed-to-pin delay measured first and every tried feed
       judged at the pin. F2's late SRAMs had far feeds, so feeds come from within 40 um (trial F3: skew 18.4 ps).
     - the clock step's line "balanced tree" (trial F6: SRAMs 289.7 to 296.3 ps inside the registers' 280.5 to
       303.3 ps, skew 22.9 ps); ``make flat-timing``; sign-off ``clocks``; release run S13
   * - W3
     - high
     - Bank 3's tag stands 19.9 um from the nearest VSS pad, with pads on one side only. Scaling the 2:1 block's
       1.99% gives about 3.7% against 3%, so the drop need not move to VDD.
     - Measured, no change to the grid: 1.90% on VDD and 1.84% on VSS, both worst at bank 3's tag. Distances to
       the pads given in x and y for every tag.
     - sign-off ``ir`` (trial F3); ``make check-power-sources``; release run S13
   * - W4
     - medium
     - Pins spread evenly at 0.160 um don't match the 2:1 hub's ports, and a freeze rule that moves pins can't hold
       against a hub whose ports are already placed.
     - The derivative is laid out for a new 3:2 slot whose hub ports are placed to this pin plan, in the hub's
       order. The freeze rule applied only until hand-over.
     - ``make check-floorplan`` (hub order on the south edge); trial F6 (pins frozen)
   * - W5
     - medium
     - The budgets derate only the data part. The 5% derate on the clock takes about 14 ps more from a port budget
       (notice 369 ps, not 382) and about 18 ps from the crossbar.
     - The constraints and sign-off derate the clock paths too. The budgets state what that takes, about 14 ps from
       a port budget and up to about 18 ps from a register-to-register path.
     - sign-off ``slack`` (5% OCV on cells and nets); release run S13
   * - W6
     - medium
     - Setup WNS after global route (+13.1 ps in F1, +34.1 ps in F2) is below the worst ``core_clk`` path (+21.2 and
       +37.7 ps), and the worst path was not named.
     - It is the ``scan_en`` max-delay group ("path delay") into the AHB-Lite slave's SE pins, now first among the
       paths to watch.
     - the flow's stage reports of trials F1, F2 and F6 (F6 routed: +71.8 ps); sign-off ``slack``; release run S13
   * - W7
     - medium
     - The IR limit takes 6 and 2 mW per SRAM, the plan measured with the workload's 8.6 and 4.5 mW, and at a tag
       the two bases differ by 2.25 times.
     - One basis decides: the workload's activity with each SRAM's Liberty power, plus 6 or 2 mW on every SRAM.
     - sign-off ``power`` and ``ir``
   * - W8
     - medium
     - The AHB-Lite pins (about 100 signals), ``fab_clk`` and the resets had no place, and the 2:1 positions are
       taken by the tags.
     - In the bridge gap: ``fab_clk``, ``fab_rst_n`` and the 52 AHB-Lite inputs west of ``core_clk``, the 34
       outputs and ``core_rst_n`` east of it, on M5, M3 and M7 in turn.
     - ``make check-floorplan`` (pin sides, in CI)
   * - W9
     - low
     - The crossbar budget of 936 ps takes an SRAM's 55 ps of setup, but the crossbar ends at a register (25 ps):
       (1111.1 - 33.4 - 25 - 40) / 1.05 = 964.5 ps.
     - 964 ps.
     - sign-off ``slack``
   * - W10
     - low
     - 2.37 + 0.41 W/mm2 is about 2.8, not 2.7, and 86.8 mW over 281.77 by 84 um is 3.7 W/mm2, not 3.6.
     - Both corrected. The 3:2 data band is then no denser than the 2:1 band.
     - sign-off ``ir`` (trial F3)
   * - W11
     - low
     - The strip was counted with two halos (49.7 um), the middle cut used a 51.7 um strip, and trial F1's tag
       bottom at 54.29 um did not follow from 78 - 2 - 21.6.
     - Rows from 4.86 to 52.24 um (47.4 um) with 16 rows kept out, routing over the full 53.7 um, and F1's 54.288 um
       explained by the 0.144 um grid.
     - ``make check-floorplan``; the floorplan log of trial F6
   * - W12
     - low
     - The top row's rail and followpin reach 9 nm past the north edge, and no rows are removed under the north
       pins.
     - The floorplan removes the top row. The gaps between the data SRAMs hold no rows, and the rows beyond the
       tags' halos reach under the north pins without a blockage.
     - trial F6 (no markers); sign-off ``drc``; release run S13
   * - W13
     - low
     - The ``fab_clk`` chain is said to bring its mean up to ``core_clk``'s at both corners, but in trial F2 it was
       18.7 ps late at SS and 4.7 ps at FF, and the chain stays in functional mode.
     - The chain makes the mean no earlier than ``core_clk``'s at either corner (the fast corner binds) and stays in
       both modes.
     - the clock step's lines "fab_clk at" (trial F6: 309.4 against 287.3 ps at SS, 173.3 against 170.1 ps at FF);
       ``make flat-timing`` (insertion against 350 ps); release run S13
   * - W14
     - low
     - The cut across the middle left out the far banks' victim state, install and scrub inputs (2 x 34) and their
       verdict and way regions (2 x 16).
     - 1,706 wires counted, 62% of the cut's tracks.
     - global route congestion report of trial F6
   * - W15
     - low
     - The 707, 736 and 936 ps budgets and the trial slacks at the tag SRAMs rest on the SRAMs' typical view, and
       were not marked as estimates.
     - Marked as estimates on the typical view with its 10% derate.
     - sign-off ``slack`` (notes such paths as estimates)

Metal-only revision of the derivative
-------------------------------------

The plan's section on the metal-only revision was reviewed once by a reader who had only the requirements, that
section, the built project and the sign-off command's description of its frozen and equivalence checks, which gave
M1 to M5. "Covered by" names the check, proof, bench run or run record that shows the fix. The release run
S14 gives the final figures.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 27 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - The plan read the frozen table's ``layers`` as the layers that may change. The check keeps what the table
       names, so listing M2 to M7 would fail on every rewired net and leave M8 and M9 unchecked. ``base_layers`` was
       also taken to cover pins, outline and clock tree, which are items of their own.
     - ``keep`` names ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``.
       ``layers`` names the layers left unchanged, and the new masks are the layers it leaves out.
     - the revision's sign-off ``frozen``, with its layer list in run record E6
   * - M2
     - high
     - The ECO machinery copied only the RTL into the patched copy and proved the patch equal to the frozen RTL. A
       functional patch then fails three ways: the locked bench and model still expect ID 0x0D5C0100, the
       equal-to-frozen proof fails by design, and its failing twin edits a line this patch lacks.
     - The revision's copy takes the bench, the model and their include files, and its design file names them. The
       idle and ID tests are in the patch. The final netlist is proved equal to the patched RTL, and the patched RTL
       to differ from the frozen RTL only in the next state of ``rdata_q`` bits 0 and 2, with a failing twin.
     - the revision's sign-off ``bench``, ``gatesim``, ``mutants``, ``equiv`` and ``rtl``; ``make metal-patch-proof``
       and ``make test-metal-patch-proof``
   * - M3
     - medium
     - ``rdata_q`` samples ``idle`` about 12 core cycles before the earliest core reset that software can cause, and
       a register read stops nothing, so a lookup sent 4 cycles before the reset is lost although software read
       ``idle`` = 1.
     - ``idle`` means drained once the inputs have stopped. The interface page and the integration notes give the
       stop order: hub and command processor stop, software polls ``idle`` until 1, then the reset or clock stop.
     - ``idle`` (``idle`` low with each kind of work outstanding, high once drained); ``core_reset`` and
       ``fab_reset`` (a ``STATUS`` read in the first cycle after each reset ends)
   * - M4
     - medium
     - Release 1.4 handed off the derivative as trial F6 with no spares. A new base under the same name stops
       ``make signoff`` from rebuilding F6, the revision's masks fit only the new base, and the ID can't tell the two
       apart.
     - Partly taken. The spare base supersedes F6 under the name ``dsc_3x2``, since one derivative base goes to masks
       and signing off both would double its sign-off time. F6 stays buildable from release 1.4's commit. The README,
       the integration notes and the specification say that F6 is superseded, that the revision fits only the new
       base, and that both bases read ID 0x0D5C0100.
     - the release run's rebuild of the new base; README and :doc:`integration`
   * - M5
     - low
     - The pool was sized at 60 clusters of 9 gates with a 14 um reach. The placeable area is about 21,800 um2, which
       gives about 55 clusters, each with a tie cell too, and the reach is 20 um Manhattan. The ``idle`` cone has
       about 90 inputs, so one NOR2 and one OR2 a cluster would pull gates from 3 or 4 clusters around each port.
     - Pool restated: clusters of 12 cells with four-input NOR and NAND added, on a 20 um grid, and a register-to-register
       budget of about 965 ps.
     - ``make check-floorplan`` (the pool's lines); run records F8 and E6; the revision's flat timing and sign-off
       ``slack``

Derivative with 256-bit data SRAMs
----------------------------------

The plan of ``dsc_w256`` (specification, section "Derivative with 256-bit data SRAMs") and its scripts were reviewed
once, which gave N1 to N4. "Covered by" names the sign-off goal, our own check with its twin, the release run or the
section that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 27 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N1
     - high
     - The outline was bounded only by area and aspect. A die within both could put its pins away from the hub's
       ports, which stand where the pins of layout R15 stand.
     - The locked limits hold the die at 282.85 to 282.86 um wide and 140.39 to 140.41 um high. The pin script
       takes the places of R15's pins as they are, and our own check compares each pin of the final DEF with R15's
       by name, layer and shape, with a twin that moves one pin.
     - sign-off ``goals`` (die width and height); ``make pin-check`` and ``make test-pin-check``, run in ``make
       signoff``; the release run
   * - N2
     - medium
     - The scan shift and four-state reset simulations named the root SRAM models and the root design file. The
       scan check could not elaborate the derivative's netlist, and the reset check passed on the frozen RTL in
       place of the patched copy.
     - Both take their source and macro model lists from the level's design file and sign-off configuration, and
       run on the patched copy and its netlist.
     - ``make scan-check``, ``make reset-check`` and their twins ``test-scan-check`` and ``test-reset-check`` on
       ``dsc_w256`` and on the metal revision
   * - N3
     - low
     - The spare script stood in the 3:2 derivative's folder and its place rule did not list it as an input. An edit
       to it would reach a fresh build of the 3:2 base and leave an existing one as it was.
     - The script moved to ``flow/lib`` with its history and is an input of each level's place step.
     - the release run's checksums of the 3:2 derivative's base and of its metal revision
   * - N4
     - low
     - Three figures of the plan were wrong. The address and control pins of a 256x256 take its top 4.56 um, not
       4.3 um. A shared channel takes 1,322 SRAM pins with both tags' pins, not 1,046. The tag compare drives 3 pins
       of one SRAM (6 of two on the 2:1 block), not 8 and 16 address pins.
     - The specification derives the three figures again from the macros' abstracts and the RTL.
     - specification, section "Derivative with 256-bit data SRAMs"
