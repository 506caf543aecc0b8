H1: hold cells at global route
==============================

The global route step (``flow/lib/step_grt.tcl``) routes the clock tree database on gcells, estimates the wires from
the routes, reads both modes again and then repairs design, setup and hold at the slow and fast corners. Hold is
repaired to a margin of 10 ps (``HOLD_SLACK_MARGIN``). On R15 the step added more than 1,000 hold cells although
the tree step had left every hold end at 10.0 ps or more, and every layout since R13 did the same
(:doc:`r13_clock_hold`). H1 repeated the step with a diagnosis script on copies of two clock tree databases: R15's
from release run S12, and trial F1's from the 3:2 derivative (:doc:`f1_floorplan_3x2`). All runs used 4 threads.

The cause
---------

Nine cells in ten are padding. The step called ``repair_timing -hold`` with its hold and setup margins only, and in
that form the repair also gives delay cells to ends that already meet the margin on the routed estimates. On R15,
955 of the call's 1,044 cells went to 1,007 ends that had 10 ps or more before the call, and their mean worst slack
went from 18.3 to 32.1 ps. Only 89 cells went to the 67 ends under the margin. The padded ends lay in every class,
and most of them just above the margin:

.. list-table:: Ends padded by the hold call, by worst slack before it
   :header-rows: 1

   * - Worst slack before the call
     - R15
     - F1
   * - 10 to 15 ps
     - 394
     - 395
   * - 15 to 20 ps
     - 327
     - 406
   * - 20 to 30 ps
     - 255
     - 392
   * - 30 ps and more
     - 31
     - 60

The ends that really fall under the margin do so because the routed clock tree is slower at FF than the tree step's
placement estimate, and not evenly. On R15 the registers' clock arrival at FF rose by 11.4 ps on average (standard
deviation 2.7 ps). The SRAM clock pins, whose buffers sit at the pin, rose by only 0.1 to 1.1 ps, and the gated
branch of return crossbar port 3 by up to 23.6 ps. The tree step's hold repair leaves many ends between 10.0 and
15 ps, so a skew change of a few ps takes them under. On scan hops the capture clock moved by 14.3 ps on average
and the launch clock by 9.0 ps. On port inputs the capture register moved by 12.8 ps, while the input delay, which
counts from the clock arrival of the budget's reference register, moved by 10.5 ps, and the data paths came out
3.0 ps shorter on the routes. The script splits each end's change into these parts (R15, routes before repair)::

    routed   fast       port_input    40 ends under 10 ps, worst    3.3, mean change   -5.6 = capture   12.8 launch    0.0 input   10.5 data   -3.0 check    0.4 (40 split)
    routed   fast       scan_hop      47 ends under 10 ps, worst   -0.2, mean change   -4.6 = capture   14.3 launch    9.0 input    0.0 data    0.1 check   -0.6 (47 split)

We ruled out four other candidates. The tree step's clock wire setting (``set_wire_rc -clock``) has no effect, since
the router prices clock wires by the layers on which they will run. With that setting and with the platform's clock
values, all 9,196 clock pin arrivals came out the same. The port budgets' reference pins, chosen again on the routed
tree, are not the cause either. With the tree step's references kept, 91 ends were under 10 ps at FF on the routes,
and 87 after the modes were read again. Setup repair does not push ends down. On R15 it lowered the ends under the
margin from 89 to 67, because its own hold pass added 71 cells. The shift scenes add nothing of their own at FF, and
show the same ends and slacks as the functional ones, plus two register ends on R15.

Evidence
--------

The worst end on R15 at FF, ``u_return_xbar.g_port[3].data_q[137]$_DFF_P_/SI``, had +12.0 ps at the tree step and
-0.2 ps on the routes before repair. Its capture clock at the tree step::

      25.5   72.0 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
      28.1  100.0 ^ u_return_xbar.g_port[3].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      16.0  116.1 ^ clkbuf_0__10723_/Y (BUFx12f_ASAP7_75t_L)
      22.2  138.3 ^ clkbuf_2_1__f__10723_/Y (BUFx12f_ASAP7_75t_L)
      24.3  162.6 ^ clkbuf_leaf_9__10723_/Y (BUFx6f_ASAP7_75t_R)
       0.5  163.1 ^ u_return_xbar.g_port[3].data_q[137]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

and on the routes::

      24.4   78.6 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
      34.4  113.0 ^ u_return_xbar.g_port[3].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      16.9  129.9 ^ clkbuf_0__10723_/Y (BUFx12f_ASAP7_75t_L)
      28.4  158.2 ^ clkbuf_2_1__f__10723_/Y (BUFx12f_ASAP7_75t_L)
      25.1  183.3 ^ clkbuf_leaf_9__10723_/Y (BUFx6f_ASAP7_75t_R)
       1.3  184.6 ^ u_return_xbar.g_port[3].data_q[137]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The gate's stage and the buffer after it grew by about 6 ps each, while the launching register on port 0 moved less
(its clock pin from 137.7 to 146.5 ps). Setup repair's own hold pass gave this end one BUFx2 and +12.5 ps. The hold
call then turned that cell into an HB2 and added an HB1, for +34.9 ps. With the setting below, the hold call leaves
the end at +12.5 ps::

    present:  26.3  216.2 v hold21119/Y (HB2xp67_ASAP7_75t_R)
              13.5  229.7 v hold21588/Y (HB1xp67_ASAP7_75t_R)
                     34.9   slack (MET)
    fix:      17.5  207.6 v hold21119/Y (BUFx2_ASAP7_75t_R)
                     12.5   slack (MET)

The cell report of the hold call on R15 gives the split between ends under the margin and ends that met it::

    repair_timing -hold: hold cells on ends under the margin before: port_input 26 scan_hop 59 register 4
    repair_timing -hold: hold cells on ends at or above the margin before: port_input 451 sram 107 scan_hop 265 register 132
    repair_timing -hold: ends at or above the margin, worst slack before 10.0 to 60.0 (mean 18.3), after 21.8 to 60.0 (mean 32.1); ends over 60 ps count as 60

Counts
------

Hold ends under 10 ps over all four scenes, by class (port inputs, SRAM inputs, scan hops, register to register):

.. list-table::
   :header-rows: 1

   * - Point in the step
     - R15 ends
     - R15 port / SRAM / scan / reg.
     - F1 ends
     - F1 port / SRAM / scan / reg.
   * - Tree step, as saved
     - 0
     - 0 / 0 / 0 / 0
     - 1 (9.99 ps)
     - 0 / 0 / 1 / 0
   * - Routed, before repair
     - 89
     - 40 / 0 / 47 / 2
     - 212
     - 140 / 3 / 45 / 24
   * - After setup repair
     - 67
     - 22 / 0 / 43 / 2
     - 163
     - 103 / 1 / 43 / 16
   * - After hold repair
     - 0
     - 0 / 0 / 0 / 0
     - 0
     - 0 / 0 / 0 / 0

Fast hold WNS went from 10.0 ps at the tree step to -0.2 ps on the routes on R15, and from 10.0 to -11.1 ps on F1.
The moves are larger on F1. Its port inputs' capture clock moved by 24.3 ps and their input delay by 16.3 ps. Three
SRAM inputs of bank 3 (``we_in`` of ``u_data_a``, the worst end at -11.1 ps, and two pins of ``u_data_b``) lost
26.5 ps on average, mostly because their data paths came out 21 ps shorter.

Hold cells added at global route, by the class of the worst end that each one feeds, for ends under the margin
before the call and for ends that already met it. Design repair added none before or after.

.. list-table::
   :header-rows: 1

   * - Call
     - Layout
     - Cells
     - Under: port / SRAM / scan / reg.
     - Met: port / SRAM / scan / reg.
     - Cells per end, at most
   * - setup repair
     - R15
     - 71
     - 19 / 0 / 2 / 0
     - 0 / 50 / 0 / 0
     - 2
   * - hold repair
     - R15
     - 1,044
     - 26 / 0 / 59 / 4
     - 451 / 107 / 265 / 132
     - 2
   * - hold repair, misses only
     - R15
     - 67
     - 18 / 0 / 43 / 2
     - 2 / 0 / 2 / 0
     - 1
   * - setup repair
     - F1
     - 115
     - 38 / 9 / 0 / 7
     - 2 / 59 / 0 / 0
     - 3
   * - hold repair
     - F1
     - 1,501
     - 165 / 5 / 56 / 31
     - 513 / 168 / 219 / 344
     - 5
   * - hold repair, misses only
     - F1
     - 151
     - 74 / 1 / 42 / 16
     - 16 / 2 / 0 / 0
     - 1

The step's hold cells thus fall from 1,115 to 138 on R15 and from 1,616 to 266 on F1. The few cells counted as
"met" with the setting feed ends at 10.0 to 11.8 ps, which the repair still counted as misses. The hold call also
resized 63 cells on R15 and 84 on F1, against 3 on each with the setting. At the end of the step (after the last
design repair, legalization, incremental routing and a new estimate):

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold call
     - Fast hold WNS
     - Slow hold WNS
     - Slow setup WNS
   * - R15
     - present
     - +11.2 ps
     - +30.4 ps
     - +31.9 ps
   * - R15
     - misses only
     - +10.0 ps
     - +19.3 ps
     - +31.9 ps
   * - F1
     - present
     - +10.2 ps
     - +25.1 ps
     - +11.1 ps
   * - F1
     - misses only
     - +10.0 ps
     - +25.1 ps
     - +11.1 ps

The change
----------

Commit 15d9aec gives the global route step the setting ``GRT_HOLD_MISSED_ONLY``. Set to 1, the step calls
``repair_hold_misses``, the flow's procedure in ``tools/router_commands.tcl``, which repairs only the ends under the
margin. Unset, the step makes exactly the call it made before. Only ``flow/dsc_3x2/config.mk`` sets it, so the 2:1
block's databases stay as released. The margin stays at 10 ps at every end.

In the derivative's own flow the setting first ran on F5, from F4's clock tree database. Over the whole layout, the
tree step and global route of F6 added 1,166 hold cells, against 2,342 on R15 in release run S12:

.. list-table:: Hold cells of whole layouts, from the flow's runs at 8 threads
   :header-rows: 1

   * - Layout
     - Hold call at global route
     - Tree step
     - Global route (setup repair's pass and the hold call)
     - In all
   * - R15 (release run S12)
     - present
     - 1,086
     - 1,256 (65 and 1,191)
     - 2,342
   * - F4
     - present
     - 999
     - 1,677 (43 and 1,634)
     - 2,676
   * - F5
     - misses only
     - 999 (F4's tree)
     - 100 (43 and 57)
     - 1,099
   * - F6
     - misses only
     - 1,028
     - 138 (51 and 87)
     - 1,166

R15 and F6 are different layouts (the 2:1 block at 1149.4 ps against the 3:2 outline at 1111.1 ps), so the last
column compares whole layouts and not the same ends.

What is still open
------------------

- The tree step's own hold repair may pad in the same way (1,041 cells of R15's 1,086 came from its main hold call,
  998 of F6's 1,028). We did not measure how many of them went to ends that met the margin.
- We did not trace why the routed clock delay grows most on some gated branches, such as the gate output of return
  crossbar port 3 and the buffer after it. Detours or lower layers on those nets could explain it, but that is not
  shown.
- The count of ends depends on the thread count, because global routing differs with it. The release run of R15 at
  8 threads found 118 ends and added 1,191 cells in the hold call, against 67 and 1,044 here at 4 threads (fast hold
  before repair +0.2 ps there, -0.2 ps here). F1's own flow run at 8 threads found 160 ends and added 1,492 cells.
  The 8-thread figures were not reproduced.
- The diagnosis checked the setting on global route estimates only. In the flow, F5's fast hold fell from +10.0 ps
  at global route to +4.8 ps after routing, where F4 with the padding fell from +11.4 to +10.6 ps. F6 came to
  +8.7 ps. No layout with the setting has been through the sign-off command yet.
- Setup repair's own hold pass is untouched. It added 71 cells on R15 and 115 on F1, of which 50 and 61 went to ends
  that already met the margin, mostly SRAM inputs, and we found no option that limits it.
- ``CTS_WIRE_LAYER`` has no effect on the estimates in either step, which the comment in the 2:1 block's
  ``config.mk`` does not say.
- The 2:1 block was not rebuilt to confirm that its output is unchanged. With the setting unset, the step makes the
  same call as before.

How it was run
--------------

``make hold-diagnosis LEVEL=...`` runs ``flow/lib/hold_diagnosis.tcl`` on the level's clock tree database at 4
threads. The script runs the global route step itself (``step_grt.tcl``), with the step's global route and repair
commands wrapped, and reports at the tree step as saved, on the routes before repair, after setup repair, after hold
repair and at the end of the step, with the tree step's figures taken with the tree step's wire settings. The step's
own database and reports go to the diagnosis folder. H1's runs used a first version that repeated the step's
commands in their order; the wrapped version gave the same four reports, line for line, on F6's tree database. ``GRT_HOLD_MISSED_ONLY`` on the command line (1 or 0) overrides the level's
setting, and ``HOLD_DIAGNOSIS_ENDS`` names the ends whose paths are reported (without it, the worst ends on the
routes). It writes four reports:

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
   * - ``hold_diagnosis.rpt``
     - WNS per scene at every point, and the ends under the margin by scene and class with the mean change of each
       part since the tree step
   * - ``hold_diagnosis_ends.rpt``
     - one row per end and scene under the margin, with its slack and the change of capture clock, launch clock,
       input delay, data path and check
   * - ``hold_diagnosis_cells.rpt``
     - the cells that each repair call added or resized, its hold cells by class, cells per end, and the slack of
       the ends fed before and after the call
   * - ``hold_diagnosis_paths.rpt``
     - full clock paths of the named ends at every point

Hold cells are told from setup buffers by name (``hold*``) in lists of the instances taken before and after each
call, and are given to ends by their fanout to timing endpoints. H1 made four runs of about 3 minutes each, R15's
and F1's databases with and without the setting. Repeated runs gave identical end lists and counts.

On the released derivative
--------------------------

After release run S13, ``make hold-diagnosis LEVEL=dsc_3x2`` ran once more on trial F6's tree database (the
database of S13, 4 threads, 3 minutes 40 seconds). On the global routes, before repair, 107 ends at FF were under
the margin in functional mode and 114 in shift mode: 47 port inputs, 49 scan hops and 11 (18 in shift mode)
register-to-register ends, with the worst at +1.3 ps. Their capture clocks came out 12.5 to 14.4 ps later on average,
as on R15 and F1. The step's setup repair added 37 hold cells (16 of them on SRAM inputs that met the margin), and
the hold repair on misses only added 94, one for each end it fed, 3 of them on ends that already met the margin.
Fast hold stood at +10.0 ps at the end of the step.
