P4: the number of regions
=========================

``NUM_REGIONS`` sets the rows of the generation table and the width of its nine read ports, and it moves the size
most. The plan asked for the value between 32 and 128 whose placed design comes nearest the planned 48,000 cells.
P3 (64) and P4a and P4b (32 and 128) were placed from the same commit with the same scripts.

.. list-table::
   :header-rows: 1

   * - ``NUM_REGIONS``
     - Cells after synthesis
     - Placed cells
     - Placed cells and taps
     - WNS 1149.4 ps
     - WNS 1111.1 ps
   * - 32
     - 37,792
     - 44,048
     - 48,619
     - +10.0
     - -10.5
   * - 64
     - 44,064
     - 52,251
     - 56,822
     - +16.3
     - -14.8
   * - 128
     - 58,147
     - 69,906
     - 74,477
     - -9.0
     - -33.1

Placed cells count standard cells without the 4,571 tap cells. With 32 regions the placed design is 3,952 cells
under the plan and with 64 it is 4,251 over, so 32 comes nearest. The table is fixed at 32 regions from here on.
The lookup rate does not depend on it.
