Protocol models
===============

The generation, miss and fill protocol of the descriptor cache is checked
by two small Murphi models before its RTL is written. The message model
(``model/dsc_messages.m``) takes one message at a time and treats any
message that a state does not expect as an error. The pipeline model
(``model/dsc_pipeline.m``) steps the block one clock edge at a time with
the tables, holds and priorities of the design. Both run with
``make model`` and stay out of CI. The checker is rumur, and its C output
is compiled with ``cc -O2 -mcx16`` and run on 4 threads.

Message model
-------------

The model holds one heap region with its generation table entry (current
generation, state, mask), two draw slots with consumer counts up to two,
one set of two ways with the not-recently-used bit, a two-entry miss
buffer, a credit link of two credits, the hub, the fill engine, the
scrubber and the driver's two heap copies. Commands travel in a two-deep
ordered channel and retirements on their own channel.

Each draw records the generation that the command processor had
published when it sent the begin, and presents one lookup at a time with
that generation on either of two keys. The hub serves a queued request in
any order, reads the copy selected by the generation's low bit at that
moment, may set ``fill_err``, and returns a credit. The driver sends a
prepare, writes the spare copy after the prepare completes, then sends a
publish. Generations count modulo 4. A wrap at 4 hides a data error only
when the copy read is four generations old, and the driver rewrites each
copy every second generation, so a stale copy shows up as a difference
of two.

Checks:

* data: a lookup answered without ``fill_err`` gets the data of its own
  generation, and every resident way holds the data of its generation
* ownership: a waiting lookup is registered in exactly one place, no
  waiter is registered twice, and an answer goes only to an outstanding
  lookup
* order: a begin completes against the generation that the command
  processor recorded for it, and an in-flight draw can always read its
  own generation
* deadlock: the stuttering deadlock check, and a liveness property that
  from every state the channel, the lookups, the miss buffer and the
  fill engine can drain

Pipeline model
--------------

The model has two ports, two banks of one set and two ways, two keys
(one for each bank), one region, one draw slot with one consumer, and
generations modulo 2. It contains the tag and data arrays, the NRU bit
of each set, the generation table with its command register, the port
stage register, the outstanding lookups of each port (two tags a port)
with their replays in the order of their first refusal, the miss buffer
(two entries, waiters by port and tag) with the turns for its last free
entry, the credit link, the
two-entry fill queue, the fill engine with its three-cycle tag read,
check and write hold followed by its answer slots, the scrubber with its
two-cycle read and write hold, and issue matching with one operation per
port and per bank each cycle. Issue priority is fill engine, then
replays, then new lookups in round-robin order, then the scrubber in a
bank that nothing else wants.

At each edge the environment may present one lookup (a key, and the
current or previous generation), deliver one fill in any order with or
without ``fill_err``, and give one notice (begin, publish or a
retirement). A run is bounded to three lookups and two publishes, which
is the smallest size at which a hit, a fill answer and a merge meet on
one port.

The oldest refused lookup of a port is its head. A port with a head
holds the turn or waits for it, and the holder's head alone may take
the last free entry (the kept entry). The turn passes round robin to
the next port with a head once the holder's head is accepted, by taking
an entry, by joining a waiting key or by a hit on its replay. Three
lookups are too few for a head to be passed over twice, so the same
model also runs at a refusal size, with one miss entry, one credit, five
lookups and no publish. With one entry every fill frees the kept entry.
The make variable ``MODEL_REFUSAL`` holds that size.

Checks:

* ownership: each waiter is registered exactly once (miss entry, fill
  engine, answer in flight), each result goes to an outstanding lookup,
  and no return register receives two results in one cycle
* data: a tag read-modify-write never writes back a word that another
  operation wrote after its read, tag and data of a valid way name the
  same key and generation, and a lookup never returns another key's or
  generation's data
* order: the mask names only a draw in flight, two miss entries never
  share a key, and no previous-generation way is left after a scrub
* starvation: while a lookup is its port's head, at most one kept
  entry for each other port (PORTS-1) goes to another port before the
  head is accepted

Runs
----

All three clean runs pass. The figures are from one run of
``make model model-faults`` with the models as committed, which runs
``rumur --threads 4 --pack-state off`` and the compiled verifier for
each model. All nine fault copies fail as expected in
``make model-faults``, which takes about three minutes. The
whole run takes about ten minutes.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
   * - messages
     - 1 region, 2 draws, 2 keys, 1 set x 2 ways, 2 entries, 2 credits,
       generations mod 4
     - 9,475,224
     - 47,779,032
     - 148 s, about 90 s of it the liveness pass
   * - pipeline
     - 2 ports, 2 banks x 1 set x 2 ways, 2 entries, 2 tags a port,
       3 lookups, 2 publishes, generations mod 2
     - 5,835,946
     - 20,295,020
     - 145 s
   * - pipeline, refusal size
     - as above with 1 entry, 1 credit, 5 lookups, no publish
     - 2,782,388
     - 18,976,532
     - 97 s

``make model-faults`` builds one copy of a model for each fault switch,
set to 1, and expects the checker to report an error. Every switch is 0
in the committed models. The checker runs on four threads, so the
number of states to an error changes a little from run to run.

.. list-table::
   :header-rows: 1

   * - model, switch
     - fault
     - reported
     - states to error
   * - messages, ``FAULT_STALE_MASK``
     - publish copies the in-flight mask before a retirement of the same cycle
     - invariant "mask names only draws in flight"
     - 535
   * - messages, ``FAULT_EARLY_WRITE``
     - driver writes the spare copy as soon as it sends the prepare
     - invariant "resident data matches its generation"
     - 8,766
   * - messages, ``FAULT_RETIRE_IN_COMMANDS``
     - retirements queue behind commands
     - deadlock
     - 7,384
   * - messages, ``FAULT_BYPASS``
     - a command overtakes a waiting one
     - "begin handled out of channel order"
     - 568
   * - pipeline, ``FAULT_STALE_MASK``
     - as above, at the clock edge
     - invariant "mask names only a draw in flight"
     - 15,022
   * - pipeline, ``FAULT_FILL_NO_HOLD``
     - the fill engine holds its bank only in its issue cycle
     - "scrub tag write would lose another write to its set"
     - 37,509
   * - pipeline, ``FAULT_ANSWER_NO_PORT_HOLD``
     - a fill answer slot holds its bank but not its ports
     - "two results reach one return register in one cycle"
     - 310,682
   * - pipeline, ``FAULT_MERGE_RELEASED``
     - a miss merges into the entry released in the same cycle
     - invariant "every waiting lookup is registered exactly once"
     - 30,813
   * - pipeline at the refusal size, ``FAULT_PORT_RESERVATION``
     - any lookup of the holder's port may take the kept entry, and the
       turn passes on any allocation by that port
     - invariant "a head waits for at most one kept entry per other port"
     - 1,660,317

What the models leave out
-------------------------

Both models leave out resets, the register bridge, tag parity errors,
credits above the hub's queue depth and fills for an id that is not
allocated. The message model holds one lookup per draw and a waiter list
as long as the number of draws, so a full waiter list is never refused,
and it has one region, so the scrubber's region order is not checked.

The pipeline model was cut to stay under five minutes. Three lookups and
two publishes a run: four lookups took over five minutes (11.7 million
states before the limit). It has no liveness property, because rumur's
liveness pass alone ran past the limit, so lookups that wait forever are
caught only by the starvation bound, and that bound is checked only
with two ports and up to five lookups. Two tags a port never fill the
three-entry outstanding queue, so ``lkp_ready`` timing and the input
skid register are left to the testbench. A lookup enters the port stage
register when it is empty. The data SRAM read is folded into the tag
read cycle, which is exact because the holds keep every tag and data
write out of the two cycles after a lookup's issue. The return register
stage is folded into the bank output register. The scrubber's forced
slot (one in 16) is not modeled, so scrub progress under a full lookup
load is unchecked.

Findings
--------

1. The protocol as planned passes both models at the smallest size. No
   lookup gets another generation's data, every waiter is answered
   exactly once, and the message model drains from every state.
2. Each of the review cases R1, R3, R4 and R5 shows as a violation when
   its fix is switched off (table above).
3. Pinning is not needed for correct data. With ``FAULT_NO_PIN`` set the
   message model passes (9,237,464 states), because the prepare fence
   keeps the previous generation's copy intact until the region reaches
   state none, so an evicted previous-generation entry is fetched again
   with the right data. Pinning only keeps the hit rate of draws still
   reading the previous generation, and the testbench must accept a
   second miss request for such a key.
4. Without a hold on the fill's bank, a scrub can read the set after the
   fill's read and write it back after, or in the same cycle as, the
   fill's write. The fill's install is lost and the tag SRAM gets two
   writes in one cycle.
5. The block's readability rule depends on two rules for the command
   processor that the plan did not state (rules 1 and 2 below). When a
   consumer sent its last retirement with a lookup still outstanding,
   the message model found an in-flight draw whose generation was no
   longer readable.
6. Starvation of a refused miss is bounded when the turn serves one
   lookup, the port's head, and passes on once that lookup is accepted
   (``RESERVATION`` 3, the committed setting). At the refusal size the
   pipeline model passes with at most one kept entry going to the other
   port while a head waits (2,782,388 states, 97 s). With six lookups it
   passes as well (5,792,900 states, 59,454,188 rules fired, 350 s),
   which is kept out of ``make model`` for its time.
   ``FAULT_PORT_RESERVATION`` restores the previous rule, and the check
   then fails at the refusal size (1,660,317 states). In its trace port 1
   gets the turn while its head's replay is on its way, a younger lookup
   of port 1 takes the kept entry, the turn passes to port 0, and port
   0 takes the next kept entry as well. With four lookups the fault copy
   passes (795,580 states), and three lookups can't pass a head over
   twice, so five is the smallest size that shows the fault. A head
   refused because its key's entry is being freed must take a turn too.
   When the model gave turns only to lookups refused for want of an
   entry, the clean model failed the check with four lookups (211,616
   states), because such a head held no reservation. The model has two
   ports, so the check is PORTS-1 = 1. The block's bound of three for
   four ports rests on the same argument and is not run. With two tags a
   port no lookup waits behind two older refused ones, so the bound of
   nine for such a lookup is not run either.
   The model orders a port's refused lookups by their first refusal,
   and the RTL by their age in the outstanding queue. A port issues its
   lookups in queue order and every miss reaches the miss buffer the same
   number of cycles after issue, so the two orders agree. This is argued,
   not run, and the testbench's turn probe follows the RTL's order.

Rules for the specification
---------------------------

1. The command processor presents a draw's lookups only after its begin
   has completed, that is after ``ntc_cmd_ready`` has risen again
   following the begin's transfer.
2. A consumer sends its last retirement of a draw only after every
   lookup of that draw has returned on ``ret<p>``.
3. The driver writes a region's spare copy only after the prepare of
   that region has completed, and sends the publish only after the
   write has reached memory.
4. No resident way, miss entry or fill holds a generation other than
   the region's current one or the one before it, because a publish
   waits for state none. The 8-bit generation therefore never aliases,
   and every generation compare is modulo 256.
5. A fill with ``fill_err`` skips the tag read-modify-write and goes
   straight to its answer slots. Any other fill holds its bank for all
   three cycles, and in the third cycle writes the tag word only when a
   victim was chosen.
6. During a fill's hold the bank takes no operation in the two issue
   cycles after the fill's own, and during a scrub's hold none in the
   issue cycle after the scrub's own. A lookup issued in the next cycle
   reads the written tag word.
7. A port with a refused lookup issues no new lookup until every refused
   lookup has been issued again. Its refused lookups are replayed in the
   order of their first refusal, the head first, and only the turn
   holder's head may take the kept entry.
8. When misses of one cycle compete for the last free entry and no
   reservation decides, the lower-numbered bank wins.
9. A fill answer slot answers at most one waiter of each port, the
   lowest tag first, and takes its bank and every port that it answers.

Testbench cases
---------------

Each case is written at the ports of the block. The scoreboard checks in
every case that each lookup tag is answered exactly once, with the data
of its own index and generation or with ``ret_err``.

1. Retirement and publish in one cycle. Begin draw 3 with one consumer
   on ``ntc_cmd``, then prepare region 5. Present publish region 5 and,
   in the cycle it completes, the retirement of draw 3 on
   ``ntc_done``. Region 5 must go to scrub and then none, and a second
   prepare of region 5 must complete.
2. Begin on a slot whose last retirement lands in the same cycle. Draw 2
   has one consumer left. Present its retirement and a begin of draw 2
   with two consumers in one cycle. The begin completes in that cycle
   and draw 2 ends with two consumers.
3. Retirement during a waiting prepare. Begin draw 1, publish region 0
   so that region 0 is live on draw 1, then present prepare region 0.
   While ``ntc_cmd_ready`` is low, ``ntc_done`` must accept draw 1's
   retirement, after which the prepare completes.
4. Spare copy and previous generation. With region 0 live on draw 1 at
   generation g-1, draw 1 looks up a key of generation g-1 that is not
   resident. The memory model returns the copy selected by bit 0 of
   g-1 when it takes the ``miss`` request, and flags any read of a copy
   written after the request. The answer must carry generation g-1
   data.
5. Begin after publish. Present publish region 0 and then begin draw 0
   back to back on ``ntc_cmd``. Lookups of draw 0 at the new generation
   must be answered without ``ret_err``.
6. Hits and fill answers on one port (R1). Port 0 streams hits to bank 1
   while a fill in bank 0 answers a port 0 waiter. No ``ret0`` result is
   lost and no cycle carries two.
7. Scrub and fill in one set (R3). Region 0 is live on draw 1 with a
   generation g-1 entry in set 5 of bank 2. Retire draw 1 so that the
   scrub starts, and deliver a ``fill`` for a generation g key of set 5
   of bank 2 at the same time. After the scrub no generation g-1 entry
   remains, and the next lookup of the filled key hits with its data.
8. Miss in the cycle its entry is released. Hold a ``fill`` for key X
   until a second lookup of X misses, then deliver it so that it enters
   the fill engine in the cycle that the second miss reaches the miss
   buffer. The second lookup is answered exactly once.
9. Misses on one key in consecutive cycles. Ports 0 and 1 miss on the
   same index and generation one cycle apart. Exactly one ``miss``
   request leaves, and its ``fill`` answers both.
10. Error fill with waiters on two ports. Two ports wait on one entry and
    its ``fill`` comes with ``fill_err``. Both get ``ret_err`` with zero
    data, nothing is installed, and the next lookup of that key sends a
    new ``miss`` request.
11. Refused-miss starvation. All 16 entries busy and
    credits withheld, ports 0 to 3 stream misses to banks 0 to 3, with
    two refused lookups held on port 0. Return one ``fill`` at a time
    and count the entries allocated to other ports while port 3 holds a
    refused lookup. The count must stay within three.
12. Both ways pinned. Region 0 is live on draw 1 and both ways of a set
    hold generation g-1 entries. A ``fill`` of a generation g key of that
    set answers its waiters and installs nothing, and the g-1 entries
    still hit for draw 1.

The testbench runs cases 1, 2 and 6 in ``directed_a``, 4 and 10 in ``directed_b``, 11 in ``directed_c``, and
3, 5, 7, 8, 9 and 12 in ``directed_d``. Case 11 runs with credits flowing rather than withheld, so that every
allocation shows at the ports as a request.
