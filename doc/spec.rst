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
below holds for the 1 GHz database unchanged. The same RTL is also laid out again as ``dsc_3x2`` in an outline of
about 3:2 and closed at 900 MHz without ECO (`Derivative in the 3:2 outline`_). That derivative's base layers hold a
pool of spare cells, and a first metal-only revision of it, which adds an ``idle`` bit to ``STATUS`` and reads ``ID``
0x0D5C0101, is made through them (`Metal-only revision of the derivative`_). A second memory choice for the 2:1
block's slot, ``dsc_w256``, keeps the outline and pins of layout R15 with one 256x256 data SRAM in each bank in place
of two 256x128, and reads ``ID`` 0x0D5C0200 (`Derivative with 256-bit data SRAMs`_).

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
kept entry stays kept. It goes to the next port with a head in port order after the holder. After reset, and when it passes
with no head waiting, the port that takes it first is free. A freed entry can be taken from the cycle after its fill starts. At each bank replays go ahead of new
lookups and take turns among the ports, so the holder's replay reaches the miss buffer a few cycles after its
refusal. A head therefore waits for at most three other ports' turns. A turn normally ends with the next freed
entry and the holder's replay, but a head refused because its key's eight waiter places are taken keeps the turn,
and one free entry idle, until that key's fill answers. The bound is stated with the decided points below and is
proved in the pipeline model for two ports. Without turns, a
port whose misses arrive in the same cycles as a lower-numbered port's could be refused for as long as the other
port keeps missing. A reservation that any lookup of the holder's port could use let a younger lookup take the entry
while the oldest one's replay was on its way, so one lookup had no bound.

The credit link sends one request a cycle for an entry that has not been sent, round robin, while it holds a credit.
It holds 16 credits after reset because the hub's request queue holds 16. The count takes a request at the edge
where it leaves on ``miss_valid``, one edge after the link loads it, so that a credit pulse in between is judged
against the true count. The decision to send subtracts the request that is loaded but has not left.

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
AHB-Lite access while the core domain is in reset gets an ERROR response, and so does one addressed while the slave
itself is still in reset, since its reset ends two cycles after ``fab_rst_n`` rises and a master may start at once.
Neither half acts on a handshake level raised before its own reset. The fabric half raises a request only after it
has seen the acknowledge low. The core half ignores a request that is still high when the core reset ends until it
has fallen, because the fabric half drops it only after the core reset has crossed to it and back (up to about
9.8 ns), longer than a reset of the minimum width.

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
fabric-domain flops sit at the head of one chain, followed by a lockup latch. Neither a chain nor the fabric part
before the latch ends on a synchronizer's first stage. In ``shift`` both clock pins run at 10 ns in phase from the
tester.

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

Derivative in the 3:2 outline
-----------------------------

The level ``dsc_3x2`` lays out the frozen RTL of commit 36d7050 (``NUM_REGIONS`` 32) again for a slot of about 3:2,
with the long edge still on the south side toward the hub. It is closed at 900 MHz from its first run, without ECO:
``core_clk`` at 1111.1 ps with 33.4 ps of setup uncertainty (3%, rounded up to 0.1 ps) and 8 ps for hold,
``fab_clk`` at 2500 ps. Ports, pin order, modes and port budgets are those of ``dsc``. The layout scripts are in
``flow/dsc_3x2`` beside ``flow/dsc`` and share ``flow/lib``, so the 2:1 databases and their builds stay as released.
The derivative's own limits are:

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - Die area
     - 39,700 to 39,725 um2
   * - Aspect (width over height)
     - 1.45 to 1.55
   * - Utilization (cells, taps and SRAMs over the core)
     - 52%, within 2 points either way
   * - Static IR drop
     - 3% per rail, with 6 mW per 256x128 SRAM and 2 mW per 128x64 SRAM
   * - Layers
     - Signals on M2 to M7, power grid up to M9
   * - Clock tree at SS
     - Skew at most 40 ps, insertion delay at most 350 ps
   * - SLVT
     - At most 35% of cells

Trial layouts at 1111.1 ps chose the floorplan (F1 and F2) and then settled the SRAM clock feeds, the hub edge and
hold repair. They are records in the runs table. Trial F6 was the layout of release 1.4, and release run S13 rebuilt
it line for line (final DEF sha256 257e3767...) and signed it off, so the F6 figures below are those of that
database. Trial F9 is F6 with the spare pool of `Metal-only revision of the derivative`_, and it supersedes F6 as
the layout of the scripts. Setup is timed at SS and hold at FF, in the flow's own reports.

.. list-table::
   :header-rows: 1
   :widths: 7 35 14 14 30

   * - Trial
     - Change
     - Setup WNS after global route
     - Overflowing gcell edges, first route and after repair
     - Routed setup, FF hold and FF hold in shift
   * - F1
     - Tag SRAMs under data SRAM B
     - +13.1 ps
     - 0 after 7 extra iterations
     - Not routed
   * - F2
     - Tag SRAMs on the north edge over data SRAM B
     - +34.1 ps
     - 2 and 6
     - +39.1, +11.0 and +11.0 ps
   * - F3
     - SRAM clock feeds from within 40 um
     - +39.7 ps
     - 2 and 1
     - +46.1, +10.9 and +10.9 ps
   * - F4
     - Return fences, leaf trim of the notice registers
     - +45.8 ps
     - 1 and 13
     - +57.2, +10.6 and +1.0 ps
   * - F5
     - Hold repair at global route on the ends under the margin only
     - +45.8 ps
     - 1 and 11
     - +62.0, +4.8 and +1.6 ps
   * - F5b
     - F5 at a placement density of 0.45
     - Stopped after the tree (placed setup -34.6 ps, 5.3% of the die over 100%)
     -
     -
   * - F6
     - F5 with 16 rows kept out under the hub's pins instead of 8
     - +35.6 ps
     - 4 and 3
     - +71.8, +8.7 and +8.7 ps
   * - F7
     - F5 with a hold margin of 15 ps (not taken)
     - +44.7 ps
     - 2 and 8
     - +58.7, +7.0 and +1.2 ps
   * - F8
     - F6 with the spare pool, clusters in one row
     - +33.3 ps
     - 0 and 4
     - +51.3, +1.0 and +1.0 ps
   * - F9
     - F6 with the spare pool, clusters in two rows
     - +28.1 ps
     - 0 and 5
     - +50.0, +6.8 and +6.8 ps

Outline
~~~~~~~

The die is 4,540 sites (0.054 um) wide and 75 steps of 2.16 um high, which keeps the data SRAMs' M4 pins on their
tracks as on the 2:1 block. The core stands 0.54 um inside the die on the south, west and east sides and reaches the
north edge, where the tag SRAMs stand flush.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Against
   * - Die
     - 245.160 by 162.000 um, 39,715.9 um2
     - 39,700 to 39,725 um2 (2:1 block: 39,712.4 um2)
   * - Aspect
     - 245.16 / 162.0 = 1.513
     - 1.45 to 1.55
   * - Core
     - 244.08 by 161.46 um, 39,409.2 um2
     - 2:1 block: 39,408.6 um2
   * - Routing band under the data SRAMs
     - 54.24 - 0.54 = 53.7 um
     - 2:1 block: 55.9 um
   * - Rows under the data SRAMs
     - From the rows kept out to the SRAMs' halo, 52.24 - 4.86 = 47.4 um
     -
   * - Utilization with layout R7's areas
     - (7,541.9 + 12,680.4) / 39,409.2 + 0.32% = 51.6%
     - 50% to 54%
   * - Utilization in trial F6, routed
     - (7,217 + 132.8 + 12,680.4) / 39,409.2 = 50.8%
     - 50% to 54%

The SRAM area is 8 x 16.72 x 84 + 4 x 16.72 x 21.6 = 12,680.4 um2, and the taps count as the 0.32% of the core that
they took on R7. In trial F6 the 3,598 end caps and 956 taps of 0.108 by 0.27 um take 132.8 um2 (0.34%).

The rows within 4.32 um of the south core edge (16 rows) are removed for the hub's pins (`Hub edge`_), which takes
244.08 x 4.32 = 1,054 um2 of rows but no core area. The top row goes as well, because the kit's rails are centred
on the row edge and its rail would reach 9 nm past the north edge into the neighbour. The north pins need no
blockage of their own. Between the data SRAMs the gaps leave 1.16 um (side gaps) and 8 um (bridge gap) between the
halos, less than the 14 um row piece that a tap needs, so they hold no rows. Above the data SRAMs the rows start 2 um
east of each tag, at x = 57.996, 118.584 and 186.03 um, and reach under the greater part of each north pin group.
Trial F6 routed with no markers there.

Macro arrangement
~~~~~~~~~~~~~~~~~

The data SRAMs can't stack, because two of them are 2 x 84 = 168 um high and the core is 161.46 um. All eight stand
side by side and take 8 x 16.72 = 133.76 um of the core's 244.08 um. The 2:1 bank row doesn't fit either: four banks
of 2 x 16.72 + 30 = 63.44 um, the 20 um bridge gap and two side gaps of twice the halo need 281.76 um. So the banks
shrink to 22 um channels and the bridge gap to 12 um, and the row fills the core exactly:
4 x (2 x 16.72 + 22) + 12 + 2 x 5.16 = 244.08 um. Banks 0 to 3 stand from west to east. In each bank data SRAM
A (FN, pins east) and data SRAM B (N, pins west) face the channel, as on the 2:1 block.

The tag SRAM can't stay in a 22 um channel. With its 16.72 um and a 2 um halo on each side, 22 - 20.72 = 1.3 um is
left beside it, too little for a row, and its 138 signal pins and both data SRAMs' address and clock pins would
share the 5.3 um of tracks beside it. The tag therefore leaves the channel, either under data SRAM B (trial F1) or
onto the north edge over it (trial F2). In both it keeps N, pins west, on the x of data SRAM B.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial F1
     - Trial F2
   * - Tag SRAMs
     - Under data SRAM B, 2 um below it
     - On the north edge over data SRAM B
   * - Data SRAMs
     - Flush with the north edge, y = 78 to 162 um
     - 2.16 um under the tag row, y = 54.24 to 138.24 um
   * - Bottom of the macros
     - 54.288 um (tags, 78 - 2 - 21.6 = 54.4 floored to the 0.144 um grid)
     - 54.24 um (data SRAMs)
   * - Tag read data to the data SRAM address pins
     - 93 to 104 um (y = 54.3 to 63.4 against 156.4 to 158.4 um)
     - 5.8 to 16.9 um to data SRAM B, 22 um more to data SRAM A
   * - Global route
     - No overflow after 7 extra iterations. Tightest spot (114.0, 158.5) um at 119%, 2.9% of the die over 100%
     - Overflow on 2 gcell edges, tightest spot (175.6, 133.4) um at 120%, 2.4% of the die over 100%

In F1 the data SRAMs' clock and address pins sat at their top edge on the north edge, where no registers are, and
the tag's read data ran about 100 um up to the data SRAM address. F2 puts the tag row on the north edge. The data
SRAMs' address and clock pins are then at the top of the channel, where the bank logic stands, and the tag's read
data leaves right beside data SRAM B's address pins. The bank logic fills the channel and the space over data SRAM
A beside the tag. We took F2.

Hub edge
~~~~~~~~

The derivative is laid out for a new 3:2 slot of the hub. The south edge carries all 1,523 wide pins in the hub's
order (:doc:`integration`, section "Hub edge"), spread evenly between 1.0 um from each corner and turning through
M5, M3 and M7, so that pin i stands at 1.0 + (i + 0.5) x 0.1597 um, snapped to its layer's track. The order is the
hub's and the positions are ours. The hub's ports for the 3:2 slot are placed to these positions, which the
integration notes give to chip integration, so the pin plan could change only until it was handed over.

The kit's vertical track pitches are 0.036 um on M3, 0.048 um on M5 and 0.064 um on M7. The flow keeps back 15% of
M3 and 10% of M5 and M7, which leaves 0.85 / 0.036 + 0.9 / 0.048 + 0.9 / 0.064 = 23.6 + 18.75 + 14.06 = 56.4 tracks
per um. The power straps reach the edge and take 6.2% of M5 and 11.3% of M7 (`Routing across the middle`_), so
23.6 + 18.75 x 0.938 + 14.06 x 0.887 = 53.7 tracks per um are left for the pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3:2
     - 2:1
   * - Edge for pins
     - 245.16 - 2 = 243.16 um
     - 282.852 - 2 = 280.85 um
   * - Pins per um
     - 1,523 / 243.16 = 6.26
     - 5.42
   * - Pin pitch
     - 0.160 um
     - 0.184 um
   * - Port segment (306 pins), miss and fill segment (299 pins)
     - 48.9 um, 47.7 um
     - 56.4 um, 55.1 um
   * - Vertical tracks per pin, less the straps
     - 53.7 / 6.26 = 8.6
     - 9.9

Layout R1's global route overflowed along the edge at 9.1 tracks a pin (a quarter of every layer kept back,
0.75 x 64.2 tracks per um over 1,523 / 287.98 pins per um), and the 3:2 edge has fewer. No legal outline helps,
since the widest die within the limits gives at most R1's 9.1 tracks a pin before the straps. The edge is therefore
kept routable by where the cells stand.

Each port's return registers (256 data bits, 6 tag bits, valid and error, 264 in all) stand in an exclusive fence
right over the port's own return pins, as deep as they need at 50% density in whole rows (4.59 um). The crossbar
then turns into the hub's order above the fence, and no return bit runs along the edge. Without fences (trial F2)
port 1's registers spread from 21.5 to 187.0 um against its pins at 1.0 to 49.9 um. ``make place-reports``
measures the banding. In trial F6, 89 to 91% of each port's return data drivers stand over the port's segment, on
average 0.4 to 1.3 um from their pins along the edge, and 66 to 77% of neighbouring bits keep the bit order. The
horizontal RUDY in the lowest 5 um is 4.9% on average and 15.6% at worst (trial F4: 17.0% and 30.9%).

Under the fences the 16 rows kept out (`Outline`_) leave the pins' first wires and vias clear of cell pins. With 8
rows (2.16 um, trials F4 and F5) the global routes crowded the first rows above them at the M5 straps' via stacks
between the fences, and F5 left 11 gcell edges over after repair.

The pin plan was frozen on trial F6. Its first global route left 4 gcell edges and its repair 3, each one track over
the capacity that remains once the flow keeps back a quarter of M2, all with free tracks, 11 to 15 um above the edge
at x = 108.3 um. Detailed routing left no markers. A global route with no overflow at all near the edge was not
reached in trials F4 to F7, which left 3 to 13 such edges each time at the M5 straps' via stacks between the fences,
and this stays open. The router's markers and sign-off's routing check in the release run decide the edge.

North edge
~~~~~~~~~~

The tags stand flush on the north edge, so the north pins go into the gaps between the banks, spread evenly over each
gap less 0.5 um from each SRAM and turning through M5, M3 and M7 as on the south edge. ``core_clk`` stands alone on M7
at the middle of the edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Gap
     - x (um)
     - Pitch
   * - ``scan_en``, ``scan_in``, ``scan_out`` (17)
     - Banks 0 and 1
     - 56.48 to 60.63
     - 4.15 / 17 = 0.244 um
   * - ``fab_clk``, ``fab_rst_n`` and the AHB-Lite inputs (2 + 52)
     - Banks 1 and 2, west of the middle
     - 117.07 to 122.08
     - 5.01 / 54 = 0.093 um
   * - ``core_clk``
     - Banks 1 and 2, middle
     - 122.58
     -
   * - AHB-Lite outputs and ``core_rst_n`` (34 + 1)
     - Banks 1 and 2, east of the middle
     - 123.08 to 128.07
     - 4.99 / 35 = 0.143 um
   * - ``ntc_*`` (22)
     - Banks 2 and 3
     - 184.51 to 188.66
     - 4.15 / 22 = 0.189 um

The AHB-Lite inputs are ``ahb_hsel``, ``ahb_haddr`` (12), ``ahb_htrans`` (2), ``ahb_hwrite``, ``ahb_hsize`` (3),
``ahb_hwdata`` (32) and ``ahb_hready``, and the outputs ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` (32).
The densest group, the inputs, still has 3 x 0.093 = 0.28 um between neighbours on one layer, over four M7 tracks.

Notice paths
~~~~~~~~~~~~

The command processor takes 55% of the period at the notice pins, so 45% is left inside:
0.45 x 1111.1 - 33.4 (uncertainty) - 25 (setup) - 40 (skew) = 401.6 ps, or 382 ps after the 1.05 derate on the data
path. On layout R15 a notice path into ``u_epoch.count_q`` was the worst at 1111.1 ps (+24.4 ps, run record E1).

The epoch tracker stands next to the notice pins, over data SRAM 3A and bank 3's channel, in the 43.9 um between the
tags of banks 2 and 3. The retire notice also reaches the generation table, because a publish copies the in-flight
mask less that cycle's retirements, and the placer draws the table's flops up toward the pins.

Port delays count from the mean register arrival of ``core_clk``, so a register behind a notice pin that is clocked
ahead of that mean loses the difference from its budget. After the branch balance, the clock step moves every leaf
buffer that clocks a register in the fan-out of the ``ntc_*`` pins and arrives ahead of the mean to a slower
threshold, one step a round, and reports those registers' arrivals against the mean. Before the trim (trial F3) they
arrived at 273.6 to 288.3 ps against a mean of 278.1 ps. In trial F6 the 657 registers arrive at 287.3 to 300.8 ps
against a mean of 287.3 ps, and the worst ``core_clk`` path after routing is ``ntc_done_valid`` into
``u_epoch.count_q`` at +76.2 ps.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The data band (84 um high, the core's width) holds only the data SRAMs, and the tags form their own row on the north
edge. The logic adds the 2:1 block's workload at 1111.1 ps outside its SRAMs, 98.1 - 87.1 = 11.0 mW over 26,729 um2,
or 0.41 W/mm2 (runs S9 and S11, estimates because the SRAMs' power comes from their typical view).

.. list-table::
   :header-rows: 1

   * - Area
     - Macro power
     - Density
   * - Data band, full width
     - 8 x 6 mW over 244.08 x 84 um
     - 2.34 W/mm2 (2:1 block: 2.37 W/mm2)
   * - Data band with the logic
     - 2.34 + 0.41 W/mm2
     - About 2.8 W/mm2 (2:1 block: 2.37 + 0.41, also about 2.8 W/mm2)
   * - Tag row, full width
     - 4 x 2 mW over 244.08 x 21.6 um
     - 1.52 W/mm2
   * - Data band and tag row in the 2:1 block's workload
     - 8 x 8.6 mW and 4 x 4.5 mW
     - 3.4 and 3.4 W/mm2 (2:1 block's single band: 86.8 mW over 281.77 x 84 um, 3.7 W/mm2)

The grid is the one of ``dsc``. M1 and M2 follow the rows. M5 has 0.12 um straps on a 5.4 um pitch over the whole
block. M6 has 0.288 um straps on 5.4 um over the strip, 10.8 um over the data SRAMs (where the crossbar runs on it)
and 5.4 um again over the tag row. M7 has 0.544 um posts on 10.8 um. M8 takes 1.6 um straps on 10.8 um below the
data band and 2.0 um straps on 6.48 um over it and the tag row. M9 has 2.0 um straps on 10.8 um. The bumps keep
their 50 um pitch per rail and are fed over their 16 um pads, 15 for VDD (x = 25 to 225 um, y = 25, 75 and 125 um)
and 12 for VSS (x = 50 to 200 um, y = 50, 100 and 150 um). The VDD pads end 7.4 um below the tag row, and the VSS
pads at y = 150 um lie within it. Beside each tag the nearest pads stand as follows:

.. list-table::
   :header-rows: 1

   * - Tag SRAM
     - x (um)
     - Nearest VDD pad
     - Nearest VSS pad
   * - Bank 0
     - 39.26 to 55.98
     - 6.3 um west and 7.4 um below
     - Over the tag (42 to 58 um)
   * - Bank 1
     - 99.85 to 116.57
     - 0.4 um east and 7.4 um below
     - Over the tag (92 to 108 um)
   * - Bank 2
     - 167.29 to 184.01
     - 7.4 um below (167 to 183 um)
     - 8.0 um east
   * - Bank 3
     - 227.88 to 244.60
     - 7.4 um below (217 to 233 um)
     - 19.9 um west, none to the east

Bank 3's tag is thus the farthest from a VSS pad, with pads on one side only. Sign-off measured trial F3's layout,
whose grid and bumps the scripts still have, at 1.90% on VDD and 1.84% on VSS, both worst at bank 3's tag (x = 236.2,
y = 151 um), inside the 3% limit. Sign-off's power and IR drop take one basis, which decides pass or fail: the
workload's activity with each SRAM's Liberty power, plus the limit's 6 mW for every 256x128 SRAM and 2 mW for every
128x64 SRAM. The SRAMs have only a typical view, so these figures are estimates.

Clocks
~~~~~~

``core_clk`` enters on M7 at the middle of the north edge (x = 122.58 um), in the bridge gap. One register tree
serves every register, and the twelve SRAMs hang on it as on ``dsc``, each through a BUFx12f at its clock pin. The
farthest register stands about 281 um from the root on both outlines (122.0 + 159.3 um here, 140.9 + 139.9 um on the
2:1 block). Whole branches move between SL, L and R until every branch lies within 5 ps of the middle of the
register spread, as on ``dsc``.

Each SRAM's BUFx12f is fed by a second buffer hung beside a free tree buffer, and the aim is the arrival at the SRAM
clock pin, 5 ps before the latest register. A first feed beside the nearest free buffer gives the delay from a
feed's input to the SRAM pin, the BUFx12f and its wire included. That delay is added to each candidate's input
arrival, the 12 candidates that come closest to the aim are tried, and the one whose arrival at the SRAM pin misses
the aim least is kept. Only free buffers within 40 um of the SRAM's clock pin are candidates. In trial F2 they could
stand anywhere in the block, and the long feed wires left bank 0's data SRAM B 18.9 ps after the latest register
(skew 40.8 ps).

.. list-table::
   :header-rows: 1

   * - At SS, clock step, placement parasitics
     - Trial F3
     - Trial F6
   * - Registers
     - 270.3 to 288.7 ps (mean 278.1)
     - 280.5 to 303.3 ps (mean 286.8)
   * - SRAM clock pins
     - 275.4 to 286.3 ps
     - 289.7 to 296.3 ps
   * - Skew
     - 18.4 ps
     - 22.9 ps

The limits are 40 ps of skew and 350 ps of insertion delay at SS for each clock, over its registers and SRAM clock
pins. ``make flat-timing`` measures both on the final netlist and its parasitics, and its figures from the release
run S13 replace those of trial F6 (skew 22.9 ps, insertion up to 303.3 ps).

``fab_clk`` has its own small tree at the fabric half of the register bridge. The 12 um bridge gap leaves 8 um
between the halos, less than a row needs, so the bridge sits above the data band around bank 1's tag. In shift mode
the tester clocks both pins in phase, so a chain of buffers at ``fab_clk``'s root delays its mean arrival until it
is no earlier than ``core_clk``'s at either corner, with no tolerance. The buffer that drives the tree is then
swapped for the faster cell that leaves the least overshoot, if one does. The chain has no bypass and stays in the
functional mode too, where ``fab_clk`` is asynchronous to ``core_clk``. The fast corner binds. In trial F6 the chain
took 14 buffers, and the means were 173.3 ps against 170.1 ps at FF and 309.4 ps against 287.3 ps at SS.
``make flat-timing`` reports ``fab_clk``'s insertion delay against the 350 ps limit.

Scan
~~~~

Every flop is scanned into eight chains, balanced to within 1%, stitched by location after global placement and
re-ordered by the clock tree's leaf buffers once the tree is built. The fabric-domain flops sit at the head of one
chain, followed by a lockup latch, and no chain ends on a synchronizer's first stage. Trial F6 has chains of 1,158
and 1,159 flops with the ``fab_clk`` flops at the head of chain 3, and the re-ordering cut the hops between leaves
from 5,067 to 885.

Routing across the middle
~~~~~~~~~~~~~~~~~~~~~~~~~

The wires between the banks and the rest of the block pass the data band in two ways. Down and up, each bank's
connections leave its channel or cross its SRAMs. Across, the crossbar and the fill bus run from one half of the
block to the other, over the data SRAMs on M6 or through the strip. The connections per bank are those of
``dsc_bank``:

.. list-table::
   :header-rows: 1

   * - Into each bank
     - Bits
     - Out of each bank
     - Bits
   * - Bank operation
     - 42
     - Result data (crossbar)
     - 256
   * - Fill data and fill answer
     - 256 + 32
     - Result valid, error and tag
     - 4 + 4 + 24
   * - Victim state, install and scrub inputs
     - 34
     - Miss
     - 41
   * -
     -
     - Verdict and way regions
     - 6 + 10
   * - In all
     - 364
     - In all
     - 345

Tracks are counted after the layer adjustments, and each power strap (a VDD and a VSS strap in every pitch) is
counted as its width plus one track pitch. That takes 6.2% of M5, 11.3% of M7, 6.5% of M6 over the data SRAMs and
13.0% of M6 over the strip. Over the SRAMs the signal layers are M5 to M7, because the SRAMs block M1 to M4. Halos
and removed rows don't block routing, so the strip counts with its whole 53.7 um.

.. list-table::
   :header-rows: 1

   * - Cut
     - Wires
     - Tracks
     - Use
   * - Down a 22 um channel (M3, M5, M7)
     - 709 for its bank
     - 519 + 387 + 275 = 1,181
     - 60%
   * - Across the block beside the middle (M6 over a data SRAM, M4 and M6 in the strip)
     - 1,024 + 128 (crossbar), 288 (fill), 2 x (42 + 41 + 34 + 16) (the far banks) = 1,706
     - 1,104 + 1,007 + 657 = 2,768
     - 62%

The cut across the middle has about the room it has on the 2:1 block (2,835 tracks counted the same way). The 3:2
outline moves the load into the channels, which carry each bank's traffic between the strip and the bank logic
along the data SRAMs, and to the top of the data band, where the bank logic meets the tags. Trial F6's tightest
spot after global route lies there, at (104.9, 141.4) um over the foot of bank 1's tag, at 117%, with 1.8% of the
die over 100%.

Budgets at 1111.1 ps
~~~~~~~~~~~~~~~~~~~~

The path budgets of `Budgets at the slow corner`_ follow from the period, the uncertainty, the capturing element's
setup, the skew and the derates, so its 900 MHz column holds for the derivative. The crossbar ends at a register,
whose setup is 25 ps, so its budget is (1111.1 - 33.4 - 25 - 40) / 1.05 = 964 ps. The budgets divide only the data
part by 1.05. The constraints and sign-off derate the clock paths by 5% as well, which takes about 14 ps more from a
port budget (0.05 x about 280 ps of insertion) and up to about 18 ps from a register-to-register path, from the part
of its launch and capture branches below their common point. The layout's timing includes this. Budgets that start
or end at an SRAM rest on its typical view with the 10% derate and are estimates, as are the trial slacks of such
paths.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Path
     - Budget
     - In the 3:2 outline
   * - Tag compare, way select and wire to the data SRAM address
     - 707 ps (estimate)
     - Tag read data 5.8 to 16.9 um from data SRAM B's address pins and 22 um more to data SRAM A's, about as on the
       2:1 block
   * - Lookup pin to first register, return register to pin (40% outside)
     - 603 ps (541 ps after 25 ps setup and 40 ps skew)
     - Pins 0.160 um apart and segments 48.9 um wide, against 0.184 and 56.4 um. The return registers stand in fences
       over their own segments (`Hub edge`_)
   * - Miss and fill pins (45% outside)
     - 550 ps (488 ps)
     - The miss and fill segment lies at the middle of the edge as before, with the fill queue under it
   * - Notice pins (55% outside)
     - 444 ps (382 ps)
     - The pins stand 162 um from the hub edge instead of 140.4 um, and the epoch tracker stands by them
       (`Notice paths`_)
   * - Crossbar, bank output register to return register
     - 964 ps
     - Up to about 295 um, against 340 um. Bank 0's data SRAM A (read data at x = 17.3 um, up to y = 90.9 um) to
       port 2's bit 127 (x = 223.6 um) just above the rows kept out is 206.4 + 88.2 = 294.6 um
   * - Fill check slot, tag SRAM output to the generation table and the registers beside the fill engine
     - 736 ps (estimate)
     - The tags stand 21.6 um further north than on the 2:1 block (their bottom at 140.4 against 118.8 um), in an
       outline 37.7 um narrower
   * - Fill write slot, those registers to the bank and the tag write
     - 936 ps (estimate)
     - The tag write runs 21.6 um further north, to the tag row

The worst setup path of every trial is not a ``core_clk`` path. It is the ``scan_en`` max-delay group (path group
"path delay") into the SE pins of the AHB-Lite slave's registers, at +13.1 ps after global route in trial F1, +34.1
ps in F2 and +71.8 ps after routing in F6 (into ``u_ahb_slave.addr_q[2]``). The paths to watch after it are the
notice paths into the epoch counters and the generation table (F2: ``ntc_done_draw[0]`` to the table's command-ready
register, +37.7 ps after global route; F6: +76.2 ps after routing, above) and the paths into the tag row (F2: a
port's slot state to bank 2's tag at +42.0 ps and the scrubber to bank 1's tag at +51.6 ps, estimates). Setup at FF
had +240.5 ps after routing in trial F6. The SLVT share was 11.4% of cells, against the 35% cap.

Hold binds at FF, with its 8 ps of uncertainty, the SRAMs' 10% derate on their typical view and the 10 ps margin that
hold repair aims at. The global routes make the tree slower at FF, and not evenly, so some ends fall just under the
margin there. Hold repair at global route gives delay cells only to those ends (``GRT_HOLD_MISSED_ONLY``), because
padding every end also padded ends that met the margin: trial F4 took 1,677 hold cells at global route and trial F6
took 138. F6 ended routing at +8.7 ps of hold at FF in both modes. A 15 ps margin (trial F7) left less hold after
routing (+7.0 ps, and +1.2 ps in shift), so the margin stays at 10 ps. No ECO follows this layout, so hold buffers
may take a path's setup slack down to 20 ps instead of the 2:1 block's 40 ps. TT is the corner of the workload's power
and of the IR drop.

Metal-only revision of the derivative
-------------------------------------

A block that has gone to masks can still take a small functional change in new metal and via masks alone, as long
as its base layers already hold unused cells that the change can wire into the logic. We keep such a pool of spare
cells in the derivative's base, and show once that a change through it closes. The derivative ``dsc_3x2`` is
therefore laid out again with the pool before it goes to masks, and that base is signed off again under the same
name. It supersedes trial F6, which release 1.4 handed off without spares and which stays buildable from release
1.4's commit. The first metal-only revision is made on a copy of the new base's routed database and signed off as
the level ``dsc_3x2_metal_eco`` (configuration ``signoff/dsc_3x2_metal_eco.toml``, with the same locked limits as
``dsc_3x2``). Its masks fit only the new base. The 2:1 databases stay as released and carry no spares, so a
functional change there needs an all-layer ECO.

Spare pool
~~~~~~~~~~

The derivative's placeable area is its rows: the south strip, the four bank channels, the space over each data
SRAM A and the bridge gap, 21,339 um2 in all. The clusters stand on a grid laid over it zone by zone, so that every
row site lies within 20 um (Manhattan) of a cluster's centre, as on a square grid of 20 um: 32 clusters in two rows
of 16 over the strip, a column of five in each bank channel, and 11 over the data SRAMs A and the gaps beside the
tags, 63 in all. Each cluster holds one cell of every type that a late fix most often needs, and a tie cell for
their inputs:

.. list-table::
   :header-rows: 1

   * - Type
     - Cell (LVT)
   * - Inverter, buffer
     - ``INVx2``, ``BUFx4f``
   * - Two-input gates
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``
   * - Complex gates
     - ``AOI22x1``, ``OAI22x1``
   * - Four-input gates, for wide ORs and decodes
     - ``NOR4xp75``, ``NAND4xp75``
   * - Tie cell
     - ``TIELOx1``

That is 756 cells, 1.6% of the block's cells and 90.9 um2 (0.2% of the core). A cluster is 2.86 um wide in two rows.
The cells are LVT because the revision can't resize them and its new wires are long. ``flow/lib/spares.tcl``
finds the rows, the SRAM halos, the return fences and the taps by query, places the clusters and fixes them before
global placement, so that the logic places around them. Every gate input is on its cluster's tie net
(``spare_cNN_tie``) and every output is open, so the pool draws only leakage. The cells are named ``spare_cNN_TYPE``
so that the revision finds them by query, and they are marked dont_touch, so that no repair sizes, buffers, moves or
removes them. No cluster stands in the rows kept out under the hub's pins, in a fence or on a tap, and the pool
holds no flip-flops, none in a scan chain. The floorplan check holds all of this, and its failing twin moves one spare
into the kept-out rows.

The pool was judged against F6 at placement and global route (run records F8 and F9). With the clusters in one row
(F8) port 1's input registers moved up and hold at FF fell to +1.0 ps after routing, and with two-row clusters (F9,
taken) the routed layout keeps +50.0 ps of setup at SS and +6.8 ps of hold at FF in the flow's own timing, against
F6's +71.8 and +8.7 ps. Utilization is 50.9% routed with the pool and 50.7% without it.

Functional change
~~~~~~~~~~~~~~~~~

The revision changes two things that software sees, both combinational, in the read data of the register file:

- ``ID`` reads 0x0D5C0101. The low byte is the metal revision, 0 for the base layers. Trial F6 and the new base
  both read 0x0D5C0100, so the register can't tell them apart.
- ``STATUS[2]`` is ``idle``, defined in :doc:`interface` (section Idle). It means that the cache has drained once
  its inputs have stopped, and the integration notes give the stop order before a core reset or a clock stop.

In the RTL, each port, bank, the fill queue and the generation table's command register report a ``busy`` flag
made of the valid and state bits that they already hold, and the top ANDs their inverses with the initialization
flag, an empty miss buffer and a full credit count into ``idle``. It reads the port's input queue, stage register
and outstanding queue (nine bits a port), each bank's error and answer slots, result and output valids (ten bits a
bank), the four return valids, the miss buffer's entry count, the credit count, the fill queue's two slot valids,
the command register's full flag and the initialization flag. A lookup that hits
leaves its outstanding slot with its verdict, while its descriptor is still in the bank's result and output
registers, so those count as well. A lookup in the bank's first stage is always still in an outstanding slot and is
not read twice. ``idle`` feeds bit 2 of the register read mux in front of ``rdata_q``, and the ID value feeds bit 0.
Both bits already exist, because other words use them, so the change needs no new register, port or clock.

The change is one patch, ``eco/dsc_3x2_metal_eco.patch``, on the RTL, the testbench and the reference model, which
make applies to a copy in the revision's build folder with a design file that names the copy (``make metal-patch``).
``rtl/`` and ``tb/`` stay as locked.

Metal-only rules
~~~~~~~~~~~~~~~~

The sign-off's frozen check holds the revision to the base. It keeps ``base_layers`` (every cell, fill included,
with its master and place), ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, and its ``layers``
list names the layers whose wires and vias stay as they are. The revision's new masks are the metal and via layers
that the list leaves out. New logic comes only from spare cells, so cells can't be resized and the new paths must
meet 1111.1 ps with the spares' own sizes. Hold must close with no new delay cells. A tie net that a used spare
input leaves keeps its other loads.

A change needs an all-layer ECO when it needs new state (the pool holds no flip-flops, since wiring one in would
add a sink to the frozen clock tree and a register outside the scan chains), a new clock or port, more gates of one
type near a spot than the clusters there hold, or a faster or stronger cell than the pool's on a path without slack.

Making the revision
~~~~~~~~~~~~~~~~~~~

The revision is a scripted stage on a copy of the base's routed database (``make metal-eco``, scripts in
``flow/metal_eco``). Its new logic is written once more as a small module over the frozen netlist, the patch cone
(``eco/dsc_3x2_metal_eco_cone.v``, with the registers that its ports take in ``eco/dsc_3x2_metal_eco_cone.map``).
The register file's read data bit is the frozen value ORed with the new term, since the frozen value is 0 wherever
the term is 1: bit 0 takes ``busy_q`` and ``word_q`` = 0 (``ID``), and bit 2 takes ``busy_q``, ``word_q`` = 2
(``STATUS``) and ``idle``. The old next-state nets of the two bits stay as they are and become inputs of the cone.
``idle`` reads the 99 busy bits of the ports, banks, return registers, miss buffer entries, fill queue and command
register, the initialization flag and the five credit bits, 105 registers in all, each by its QN output, since
every scan flop has QN only.

Synthesis maps the cone onto the pool's eleven gate types alone, with each port placed at its register, so that
neighbouring registers meet first. Each gate is then bound to the nearest free spare of its type, from the sources
toward the two registers. The stage rewires the copy by query: a used spare's inputs leave its tie net, which keeps
its other loads, and the two registers' D pins move to the cone's outputs. No cell is moved, resized, added or
removed. The changed nets are routed on M2 to M5 in a scratch session in which every other net is held as special
wiring, so that the router can't move its neighbours, and their wiring is spliced into the patched DEF. The router's
rule check and a wiring check then run on the revision's database, and the stage's own reports list the spares
used, the changed nets and the shapes of each layer against the base, with failing twins for the layer, wiring and
timing checks.

Proofs
~~~~~~

The patched RTL is proved to differ from the frozen RTL only in the next state of ``u_regs.rdata_q`` bits 0 and 2
(``make metal-patch-proof``). Both sides are synthesized with every register kept, the two bits' D inputs are cut to
new free inputs on both sides, and the equivalence check, with the registers paired by name, must then find the two
designs equal, the next state of every other register bit and every output included. Its failing twin, ``make test-metal-patch-proof``, runs the same proof on a copy of the patch that
also changes bit 1 of ``ID`` and must find a difference. The revision's final netlist is proved equal to the patched
RTL by the sign-off's equivalence checks (``equiv`` against the patched copy's synthesis, ``rtl`` against its RTL). The
1 GHz bin's proofs that its patch keeps the frozen function don't apply to this revision.

Budget
~~~~~~

The sources of ``idle`` lie over the whole south strip and the bank row, up to about 250 um from the register file.
A register-to-register path at 1111.1 ps has (1111.1 - 33.4 - 25 - 40) / 1.05 = 964 ps, which about four levels of
small spare gates with 20 um hops and a 250 um run fit easily. In run E6 (release run S14) the worst new path, from ``word_q[1]`` to ``rdata_q[2]``, has +51.1 ps at SS, and
the new paths hold with +56.5 ps at FF, in the flow's extracted timing.

Derivative with 256-bit data SRAMs
----------------------------------

The hub slot of the 2:1 block can also take a cache built from wider SRAMs. The level ``dsc_w256`` holds each bank's
descriptors in one ``fakeram7_256x256`` of 33.25 by 84 um in place of the two ``fakeram_256x128`` of 16.72 by 84 um.
The block then has eight macros instead of twelve: four data SRAMs and the four tag SRAMs (``fakeram7_128x64``) of
``dsc``. It drops into the released outline and pins. The die of 282.852 by 140.400 um, the core, every pin and the
pin order are those of layout R15, and the function, the pipeline and its latency, the throughput, the clocks, the
modes, the port budgets and the eight scan chains are those of ``dsc``. The base layers carry a spare pool of the
3:2 derivative's type and rules. Like the 3:2 derivative it is closed at 900 MHz from its first run without ECO, with
``core_clk`` at 1111.1 ps (33.4 ps of setup uncertainty and 8 ps for hold) and ``fab_clk`` at 2500 ps. The layout
scripts are in ``flow/dsc_w256`` and use ``flow/lib``, and the released databases and their builds stay as they are.
The derivative's limits are:

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - Die
     - 282.85 to 282.86 um wide and 140.39 to 140.41 um high, 39,700 to 39,725 um2
   * - Pins
     - Each pin at its place on layout R15, with the same name, layer and shape
   * - Utilization (cells, taps and SRAMs over the core)
     - 52%, within 2 points either way
   * - Static IR drop
     - 3% per rail, with 12 mW per 256x256 SRAM and 2 mW per 128x64 SRAM
   * - Layers
     - Signals on M2 to M7, power grid up to M9
   * - Clock tree at SS
     - Skew at most 40 ps, insertion delay at most 350 ps
   * - SLVT
     - At most 35% of cells
   * - Port arcs (release 1.7)
     - Each port's setup and hold, and earliest and latest clock to output, in the SS and FF models and in flat
       timing, no more than 20 ps worse than R15's (`Port arcs`_)

What changes
~~~~~~~~~~~~

The RTL and test change is one patch, ``variants/dsc_w256.patch``, which make applies to a copy in the level's build
folder with a design file that names the copy (``make w256-patch``). ``rtl/`` and ``tb/`` stay as locked.
``dsc_sram_data`` becomes a 256-bit wrapper of one ``fakeram7_256x256`` (``u_bank<b>.u_data.u_macro``), and
``dsc_bank`` instantiates it once with the enable, write enable and address that the pair shared. The SRAM holds the
whole descriptor at address {set, way}, and in cycle 4 of the pipeline it is read in place of data SRAMs A and B. The
patch adds a model of the macro, written from its pin list, and sets ``ID`` to 0x0D5C0200 in the RTL and in the
reference model. The middle byte of ``ID`` names the base design (1 for the frozen RTL, 2 for this one) and the low
byte is the metal revision (:doc:`interface`, section "Registers"). ``make w256-patch-proof`` proves the patched RTL
against the frozen RTL with each bank's data array cut to one 256-bit box on both sides and the frozen ID constant
put back, so that nothing else may differ. Its twin swaps two fill data bits on their way into the SRAM and must
fail.

The kit's Liberty views of the two data SRAMs differ only in width. The 256x256 has the 256x128's clock to output
(218 ps), setup and hold (50 ps), pin capacitances and energy per transition, and the SRAM terms of the budgets stay
as they are.

Outline and pins
~~~~~~~~~~~~~~~~

The die and core are those of R15 (`Floorplan`_), 282.852 by 140.400 um with the core 0.54 um inside the die on the
south, west and east sides. The data SRAMs stand flush with the north edge from y = 56.4 um as on R15. That is a
multiple of the 0.048 um M4 pitch, which keeps their pins on tracks.

The released pin rule can't be run again, because it places the north pins between the data SRAMs' edges, and these
move. The pin script instead places each pin from a table of the pins of R15 (``flow/dsc_w256/r15_pins.tsv``, with
name, layer and shape, written from R15's DEF by ``flow/lib/def_pins.py``). ``make pin-check`` compares every pin of
the final DEF with those of R15's final DEF, which ``make signoff`` rebuilds beside it, and fails on any difference.
Its twin ``make test-pin-check`` moves ``core_clk`` two tracks and must fail on that pin alone. Both run in ``make
signoff``. The hub edge is thus that of R15, 1,523 pins 0.184 um apart in the hub's
order, and as on R15 no rows are kept out under them. The north pins stand in the three gaps between the banks of
R15, each 0.5 um in from the data SRAMs' edges there:

.. list-table::
   :header-rows: 1

   * - Pins
     - Gap on R15
     - x (um)
   * - ``scan_en``, ``scan_in``, ``scan_out`` (17)
     - Banks 0 and 1
     - 64.47 to 67.49
   * - ``fab_clk``, ``fab_rst_n``, AHB-Lite, ``core_clk`` and ``core_rst_n`` (90)
     - Banks 1 and 2
     - 131.92 to 150.92
   * - ``ntc_*`` (22)
     - Banks 2 and 3
     - 215.35 to 218.36

The pins turn through M5, M3 and M7, which puts about a third of them on M3, and the macros block M1 to M4. No macro
may therefore stand under these spans.

Bank row
~~~~~~~~

The bank row sets the width here as on ``dsc``. The core is 282.852 - 2 x 0.54 = 281.772 um wide, and the bridge gap
and the two side gaps keep the minimum widths they have on ``dsc`` (20 um for the register bridge, twice the 2 um halo
for each side gap).

.. list-table::
   :header-rows: 1

   * - Figure
     - 256x256
     - 2:1 block
   * - Data SRAMs
     - 4 x 33.25 = 133.0 um
     - 8 x 16.72 = 133.76 um
   * - Bridge gap and side gaps
     - 20 + 2 x 4 = 28 um
     - 28 um
   * - Left for channels
     - 281.772 - 133.0 - 28 = 120.77 um
     - 120.01 um, four channels of 30 um
   * - SRAM area
     - 4 x 33.25 x 84 + 4 x 16.72 x 21.6 = 12,616.6 um2
     - 12,680.4 um2
   * - Utilization with layout R7's areas
     - (7,541.9 + 12,616.6) / 39,408.6 + 0.32% = 51.5%
     - 51.6%

The wider SRAMs leave 0.76 um more for channels and take 64 um2 less of the core.

Data SRAM pin edge
~~~~~~~~~~~~~~~~~~

Both data SRAMs bring all their signal pins out as horizontal M4 stubs on one 84 um edge, in the same order, but a
256x256 puts twice as many pins on it. Heights are from the SRAM's bottom edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - 256x256
     - 256x128
   * - ``rd_out``
     - 256 from 0.048 to 36.792 um, 0.144 um apart
     - 128 from 0.048 to 36.648 um, 0.288 um apart
   * - ``wd_in``
     - 256 from 39.744 to 76.488 um, 0.144 um apart
     - 128 from 39.216 to 75.816 um, 0.288 um apart
   * - ``addr_in``, ``we_in``, ``ce_in``, ``clk``
     - 8 + 3 in the top 4.56 um (from 79.44 um)
     - 8 + 3 in the top 5.62 um (from 78.384 um)
   * - Signal pins
     - 523
     - 267

The kit's M4 tracks run east to west on a 0.048 um pitch (tech LEF and track grid). A 256x256 thus has a data pin on
every third M4 track over 76 um of its edge, and a 256x128 on every sixth. The 256 read data bits leave in the lowest
37 um, about seven wires per um against 20.8 M4 tracks per um.

Arrangements
~~~~~~~~~~~~

With its pins on one edge, a data SRAM can face a channel of its own or share one with a mirrored neighbour. Both
fit the row.

- A: one channel per bank. The banks keep the spans of R15, 2 x 16.72 + 30 = 63.44 um, which makes each channel
  63.44 - 33.25 = 30.19 um wide and leaves the gaps between the banks, with the north pins in them, where they are.
  Each data SRAM faces its channel, and its tag stands at the top of the channel beside the SRAM's address pins,
  6.7 um from the SRAM's pin edge. Banks 0 and 1 have the SRAM west of the channel (FN, pins east), and banks 2
  and 3 are mirrored (N, pins west), so the channels of banks 1 and 2 flank the bridge gap.
- B: two channels of 120.77 / 2 = 60.39 um, each shared by two mirrored banks (0 and 1, 2 and 3), with both tags at
  its top and the side gaps at the ends of the row. The bridge gap then stands about where it stands on R15, and the
  scan and notice pins fall at the middle of the shared channels (37.79 to 98.17 um and 184.67 to 245.05 um). The
  two tags of a channel must stand far enough apart to leave those pins clear.

The tag has 64 read data, 64 write data and 7 address pins, with write enable, enable and clock, 138 in all. The SRAM
pins that reach each channel are:

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - 2:1 block
   * - Data SRAM pins
     - 256 + 256 + 8 + 3 = 523, from one edge
     - 2 x 523 = 1,046, from both edges
     - 2 x 267 = 534, from both edges
   * - Tag pins
     - 64 + 64 + 7 + 3 = 138
     - 2 x 138 = 276
     - 138
   * - In all
     - 661
     - 1,322
     - 672
   * - Per um of channel width
     - 21.9
     - 21.9
     - 22.4

Per um of width the channels of A and B carry the same load, a little less than those of the 2:1 block. In A each
channel takes its pins from one edge at twice the density, and the bank logic works beside one SRAM. In B the two
pin edges of a channel are 60 um apart, and its top holds two tags with both data SRAMs' address and clock pins.
The arrangement is chosen by trial global route, see the run record.

We took A. At global route with the same settings (trials W6 and W5) A had no gcell edge over the adjusted
capacity and 2.3% of the die over the detailed router's reach, and B had 2 edges and 3.4%. B kept 14 ps more setup
at SS there (+44.5 against +30.1 ps), which A no longer needs once routed (+53.2 ps). In B the tags stand at R15's
distance from their data SRAMs (6.64 um), so that the middle 13.7 um of each channel stays free under R15's scan and
notice pins. A first trial of B with both tags at the channel's middle covered 8 scan pins and 11 notice pins.

Tag compare and bank output
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hit verdict drives three pins of the one data SRAM in the same cycle: the way bit of the address
(``addr_in[0]``), the enable and the write enable. The set bits come from the register that holds the bank's
operation. On the 2:1 block the same three signals drive six pins on two SRAMs, one of them across the channel about
23 um from the tag's pin edge. The worst same-cycle path, tag compare and way select to the data SRAM address
(707 ps at 900 MHz, an estimate on the SRAMs' typical view), loses the second SRAM's load and wire and gains a
little. In arrangement A the tag's read data lies 7.9 to 21.1 um below those three pins and 6.7 um across from them.

The read data of a bank leaves one edge in about 37 um, at seven wires per um. Each bank's output register
(``res_data``, 256 flops) therefore stands in an exclusive fence banded along that edge, from the SRAM's halo into
the channel and from the SRAM's bottom 37 um up, as deep as its flops need at 50% density. On the 2:1 block the same
256 bits left two facing edges at half that density each. The band stands at the foot of the data band, next to the
south strip, where the crossbar starts.

On the chosen layout each band is 5.08 um wide and 37 um deep, so the 256 registers fill it to about half.


Power and IR drop
~~~~~~~~~~~~~~~~~

A 256x256 is counted at 12 mW, twice a 256x128 for twice the bits, which is the same energy per bit. The tags keep
their 2 mW. The macros then total 4 x 12 + 4 x 2 = 56 mW, as on the 2:1 block (8 x 6 + 4 x 2), and the macro band's
density is unchanged.

.. list-table::
   :header-rows: 1

   * - Area
     - Macro power
     - Density
   * - One 256x256
     - 12 mW over 33.25 x 84 um
     - 4.30 W/mm2
   * - One 256x128 (2:1 block)
     - 6 mW over 16.72 x 84 um
     - 4.27 W/mm2
   * - One tag SRAM
     - 2 mW over 16.72 x 21.6 um
     - 5.54 W/mm2
   * - Macro band, full width
     - 56 mW over 281.772 x 84 um
     - 2.37 W/mm2, as on the 2:1 block

The grid is that of ``dsc`` (`Power grid`_), laid from the macros' edges by query, and its M5, M6 and M8 strap plan
is fitted again to the new edges. The data band (y = 56.4 to 140.4 um) and the tag row (from y = 118.8 um) keep the
heights of R15. M6 is therefore dense over the strip and the tag row and half as dense over the data SRAMs, and M8
takes its 2 um straps on 6.48 um over the band, as on R15. The M5 straps on their 5.4 um pitch cross the M4 supply
rails of a 256x256 about six times over its 33.25 um width, where a 256x128 had three. The die is that of R15, and
with it the bump sites, and the committed feed points are those of ``dsc``. The IR drop must stay within 3% on each
rail, on the sign-off's basis of the workload's activity with each SRAM's Liberty power plus the limit's 12 mW per
256x256 and 2 mW per 128x64. The SRAMs have only a typical view, so the IR figures are estimates.

The sign-off run S15 gives the IR drop of each rail on the chosen layout (see the run record).


Clock tree
~~~~~~~~~~

The tree serves eight SRAM clock pins instead of twelve. Each stands at the top of its macro's pin edge, 0.26 um
below the top of a 256x256 and 0.22 um below that of a tag (0.41 um on a 256x128), and the SRAM ends of the tree lie
along the north edge as on R15. Each SRAM is clocked through a BUFx12f at its clock pin, fed beside a free tree
buffer and aimed 5 ps before the latest register, and the registers behind the notice pins are held no earlier than
the registers' mean arrival, as on the 3:2 derivative. The feed search reaches farther than the 40 um of the 3:2
derivative (``CLOCK_SRAM_RADIUS`` in the level's settings), because the clock pins of the outer data SRAMs stand
toward the north corners, away from the tree buffers. The limits are those of ``dsc``. At SS the spread
of arrivals over each clock's registers and SRAM clock pins is at most 40 ps and the insertion delay at most 350 ps,
measured by ``make flat-timing`` on the final netlist and its parasitics.

Within 80 um the tree step found no feed of the registers' arrival for the data SRAMs of banks 0 and 3, which
came 30 ps late and 36 ps early, and flat timing read 41.9 ps of spread (trial W3). The search reaches 120 um with
24 candidates on this level. On the chosen layout (W6) flat timing gives 24.6 ps of spread at SS, with core_clk
arriving between 257.1 and 281.7 ps and fab_clk between 280.2 and 281.4 ps.


Budgets at 900 MHz
~~~~~~~~~~~~~~~~~~

The budgets of `Budgets at the slow corner`_ follow from the period, the uncertainty, the capturing element's setup,
the skew and the derates. The 256x256 has the timing of the 256x128, and the 900 MHz column of those budgets holds
for this derivative. The crossbar ends at a register and has 964 ps (`Budgets at 1111.1 ps`_). The port paths meet
the pins of R15 and a south strip of its depth. The tag compare path gains a little (above), and the fill write slot
writes one SRAM edge instead of two.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

Each flop is scanned into eight chains as on ``dsc``, balanced to within 1%, stitched by location after global
placement and re-ordered by the clock tree's leaf buffers, with the ``fab_clk`` flops at the head of one chain
followed by a lockup latch. That chain is chain 4, as on R16 (``SCAN_FAB_CHAIN``), so that each ``scan_in`` pin
feeds a head flop of the same clock on both layouts. The spare pool is that of the 3:2 derivative (`Spare pool`_): clusters of the same
twelve LVT cells on a grid that keeps each row site within 20 um (Manhattan) of a cluster's centre, fixed before
global placement and dont_touch, with the gate inputs on the cluster's tie net, the outputs open and no flip-flop.
``flow/lib/spares.tcl`` places them on the rows of this floorplan. Where a cluster pushed off its aim would leave a
row site beyond the reach, the script lays the grid again with the reach lowered by the miss, up to six times. The
floorplan check holds the pool as on the 3:2 derivative, with the number of clusters that this floorplan gives.

On this floorplan the first grid left a row site 20.25 um from a cluster, and the second took 71 clusters (852
cells) within 19.44 um. The pool adds 0.3 points of utilization (51.1% with it, 50.8% without, on W6).


Port arcs
~~~~~~~~~

A drop-in keeps R15's timing at the hub as well as its pins. Every port arc is compared with R15's: setup and hold
of each input, and the earliest and latest clock to output of each output, from the SS and FF models and from flat
timing of the same netlist and SPEF, and none may be worse by more than 20 ps. Worse means later for setup, hold and
the latest clock to output, and earlier for the earliest clock to output, which the hub's hold rests on. The arc
table (``make arc-table LEVEL=dsc_w256``) makes the comparison.

The first layout W6 kept every pin but left the port registers where placement put them, and 1,212 ports missed.
Layout W7 replaces it (run record "A1 to A12: the 256-bit derivative's port arcs against R15's"):

- Port bands. The registers that each hub interface's inputs reach, and that drive its outputs through logic alone,
  stand in a fence at the interface's pins, as the 3:2 derivative's return registers do along its south edge:
  return, lookup skid, miss and fill on the south edge, and the notice registers with the draw slots' consumer
  counts that the retire notice reaches, under bank 3's tag SRAM below the notice pins. ``flow/dsc_w256/port_bands.tcl``
  names them and the floorplan check holds them at their pins. The registers behind the notice pins are not clocked
  late as on the 3:2 derivative.
- Output drivers. Every output pin is driven by a kept x4 buffer or inverter, and hold padding uses ``HB1xp67``
  alone, whose rise and fall differ by 7% where the larger delay cells' differ by a third.
- Targets and a port-arc ECO. R15's arcs, within the 20 ps less 6 ps, become port delays per corner
  (``constraints/dsc_w256_arcs_slow.sdc`` and ``_fast.sdc``, generated from R15's views by ``make w256-arc-sdc``). After
  detailed routing, up to three rounds of repair on extracted wires pad the ports that leave too early and size
  those that leave too late, in place (``flow/lib/step_arc_eco.tcl``). On estimated wires the padding overshot,
  since the extracted clock reached the port registers about 28 ps earlier at SS than estimated.

Two properties of R15 bound what a layout can reach. Where R15's registers stood far from their pins, its outputs
leave late (310 return outputs 500 ps or more after the edge at SS) and the derivative must be padded to leave no
earlier. And R15's SS model reads its flat clock to output up to 83 ps early on its long output wires, while the
table compares model with model and flat with flat: for ``scan_out[6]`` no clock to output of a layout whose model
and flat timing agree lies within 20 ps of both.

Since release 1.8 the 2:1 block's layout is R16, which keeps R15's pins, and the table compares with it. The
targets come from R16's views and flat arcs, and the derivative keeps R16's ``fab_clk`` scan chain. R16's SS model
reads its flat clock to output more than 20 ps early or late on many outputs, as R15's did (124 of the ports that
miss on W9, 89 on W10), so those outputs miss whatever the layout does. For them the targets share the miss. Where R16's latest and earliest targets of an
output lie closer together than a padded path's own spread (10% of its clock to output at SS, 7% at FF), both are
set that spread apart around the middle of R16's window, so that the latest and the earliest miss by about the same.

Padding follows the same aim. The flow's hold repair before routing can put an input's hold cells ahead of a fork
that only one branch needs them for, and a whole ``HB1xp67`` (30 to 45 ps at SS) overshoots an output's earliest
target. The port-arc ECO therefore gives a hold cell whose loads all miss their setup target a faster cell, or moves
those loads past it, for as long as hold keeps its 15 ps margin in every scene, and pads an output that is still
early with single ``BUFx2`` cells ahead of its kept driver. Layout W10 misses the 20 ps target on 214 ports, by
54.3 ps at the worst, where W9 missed on 509 by 102.5 ps (run record "A16: port arcs of the 256-bit derivative
against R16"). The target is not met, and the README lists it as open.

Shared with the released block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - On ``dsc_w256``
   * - RTL, testbench and reference model
     - The frozen sources with the patch, which changes ``dsc_sram_data``, the data SRAM instance in ``dsc_bank`` and
       ``ID``, and adds the macro's model
   * - Constraints
     - The functional and shift SDC of ``dsc``, at 1111.1 ps
   * - Die, core, pins and pin order
     - Those of R15
   * - Tag SRAMs
     - The same macro, at the height it has on R15, at the top of a channel
   * - Power grid and bump feed points
     - The rules and feed points of ``dsc``
   * - Layout steps and settings
     - ``flow/lib`` and the settings of ``dsc``, with the 3:2 derivative's clock, hold repair and spare pool settings
   * - Sign-off
     - The part common to all levels, with the level's configuration and locked limits

The bank row, the output register fences and the data SRAMs' abstract and views are new on this derivative.
