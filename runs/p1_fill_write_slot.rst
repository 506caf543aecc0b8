P1 and P2: the fill write slot
==============================

P1 was the first placement of the full RTL on the trial outline. Setup missed 1149.4 ps by 217 ps, and 200
endpoints failed. Most of them were the tag SRAM's write data and the data SRAMs' address, enable and write enable,
all starting at bank 3's fill check register::

    Startpoint: u_bank3.chk_bits[35]$_DFF_P_
    Endpoint: u_bank3.u_tag.u_macro
      ^ u_bank3.chk_bits[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)      305.2
      ...                                                          (27 cells)
      ^ u_bank3.u_tag.u_macro/wd_in[44] (fakeram7_128x64)        1282.3 arrival
                                                                 -217.4 slack (VIOLATED)

The path ran from the check register in the bank through the fill engine's bank select, a 64:1 read of the
generation table, the compare with each way's generation, the victim choice and the tag write data, and it reached
every bank's SRAM pins because synthesis can't know which bank fills. It was the fill's third slot, which the
specification had given a whole cycle for the round trip.

The fix split it. In the check slot, the resident ways' regions now go to the table straight from the tag SRAM
output, and the table's generation and state for them are registered beside the fill engine. The write slot then
starts from those registers. The state is one cycle older at the write, which the protocol models show can't return
wrong data.

P2 was the same placement with the fix. The fill path fell to -187.6 ps, but the worst path still started at a check
register, this time with 38.8 fF on a scan flop's output and a 626 ps slew::

      ^ u_bank3.chk_bits[40]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)  38.8 fF  626.1 ps slew  283.4

That load came from the scan stitch, which runs after the placement's last buffering. Run P3 deals with it.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS 1149.4 ps
     - WNS 1111.1 ps
     - Worst path
   * - P1
     - -217.4
     - -254.6
     - fill check register through the table to the tag write data
   * - P2
     - -187.6
     - -224.8
     - the same register, unbuffered after the scan stitch
