E6: the derivative's first metal-only revision
==============================================

Revision ``dsc_3x2_metal_eco`` changes two bits of the register block on a copy of the derivative's routed base
(trial F9, :doc:`f8_spare_pool`): ``ID`` reads 0x0D5C0101 and ``STATUS[2]`` reads the new ``idle`` bit. The RTL
change is one patch, ``eco/dsc_3x2_metal_eco.patch``, which differs from the frozen RTL only in the next state of
``u_regs.rdata_q[0]`` and ``u_regs.rdata_q[2]``. The stage may bind, wire and route spares; it moves, resizes and adds
no cell. The plan is the specification's section on the metal-only revision.

How the stage works
-------------------

``make metal-eco`` runs six steps on the base's final database, each saving its result in
``build/dsc_3x2_metal_eco``:

1. A query lists the free spares, the registers that the cone reads and the base's slack at each of them.
2. Synthesis maps the patched cone (``eco/dsc_3x2_metal_eco_cone.v``: the next state of the two bits from the
   registers that ``idle`` and the ID read) onto the pool's types only.
3. The plan binds each gate to the nearest free spare of its type, walking from the cone's output back to its
   sources, and reads each source register from its QN pin. A register more than 60 um from its spare drives the
   long wire through the nearest free ``BUFx4f`` of the pool.
4. The patch step edits the netlist of a copy of the base: it wires the spares, moves the two registers' D pins
   onto the new logic and ties nothing new.
5. The router routes the 200 changed nets in a scratch session in which every other net is held as fixed special
   wiring, so no neighbour moves. A net that only gained pins keeps its wires; a new net, or one that lost a pin, is
   routed anew.
6. The routed nets are spliced back into the copy, which is then extracted, timed and written.

The stage's own checks (``make metal-eco-checks``) compare the final DEF's shapes layer by layer with the base's,
check that every changed net is wired, time the database with the limits of slew, load and fanout, prove the final
netlist against the patched RTL, and run every check of the derivative on it. Each has a twin that must fail.

Report lines
------------

From release run S14 (``build/dsc_3x2_metal_eco/reports``)::

    plan: 50 spares bound in 32 clusters, 2 registers rewired, 2 registers tapped; AND2x2_ASAP7_75t_L 4, BUFx4f_ASAP7_75t_L 2, NAND2x1_ASAP7_75t_L 2, NAND4xp75_ASAP7_75t_L 28, NOR2x1_ASAP7_75t_L 3, NOR4xp75_ASAP7_75t_L 7, OR2x2_ASAP7_75t_L 4
    plan: mean distance from target 20.2 um, largest 59.2 um
    nets changed: 200 (50 new, 116 gained pins only, 34 lost a pin and gained or kept others)
    highest layer of the base's wire on the nets that were there: M3 100, M4 32, M5 15, M6 3
    route: 200 nets routed, 0 violations on them, 1358 among held wires alone
    layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
    layers unchanged: V6 M7 V7 M8 V8 M9
    PASS limits: no pin over a slew, load or fanout limit
    PASS setup slow: worst slack 51.1 ps, from u_regs.word_q[1]$_DFFE_PP_/QN to u_regs.rdata_q[2]$_DFFE_PP_/D
    PASS hold fast: worst slack 56.5 ps, from u_regs.rdata_q[0]$_DFFE_PP_/QN to u_regs.rdata_q[0]$_DFFE_PP_/D

The 1,358 violations of the scratch session lie between held wires alone (clock wires widened for their rule,
which the scratch session sees as plain special wires). The router's check on the final database and the sign-off
command's DRC and routing checks see none. The spares used are listed in ``reports/metal_eco_spares.tsv``, one line a
spare with its gate, its tie net and its distance from the gate's target point.

The sign-off command's frozen check against the base's final database (S14)::

    base_layers 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    clock_tree 0 changes, layer/V6 to layer/M9 0 changes each
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 200

Masks
-----

The layers that change against the base are M1 to M6 and V1 to V5; V6, M7, V7, M8, V8 and M9 are kept, and the
frozen check holds them. M1 and V1 change because every new connection lands on a spare's M1 pin through a new via.
M6 and V5 change on three old nets whose base wiring reached M6: the router routes a net with wire above the
stage's top layer (M5) anew, so those nets lost their M6 jogs and were routed again from M2 to M5. Two early trials
that kept the nets' upper wires failed (the router still took the M6 jog off to reach the new pin), so a revision
that must keep M6 would need the top layer raised to M6 for those nets or the pins reached from below.

Before and after
----------------

.. list-table:: Base (F9) and revision, release run S14
   :header-rows: 1

   * - Figure
     - Base ``dsc_3x2``
     - Revision ``dsc_3x2_metal_eco``
   * - Setup WNS, SS / TT / FF (sign-off command)
     - +53.0 / +167.6 / +227.4 ps
     - +40.7 / +168.6 / +228.3 ps
   * - Hold WNS, SS / TT / FF (sign-off command, worse of the two modes)
     - +21.9 / +13.4 / +4.5 ps
     - +22.2 / +14.5 / +5.4 ps
   * - Setup WNS, SS / TT / FF (our flat timing, functional mode)
     - +47.0 / +164.3 / +225.2 ps
     - +23.5 / +163.8 / +226.0 ps
   * - Hold WNS at FF (our flat timing)
     - +5.1 ps
     - +5.9 ps
   * - ``core_clk`` skew and insertion at SS (flat timing)
     - 22.6 ps, 280.0 ps
     - 22.6 ps, 280.0 ps
   * - Spares in use
     - 0 of 756
     - 50 of 756
   * - Cells (synthesis, sign-off's size check)
     - 38,167, 38,158
     - 37,992, 37,983
   * - Wire length (sign-off command)
     - 754,350 um
     - 759,190 um
   * - Power in the workload at TT
     - 98.02 mW
     - 98.05 mW
   * - Static IR drop, VDD / VSS
     - 1.88% / 1.82%
     - 1.88% / 1.82%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The revision's worst setup at SS is not a new path. By the sign-off command it runs from
``g_port[0].u_port.slot_state[0]`` to bank 3's tag SRAM ``ce_in`` (+40.7 ps), and in flat timing it also lies in
the base's logic (+23.5 ps): the source registers that the cone reads by QN now drive one more pin and a longer
wire, which slows their other loads. The new paths themselves keep at least +51.1 ps at SS. Hold closes with no new
delay cell; the fastest new path has +56.5 ps at FF. The patched RTL synthesizes to 175 fewer cells than the frozen
RTL, but the database keeps every base cell, so the cell counts of the two columns compare synthesis only.

The floorplan check reads 52.4% utilization on the revision and 50.9% on the base with the same cells. The
revision's database is read back from its DEF, whose core is the rows' bounding box (38,289 um2, the sign-off
command's core area), while the base's core is the floorplan's. Both lie within 52 +- 2.

Trials
------

Each trial ran the stage at 8 threads on the working build of the base and was judged by a partial sign-off run
(``make metal-eco-signoff-try``) before the whole one.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - the first stage on F8's pool (one-row clusters), 78 spares
     - routed; discarded with F8
   * - 2
     - on F9's pool, with M1 in the list of kept layers
     - frozen check failed on M1: a via between M1 and M2 counts on both layers, so every new via onto a spare pin
       changes M1. The kept list became V6, M7, V7, M8, V8 and M9, and the layer report now counts a via on both
       layers
   * - 3
     - the same with the new list
     - frozen check passed 12 of 12. Electrical check failed: 4 pins over the slew limit, the worst
       ``spare_c08_nand4/D`` at 0.334 ns, driven by the QN of ``ret_valid[2]`` over a long wire
   * - 4
     - source registers far from their spares tapped by the pool's ``BUFx4f`` at a shorter reach (19 taps)
     - slew met, but setup at SS fell to -7.4 ps
   * - 5
     - taps only beyond 60 um (2 taps)
     - slew and setup met. Our equivalence check of the final netlist with the base's synthesis stages as hints
       left the two rewired bits undecided; with the patched copy's stages as hints it proves equal (exit 0)
   * - 6 (E6)
     - floorplan check taught that a spare whose output drives a net is in use and may leave the tie net
     - every own check passes; rebuilt from clean in S14 and signed off

What failed or went unchecked
-----------------------------

- The revision's setup at SS is 23.5 ps lower than the base's in flat timing and 12.3 ps lower by the sign-off
  command, because source registers gained load. It is met, and the slack is recorded, not budgeted.
- M6 is touched by the re-routes of three old nets, so the masks to make again are M1 to M6 and V1 to V5. Keeping M6
  was tried twice and not reached.
- The ID tells the revision from the base, but it can't tell the base (F9) from release 1.4's layout (F6).
- The turn-bound probe of the verification page was not run on the patched RTL.
