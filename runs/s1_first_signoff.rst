S1: the first whole sign-off run
================================

S1 ran the whole sign-off command on layout R7 (trial outline, 32 regions) in 56 minutes. The verdict was
``SIGNOFF FAIL``. Every layout, timing and deck check passed, with 0 router violations, DRC and LVS clean, setup
and hold met in both modes at SS, TT and FF, and the clock and electrical limits met. The failures were these::

    mutants     all fail 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    gatesim     final/test=workload fail fails from seed1, seed2, seed3, ones: BENCH FAIL,
                after: ERROR cycle 22: scan_out 10011111 is not zero
    structure   unread_input fail 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
    crossings   unlisted/func fail 81 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
                u_core_rst_sync.meta (core_clk), fab_rst_n (asynchronous) to u_fab_rst_sync.meta (fab_clk), ...
    power       run error the workload test=workload fails on the final netlist
    ir          run error the workload test=workload fails on the final netlist
    record      run error runs/signoff.csv has no row for dsc

The bench checked that ``scan_out`` is zero, which holds in the RTL but not in the netlist, where each chain's last
flop drives it. The bench no longer judges ``scan_out``, and the interface says it has no meaning in functional
mode. That failure also stopped the power and IR checks, so S1 gave no sign-off power or IR figure. The crossings
were listed from the run's drafts with their reasons, ``ahb_htrans[0]`` was allowed (SEQ and NONSEQ are handled
alike), and the bench's new runs brought the mutants to 28 of 30 in a separate run. The record row comes from the
next whole run, made with ``--record``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - +53.1
     - +29.6
   * - func, TT
     - +186.1
     - +16.5
   * - func, FF
     - +247.6
     - +4.5
   * - shift, SS
     - +4,081
     - +29.6
   * - shift, TT
     - +4,289
     - +16.5
   * - shift, FF
     - +4,405
     - +4.5

Clock latency was 297 ps, skew 39 ps, port skew 25 ps and clock slew 33 ps. The design had 51,706 placed cells,
7,542 um2 of cell area and 49.0% utilization on the trial outline.
