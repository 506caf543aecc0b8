S16: release run of six databases, the 256-bit derivative signed off
====================================================================

S16 is ``make signoff`` in a fresh clone of commit 705f834 with an empty build folder (a link to an empty folder under
``/var/cache``), eight layout threads, four for our checks and six sign-off jobs. Its RTL, patches, layout scripts
and sign-off configurations are those of commit 56e1d47; the commits between add only documents. The run now has
four lanes: the 3:2 derivative with its metal revision and the 256-bit derivative start at once beside the 2:1
block's layout, and the 1 GHz bin starts once the 870 MHz database stands. The 256-bit derivative's lane
(``make w256-signoff``) builds the patched copy, its layout, hand-off views, our checks with their twins and the
sign-off run, then the patch proof with its twin. Once every lane has ended, the derivative's pins are compared with
R15's final DEF. It took 78 minutes (4,648 s), and make ended with exit status 0, so every own check passed and
every failing twin failed.

Rebuilds
--------

R15's final netlist and DEF had the checksums of S8 to S14: ``6_final.v`` sha256 118cb25d..., ``6_final.def``
93e68017.... The 1 GHz bin's rounds gave E3's DEF (round 5, 40c73c96...), E4's (round 10, f4ff19c9...) and E5's
(round 11, cdb4e4a3...). The 3:2 derivative's final DEF was trial F9's (aacdd843...) and its metal revision's was
E6's (6023e996...), so the spare script's move to ``flow/lib`` and its second try left the base's pool as it was.
The 256-bit derivative's final DEF and netlist were W6's of S15 (cfdee7fc..., a60c116e...), which its development
build had given from the placement of an earlier commit.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsc_eco900 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_eco1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_3x2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_3x2_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_w256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 900 MHz configuration's frozen check stopped again with "frozen.start is the final layout itself" (the 'tool:'
row). Our touched-cell check stood in::

    PASS eco-frozen: no cell touched, and the ECO database is the frozen one

``runs/signoff.csv``, which S16 rewrote, changes only by the 256-bit derivative's new rows, so the five released
databases gave S14's sign-off figures to the last digit.

The 256-bit derivative
----------------------

The sign-off command gave S15's figures: setup +54.1, +171.1 and +228.9 ps and hold +22.4, +13.8 and +9.5 ps at SS,
TT and FF (the worse mode), IR drop 1.88% at worst, 87.6 mW in the workload of which 76.5 mW in the SRAMs, and
51,032 cells. Our checks and the proofs, from ``build/signoff_dsc_w256.log`` and the run's log::

    SLVT 10.0% of cells (target under 20%, cap 35%)
    PASS utilization (51.1% with the spare pool, 50.8% without)
    clock core_clk corner slow mode func sinks 9192 macros 8 insertion_min_ps 257.1 insertion_max_ps 281.7 skew_ps 24.6
    RESET CHECK PASS
    SCAN CHECK PASS
    the patched RTL equals the frozen RTL outside the data SRAMs and ID_VALUE
    1652 pins against 1652: 0 missing, 0 extra, 0 differ
    PIN CHECK PASS

and each twin failed as it must::

    check-floorplan fails on the data SRAM off its place, as expected
    check-floorplan fails on the lowered tag SRAM, as expected
    check-floorplan fails on the spare cell in the kept-out rows, as expected
    check-power-sources fails on a feed with a point missing, as expected
    flat timing fails setup at a 900 ps period, as expected
    the reset check fails without a reset, as expected
    the scan check fails on a wrong chain length, as expected
    the proof finds the swapped fill data bits, as expected
    the cut refuses a further change of dsc_regs.sv and a missing pair, as expected
    the pin check fails on the moved core_clk, as expected

Not checked
-----------

The turn probe ran in no lane of S16; it ran by hand on both patched copies before (verification page).
