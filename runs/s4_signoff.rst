S3 to S5: whole sign-off from a clean checkout
==============================================

From S3 on, ``make signoff`` ran in a fresh clone of the repository with an empty ``build/``: synthesis to GDS,
the hand-off views, our own checks with their failing twins, and then the whole sign-off command with six cores.
The flow and our own checks took about 9 minutes and the sign-off command about 45.

S3 (commit c3a9eb2, layout R8) was the first run on the frozen outline. The new grid passed static IR drop, and
two checks failed::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst hold23353/Y 0.3744 ns (at most 0.32)
    FAIL  record       17 of 19 items passed
          fail core_area_um2: 39333, recorded as 41576 (within 832)
    SIGNOFF FAIL dsc (not signed off): 26 passed; failed: electrical, record

Of our own checks only flat timing failed, on core_clk skew (56.0 ps). The slew miss and the skew led to R9 to R11
(:doc:`r8_frozen_outline`). ``runs/signoff.csv`` still held the trial outline's areas, and ``make signoff`` did not
yet pass ``--record``.

S4 (commit 0c681cd, layout R11) passed every design check, and failed only the run record, for the same reason::

    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD 1.3804 % (at most 3), 9.66 mV at u_bank1.u_tag.u_macro (99.728, 129.6)
          drop/VSS 1.9617 % (at most 3), 13.7 mV at u_bank0.u_tag.u_macro (32.282, 129.216)
    FAIL  record       16 of 19 items passed
          fail die_area_um2: 39712, recorded as 41966 (within 839)
    SIGNOFF FAIL dsc (not signed off): 27 passed; failed: record

A partial run with ``--record`` on S4's layout wrote the new areas and wire length (commit db4e8cf), and
``make signoff`` now records every whole run. S5 ran ``make signoff`` again from a clean checkout of db4e8cf, whose
layout scripts are those of 0c681cd, and rebuilt R11 with the same figures. The sign-off command passed::

    SIGNOFF PASS dsc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Our own checks all passed but flat timing, which failed on core_clk skew (45.9 ps against 40 ps) and stands in
``signoff/pending``. ``make signoff`` therefore ended with an error, and the block is not signed off. S5 took
58 minutes in all.

Worst slack of S5 by mode and corner (TNS is 0 in every one)::

    setup/func/SS    0.058095 ns (at least 0), ntc_done_draw[0] to u_epoch.count_q[17]$_SDFFE_PP0P_/D
    hold/func/SS     0.024965 ns (at least 0), u_bank1.b_set[0]$_DFF_P_/QN to u_miss_buffer.g_store[10].index_q[20]$_DFF_P_/SI
    setup/func/TT    0.18245 ns (at least 0), ntc_done_draw[0] to u_epoch.count_q[17]$_SDFFE_PP0P_/D
    hold/func/TT     0.016183 ns (at least 0), u_bank0.b_gen[4]$_DFF_P_/QN to u_bank0.b_gen[3]$_DFF_P_/SI
    setup/func/FF    0.24626 ns (at least 0), ntc_done_draw[1] to u_epoch.count_q[17]$_SDFFE_PP0P_/D
    hold/func/FF     0.008384 ns (at least 0), g_port[2].u_port.stage[27]$_DFF_P_/QN to g_port[2].u_port.g_entry[0].entry_q[27]
    setup/shift/SS   4.0847 ns (at least 0), ahb_haddr[1] to u_ahb_slave.write_q$_DFFE_PP_/D
    hold/shift/SS    0.024965 ns (at least 0), u_bank1.b_set[0]$_DFF_P_/QN to u_miss_buffer.g_store[10].index_q[20]$_DFF_P_/SI
    setup/shift/TT   4.291 ns (at least 0), ahb_haddr[1] to u_ahb_slave.write_q$_DFFE_PP_/D
    hold/shift/TT    0.016183 ns (at least 0), u_bank0.b_gen[4]$_DFF_P_/QN to u_bank0.b_gen[3]$_DFF_P_/SI
    setup/shift/FF   4.4057 ns (at least 0), ahb_haddr[1] to u_ahb_slave.write_q$_DFFE_PP_/D
    hold/shift/FF    0.008384 ns (at least 0), g_port[2].u_port.stage[27]$_DFF_P_/QN to g_port[2].u_port.g_entry[0].entry_q[27]
    total            96.93 mW on the run test=workload, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 (R7, trial outline)
     - S3 (R8)
     - S4 and S5 (R11)
   * - Setup slack, func, SS / TT / FF
     - +53.1 / +186.1 / +247.6 ps
     - +33.0 / +174.3 / +240.4 ps
     - +58.1 / +182.4 / +246.3 ps
   * - Hold slack, worst (FF)
     - +4.5 ps
     - +8.1 ps
     - +8.4 ps
   * - Static IR drop, VDD / VSS
     - 3.38% / 4.03%
     - 1.38% / 1.96%
     - 1.38% / 1.96%
   * - Power in the workload at TT
     - 96.9 mW
     - 96.8 mW
     - 96.9 mW (86.1 mW in the SRAMs)
   * - Clock latency, skew, port skew (sign-off's figures)
     - 297, 39, 25 ps
     - 275, 40, 26 ps
     - 275, 39, 26 ps
   * - core_clk skew over registers and SRAMs at SS (flat timing)
     - not run
     - 56.0 ps
     - 45.9 ps
   * - Placed cells, cell area, utilization
     - 51,706, 7,542 um2, 49.0%
     - 53,744, 7,646 um2, 52.0%
     - 53,543, 7,653 um2, 52.0%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - Mutants, coverage
     - 28/30, 19/20, 100%
     - 28/30, 19/20, 100%
     - 28/30, 19/20, 100%

The lock check reads N/A in a clone outside the project's home, where the locked originals are not at hand. The
SRAM paths are estimates, because the SRAMs have a typical view only.
