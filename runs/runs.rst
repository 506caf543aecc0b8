Runs
====

Every run of the flow that decided something. Timing is at SS with OCV derates and the clock uncertainty of the
functional constraints. Placed runs use ideal clocks and placement parasitics. "Area" is the design area reported
after placement (cells, taps and SRAMs), on the trial outline of 289.98 by 144.72 um unless noted. Overflow is the
global-route estimate's, DRC the router's checker. A dash is a stage the run did not reach.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 10 10 10 10 8 6 14

   * - Run
     - Commit
     - Stage
     - WNS 1149.4 ps
     - TNS 1149.4 ps
     - WNS 1111.1 ps
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - 2468256
     - placement, no repair after scan stitching
     - -217.4
     - n/a
     - -254.6
     - -4.2
     - 0
     - --
     - n/a
   * - P2
     - 665d336
     - placement, no repair after scan stitching
     - -187.6
     - -4,352
     - -224.8
     - -4.5
     - 0
     - --
     - 20,652
   * - P3
     - 0c3d7af
     - placement with setup repair
     - +16.3
     - 0
     - -14.8
     - -4.4
     - 0
     - --
     - 20,631
   * - P4a
     - 0c3d7af, ``NUM_REGIONS`` 32
     - placement with setup repair
     - +10.0
     - 0
     - -10.5
     - -4.2
     - 0
     - --
     - 19,616
   * - P4b
     - 0c3d7af, ``NUM_REGIONS`` 128
     - placement with setup repair
     - -9.0
     - -134
     - -33.1
     - -4.0
     - 0
     - --
     - 22,740

Hold is not repaired before the clock tree, so the placed hold figures are only a record. P4a and P4b were built
from a copy of the top with the parameter's default changed, since the testbench and the flow take the top as it
stands.

Records
-------

.. toctree::

   p1_fill_write_slot
   p3_repair_after_stitch
   p4_num_regions
