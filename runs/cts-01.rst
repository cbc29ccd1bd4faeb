First clock tree
================

``make layout`` was run on ``build/synth/pchd.v`` at ``SOVA_DEPTH`` 19. The clock tree
stage reads the placement with the slow and fast Liberty views of the cells and both
SRAMs, buffers the ports, builds the clk_core and clk_fe trees, repairs slew, load and
fan-out, reads the functional and shift constraints again with the tree built, and
repairs setup and then hold in both modes at both corners. It took 34 s with 4 threads.

The tree is measured by ``scripts/clock_tree.tcl`` at the slow corner with the SDC's
derates, on the late arrival at every clk_core sink: 4,509 register clock pins and the
7 macro clock pins.

Insertion delay
---------------

The first tree was built with a buffer distance of 200 um, every buffer size and the
placement regions in force. The tree builder reported a latency of 3,433 to 3,772 ps,
a skew of 339 ps, 155,463 um of clock wire and 26 levels.

The latest sink, ``u_bbuf0.u_mem/B_CLK``, was reached through 25 cells. The port net
alone took 0.9 ns into a root buffer at the middle of the die, and most levels were
single ``sg13g2_buf_1`` cells that the builder added to balance the branches. The
buffer distance forces a cell every 200 um on every branch, and the weakest buffers
slow each long leaf wire.

Trials of the builder alone on the placement (slow corner, late arrivals, no derate)
picked the settings:

.. list-table::
   :header-rows: 1

   * - Buffer distance
     - Buffers
     - Skew bound
     - Earliest, ns
     - Latest, ns
   * - 200 um
     - all
     - 0.3 ns
     - 2.80
     - 3.42
   * - 500 um
     - all
     - 0.3 ns
     - 2.59
     - 2.83
   * - none
     - all
     - 0.2 ns
     - 2.47
     - 2.82
   * - none
     - all
     - 0.3 ns
     - 1.79
     - 2.37
   * - none
     - size 4 and up
     - 0.3 ns
     - 1.84
     - 2.20

The flow now builds with ``sg13g2_buf_4``, ``_8`` and ``_16``, a cluster size of 8, a
skew bound of 0.3 ns and no buffer distance.

Macro clocks and leaves
-----------------------

With the placement regions kept, the tree clocked ``u_bbuf0.u_mem/B_CLK`` 0.065 ns after
its capture register ``u_bbuf0.rd_data[28]``, and ``u_sbank2`` after its registers too.
The flow moves such a macro's clock pin up one level of the tree until it is no later
than its capture registers. The leaves under the configuration and sequencer gates kept
only 20 free sink slots against 25. The flow splits the fullest leaf under these gates
with a copy of its buffer until 25 are free.

The hold buffers of the first run stood up to 700 um from the SRAM data pins they drive,
for example ``hold14952`` on ``u_bbuf0.u_mem/A_DIN[3]``, with a slew of 1.27 ns against
0.60 ns. Buffers from the tree and repairs join no region, so the legalizer kept them out
of the capture strips in front of the macros. The clock tree stage now releases the
regions after placement. With the regions gone the tree also came out shorter, the macros
came out early without any move, and the sequencer's leaves had 28 free slots without a
split.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - This run
   * - Insertion delay, clk_core, slow corner
     - 4.139 ns
     - 1.743 ns
   * - Skew over all sinks
     - 0.980 ns
     - 0.265 ns
   * - Least lead of a macro clock over its capture registers
     - -0.065 ns
     - 0.020 ns
   * - Free sink slots under ``u_cfg`` and ``u_seq`` gates
     - 20
     - 28
   * - Clock buffers, clk_core and clk_fe
     - 1,468 and 30
     - 917 and 24
   * - Setup WNS, functional, slow corner
     - not recorded
     - 0.976 ns
   * - Hold WNS, functional, fast corner
     - not recorded
     - 0.100 ns
   * - Setup WNS, shift, slow corner
     - not timed
     - 1.949 ns
   * - Hold WNS, shift, fast corner
     - not timed
     - 0.101 ns
   * - Setup TNS
     - 0
     - 0
   * - Cells and area
     - not recorded
     - 38,520, 627,846 um2

The figures of the first tree are from the timer's clock latency report with derates, so
its skew includes the 5% between early and late edges. Its slack was read from the first
path group only and is left out. The slack figures are on wires estimated from the placement. The hold margin of 0.1 ns
holds at the fast corner. The worst setup path is the branch metric path from
``u_chan_est.sym_q[1]`` to ``u_bmu.bm[236]``.

The buffer distance of 50 to 200 um that worked in other flows was tried and dropped,
because the builder treats it as a limit on every branch, not on the root alone.
