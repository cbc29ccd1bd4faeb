Hand-off views of the three levels
==================================

``make views LEVEL=base``, ``LEVEL=eco1`` and ``LEVEL=eco2`` were run on the routed
databases as they stood, followed by ``make views-check`` at each level, with 4 threads.
Commit: uncommitted (working tree on top of ``5d9851d``). The base database was
``build/flow/final.odb`` of 17:46, and the ECO databases were those that ``make eco1`` and
``make eco2`` had rebuilt at 21:26 (sha256 beginning ``28f9985b4d71``, ``f11110cfeb60`` and
``f39839a52559``).

Each level's views are written into ``build/views/<level>/``. One session extracts the
routed wires and writes the SPEF, the LEF abstract and the netlist. The kit has one set of
extraction rules, so there is one SPEF, at nominal RC, for every corner. Each corner then
gets two sessions of its own. The first reads both modes' constraints as sign-off reads
them, measures the mean clock arrival at the registers with sign-off's own helper, and
writes each mode's standalone constraints and the arrival figures. The second reads that
corner's functional constraints without the driving cells, then the SPEF, and writes the
Liberty view. A fresh ``make views`` took 34 s for the base, 27 s for ECO 1 and 23 s for
ECO 2, and a repeat with unchanged inputs 1 s. ``make views-check`` took 3 to 5 s a level
in repeated runs, and 16 s once for ECO 1.

Standalone constraints
----------------------

The delivered SDC counts each port delay from the clock at the port, so an input delay is
its budget plus the mean arrival at that corner and an output delay its budget less the
mean. The comment above the port delays gives the figures. Every one of the 18 files was
read by OpenSTA (``sta``) with its level's netlist and SPEF, and gave no warning or error.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Mean clk_core
     - Mean clk_fe
     - clk_core insertion, skew
   * - base
     - slow, typ, fast
     - 1.496, 0.956, 0.645 ns
     - 0.738, 0.468, 0.317 ns
     - 1.680, 0.326; 1.075, 0.203; 0.722, 0.127 ns
   * - eco1
     - slow, typ, fast
     - 1.513, 0.967, 0.652 ns
     - 0.739, 0.468, 0.317 ns
     - 1.766, 0.395; 1.132, 0.249; 0.760, 0.158 ns
   * - eco2
     - slow, typ, fast
     - 1.517, 0.970, 0.653 ns
     - 0.739, 0.469, 0.317 ns
     - 1.778, 0.522; 1.140, 0.336; 0.765, 0.224 ns

Insertion delay and skew are read as ``make clock_tree`` reads them, on the late arrival at
every sink with the macro clock pins, and at the slow corner they equal that check's figures
for all three layouts. The functional and shift modes gave the same means at every corner.

Against sign-off's own form, in which ``at_mean_arrival`` names a reference register, the
numbers give more port slack in most places. The reference register's clock path takes the
5% derates, late where the outside launches and early where it captures, while the mean lies
midway between early and late. The reference register also need not sit exactly at the mean,
which is why ``smp_ready`` goes the other way. For the base at the slow and fast corners the port slack with the numbers,
less that with the reference register, was:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup or late, slow / fast
     - Hold or early, slow / fast
   * - ``smp_data``, ``smp_valid``
     - +51 / +21 ps
     - +39 / +20 ps
   * - ``smp_ready``
     - -17 / -5 ps
     - -5 / -5 ps
   * - ``blk_ready``
     - +79 / +38 ps
     - +110 / +49 ps
   * - ``blk_data``, ``blk_valid``, ``rf_ctrl``
     - +32 / +20 ps
     - +1 / +9 ps

The ECO levels are within 4 ps of these. The views' mean at the slow corner is also below
the clock latency of sign-off (1.576 ns for the base), which extracts with maximum RC there.

Liberty views against the flat block
------------------------------------

``scripts/check_views.tcl`` times the flat routed block (netlist, SPEF and the delivered
functional constraints without driving cells) and then the Liberty view in a top with the
block's own ports, under the same constraints. It compares the worst slack of every port
of the west samples, ``smp_ready``, ``blk_data`` and ``blk_valid``, ``blk_ready`` and
``rf_ctrl``, 148 checks a corner: setup and hold at the inputs, late and early
clock-to-output at the outputs. The difference of two slacks is the difference of the
view's setup, hold or clock-to-output from the flat block's, since both sessions read the
same numbers. The tolerance is 5 ps. Reading the view's tables between their slew and load
points costs up to 2 ps, and 5 ps is a tenth of the hold uncertainty.

Worst difference of each kind, view less flat, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Setup
     - Hold
     - Clock-to-output, late
     - Clock-to-output, early
   * - base
     - slow
     - -1.5
     - 0.0
     - -1.1
     - 0.0
   * - base
     - typ
     - -1.6
     - 0.0
     - -0.8
     - -0.4
   * - base
     - fast
     - -0.7
     - 0.0
     - -0.4
     - 0.0
   * - eco1
     - slow
     - -1.5
     - 0.0
     - -1.1
     - 0.0
   * - eco1
     - typ
     - -1.6
     - 0.0
     - -0.8
     - -0.4
   * - eco1
     - fast
     - -0.7
     - 0.0
     - -0.4
     - 0.0
   * - eco2
     - slow
     - -1.5
     - 0.0
     - -1.1
     - 0.0
   * - eco2
     - typ
     - -1.6
     - 0.0
     - -0.8
     - -0.4
   * - eco2
     - fast
     - -0.7
     - 0.0
     - -0.4
     - 0.0

Every view passed. The copy of each slow view with 20 ps added to the first row of the
``blk_ready`` tables failed, as it must:

.. code-block:: text

   FAIL: blk_ready setup differs by -20.0 ps (flat 2.4953 ns, view 2.4753 ns)
   FAIL: blk_ready hold differs by -20.0 ps (flat 0.8481 ns, view 0.8281 ns)
   Liberty view check failed: 2 fault(s)

Failures on the way
-------------------

The slow view of the old script was written without wires. That session extracted the
layout and wrote the SPEF but never read it, and the router's timer sees extracted wires
only through ``read_spef``. Its clock tree paths at zero slew came out 0.78 and 1.21 ns in
place of 1.19 and 1.52 ns. The typical and fast sessions read the SPEF and were right. The old script,
run on the same base database, against the new one:

.. list-table::
   :header-rows: 1

   * - Slow view, worst difference
     - Old script
     - This run
   * - Setup (``smp_valid``)
     - +343 ps
     - -1.5 ps
   * - Hold
     - +110 ps
     - 0.0 ps
   * - Clock-to-output, late (``rf_ctrl[0]``)
     - +466 ps
     - -1.1 ps
   * - Clock-to-output, early (``rf_ctrl[0]``)
     - -404 ps
     - 0.0 ps
   * - Checks over 5 ps
     - 147 of 148
     - 0

The first standalone constraints added the mean to output delays too. The flat block then
showed ``rf_ctrl`` at about -0.26 ns at the slow corner against +2.61 ns with the reference
register, because an output delay counts back from the capture edge.

A scene defined after the SPEF was read is timed without wires. With the shift scene so
defined, its means came out 0.14 to 0.37 ns early. Both scenes are now defined first.

The first check took the derates off the view. Clock-to-output then differed by about
100 ps, because the view's delay tables are written without the derates while its setup and
hold tables include them. The check keeps them.

With the driving cells left in both sessions, the view and the flat block differed by up to
87 ps in the router's timer, which gave the view the same slacks with and without them. In
OpenSTA the view with the driving cells stayed within 5 ps of the flat block on six ports at
the slow corner, apart from the hold difference below. The check reads the constraints without the driving cells on both
sides, as the views are written.

The same check in OpenSTA
-------------------------

``make views-check VIEW_CHECK_CMD="sta -no_splash -threads 4"`` ran the same script in
OpenSTA, in 42 to 62 s a level. It failed at every level on hold at the west samples:
``smp_valid`` by -29.8, -18.0 and -13.4 ps at the slow, typical and fast corners, and four
``smp_data`` bits by 5.7 to 7.0 ps at the slow corner. Setup and clock-to-output stayed
within 1.7 ps. On ``smp_valid`` the router's timer takes 31 ps off the early delay of an
``sg13g2_a22oi_1`` on the path, because two of its inputs switch together, and OpenSTA does
not. The view carries the router's figure, so it is pessimistic in OpenSTA by that much.
The ``smp_data`` bits were not traced one by one. The views were left as written, because
a view written by OpenSTA would drop that allowance for hold.

Not checked
-----------

* Every corner's views use the one nominal SPEF. Sign-off extracts maximum RC at the slow
  corner and minimum RC at the fast one.
* Only the functional mode has Liberty views. The shift mode has its constraints only.
* The check runs with ideal port slews, so it reads only the zero-slew row and column of
  the view's tables, and it leaves out the scan, reset, ``scan_en`` and ``test_mode``
  ports, whose paths are bounded by maximum delays.
* The LEF, GDS and netlist were written or copied, not checked against each other, and no
  top level was timed with the views.

Change after this run
---------------------

The views now take each corner's SPEF from the level's sign-off run
(``build/signoff/pchd-base``, ``build/signoff/eco1`` or ``build/signoff/eco2``) instead of
one extraction at nominal RC, and ``make signoff`` writes and checks them after each
level's sign-off. With the nominal SPEF the slow-corner mean arrival of the base came out
1.496 ns against the 1.566 ns that the sign-off's own extraction gives, so the standalone
constraints would not have matched the timing that was signed off. A trial on ECO 1 with
the parasitics of a sign-off run of the rebuilt ECO 1 gave a slow mean of 1.585 ns for
clk_core and passed the check at all three corners within 1.7 ps, and the shifted view
failed on ``blk_ready`` setup and hold by 20.0 ps. The figures of the release are in the
record of the whole sign-off run.
