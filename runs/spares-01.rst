Spare islands of the 1.1 base
=============================

``make spares`` placed the spare islands of release 1.1 on the global placement of the
base, and ``make spare-map`` measured them on the routed layout, from commit ``9066da9``
with 4 threads. The stage found the placed registers of the configuration registers,
the sequencer and the result unit by name and laid the denser grid over them.

.. code-block:: text

   Dense islands around u_cfg: 1, over 5 registers
   Dense islands around u_seq: 6, over 192 registers
   Dense islands around u_result: 4, over 308 registers
   Logic cells: 32860
   Spare islands: 35, 24 on the grid and 11 around the control units
   Spare cells: 490 (1.49% of the logic cells) and 140 ties

The configuration registers sit at the west edge (``x`` about 35 um), so the 240 um grid
alone left them about 220 um from the nearest island, and the denser grid puts island 24 beside
them. Every register of the three units is within the 150 um that the map checks:

.. list-table:: Distance from each control register to its nearest spare island (Manhattan, um)
   :header-rows: 1

   * - Unit
     - Registers
     - Mean
     - Largest
     - Farthest register
   * - ``u_cfg``
     - 4
     - 40
     - 61
     - ``u_cfg.tsc[2]$_DFFE_PP0P_``
   * - ``u_seq``
     - 191
     - 53
     - 115
     - ``u_seq.att_count[7]$_DFFE_PP0P_``
   * - ``u_result``
     - 307
     - 58
     - 137
     - ``u_result.blk_data[31]$_DFFE_PP0P_``

The picture in the README draws the islands in red. Their centres:

.. list-table:: Spare islands (centres, um)
   :header-rows: 1

   * - Island
     - x
     - y
   * - 00
     - 264
     - 191
   * - 01
     - 234
     - 435
   * - 02
     - 234
     - 680
   * - 03
     - 233
     - 922
   * - 04
     - 519
     - 195
   * - 05
     - 477
     - 438
   * - 06
     - 473
     - 679
   * - 07
     - 472
     - 920
   * - 08
     - 716
     - 197
   * - 09
     - 712
     - 437
   * - 10
     - 714
     - 682
   * - 11
     - 715
     - 919
   * - 12
     - 954
     - 195
   * - 13
     - 955
     - 437
   * - 14
     - 954
     - 677
   * - 15
     - 954
     - 920
   * - 16
     - 1192
     - 197
   * - 17
     - 1192
     - 437
   * - 18
     - 1192
     - 677
   * - 19
     - 1194
     - 922
   * - 20
     - 1436
     - 195
   * - 21
     - 1434
     - 440
   * - 22
     - 1433
     - 682
   * - 23
     - 1433
     - 920
   * - 24
     - 30
     - 384
   * - 25
     - 1360
     - 166
   * - 26
     - 1364
     - 302
   * - 27
     - 1364
     - 444
   * - 28
     - 1363
     - 582
   * - 29
     - 1502
     - 302
   * - 30
     - 1503
     - 444
   * - 31
     - 1420
     - 333
   * - 32
     - 1560
     - 331
   * - 33
     - 1561
     - 474
   * - 34
     - 1561
     - 612

The spare flops are off the scan chains with clock, data and scan data tied low. The
scan-shift check lists all 70 by name, and shifts the 8 chains with them in place
(``build/checks/scan_shift.txt``). With the spares the four-state reset check still sees
no unknown control output after reset, and the utilization check counts them: 630 spare
cells and ties, 9,399 um2, 0.51 points of the final utilization of 52.68%.

A layout without islands (the global placement before the stage) fails the map check
with "no spare island", as ``make checks-bad`` shows.
