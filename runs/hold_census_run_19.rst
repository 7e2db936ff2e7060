.. Written by python3 scripts/hold_census.py --rst hold_census.tsv --title 'Hold-repair cells of release 1.2 (run 19)'
.. from the census of 6_final.odb (MD5 6e1da2babdbca6f23455e8bd4867e87d); do not edit.

Hold-repair cells of release 1.2 (run 19)
=========================================

By master
---------

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - Area (um2)
     - FF delay, summed (ps)
     - FF delay, mean (ps)
   * - ``BUFx2_ASAP7_75t_R``
     - 2,206
     - 160.82
     - 35,329.0
     - 16.01
   * - all
     - 2,206
     - 160.82
     - 35,329.0
     - 16.01

By clock pair of the worst hold path
------------------------------------

.. list-table::
   :header-rows: 1

   * - Launch -> capture
     - Cells
     - Share
     - Area (um2)
   * - core_clk -> core_clk
     - 1,647
     - 74.7%
     - 120.07
   * - reg_clk -> core_clk
     - 268
     - 12.1%
     - 19.54
   * - core_clk (VDD_MSG) -> core_clk (VDD_MSG)
     - 176
     - 8.0%
     - 12.83
   * - reg_clk -> reg_clk
     - 98
     - 4.4%
     - 7.14
   * - core_clk -> core_clk (VDD_MSG)
     - 13
     - 0.6%
     - 0.95
   * - core_clk -> reg_clk
     - 3
     - 0.1%
     - 0.22
   * - core_clk (VDD_MSG) -> core_clk
     - 1
     - 0.0%
     - 0.07

By kind of path
---------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Share
     - Area (um2)
   * - scan shift
     - 1,178
     - 53.4%
     - 85.88
   * - functional
     - 275
     - 12.5%
     - 20.05
   * - memory
     - 136
     - 6.2%
     - 9.91
   * - port
     - 617
     - 28.0%
     - 44.98

By side of the fence
--------------------

.. list-table::
   :header-rows: 1

   * - Side
     - Cells
     - Share
     - Area (um2)
   * - VDD
     - 2,016
     - 91.4%
     - 146.97
   * - VDD_MSG
     - 190
     - 8.6%
     - 13.85

Hold slack at FF if taken out alone, worst of the three modes
-------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
   * - below 0
     - 396
   * - 0-5
     - 472
   * - 5-10
     - 739
   * - 10-15
     - 321
   * - 15-25
     - 257
   * - 25-50
     - 19
   * - 50 and up
     - 2

Within 50 ps of setup at SS (0 cells)
-------------------------------------

None.

Power at the peak workload
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells measured
     - 2,206 of 2,206
   * - power (uW)
     - 79.3
   * - share of sign-off power
     - 0.069% of 114.1 mW
   * - source
     - sign-off's power/instances.tsv, SS extraction, activity of activity.tcl over 315674 to 346446 ns
