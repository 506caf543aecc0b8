Integration notes
=================

These are the rules that the front end around ``dsc`` must keep, and what the top level gets from us.

Hub edge
--------

The front-end hub abuts the south edge and its ports are already placed. Our pins on that edge follow its order,
west to east:

#. port 1: ``lkp1_valid``, ``lkp1_ready``, ``lkp1_req[0]`` to ``[39]``, ``ret1_valid``, ``ret1_err``,
   ``ret1_tag[0]`` to ``[5]``, ``ret1_data[0]`` to ``[255]``
#. port 3, in the same order
#. miss and fill: ``miss_valid``, ``miss_req[0]`` to ``[33]``, ``miss_credit``, ``fill_valid``, ``fill_ready``,
   ``fill_id[0]`` to ``[3]``, ``fill_err``, ``fill_data[0]`` to ``[255]``
#. port 0
#. port 2

The pin script (``flow/dsc/pins.tcl``) is the only place that writes this order. The command processor's notices,
the AHB-Lite slave, the clocks, resets and scan pins are on the north edge. ``core_clk`` enters at the middle of that
edge.

Port budgets
------------

Inputs and outputs are constrained as shares of the period of their clock, counted from the mean clock arrival at
our registers, so they stay right when the clock moves to 900 MHz.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside share
     - Driver and load
   * - Lookups in, descriptors out
     - 40% of ``core_clk``
     - BUFx2 driver, 4 fF
   * - Miss requests out, fills in
     - 45% of ``core_clk``
     - BUFx2 driver, 4 fF
   * - Command and retire notices
     - 55% of ``core_clk``
     - BUFx2 driver, 8 fF
   * - AHB-Lite
     - 50% of ``fab_clk``
     - BUFx2 driver, 8 fF

Clocks and power
----------------

The chip's clock plan can count on an insertion delay of at most 350 ps from the ``core_clk`` and ``fab_clk`` pins
to our registers and SRAMs at SS, and the final figures of each corner are in the run records. The block is fed from
the chip's bumps on M9, on a 50 um pitch for each rail, with the VDD bump grid 25 um in from the block's south-west
corner in both directions and the VSS grid offset from it by half a pitch in both directions. The static drop inside
the block is signed off against 3% with that feed, so a bump map that lies otherwise must be checked again.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous active-low inputs. Each takes effect two cycles of its clock after
the pin changes, in both directions. Each must be held low for at least three cycles of both clocks (7.5 ns), so
that its synchronizer in the other domain sees it.

The hub's link side must be reset with ``core_rst_n``. Our credit count restarts at 16 and the hub's request queue
must restart empty. Beyond the queue, the hub must discard the response of every request that it dequeued before a
core reset, including reads still in L2. Miss ids are reused after the reset, and a late response with a reused id
would be installed under the new key. The block can't tell the two apart.

The command processor, the lookup clients and the driver restart with the core. A core reset returns every region
to generation 0 with no readable previous generation and every draw slot to idle, so the driver reloads each region's
copy for generation 0 (copy 0), the command processor discards retirements of draws begun before the reset, and the
clients discard lookups in flight. Lookups, fills and commands transferred in the two cycles before the reset takes
effect are lost.

A fabric reset alone leaves the cache running. A register access in progress is dropped.

Driver rules
------------

To write a new generation of region r, the driver sends a prepare for r, waits until the command channel accepts
the next command (the prepare has then completed), writes the spare copy (the one selected by the low bit of the
next generation), and then sends a publish for r. A lookup transferred after the publish completes sees the new
generation. A draw records the generation current at its begin, and its lookups name its own draw slot, because
the previous generation is readable only for the draws that were in flight at the publish.

Every draw slot must be retired as many times as it has consumers, and a begin for a slot waits until its previous
draw has retired.

The protocol models showed that the cache's readability rule depends on two more rules for the command processor
and its consumers:

#. A draw's lookups start only after its begin has completed, that is after ``ntc_cmd_ready`` has risen again
   following the begin's transfer.
#. A consumer sends the last retirement of a draw only after every lookup of that draw has been answered on
   ``ret<p>``. Otherwise a draw still in flight can lose the generation it reads.

The driver sends the publish only after its write of the spare copy has reached memory.

Hand-off views
--------------

The block is delivered as GDS, LEF, Liberty at the slow, typical and fast corners, the routed netlist, SPEF and the
SDC of each mode. The Liberty is written from an SDC without the input driving cells, so that the top counts its own
drivers once.
