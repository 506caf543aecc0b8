Descriptor cache specification
==============================

The descriptor cache ``dsc`` holds bindless descriptors for one shader-engine front end of the GPU. Draws name a
descriptor by heap index and by the heap generation they were recorded against. Four lookup ports reach four banks
through a crossbar. Each bank holds 128 sets of two ways, so the cache holds 1,024 descriptors of 256 bits (32 KB).
Misses merge in a 16-entry miss buffer and go to the L2 hub over a credit link. A generation table and an epoch
tracker decide which cached generations are still readable. The block is one flat level in ASAP7, closed at
870 MHz and then taken to 900 MHz by timing ECO on the routed database. The 870 MHz database is frozen at commit
4678177 (RTL and layout scripts, layout R15), and the ECO works on a copy of it. A 1 GHz speed bin is sought the same
way, by ECO rounds on a copy of its own; its stages were not sized for it. Its port paths into the epoch counters
missed 1.0 ns after timing ECO (run record E3), and a logic ECO from an RTL patch of the counters' next state, asked
for as an ECO and kept apart from the locked RTL in ``eco/``, brought them to within about a picosecond (run record
E4). A last round gave two of the retire notice's port buffers the SLVT cell of their size, and the bin meets
1.0 ns (run records E5 and S12). The patch keeps the module's ports, registers and function, so the specification
below holds for the 1 GHz database unchanged.

What is seen at the pins and registers is in :doc:`interface`. The rules that the chip around the block must keep
are in :doc:`integration`. The protocol models are described in :doc:`models`, and the review findings and their
tests in :doc:`design_review`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 1.1494 ns (870 MHz), 1.1111 ns (900 MHz) after the ECO; 1.0 ns (1 GHz bin) after its ECO rounds
     - Everything except the AHB-Lite slave
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - AHB-Lite slave, asynchronous to ``core_clk``

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV derates on cells and nets and a further 10% on the SRAMs,
which have only a typical view. Hold is also timed at FF. Setup uncertainty is 3% of the period and hold
uncertainty 8 ps. The two modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns from the tester
and ``scan_en`` is high.

Pipeline
--------

A lookup transferred at edge 0 goes through these stages. The hub samples the answer of a hit at edge 6, inside the
limit of 7.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Work, ending in the register named
   * - 1
     - Region decode, generation table read and live check, bank decode; port stage register
   * - 2
     - Issue matching and transport to the bank; tag SRAM address
   * - 3
     - Tag read, parity check, compare of both ways and way select, which drives the data SRAM address in the same
       cycle; hit verdict and miss registers in the bank
   * - 4
     - Both data SRAMs read at {set, way}; bank output register. The miss buffer takes a miss in this cycle and
       registers its verdict.
   * - 5
     - Per-port 4:1 select of the bank outputs and transport to the pins; return register
   * - 6
     - ``ret<p>_*`` driven from the return register

Each port has a two-entry input queue, the port stage register and a three-entry outstanding queue. An issued lookup
stays in the outstanding queue until its verdict: a hit one cycle after issue, or the miss buffer's answer two cycles
after issue. Three entries cover the two cycles from issue to verdict plus the cycle in which the freed entry is
reused, so a port that hits every cycle never stalls. A lookup that the miss buffer refuses is replayed from the
outstanding queue ahead of new lookups, and it is not checked against the generation table again. Its draw can't
retire while the lookup waits, so its readability can't change.

Issue matching
~~~~~~~~~~~~~~

Each cycle every bank takes at most one operation and every port issues at most one. The operations are a lookup,
an error answer (an unreadable lookup, which takes no SRAM cycle but keeps the normal latency), the three slots of a
fill, a fill answer, the two slots of a scrub, and an initialization write. Priority per bank:

#. slots that continue a fill or a scrub already started on the bank;
#. the fill engine (a fill's first slot or a fill answer);
#. a scrub read whose forced slot is due (one in 16 cycles while a scrub runs);
#. replays;
#. new lookups, round robin over the ports;
#. scrub reads in banks that nothing else wants.

A fill answer holds its bank and every port that it answers in that slot. All operations take the same number of
cycles from issue to the return register, so a hit and a fill answer never meet in one return register.

Bank operations
~~~~~~~~~~~~~~~

The tag SRAM has no bit mask, so every tag write rewrites both ways, and every read-modify-write holds its bank
from the read to the write.

A fill takes three slots of its bank. The first reads the set. In the second the tag word is registered in the bank,
and the regions of the two resident ways go straight from the tag SRAM output to the generation table, whose
generation and state for them are registered beside the fill engine. In the third the pinned and key-present checks
and the victim choice are made, and the tag word and both data SRAMs are written. The fill's own readability is read
from the table in the third slot, so the install decision uses the state at the write. The resident ways' state is
one cycle older, which can only keep a way pinned that a publish in that cycle has just released, or release one
that it has just pinned. Neither can return wrong data (rule 6 below). A scrub takes two slots, a read and a write.

The tag word holds way 1 in bits [63:32] and way 0 in [31:0]. Each way has the stored tag (index[21:9]) in [12:0],
the generation in [20:13], a valid bit in [21] and even parity over [21:0] in [22]. A way whose parity fails is
treated as invalid. It misses, and it is the first choice as a victim. Data SRAM A holds descriptor bits [127:0] and
data SRAM B bits [255:128], both at address {set, way}.

Each set has a not-recently-used bit in flops. A hit on way w and an install into way w point it at the other way.

Miss buffer and link
~~~~~~~~~~~~~~~~~~~~

Each bank gives at most one miss a cycle, and the misses of one cycle have different indexes because the index
selects the bank. All four are compared against the 16 entries in one cycle. A match adds a waiter. No match takes a
free entry, and up to four entries can be taken in one cycle. A miss is refused when no entry is free, when its
entry's eight waiters are taken, or when its entry is being freed by a fill in that cycle. An entry taken in one
cycle matches in the next. This loop can't be pipelined, and it is the block's hardest path.

Ports with refused lookups take turns for the entries that fills free. A port's head is its oldest refused lookup.
It stays the head while its replay is on its way, until it is accepted by taking an entry, by joining a waiting key
or by a hit in its bank on the replay. Each refusal gives one replay. The port whose turn it is holds a reservation
for its head: while it stands, the head's replay is served first and every other miss, younger lookups of the same
port included, leaves one free entry. The turn passes one cycle after the head is accepted, and in that cycle the
kept entry stays kept. It goes to the next port with a head in port order after the holder, and to port 0 first
after reset. A freed entry can be taken from the cycle after its fill starts. At each bank replays go ahead of new
lookups and take turns among the ports, so the holder's replay reaches the miss buffer a few cycles after its
refusal. A head therefore waits for at most three other ports' turns. A turn normally ends with the next freed
entry and the holder's replay, but a head refused because its key's eight waiter places are taken keeps the turn,
and one free entry idle, until that key's fill answers. The bound is stated with the decided points below and is
proved in the pipeline model for two ports. Without turns, a
port whose misses arrive in the same cycles as a lower-numbered port's could be refused for as long as the other
port keeps missing. A reservation that any lookup of the holder's port could use let a younger lookup take the entry
while the oldest one's replay was on its way, so one lookup had no bound.

The credit link sends one request a cycle for an entry that has not been sent, round robin, while it holds a credit.
It holds 16 credits after reset because the hub's request queue holds 16.

Fill path
~~~~~~~~~

Fills wait in a two-entry queue. The fill at its head frees its miss buffer entry, takes the entry's key and
waiters, and runs its three bank slots (none for a fill with ``fill_err``). It then answers its waiters from the
bank output register through the crossbar, one per port per cycle, and leaves the queue.

Generations and epochs
----------------------

The driver keeps two copies of every heap region in memory, selected by the generation's low bit, and miss requests
carry the generation so the hub reads the copy that the lookup asked for. A region has at most two readable
generations: the current one, and the previous one while draws recorded against it are in flight. Writing a new
generation overwrites the copy of the previous one, so the driver writes it only after a prepare command has
completed, which happens once the previous generation has cleared.

Per region the generation table holds the current generation, a state (none, live, scrub) and a 16-bit mask of the
draws that can still read the previous generation. The epoch tracker holds, per draw slot, an in-flight bit and a
consumer count. The rules are:

#. A begin marks a slot in flight with its consumer count. A begin on a slot still in flight waits, and a begin
   with no consumers leaves the slot idle.
#. A retirement decrements the count. At zero the slot leaves flight and its bit is cleared in every region's mask.
   Retirements of a cycle act before a begin or a publish of the same cycle reads the in-flight mask.
#. A prepare waits until its region's state is none.
#. A publish also waits for state none, then increments the generation and copies the in-flight mask, less that
   cycle's retirements, into the region's mask. The region becomes live, or scrub when no draw was in flight. The
   state is decided before that cycle's retirements to keep the notice pins' path short, so a region whose last draw
   retires in the publish cycle is live with an empty mask for one cycle before it enters scrub.
#. A live region whose mask empties enters scrub. The scrubber invalidates the region's entries whose generation
   is not the current one, in all 128 sets of all four banks, and sets the state to none.
#. Superseded entries of a live region are pinned and never chosen as victims.

Begin, prepare and publish share one ordered channel because a draw's recorded generations depend on their order.
Retirements use their own channel, so a waiting command never blocks the retirements that it waits for.

A lookup is readable when its generation is the current one, or the previous one while the region is live and the
lookup's draw is in the mask. Checking the draw matters: a draw that began after the publish was recorded against the
new generation, and a lookup of the old one from it would read a copy that the driver may already be rewriting.


Rules settled by the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol models (:doc:`models`) settled these points, and the RTL follows them.

#. Every resident way, miss entry and fill holds the region's current generation or the one before, because a
   publish waits for state none. The 8-bit generation therefore never aliases, and every generation compare is
   modulo 256.
#. A fill with ``fill_err`` skips the tag read-modify-write and goes straight to its answers. Any other fill holds
   its bank for all three slots and writes the tag word only when it chose a victim.
#. A port with a refused lookup issues no new lookup until every refused lookup has been issued again. Its refused
   lookups are replayed oldest first, and only the reservation holder's head may take the reserved entry. While a
   lookup is its port's head, at most three reserved entries go to other ports before it is accepted, and after it
   the port's next refused lookup becomes the head. A lookup behind two older refused lookups of its port (the
   outstanding queue holds three) is therefore accepted before more than nine reserved entries go to other ports.
#. When misses of one cycle compete for the last free entry and no reservation decides, the lower-numbered bank
   wins.
#. A fill answer slot answers at most one waiter of each port, and holds its bank and every port that it answers.
#. Pinning is not needed for correct data, because the prepare fence keeps the previous generation's copy intact
   until the region's state is none. An evicted entry of the previous generation is fetched again with the right
   data, so a second miss request for such a key is legal. Pinning keeps the hit rate of the draws that still read
   the previous generation.

Resets
------

The core domain synchronizes its reset in two cycles and then spends 128 cycles writing zero words to every tag set,
all four banks at once. All registers use synchronous resets because the kit's scan flops have no asynchronous
reset. The hub's link side is reset with ``core_rst_n``, so after reset the credit count of 16 and the hub's empty
queue agree.

Each reset is synchronized into the other domain. The two halves of the register bridge form a four-phase request
and acknowledge handshake whose idle state is its reset state, and both halves are held in reset while either reset
is asserted. A fabric reset alone therefore drops a half-finished register access and leaves the cache running. An
AHB-Lite access while the core domain is in reset gets an ERROR response.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``dsc_port``
     - Input queue, live check, port stage register, outstanding queue and replays
   * - ``dsc_issue``
     - Tag initialization after reset and issue matching
   * - ``dsc_bank``
     - Tag and data SRAM wrappers, tag compare, fill and scrub read-modify-write, NRU bits, bank output register
   * - ``dsc_return_xbar``
     - Per-port select of the bank outputs and the return registers
   * - ``dsc_miss_buffer``
     - 16 entries with up to eight waiters each, merge, allocation and reservation
   * - ``dsc_miss_link``
     - Credit counter and miss requests
   * - ``dsc_fill``
     - Fill queue and fill engine
   * - ``dsc_gen_table``
     - Generation, state and mask per region, command channel
   * - ``dsc_epoch``
     - Draw slots and retirements
   * - ``dsc_scrub``
     - Invalidation of a region's superseded entries
   * - ``dsc_ahb_slave``, ``dsc_regs``
     - Fabric half of the register bridge, and the core half with the registers
   * - ``dsc_sram_tag``, ``dsc_sram_data``, ``dsc_clock_gate``, ``dsc_sync``
     - Wrappers; kit macros and cells appear only in these

Floorplan
---------

The outline is a rectangle of about 2:1 whose long edge faces the front-end hub on the south side. The hub abuts
the block there and its ports are already placed, so that edge carries every wide interface in the hub's order, west
to east: port 1, port 3, miss and fill, port 0, port 2. Within a port segment the lookup pins come first and the
return data bits follow in ascending order. That is 1,523 pins: four port segments of 306 pins, 36 miss pins and 263
fill pins. The notices, the AHB-Lite slave, the clocks, the resets and scan use the north edge.

The outline is set from 52% utilization of the routed layout, counting cells, taps and SRAMs over the core. The
trial layout R7, on 289.98 by 144.72 um, routed with 7,541.9 um2 of cells, 133.3 um2 of taps and 12,680.4 um2 of
SRAMs. Taps grow with the core, so they count as a share of it (0.32%), and the core must be
(7,541.9 + 12,680.4) / (0.52 - 0.0032) = 39,130 um2. A 2:1 core of that area would be 279.7 um wide, less than the
bank row needs (four banks of 63.44 um, the 20 um bridge gap and two side gaps of at least twice the 2 um halo, 281.8
um), so the bank row sets the width. The core stands 0.54 um inside the die on the south, west and east sides, and the
height is rounded up to 2.16 um, eight rows. That gives the frozen outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 282.852 by 140.400 um, 39,712.4 um2 (aspect 2.01)
   * - Core
     - 281.772 by 139.860 um, 39,408.6 um2
   * - Strip under the SRAMs
     - 51.9 um deep

``make outline`` repeats the derivation from any routed layout.

The twelve macros stand in one row along the north edge, flush with it, banks 0 to 3 from west to east. The macros'
pins are horizontal M4 stubs on one vertical edge, so in each bank data SRAM A is flipped (FN) to face east and data
SRAM B (N) faces west, across a channel about 30 um wide. The tag SRAM (N) sits at the top of that channel, and the
bank's cycle 3 and 4 logic fills the channel below it. The data SRAMs are 16.72 by 84 um and the tag SRAMs 16.72 by
21.6 um, so a bank is about 63 um wide and the row about 254 um plus the gaps between banks, which carry the notice
and AHB-Lite routes. The register bridge sits in the gap between banks 1 and 2, under its pins.

The south strip, about 60 um deep, holds the port stages, issue matching, the return crossbar and the return
registers under their pin segments, with the miss buffer, credit link and fill queue in the middle under their pins.
The generation table sits at the middle of the strip because all four ports read it in cycle 1.

About 1,500 wires cross the middle of the block: 1,024 crossbar bits, 256 fill data bits to the banks, and the
request and miss buses. The crossbar runs on M6 over the SRAMs, where the M6 power straps are kept sparse. The fill
and request buses run on M4 and M6 in the strip, and soft blockages keep the strip below 60% cell density under them.

Power grid
----------

M1 and M2 follow the rows. M5 and M6 straps reach down to the rows and to the macros' M4 supply pins, and M8 and M9
form the upper mesh. Signals stay on M2 to M7. The chip's power bumps land on M9 over the block on a 50 um pitch for
each rail, VDD at 25 um from the block's south-west corner in both directions and VSS half a pitch further in both.
The IR check is fed at those bump sites, each over its 16 um pad footprint on the M9 straps. A bump whose centre lies
over the block counts, also where its pad reaches past the edge. ``make power-sources`` writes the feed points from
the floorplan, and ``make signoff`` fails if the committed ones differ from those of the final layout.

The macros were planned at 56 mW (eight at 6 mW and four at 2 mW). Over a macro band of about 283 by 84 um that
is 2.3 W/mm2, and about 2.7 W/mm2 with the bank logic beneath. In the workload they draw more, 86 mW at TT (8.6 mW
for each data SRAM and 4.5 mW for each tag SRAM), so the tag SRAMs at the top of the bank channels draw the most
current for their area. M8 is wider and denser over the macro band (2 um straps on a 6.48 um pitch, against 1.6 um on 10.8 um over the strip). M6 is dense over the strip,
half as dense over the data SRAMs, where the crossbar runs on it, and dense again over the tag row. With M6 as
sparse over the tags as over the data SRAMs, a tag's current ran up to 20 um along the 0.12 um M5 straps, and the
drop reached 4.0% on VSS (sign-off run S2).

Clocks
------

One clock tree serves ``core_clk`` from a pin at the middle of the north edge. The SRAMs hang on the register tree
rather than on a separate macro tree, so that the macros and the flops that talk to them are balanced. Register groups
with a common enable are gated through ``dsc_clock_gate``, whose test enable is ``scan_en``. ``fab_clk`` has its own
small tree near the register bridge.

The budgets below allow 40 ps of skew, so the tree of each functional clock must hold the spread of arrivals over
its registers and SRAM clock pins within 40 ps at SS, and its insertion delay within 350 ps, which the integration
notes give to the chip's clock plan. ``make flat-timing`` measures both on the final netlist and its parasitics.

The tree builder balances branches behind clock gates coarsely. On layout R11 the registers behind the small gates
were clocked up to 30 ps before the free registers in the bridge gap, and one buffer stage is 25 to 30 ps at SS, so
we even the branches out by moving whole branches between thresholds instead (SL, L, R), a few ps a step, until
every branch lies within 5 ps of the middle of the register spread. Each SRAM has a BUFx12f at its clock pin, fed
from beside the free-clock buffer whose arrival puts the SRAM 5 ps before the latest register. The SRAM paths carry
the SRAMs' 50 ps of hold delay, so they bind setup when the SRAMs are clocked early. In shift mode both clocks are
timed together, so ``fab_clk`` starts with a chain of buffers that brings its mean arrival up to core_clk's at
both corners, its last buffer trimmed to the faster cell that lands closest. Layout R15 has 24.4 ps of skew at SS
and 269.2 ps (core_clk) and 275.8 ps (fab_clk) of insertion delay (run record "R13 to R15").

The scan chains are re-ordered by leaf buffer once the tree is built, so that a shift hop rarely joins two branches
of the tree. Hold repair alone may use the kit's RVT delay cells, and it may not take a path's setup slack below
40 ps, which keeps room for the 38.3 ps that the clock raise takes.

Scan
----

Every flop is scanned into eight chains, balanced to within 1% and stitched by location after global placement,
then re-ordered by the clock tree's leaf buffers. The
fabric-domain flops sit at the head of one chain, followed by a lockup latch. No chain ends on a synchronizer's first
stage. In ``shift`` both clock pins run at 10 ns in phase from the tester.

Budgets at the slow corner
--------------------------

The path delays below are what is left of the period after setup uncertainty (3% of the period), the capturing
element's setup and the clock skew, divided by the 1.05 late derate. The SRAMs have only a typical view, so their
clock-to-output (218 ps) and setup (50 ps) carry 10% and count as 240 and 55 ps. Every stage is sized for the
900 MHz column, because the ECO may only size, swap, move and buffer cells, on at most 4% of the instances.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - 870 MHz
     - 900 MHz
   * - Tag compare, way select and wire to the data SRAM address (after 240 ps SRAM output, 55 ps setup, 40 ps skew)
     - 743 ps
     - 707 ps
   * - Lookup pin to first register, return register to pin (40% outside)
     - 624 ps
     - 603 ps
   * - Miss and fill pins (45% outside)
     - 569 ps
     - 550 ps
   * - Notice pins (55% outside)
     - 460 ps
     - 444 ps
   * - Crossbar, bank output register to return register, up to 340 um (after 40 ps skew and 55 ps setup)
     - 971 ps
     - 936 ps
   * - Fill check slot: tag SRAM output to the generation table and the registers beside the fill engine (after 240 ps
       SRAM output, 40 ps skew and a flop's setup of about 25 ps)
     - 771 ps
     - 736 ps
   * - Fill write slot: those registers to the bank, pinned check, victim choice and tag write (after 55 ps SRAM
       setup and 40 ps skew)
     - 971 ps
     - 936 ps

For example, the tag path at 870 MHz leaves 1149.4 - 34.5 - 240 - 55 - 40 = 779.9 ps, and 779.9 / 1.05 = 743 ps.
A port budget of 40% leaves 60% of the period inside: 0.6 x 1149.4 - 34.5 = 655.1 ps, or 624 ps after the derate.

The fill's table lookup was first placed in its third slot, starting from the check register in the bank. Placed at
870 MHz, that round trip of up to 400 um through a 64:1 read, the compare, the victim choice and the write missed by
217 ps (run P1 in the runs table), so it was split across the second and third slots. The miss buffer's
compare, merge and allocate loop is the one path that can't be pipelined. The generation table's 64:1 reads in
cycle 1 are the second risk.

Throughput
----------

The lookup rate is four a cycle when the four ports hit in four different banks and no fill or scrub holds a bank.
The workload run measures it over a window of at least 2,000 such cycles (goal 3,960 lookups per thousand cycles)
and prints the whole-run rate with fills and heap writes as a second figure, with no goal.

Size
----

``NUM_REGIONS`` moves the size most: it sets the rows of the generation table and the width of its nine read ports.
64 regions are planned and 32 to 128 accepted, and it must be a power of two. Throughput does not depend on it.
