Descriptor cache interface
==========================

The descriptor cache ``dsc`` answers descriptor lookups from the four shader-engine ports of the graphics front
end. A lookup names a descriptor by heap index and by the heap generation its draw was recorded against. This
page gives what is seen at the pins and registers, which is what the testbench checks.

All core-side ports are sampled and driven on the rising edge of ``core_clk``. The AHB-Lite slave runs on
``fab_clk``, which is asynchronous to ``core_clk``. A transfer on a valid/ready pair happens at a rising edge where
both are high. Every ready output is a register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``, ``fab_clk``
     - in
     - Core clock (1.1494 ns, 1.1111 ns after the ECO) and fabric clock (2.5 ns)
   * - ``core_rst_n``, ``fab_rst_n``
     - in
     - Asynchronous active-low resets of the two domains
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - Scan enable and the eight chains; ``scan_en`` is low in functional mode, where ``scan_out`` shows the chains'
       last flops and has no meaning (it is zero in the RTL, before the chains are stitched)
   * - ``lkp<p>_valid``, ``lkp<p>_ready``, ``lkp<p>_req[39:0]``
     - in/out/in
     - Lookup request of port p (0 to 3)
   * - ``ret<p>_valid``, ``ret<p>_err``, ``ret<p>_tag[5:0]``, ``ret<p>_data[255:0]``
     - out
     - Answer to a lookup of port p; no back-pressure
   * - ``miss_valid``, ``miss_req[33:0]``, ``miss_credit``
     - out/out/in
     - Miss request to the L2 hub, one credit at every edge that samples ``miss_credit`` high
   * - ``fill_valid``, ``fill_ready``, ``fill_id[3:0]``, ``fill_err``, ``fill_data[255:0]``
     - in/out/in/in/in
     - Fill from the L2 hub
   * - ``ntc_cmd_valid``, ``ntc_cmd_ready``, ``ntc_cmd_op[1:0]``, ``ntc_cmd_arg[11:0]``
     - in/out/in/in
     - Ordered command channel from the command processor
   * - ``ntc_done_valid``, ``ntc_done_ready``, ``ntc_done_draw[3:0]``
     - in/out/in
     - Consumer retirement notices
   * - ``ahb_*``
     - in/out
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready`` in; ``hreadyout``, ``hresp``, ``hrdata[31:0]`` out

Fields
------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - ``lkp<p>_req``
     - tag [39:34], draw [33:30], generation [29:22], index [21:0]
   * - ``miss_req``
     - id [33:30], generation [29:22], index [21:0]
   * - bank, set, stored tag
     - index[1:0], index[8:2], index[21:9]
   * - region
     - the top log2(``NUM_REGIONS``) bits of the index (index[21:17] for the 32 regions of this block)

Lookups and answers
-------------------

Every transferred lookup is answered exactly once on its own port, with its tag on ``ret<p>_tag``. Answers of
one port can come back in any order, so the client keeps the tags of its outstanding lookups distinct. The cache
does not look at the tag.

A lookup with generation g, draw d and region r is readable when g is the region's current generation, or when g
is the current generation less one (modulo 256), the region is live, and bit d of the region's draw mask is set.
An unreadable lookup is answered with ``ret<p>_err`` high and zero data, and it never causes a miss request.
A readable lookup is answered with the descriptor of {index, g} and ``ret<p>_err`` low, unless its fill came
back with ``fill_err``, in which case it is answered with ``ret<p>_err`` high and zero data.

A lookup that hits, with no other operation on its bank, is answered six cycles after its transfer: transferred at
edge 0, ``ret<p>_valid`` is sampled high at edge 6. With the four ports in four different banks, all hitting, each
port accepts a lookup every cycle.

``ret<p>_err`` is low whenever ``ret<p>_valid`` is low. ``ret<p>_tag`` and ``ret<p>_data`` change only in a cycle
with ``ret<p>_valid`` high and hold their value otherwise. They are not reset.

``lkp<p>_ready`` is low during reset and initialization (below). Otherwise it is low only while both entries of the
port's input queue are taken, and a lookup is never dropped.

Misses and fills
----------------

A lookup that misses goes to the miss buffer, which holds up to 16 keys {index, generation}, each with up to eight
waiting lookups. A second lookup of a key that is already waiting joins it and no second request is sent. A miss
that finds the buffer full, or its key's waiter list full, is refused and replayed by its port until it is
accepted, so it only waits longer. When misses from several ports wait for a free entry, the ports take turns: the
port whose turn it is keeps the next freed entry for its oldest refused lookup, and the turn passes to the next port
with a refused lookup once that lookup is accepted. After reset, and when the turn passes with no refused lookup
waiting, the port that takes it first is free. Within a port, refused lookups are replayed oldest first, and a
younger lookup never takes the kept entry. While a lookup is the oldest refused one of its port, at most three kept
entries go to other ports before it is accepted.

Each new key sends one request on ``miss_valid``/``miss_req``, whose id is the buffer entry. A request is sent only
with a credit. The credit count is 16 after reset, falls by one at the edge where a request leaves (the edge that
samples ``miss_valid`` high) and rises by one at every edge that
samples ``miss_credit`` high. Pulses that would raise it above 16 are dropped and counted in ``DROPPED_CREDITS``. A pulse in a cycle in
which a request leaves is counted after that request, so it is kept even when the count was 16. The order in which
waiting keys are sent is free. ``miss_req`` holds its value between requests.

The hub answers every request with one fill carrying the request's id, in any order. A fill whose id has no request
outstanding is dropped and counted in ``DROPPED_FILLS``. ``fill_ready`` is low while the two-entry fill queue is
full. A fill frees its entry when it starts, and then answers every waiter, at most one per port per cycle, lowest tag first.

A fill is installed in its set only when its generation is readable for its region at the time of the write (the
current generation, or the previous one while the region is live), ``fill_err`` is low, the key is not already in
the set, and one of the two ways can be replaced. A way can't be replaced while it is pinned: it holds a generation
other than the current one of a live region. The victim is an invalid way first, then the set's not-recently-used
way, then the other way. A fill that is not installed still answers its waiters with its data (or with an error
for ``fill_err``).

Generations, draws and heap writes
----------------------------------

The command channel carries, in order:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - op
     - arg
     - Effect
   * - 0 begin
     - {consumers[7:0], draw[3:0]}
     - Marks the draw slot in flight with that many consumers. It waits (``ntc_cmd_ready`` low) while the slot is
       still in flight. With zero consumers the slot stays idle.
   * - 1 prepare
     - region in the low bits
     - Waits until the region's state is none, then completes. After it the driver may write the region's spare
       copy in memory (the copy of generation current + 1).
   * - 2 publish
     - region in the low bits
     - Waits until the region's state is none, then adds one to the region's generation, copies the draws in
       flight into the region's mask, and makes the region live. With no draw in flight before that cycle's
       retirements the region goes to scrub at once. With every draw retiring in that cycle it is live with an
       empty mask for one cycle and then goes to scrub.
   * - 3
     - any
     - Accepted with no effect

Region arguments use the low log2(``NUM_REGIONS``) bits of ``ntc_cmd_arg``, and the other bits are ignored.
``ntc_cmd_ready`` falls after every transfer and rises at the edge where the command completes. A command completes
at the first edge after its transfer at which it need not wait. A publish updates
the table at that edge, so a lookup transferred at that edge or later sees the new generation.

``ntc_done`` retires one consumer of a draw. ``ntc_done_ready`` is high whenever the core is out of reset and
initialized. At the last consumer the slot leaves flight and its bit is cleared in every region's mask at the same
edge. A retirement for a slot that is not in flight is dropped and counted in ``DROPPED_RETIRES``.

A live region whose mask is empty enters scrub. The cache then invalidates every cached entry of that region
whose generation is not the current one and sets the region's state to none. One region is scrubbed at a time.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two ports look up one descriptor
     - Both are answered with it. Their order is free. At most one miss request is sent while the key waits.
   * - A hit and a fill answer for one port
     - Never in the same cycle. Both are answered, in a free order.
   * - A lookup and a publish of its region
     - A lookup transferred at or after the edge where the publish completes sees the new generation. One
       transferred earlier that has left its port's input queue by that edge is checked against the old one. One
       transferred earlier that still waits in its port's input queue at that edge may see either generation.
   * - Retirement and begin of the same slot in one cycle
     - The retirement acts first. If it was the slot's last consumer, the begin completes at that edge.
   * - Retirement and publish in one cycle
     - The retirement acts first, so a draw that leaves flight at that edge is not copied into the mask.
   * - A miss and a fill of the same key
     - A miss that reaches the miss buffer in the cycle the fill starts is refused and replayed. A lookup that
       missed before the fill was written can send a second request for the key. Its fill finds the key present
       and only answers its waiters.
   * - A fill and a scrub on one set
     - Each reads and writes the tag word with no other operation on the bank in between, so neither loses the
       other's write.
   * - Several refused misses
     - The ports take turns for freed entries, as above.

Registers
---------

Registers are 32-bit words on the AHB-Lite slave. Only word transfers are supported. A transfer with
``hsize`` other than 2 or a misaligned address gets an ERROR response, and so does every transfer while the core
domain is in reset. Unmapped offsets read zero and ignore writes. ``hrdata`` is zero except in the cycle that
completes a read with OKAY. Accesses take several fabric cycles, with ``hreadyout`` low while the access crosses
into the core domain.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 56

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x0D5C, [15:8] base design, [7:0] metal revision (`ID values`_)
   * - 0x004
     - ``CONFIG``
     - RO
     - [7:0] ``NUM_REGIONS``, [15:8] miss buffer entries (16), [19:16] ports (4), [23:20] banks (4)
   * - 0x008
     - ``STATUS``
     - RO
     - [0] initialized, [1] scrub active, [2] idle (the 3:2 derivative's metal revision 1 only; reads 0 in the
       other databases),
       [12:8] credits, [20:16] miss buffer entries in use
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 32 bits, reset 0
   * - 0x010
     - ``DROPPED_CREDITS``
     - WC
     - [15:0] count, saturating; a read leaves it, any write clears it. An event in the cycle of a clearing write is
       counted after the clear.
   * - 0x014
     - ``DROPPED_FILLS``
     - WC
     - as above
   * - 0x018
     - ``DROPPED_RETIRES``
     - WC
     - as above
   * - 0x100 + 4k
     - ``REGION_STATE_k``
     - RO
     - [2i+1:2i] state of region 16k + i (0 none, 1 live, 2 scrub), k below ``NUM_REGIONS``/16
   * - 0x400 + 4r
     - ``REGION_r``
     - RO
     - [7:0] current generation, [9:8] state, [31:16] draw mask, r below ``NUM_REGIONS``
   * - 0x800 + 4d
     - ``DRAW_d``
     - RO
     - [7:0] consumers left, [8] in flight, d below 16

ID values
~~~~~~~~~

``ID`` names the database that answers. Bits [31:16] read 0x0D5C in every database. Bits [15:8] name the base
design, 1 for the released design in both outlines and in both speed bins, and 2 for the design with 256-bit data
SRAMs. Bits [7:0] are the metal revision, 0 on the base layers.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Level
     - Database
     - ``ID``
   * - ``dsc``
     - 2:1 block at 870 MHz, layout R15
     - 0x0D5C0100
   * - ``dsc_eco900``
     - 900 MHz speed bin, a copy of R15 after timing ECO (run E1)
     - 0x0D5C0100
   * - ``dsc_eco1000``
     - 1 GHz speed bin, a copy of R15 after timing ECO and a logic ECO of the epoch counters (run E5), which keeps
       the function and ``ID``
     - 0x0D5C0100
   * - ``dsc_3x2``
     - 3:2 derivative's base with the spare pool (trial F9, from release 1.5)
     - 0x0D5C0100
   * - ``dsc_3x2`` of release 1.4
     - 3:2 derivative without spares (trial F6), superseded by F9
     - 0x0D5C0100
   * - ``dsc_3x2_metal_eco``
     - Metal revision 1 of the 3:2 derivative's base (run E6)
     - 0x0D5C0101
   * - ``dsc_w256``
     - Derivative with 256-bit data SRAMs in the outline of R15, layout W7 with port bands (from release 1.7)
     - 0x0D5C0200
   * - ``dsc_w256`` of release 1.6
     - The same derivative's layout W6, superseded by W7
     - 0x0D5C0200

The first five rows read the same value, so ``ID`` can't tell the 870 MHz database and its two speed bins apart,
the 3:2 derivative's base from release 1.4's layout of it, or the 2:1 block from the 3:2 derivative. The last two
read the same value too, so software can't tell W7 from W6; only their port timing differs.

Idle
----

``STATUS[2]`` exists on the 3:2 derivative's metal revision 1 (``ID`` 0x0D5C0101). It reads 1 when the cache holds no
work at the core edge where the register file takes the read, which is when all of these hold:

- initialization has finished (``STATUS[0]`` is 1);
- every lookup that a port has taken has been answered, so nothing is held in a port's input queue, stage
  register or outstanding queue, in a bank's pipeline or output register, or in a return register (the cycle in
  which ``ret<p>_valid`` is high still counts as held);
- no miss buffer entry is in use (``STATUS[20:16]`` is 0);
- all 16 credits are home (``STATUS[12:8]`` is 16);
- the fill queue is empty: every fill taken has made its bank slots and its answer slots, and a fill that is
  dropped leaves the queue at its head;
- no notice command is waiting: every command taken on ``ntc_cmd`` has completed, which ``ntc_cmd_ready`` shows by
  rising again.

Retire notices take effect in their own cycle and never hold work. Draws in flight and scrubs do not count, since
they are the command processor's bookkeeping and work that the cache starts by itself (``STATUS[1]`` shows a scrub).

A register read stops nothing, so ``idle`` only says that the cache has drained once its inputs have stopped.
The core edge at which the read is taken lies inside the AHB-Lite access, between the address phase and the cycle
that completes it. A read whose whole access falls while work is held reads 0, and one whose whole access falls
after the cache has drained, with no lookup, fill or command taken since, reads 1. ``idle`` reads 0 during the 128
cycles of tag initialization after a core reset.

Before asserting ``core_rst_n`` or stopping ``core_clk``, the lookup clients stop sending lookups, the command
processor stops sending commands on ``ntc_cmd``, and software then polls ``STATUS`` until ``idle`` reads 1. Fills for
requests already sent, credits and retire notices keep flowing during the poll, because misses complete only with
their fills, credits come home only from the hub, and a waiting begin, prepare or publish may complete only after
later retirements. Once the last answer has left and the last fill, credit and command have completed, ``idle``
reads 1 from the second core edge on. A reset or clock stop before that loses the work held, as the reset rules
below describe.

Resets
------

Both resets are synchronized by two flops in their own domain, and every register has a synchronous reset, so
asserting and releasing a reset each take effect two cycles after the pin changes.

A core reset returns every region to generation 0 and state none with an empty mask, every draw slot to idle, the
credit count to 16, and empties the miss buffer, the ports' outstanding lookups, the turn for free entries and the
fill queue. After its release the cache spends 128 cycles
invalidating the tags. Until then ``lkp<p>_ready``, ``fill_ready``, ``ntc_cmd_ready`` and ``ntc_done_ready`` are
low and ``ret<p>_valid`` and ``miss_valid`` are low. The ready outputs then rise together and are high at the 131st
core edge after the first edge that samples ``core_rst_n`` high. On assertion, the ready outputs stay high at the
first three core edges that sample ``core_rst_n`` low, and are low from the fourth. Lookups, fills and commands
transferred at those three edges are lost, which is why the hub, the command processor and the lookup clients are
reset with ``core_rst_n`` (see the integration notes). The register bridge keeps its register contents only through
a fabric reset; a core reset clears the counters and ``SCRATCH``.

A fabric reset alone resets the AHB-Lite slave and drops a register access in progress. A write in progress is then
either done or not done. The cache keeps running and its registers keep their values. ``ahb_hreadyout`` is high
from the third ``fab_clk`` edge that samples ``fab_rst_n`` low, and a transfer whose address phase is sampled at the
first or second edge after ``fab_rst_n`` rises gets ERROR and is not performed. One addressed at the third edge or
later is performed as usual.

While the core domain is in reset, as seen through its synchronizer in the fabric domain, every AHB-Lite transfer
gets an ERROR response. That window starts at most two ``fab_clk`` cycles after the core reset takes effect and
ends at most two ``fab_clk`` cycles after it is released. A transfer that starts in either transition gets ERROR or
OKAY. An OKAY transfer is performed, and one that gets ERROR is not performed after the reset.
