A1 to A12: the 256-bit derivative's port arcs against R15's
===========================================================

The plan (architecture, "Derivative with 256-bit data SRAMs", paragraph "Port arcs") holds every port arc of
``dsc_w256`` to R15's: setup and hold of each input, and the earliest and latest clock to output of each output, in
the SS and FF models and in flat timing of the same netlist and SPEF, none worse than R15's by more than 20 ps. This
record gives the arc table on the released layout W6, the causes of its failing classes, trials A1 to A12 and the
layout W7 that replaces W6. Every figure here is from the arc table (``make arc-table LEVEL=dsc_w256``, commits
9c35549 and 0459c7b) unless it says otherwise: model and flat values in ps at zero slew on the pins, the clock
uncertainty left out, and no OCV derate on clock to output.

The arc table
-------------

``flow/lib/port_arcs.tcl`` times every signal port in flat timing, one corner a session, from the hand-off netlist,
the SPEF of that corner and the functional constraints without their driving cells, as the models are written:
setup and hold at the worst register or SRAM pin that the input reaches, clock to output at the pin, each on both
edges. ``flow/lib/arc_table.py`` reads those arcs and the SS and FF models of R15 (``build/dsc``) and of the layout,
and takes the worse edge of each arc in each of the four sources. An arc is worse by the layout's value less R15's
(R15's less the layout's for the earliest clock to output, since an earlier output leaves the hub less hold). The
table fails on an arc worse by more than 20 ps, on a port that one side lacks, on a port whose arcs relate to
another clock on the two sides, and on an arc that a source can't give. A port without arcs passes only as a clock,
a constant (``scan_en``) or an input that drives nothing (``ahb_htrans[0]``). A hold arc that flat timing finds no
path for, on an input whose setup arc has one, is false by the constraints (``set_false_path -hold`` into the other
clock), which the table lists and compares on the models.

Its twin (``make test-arc-table``) compares R15 with itself, which passes, and with a copy of R15's views whose SS
model has ``ret0_valid``'s latest clock to output 25 ps later (``flow/lib/liberty_worsen.py``), which fails on that arc
alone:

.. code-block:: text

   FAIL arc ret0_valid clock_to_out_max model_ss: R15 386.5 ps, twin 411.5 ps, 25.0 ps worse
   result FAIL
   the arc table passes the reference against itself and fails on the worsened arc alone, as expected

W6 against R15
--------------

On W6 (the hand-off views of release run S16, the same database as S15) the table fails on 3,450 arcs of 1,212 of
the 1,648 ports that have arcs, and on ``scan_in[3]`` and ``scan_in[4]``, whose chains start in the other clock's
domain on W6 (W6's chain 3 starts in the register bridge, R15's chain 4). The worst arc of each interface, SS and FF,
model and flat (R15/W6 and how much W6 is worse):

.. code-block:: text

   interface      arc               model_ss              model_ff              flat_ss               flat_ff
   fill           hold              113.9/174.0 +60.1     86.2/109.9 +23.7      113.9/174.0 +60.1     86.2/109.9 +23.7
   lookup 3       setup             -35.5/37.9 +73.4      -46.4/-12.9 +33.5     -35.5/37.8 +73.4      -46.4/-12.9 +33.5
   lookup 0       clock_to_out_max  403.0/471.3 +68.4     221.2/246.9 +25.7     410.7/480.8 +70.1     224.8/251.7 +26.9
   miss           clock_to_out_max  427.4/560.3 +132.9    231.6/287.0 +55.4     446.2/581.0 +134.8    241.2/296.8 +55.6
   notices        hold              100.9/184.6 +83.7     84.5/118.9 +34.4      100.9/184.6 +83.7     84.5/118.9 +34.4
   notices        clock_to_out_max  395.9/513.2 +117.3    219.8/276.9 +57.1     432.9/528.0 +95.1     237.9/283.9 +46.0
   register bus   clock_to_out_min  611.0/417.5 +193.6    306.3/224.6 +81.8     616.2/419.8 +196.4    308.4/225.7 +82.7
   return 0       clock_to_out_max  386.5/544.4 +157.9    214.1/281.1 +67.0     389.8/582.9 +193.1    215.5/299.1 +83.6
   return 1       clock_to_out_max  398.9/695.2 +296.3    208.1/346.5 +138.4    427.9/707.0 +279.1    219.7/347.3 +127.6
   return 1       clock_to_out_min  670.8/572.4 +98.4     364.7/310.5 +54.1     671.9/575.4 +96.5     365.4/313.1 +52.3
   scan           setup             -98.2/-84.8 +13.4     -66.7/-62.9 +3.8      -46.6/110.4 +156.9    -30.6/60.2 +90.8

The whole table is ``build/dsc_w256/arcs/arc_table.tsv`` of the run; by class, the arcs worse by more than 20 ps at
SS in flat timing were: return outputs, latest clock to output, 707 of 1,056; input hold, 171 of 262 fill, 94 of
164 lookup, 16 of 20 notice and 29 of 51 register-bus inputs; return outputs, earliest clock to output, 69; the
miss outputs' latest clock to output, 21 of 35; the register bus's earliest, 19 of 34.

Causes
~~~~~~

- Return outputs late. W6 fences none of the return crossbar's registers. ``ret1_data[31]`` leaves
  ``u_return_xbar.g_port[1].data_q[31]`` 110 um from its pin and reaches it through three small inverters with slews
  of 130 to 160 ps: 707.0 ps at SS against R15's 427.9 ps.
- Inputs: hold worse, setup better. The fill, lookup and notice registers of W6 stand closer to their pins than
  R15's and see less delay, and the registers behind the notice pins are clocked late on purpose
  (``CLOCK_LATE_PORTS``, which W6 took over from the 3:2 derivative): the hold arcs of ``ntc_done_draw`` into the epoch
  counters came out 84 ps worse than R15's.
- Outputs early. R15's own return, register-bus and scan outputs have long wires: 310 of R15's return outputs leave
  500 ps or more after the edge at SS, and its register bus up to 616 ps. An output that W6 drives sooner misses
  the earliest clock to output by that much, however good it is for setup at the hub.
- Miss and notice outputs late: their registers stand 30 to 70 um from their pins on W6.

Two properties of R15 bound what any layout can reach. R15's own SS model reads its flat clock to output up to
83 ps early on ports with long output wires (``scan_out[6]``, ``ret1_data[73]``, ``ret1_data[46]``), and the table
compares model with model and flat with flat, so a layout whose model and flat timing agree must land between R15's
flat earliest less 20 ps and R15's model latest plus 20 ps. For ``scan_out[6]`` that window is empty (10.7 ps short
at SS, 10.3 at FF); for three more ports it is under 10 ps wide, for nine under 20 ps.

Trials
------

Every trial started from W6's synthesized copy and floorplan, at four threads up to global route and eight after it,
with the targets of ``make w256-arc-sdc`` (R15's arcs within 20 ps less a 6 ps margin, per corner), judged at global
route with ``make arc-estimate`` (port paths that miss their targets on estimated wires) and, from A7, by the arc
table on the routed hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 12 24

   * - Trial
     - Change
     - Setup WNS SS (flow)
     - Cells
     - Port arcs
   * - A1
     - port bands at the pins for the return, lookup skid, miss, fill and notice registers; no arc targets
     - +40.6 (global route)
     - 49,936
     - 572 late and 1,787 early port paths on estimates
   * - A2, A3
     - arc targets in the tree and global-route steps; stopped: ``scan_in[4]`` tied to the wrong clock, and a
       bound of 10,000 ps meant as loose that the router also times in max analysis (-7,445 ps)
     - -142.7 (tree)
     - 55,935
     - --
   * - A4
     - the targets mended (a port's missing bound takes the other's value)
     - -14.9 (tree)
     - 54,837
     - 1,459 late, 16 early (global route)
   * - A5
     - x4 output drivers kept at every output pin; bounds eased by the flow's own hold margins
     - -22.4 (global route)
     - 54,074
     - 392 late, 0 early
   * - A6
     - notice band holds the epoch counters; no late notice clocks
     - -7.4 (global route)
     - 53,297
     - 350 late, 1 early
   * - A7
     - hold padding with HB1xp67 alone; targets timed from global route only; routed
     - +10.2 (final)
     - 54,828
     - 2,562 arcs of 1,189 ports over 20 ps
   * - A8
     - A7 with three rounds of the port-arc ECO on the routed database
     - +16.9 (final)
     - 55,368
     - 1,368 arcs of 718 ports
   * - A9
     - targets timed only by the ECO, on extracted wires
     - +31.6 (final)
     - 54,811
     - 900 arcs of 493 ports
   * - A10
     - A9 with the targets unrelaxed and the ECO at zero margins
     - +31.3 (final)
     - 55,373
     - 1,216 arcs of 600 ports
   * - A11
     - A10 with setup repair free to take out buffers
     - +31.3 (final)
     - 55,373
     - 1,216 arcs of 600 ports (the same database)
   * - A12
     - A9's route, the ECO's hold repair keeping 14 ps of setup slack against the eased bounds
       (``ARC_ECO_SETUP_MARGIN``), so that an output may reach R15's latest plus the full 20 ps
     - +32.7 (final)
     - 54,960
     - 679 arcs of 393 ports

What the trials showed:

- A1: the fences put each return register beside its pin (on A4's global route ``ret0_data[5]`` left its register
  through one inverter) and cut the tree step's cells by 1,167 against W6. They make the early side worse, since
  R15's slow outputs now need padding: 1,787 port paths under their earliest targets.
- A4 to A6: HB3xp67 and HB4xp67 fall about a third slower than they rise at SS. Chains of them, driving the pin
  directly, opened ``ret1_data[179]``'s rise and fall 117 ps apart (R15's: 35 ps), so padding for the earliest
  target pushed the latest past its own. A kept x4 driver at each pin and HB1xp67 alone (7% apart) mended that.
- A6: without the late notice clocks and with the epoch counters in the notice band, the notice inputs' setup into
  the epoch counters, the functional mode's worst paths on A5 (-22.4 ps), met the functional budget again.
- A7: padding on global-route estimates overshoots. The extracted clock reached the port registers about 28 ps
  earlier at SS than estimated, so inputs came out with hold to spare but setup 30 to 50 ps late, and outputs early.
- A8, A9: repair on extracted wires after routing lands closer. Padding only there (A9) gave the fewest misses.
- A10, A11: with the targets unrelaxed and zero margins the hold repair met every earliest target but pushed 463
  return outputs past their latest. Buffer removal in setup repair changed nothing.
- A12: on A9 the hold repair stopped 6 to 9 ps short of the earliest targets on 243 return outputs, since it kept
  20 ps of setup slack against bounds eased by 20 ps, that is each output at R15's latest plus 14 ps. Keeping 14 ps
  lets an output reach R15's latest plus the full 20 ps: 146 return outputs then stayed early, and no more came out
  late (133 against 130).

The layout W7 takes A12's settings (commit dd52eaa).

Layout W7
---------

W7 is the flow of commit dd52eaa: A12's settings, built from clean in release runs S17 (commit f551e57) and S18
(commit 3d00fb3), which both gave A12's final DEF and netlist (ee084e7d..., 78bb73bd...); S17's arc table repeats
A12's line for line, and S18's has the same count and the same worst arcs. It passes sign-off and every own check of
release 1.6 (run records S17 and S18): setup +36.7 ps and hold +12.4 ps by the sign-off
command, 54,960 cells, 9.8% SLVT, 51.8% utilization with the pool and 51.5% without, ``core_clk`` skew 30.8 ps and
insertion 236.8 to 267.5 ps at SS, every pin as on R15. The port-arc ECO on W7's routed database:

.. code-block:: text

   arc eco round 1 before: arcs_slow setup -108.0 hold -278.3, arcs_fast setup -44.7 hold -132.6 ps; 3546 cells touched (3509 added), 4670 nets routed again
   arc eco round 2 before: arcs_slow setup -37.9 hold -0.4, arcs_fast setup -19.7 hold 2.2 ps; 28 cells touched (5 added), 56 nets routed again
   arc eco round 3 before: arcs_slow setup -37.9 hold 1.0, arcs_fast setup -19.7 hold 2.5 ps; 2 cells touched (0 added), 4 nets routed again

(slacks in the arcs modes against the eased bounds, so the hold repair's aim is +15 ps and a setup of -37.9 ps is
57.9 ps past its target, ``lkp1_req[38]``'s setup).

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: Ports whose arcs are more than 20 ps worse than R15's, by interface
   :header-rows: 1

   * - Interface
     - Ports with arcs
     - W6
     - W7
   * - Return
     - 1,056
     - 823
     - 275 (133 late, 148 early, 6 both)
   * - Lookup
     - 168
     - 111
     - 58 (setup)
   * - Miss
     - 36
     - 27
     - 12
   * - Fill
     - 263
     - 172
     - 32 (setup)
   * - Notices
     - 22
     - 19
     - 5
   * - Register bus
     - 85
     - 49
     - 4
   * - Scan
     - 16
     - 11, and two on another clock
     - 7
   * - All (arcs)
     - 1,648
     - 1,212 (3,450)
     - 393 (679)

The worst arc went from 296.3 ps (``ret1_data[31]``'s latest clock to output, SS model) to 67.6 ps
(``ret1_data[46]``'s, where R15's SS model reads its own flat timing 75 ps early). ``ret0_valid``, W6's weak output,
leaves at 393.2 ps in flat timing at SS against R15's 389.8 ps, and its model reads 389.2 ps.

What failed or went unchecked
-----------------------------

- The arc table fails on W7: 679 arcs of 393 ports are more than 20 ps worse than R15's. The largest classes are
  inputs whose setup is later (58 lookup and 32 fill ports, up to 57.9 ps at SS) and return outputs that leave
  outside R15's window (133 late, up to 67.6 ps; 148 early, up to 28.3 ps). The inputs' data reaches two registers
  behind different clock gates, and the hold cells that the functional budget asks for stand ahead of the fork, so
  the setup end and the hold end differ; the outputs' padded paths open rise and fall up to 70 ps apart where the
  window is narrower, or R15's model and flat timing disagree. Splitting the input forks' padding and matching the
  gated branches' clock arrival are the next steps; neither was tried.
- ``scan_out[6]`` can't pass with any layout whose model reads its flat timing: R15's model is 83 ps early there.
- Targets are per corner and per source, but the repairs see one value per arc and corner: the earliest target
  takes the later of R15's model and flat value, the latest the earlier, so the margin is spent on the worse source.
- The arc estimate at global route was not calibrated against extraction; it served only to judge trials A1 to A6.
- A2 and A3 stopped on constraint errors, and A11 repeated A10. Trials were judged one at a time, each from the
  causes read in the one before; no setting was swept.
