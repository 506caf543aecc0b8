Design review
=============

The plan was reviewed twice before design work, by readers who had only the requirements and the plan and worked
concrete cases through it. The first round gave R1 to R12, the second S1 to S4. After RTL freeze, the changed reservation rule for S3 was
reviewed with only the requirements and the changed plan as input, which gave T1 to T8. Each row gives the failing case,
its severity, the fix now in the specification, and the test or run that covers it. Test names are the testbench's
runs (``+test=NAME``) and the protocol models of :doc:`models`.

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
     - Port order after the holder, port 0 first after reset.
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
