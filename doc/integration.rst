Integration notes
=================

The block is delivered as one flat hard macro ``pchd`` of 1,675.68 by 1,126.44 um for
the modem's top level. Samples enter at the west edge on ``clk_fe``, and the result
records and the radio control leave at the east edge on ``clk_core``. It comes in four
levels that share the outline, the pins, the power grid, the macros and the clock tree.
ECO 1 and ECO 2 add logic, and ECO 3 changes metal only. The ports and their behaviour
are specified in :doc:`interface`, and the floorplan with its derivations in
:doc:`floorplan`.

This is release 1.2. It adds a trunk clock gate above the unit gates (see Clocks and
resets), which lowers the block's idle and workload power, and lays out the base again on
the frozen outline, with 518 spare cells in 37 islands (see Spare cells in :doc:`floorplan`).
ECO 1, ECO 2 and ECO 3 were run again on it. Release 1.2 supersedes the 1.1 layout for
every stepping: the B1 masks come from the ``eco2`` level below, and the B2 metal-only list
is taken against that level. Release 1.1 can still be built from its commit ``e84a672``.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Content
     - Routed layout and GDS
     - Run that gave the figures on this page
   * - ``base``
     - the frozen RTL, with the spare cells
     - ``build/flow/final.*``
     - the whole ``make signoff`` run of ``runs/signoff-06.rst``, commit ``7174750``
   * - ``eco1``
     - the base with the false-page guard
     - ``build/eco1/final.*``
     - the same run
   * - ``eco2``
     - the base with both ECOs, which is the B1 stepping
     - ``build/eco2/final.*``
     - the same run
   * - ``eco3``
     - ``eco2`` with the Fire check in status bit 18, a metal-only change, which is the
       B2 stepping
     - ``build/eco3/final.*``
     - the same run

That run rebuilt every level from a clean checkout and ran the sign-off command on each.
Every check passed but the mutant check, which is open at every level (see What was not
checked), so the block is not signed off, and the release runs, which take no pending item,
gave ``SIGNOFF FAIL`` at every level on that check alone (``runs/signoff-06.rst``). The mean
arrivals come from each level's sign-off run. The clock-tree figures come from the
level's views, which read the same run's parasitics (``build/views/<level>/arrival.txt``),
and at the slow corner equal those of ``make clock-tree-level``. The scan figures come
from ``scripts/scan_shift.py`` on each level's ``final.v`` in that run.

Clocks and resets
-----------------

``clk_core`` (137 MHz) and ``clk_fe`` (26 MHz) are independent and asynchronous. Both
resets are active low and may be asserted at any time. The block synchronizes their
release itself, so the top level needs no reset synchronizer of its own for them.

From release 1.2, ``clk_core`` enters the block through one root buffer and splits into two
branches. The trunk gate (``u_trunk_icg``) drives the unit gates, the seven SRAM clock pins
and the memory wrappers' capture registers, and it is open only while some unit, memory or
the core reset asks for the clock. A small free-running branch clocks the ten registers of
the reset synchronizers, the front-end run synchronizer and the packet reader's full
synchronizers. Between bursts the trunk gate is shut, and the block's clock power falls to
that of the root buffer, the free branch and ``clk_fe``'s tree. The block opens the gate
itself in the cycle that any request rises, so no port of the block waits for it, and in
scan shift ``scan_en`` holds it open like every other gate.

The Liberty views carry timing only, with no power groups. Take the block's power for your
budget from the table in Power, which gives each level's workload power at the typical
corner and its idle standard-cell power at the slow corner.

The mean clock arrival at the block's registers is the reference of every port budget
(see Port budgets). It is the mean of the register clock pins' arrivals, midway between
early and late, counted from the clock edge at the block's pin. Macro clock pins and
clock gates are left out, as sign-off counts it. The figures are the same in both modes.

.. list-table:: Mean register clock arrival, ns
   :header-rows: 1

   * - Level
     - ``clk_core`` slow
     - ``clk_core`` typical
     - ``clk_core`` fast
     - ``clk_fe`` slow
     - ``clk_fe`` typical
     - ``clk_fe`` fast
   * - base
     - 1.893
     - 1.198
     - 0.802
     - 0.734
     - 0.455
     - 0.296
   * - eco1
     - 1.903
     - 1.204
     - 0.806
     - 0.735
     - 0.455
     - 0.296
   * - eco2
     - 1.905
     - 1.206
     - 0.807
     - 0.735
     - 0.455
     - 0.296
   * - eco3
     - 1.905
     - 1.206
     - 0.807
     - 0.735
     - 0.455
     - 0.296

The tree of ``clk_core`` must stay within 2.7 ns of insertion delay and 0.6 ns of skew
at the slow corner, so that the top can balance it with the DSP domain. Both are taken
over every sink, the seven macro clock pins included, on the late arrivals with the 5%
derate. Insertion delay is the latest arrival, and skew is the latest less the earliest.

.. list-table:: ``clk_core`` tree, ns
   :header-rows: 1

   * - Level
     - Sinks
     - Insertion delay, slow
     - Skew, slow
     - Insertion delay, fast
     - Skew, fast
   * - base
     - 4,516
     - 2.111
     - 0.329
     - 0.885
     - 0.111
   * - eco1
     - 4,540
     - 2.116
     - 0.330
     - 0.914
     - 0.138
   * - eco2
     - 4,551
     - 2.116
     - 0.329
     - 0.915
     - 0.138
   * - eco3
     - 4,551
     - 2.116
     - 0.329
     - 0.915
     - 0.138

ECO 1 and ECO 2 added their registers to existing leaves without touching the tree, so the
skew moved with them, and at ``eco2`` it keeps 0.271 ns of margin at the slow corner. ECO
3 added no sink, so its tree is ECO 2's. The latest sink is
``u_chan_est.correlation_i[4][7]`` at every level; the earliest is ``u_bbuf1.u_mem/B_CLK``
at every level. Note that ``make clock_tree`` on the base reads the flow's own extraction
and gave 2.038 and 0.354 ns.

Port budgets
------------

Every port budget counts from the mean register clock arrival above, not from the clock
at the port, so the insertion delay of the block's tree is not spent out of any budget.
At the top level you balance each neighbour's port registers (the RF scheduler's, the
DSP domain's and the RF front end's) to the arrival at the block's clock pin plus that
mean, or you take the difference out of that neighbour's budget. A neighbour clocked
early loses the difference from setup on the block's outputs and from hold on the
block's inputs, and one clocked late loses it the other way round.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, max and min
     - Load
   * - ``smp_data``, ``smp_valid`` (in), ``smp_ready`` (out)
     - ``clk_fe``
     - 17 and 0 ns
     - 10 fF
   * - ``blk_ready`` (in), ``blk_data``, ``blk_valid`` (out)
     - ``clk_core``
     - 2.9 and 0 ns
     - 10 fF
   * - ``rf_ctrl`` (out)
     - ``clk_core``
     - 3.6 and 0 ns
     - 20 fF
   * - ``scan_in``, ``scan_out``, scan shift only
     - the chain's clock at 50 ns
     - 10 and 0 ns
     - 10 fF
   * - ``core_rst_n``, ``fe_rst_n``
     - none
     - at most 7.299 ns to the reset synchronizers, no hold check
     -
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0 in operation and at 1 in scan shift
     -

Every input is timed as driven by ``sg13g2_buf_2``. The functional and shift-mode
constraints (``constraints/pchd_func.sdc``, ``constraints/pchd_shift.sdc``) set these
figures, and ``signoff/pchd.limits.toml`` holds the specification's limits for them.

The ``rf_ctrl`` registers need no cap on their own clock arrival, although the RF
scheduler sits across the die. Their 3.6 ns is counted from the same mean arrival as every
other budget, and the sign-off clocks check holds each register on a port path within 0.5
ns of that mean on ``clk_core`` (1.154 ns on ``clk_fe``). The block's own timing covers
that distance, so the top sees only the mean. The farthest port register stood 0.097 ns
from the mean in the base, 0.102 ns at ``eco1``, 0.104 ns at ``eco2`` and 0.103 ns at
``eco3``, over both modes and every corner.

A decode attempt ends within 1,200 ``clk_core`` cycles of the last sample of the burst
that started it, while ``blk_ready`` is high. The bench measured at most 950 cycles in
the sign-off run of every level.

Power
-----

The supply pins are TopMetal1 straps 3.6 um wide that run the height of the core.
Each rail has 33 straps at a 50.4 um pitch, and the rails alternate 25.2 um apart, with
the easternmost ``VDD`` strap centred at x = 1,660.68 um and the easternmost ``VSS`` at
x = 1,635.48 um. Join them from your TopMetal2 grid with vias only, and leave
TopMetal2 over the block to that grid. The block holds no TopMetal2.

The static IR-drop limit is 3% of each rail for the block and the top together, since
their drops add. Sign-off's ir check measures the block's own drop at the workload's
power, with each rail fed at all 33 of its TopMetal1 pin shapes, which assumes that
your grid feeds every strap.

.. list-table::
   :header-rows: 1

   * - Level
     - Workload power, typical
     - ``VDD`` drop
     - ``VSS`` drop
     - Worst, of 1.2 V
     - Idle standard-cell power, slow
     - Idle, of full load
   * - base
     - 9.41 mW
     - 0.189 mV
     - 0.193 mV
     - 0.016%
     - 0.314 mW
     - 3.6%
   * - eco1
     - 9.44 mW
     - 0.190 mV
     - 0.199 mV
     - 0.017%
     - 0.316 mW
     - 3.6%
   * - eco2
     - 9.45 mW
     - 0.190 mV
     - 0.200 mV
     - 0.017%
     - 0.316 mW
     - 3.6%
   * - eco3
     - 9.45 mW
     - 0.190 mV
     - 0.200 mV
     - 0.017%
     - 0.316 mW
     - 3.6%

The block's share is therefore at most 0.200 mV, and the top level may take the rest,
2.98% (35.8 mV), for its drop from the bumps to the block's straps. If your grid reaches
fewer straps than all 33 of a rail, the block's drop will be higher than given here.

Scan and memory test
--------------------

The block has full scan with eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 hold the ``clk_core`` registers and chain 7 the ``clk_fe`` registers, so no chain
mixes clocks. To shift, set ``scan_en`` and ``test_mode`` to 1 and run both clocks at
20 MHz at most. ``scan_en`` opens every clock gate, and ``test_mode`` bypasses the reset
synchronizers, so the reset ports drive the registers' clears directly and must be held
high while the chains shift. In operation both are 0, and each scan input is held at its
first flop by an AND gate with ``scan_en``.

.. list-table:: Chain lengths in flops
   :header-rows: 1

   * - Chain
     - Clock
     - base
     - eco1
     - eco2
     - eco3
   * - 0
     - ``clk_core``
     - 645
     - 665
     - 673
     - 673
   * - 1
     - ``clk_core``
     - 644
     - 644
     - 644
     - 644
   * - 2
     - ``clk_core``
     - 644
     - 644
     - 644
     - 644
   * - 3
     - ``clk_core``
     - 644
     - 644
     - 644
     - 644
   * - 4
     - ``clk_core``
     - 644
     - 644
     - 647
     - 647
   * - 5
     - ``clk_core``
     - 644
     - 644
     - 644
     - 644
   * - 6
     - ``clk_core``
     - 644
     - 648
     - 648
     - 648
   * - 7
     - ``clk_fe``
     - 62
     - 62
     - 62
     - 62
   * - All
     -
     - 4,571
     - 4,595
     - 4,606
     - 4,606

Every register is on a chain except the 74 spare flops, whose clock, data and scan data
are tied low until an ECO uses them. A shift through every chain showed no mismatch at
every level. ECO 1 and ECO 2 inserted their registers into the chains, so take the order
from the level's own netlist. ECO 3 left the chains as they are at ``eco2``. No scan
patterns are delivered.

The SRAMs are not on the chains, and their BIST ports are tied off inside the wrappers
(``A_BIST_EN``, ``B_BIST_EN`` and the rest at 0). Memory test is therefore not provided
at this level. The chains hold the registers around the SRAMs, not their arrays.

Stepping
--------

The four levels have the same pins, sides, layers and positions, since every ECO, ECO 3
included, kept the pins, the pin order and the outline frozen. The pin table below is the
same when it is written from each level's DEF. The budgets are the same too, and the mean
arrival of ``clk_core`` moves by at most 12 ps. What differs is logic behind the
configuration registers and the result record.

.. list-table:: Configuration registers
   :header-rows: 1

   * - Address
     - Register
     - Reset value
     - base
     - eco1
     - eco2
     - eco3
   * - 0x00
     - ``CTRL``
     - 1
     - in use
     - in use
     - in use
     - in use
   * - 0x01
     - ``TSC``
     - 0
     - in use
     - in use
     - in use
     - in use
   * - 0x02
     - ``PAGE_THR``
     - 0xFFFF
     - written, never read
     - read when an attempt ends
     - read when an attempt ends
     - read when an attempt ends
   * - 0x03
     - ``ERASE_THR``
     - 0x00
     - written, never read
     - written, never read
     - read when a burst's equalization ends
     - read when a burst's equalization ends

After reset every level behaves as the base, except that from ``eco3`` on status bit 18
reports the Fire check. ``PAGE_THR`` at 0xFFFF lets every attempt pass, because the
terminated-path metric never exceeds 57,912, and ``ERASE_THR`` at 0 makes no burst weak.
Software can therefore program both registers on every level.

* To turn the false-page guard on (``eco1`` to ``eco3``), write a threshold of at most
  57,912 to ``PAGE_THR``. An early attempt then passes only when the Fire check passes
  and its terminated-path metric (record word 1) is below the threshold. Write 0xFFFF to
  turn it off.
* To turn burst erasure on (``eco2`` and ``eco3``), write a threshold from 1 to 255 to
  ``ERASE_THR``. A burst whose training-correlation peak (record word 2) is below it is
  treated as erased. Write 0 to turn it off.

.. list-table:: Behaviour at the ports
   :header-rows: 1

   * - Field
     - base
     - eco1
     - eco2
     - eco3
   * - Status word bit 19
     - the Fire check passed
     - the attempt passed, with the guard for an early attempt
     - as ``eco1``
     - as ``eco1``
   * - Status word bit 18
     - 0
     - as the base
     - as the base
     - the Fire check passed, whatever the guard decided
   * - ``rf_ctrl[0]``
     - rises on a Fire pass of the current block
     - rises on a pass with the guard
     - as ``eco1``
     - as ``eco1``
   * - Status word bits 23:20 and word 2
     - the bursts used
     - as the base
     - a weak burst shows 0
     - as ``eco2``
   * - Status word bits 17:10
     - longest equalization of the bursts used
     - as the base
     - weak bursts included
     - as ``eco2``
   * - ``rf_ctrl[3:2]``
     - highest position used
     - as the base
     - 3 for the attempt after position 3
     - as ``eco2``
   * - Early attempts
     - after positions 1 and 2
     - as the base
     - none after a weak burst at position 1 or 2
     - as ``eco2``

The B2 stepping (``eco3``) lets software see the Fire passes that the false-page guard
holds back. Bit 19 of the status word still reports whether the attempt passed, and bit
18 is 1 when the attempt's Fire check passed. A record with bit 18 set and bit 19 clear
comes from an early attempt whose Fire check passed with a metric not below
``PAGE_THR``, and it is sent when its block ends with no further attempt. While
``PAGE_THR`` awaits the network operator's certification, the modem's software can
count these records. Bit 19 is never set without bit 18.

The base already holds the ``status[18]`` register, loaded from a tie cell. ECO 3 moved
its data pin to the Fire result (``u_tb_fire.pass``) and rerouted two nets. No cell was
added, moved or resized, no spare cell was used, and the clock tree and the scan chains
are those of ``eco2``. ``make eco3-masks`` compares the GDS of ``eco2`` and ``eco3``
layer by layer (``build/eco3/reports/masks.rst``). Of the 34 GDS layers compared, only
the seven below change, and these are the masks that differ between B1 and B2. The base
layers, Metal1, Via1, TopVia1 and TopMetal1 are the same.

.. list-table:: Masks changed from B1 to B2
   :header-rows: 1

   * - Layer
     - GDS
     - Changed area (um2)
     - Polygons of the difference
   * - Metal2
     - 10/0
     - 15.661
     - 5
   * - Via2
     - 29/0
     - 0.253
     - 7
   * - Metal3
     - 30/0
     - 26.538
     - 5
   * - Via3
     - 49/0
     - 0.180
     - 5
   * - Metal4
     - 50/0
     - 94.198
     - 10
   * - Via4
     - 66/0
     - 0.433
     - 12
   * - Metal5
     - 67/0
     - 64.576
     - 6

Each level's patched :doc:`interface` is written into ``build/eco1/src/doc``,
``build/eco2/src/doc`` or ``build/eco3/src/doc`` by ``make eco1-src``, ``make eco2-src``
or ``make eco3-src``.

Views
-----

``make views LEVEL=base``, ``LEVEL=eco1``, ``LEVEL=eco2`` or ``LEVEL=eco3`` writes one
level's hand-off views from its routed database into ``build/views/<level>/``. Take every
file of one level from that level's folder. The views of ``eco3`` are written and
checked as those of the other levels.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``pchd.gds``
     - the layout, with the kit's cell and SRAM layouts merged in
   * - ``pchd.lef``
     - the abstract
   * - ``pchd.v``
     - the routed netlist
   * - ``pchd_slow.spef``, ``pchd_typ.spef``, ``pchd_fast.spef``
     - the parasitics that the level's sign-off run extracted at each corner
   * - ``pchd_slow.lib``, ``pchd_typ.lib``, ``pchd_fast.lib``
     - the functional timing views, one corner a session and without driving cells
   * - ``pchd_shift_slow.lib``, ``pchd_shift_typ.lib``, ``pchd_shift_fast.lib``
     - the scan shift timing views, written in the same way
   * - ``pchd_func_<corner>.sdc``, ``pchd_shift_<corner>.sdc``
     - standalone constraints of each mode at each corner, with the port delays as
       numbers counted from the clock at the port
   * - ``arrival.txt``
     - the mean arrivals, insertion delay and skew that the view flow measured with
       those parasitics

The standalone constraints need no helper script. Each input delay there is the budget
plus the mean arrival of that corner, and each output delay the budget less it, as their
comments say. The arrivals are measured on the sign-off run's parasitics and are within
1.3 ps of the figures in Clocks and resets for ``clk_core``. For ``clk_fe`` they are up to
5.8 ps lower (0.729 against 0.735 ns at the slow corner of ``eco1``), since the views
measure the same registers on the routed database with their own reading of the
constraints. The check in OpenSTA instead of the router's timer gives the view up to 30 ps
less hold slack on ``smp_valid`` than the flat block (``runs/views-01.rst``), which is on
the safe side.

The shift views time the block as the shift constraints do, with ``scan_en`` and
``test_mode`` held at 1. Use them only where the top holds both pins at 1 by case
analysis, because they carry no arcs and the Liberty file cannot state that condition.
The reset ports and the held functional inputs are bounded by a maximum delay that ignores
clock latency, but a Liberty setup arc counts from the clock pin and takes the register's
latency off. The arcs of such unclocked inputs are therefore written a second time in the
same session with no latency at the register clock pins, in the functional views too.
Before this, the slow shift view of the release 1.0 base gave ``core_rst_n`` 1.383 ns and
``fe_rst_n`` 0.656 ns more slack than the flat block.

``make views-check`` compares each Liberty view with the flat routed block at its corner,
with the same standalone constraints and the sign-off run's parasitics, on the ports below
and on the setup, hold and clock-to-output of every port of the west, east, radio and
reset interfaces in functional mode. That is 152 checks a corner in functional mode and
110 in shift mode, with a limit of 5 ps. At every corner and in both modes of all four
levels no difference exceeded 1.5 ps (the early output of ``blk_data[15]`` in functional
mode at the slow corner of the base). The functional ports stayed within 1.5 ps, the scan
ports within 1.4 ps and the reset ports within 0.2 ps. At every level a copy of the slow
functional view with 20 ps added to ``blk_ready`` failed on it, and a copy of the slow
shift view with 20 ps added to ``scan_in[7]``, ``scan_out[0]`` and ``core_rst_n`` failed
on each of the three. The functional outputs are not compared in shift mode. The view
leaves out their maximum delays, which on the release 1.0 base gave them up to 1.57 ns
less slack than the flat block. That figure was not measured again.

.. list-table::
   :header-rows: 1

   * - Ports
     - Shift view
     - Compared
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - setup, hold and clock-to-output on ``clk_core``
     - setup, hold, late and early output
   * - ``scan_in[7]``, ``scan_out[7]``
     - setup, hold and clock-to-output on ``clk_fe``
     - setup, hold, late and early output
   * - ``core_rst_n``, ``fe_rst_n``
     - setup arcs of the 7.299 ns bound
     - setup, with no hold on either side
   * - ``smp_data[33:0]``, ``smp_valid``, ``blk_ready``
     - setup arcs of the 7.299 ns bound
     - setup, with no hold on either side
   * - ``scan_en``, ``test_mode``
     - pins without arcs
     - held at 1, with no timed path on either side

What was not checked
--------------------

* Metal density was not checked. Fill is the chip's.
* The SRAMs are black boxes to DRC and LVS, and their arrays are not tested (see Scan
  and memory test).
* Equivalence treats an x of the RTL as any value, holds ``scan_en`` at 0 and does not
  check glitches on clocks and resets. Crossings are judged by sign-off's crossings
  check, and the scan path by the shift simulation.
* The IR drop is static, at the workload's average power. No dynamic drop was analysed.
* Only functional and shift modes are timed. A capture cycle with ``test_mode`` at 1 has
  no constraints of its own.
* The bench catches 24 of 30 mutants at the base, 23 of 30 at ECO 1, 24 of 30 at ECO 2 and
  24 of 30 at ECO 3, against a bar of 85%, so the mutant check is open at every level
  (``tb/pending``). In control logic it catches 17 of 20 at the base, 18 of 20 at ECO 1,
  18 of 20 at ECO 2 and 18 of 20 at ECO 3. The survivors, listed below, change no port in
  any case, and the bench may not be edited. Two of them come with the trunk gate: its
  enable without the sova unit's request, which by reading of the RTL the sequencer's
  request covers, and the bmu request stuck at 1, which keeps the trunk open and costs
  only power.
* Hold margin at the fast corner is small, 0.043 ns in the base, 0.039 ns at ECO 1, 0.039
  ns at ECO 2 and 0.039 ns at ECO 3, and flat timing of the top with this block has not
  been run.
* Idle power (see Power) leaves the SRAMs out, and is taken at the slow corner with the
  sign-off run's parasitics.
* After ECO 2 the gated leaves keep few free sink slots (table below), so a further ECO
  that adds registers there has little room. ECO 3 took none.
* The shift views hold for ``scan_en`` and ``test_mode`` at 1 only. The view check leaves
  out the functional outputs in shift mode and the scan ports in functional mode, where
  ``scan_in`` ends at gates that ``scan_en`` holds closed.

.. list-table:: Free sink slots on the register leaves
   :header-rows: 1

   * - Gate
     - base
     - eco1
     - eco2
     - eco3
   * - configuration registers (``u_cfg``)
     - 28
     - 12
     - 4
     - 4
   * - sequencer (``u_seq``)
     - 12
     - 12
     - 10
     - 10
   * - result unit (``u_result``)
     - 4
     - 4
     - 4
     - 4
   * - burst buffer 0 capture (``u_bbuf0``)
     - 12
     - 8
     - 8
     - 8
   * - burst buffer 1 capture (``u_bbuf1``)
     - 12
     - 8
     - 8
     - 8

The mutants that survive are the same at every level but one, ``u_cfg.page_thr[7]``,
which only ECO 1's draw holds. Their numbers differ, because each level draws from its
own sources. The table gives the number at each level as
``build/signoff/<run>/mutants/mutants.csv`` lists it.

.. list-table:: Mutant survivors
   :header-rows: 1

   * - Mutant
     - Draw, verdict
     - base
     - eco1
     - eco2
     - eco3
     - Why it survives
   * - ``u_bmu.bm`` never reset
     - all, survived
     - 0
     - 0
     - 0
     - 0
     - Always written before it is read after a reset.
   * - ``u_bmu.u_icg.clk`` inverted at ``A_CLK`` of ``u_sbank2.u_mem``
     - all, survived
     - 2
     - 2
     - 2
     - 2
     - The bank's macro is clocked half a cycle early, and every case still passes.
   * - ``u_sova.u_icg.en`` stuck at 0 in the trunk gate's enable
     - all, survived
     - 11
     - 11
     - 12
     - 12
     - By reading of the RTL, the sova unit works only during an equalization or a front-end clear, and the sequencer's own request holds the trunk gate open through both.
   * - ``u_bbuf1.rd_pending`` never reset
     - all, survived
     - 14
     - 15
     - 15
     - 15
     - A stale read-pending bit after a reset only loads the capture register once more, and every reader marks its own read valid before it uses that register.
   * - ``u_cfg.page_thr[7]`` inverted
     - all, survived
     -
     - 12
     -
     -
     - Moves ``PAGE_THR`` by 128, and no ECO 1 case has a terminated metric that close to its threshold.
   * - ``u_chan_est.correlation_q`` never reset
     - all, survived
     - 21
     - 23
     - 23
     - 23
     - Always written before it is read after a reset.
   * - ``u_deint.bank_wr[1]`` stuck at 1
     - all, survived
     - 28
     - 30
     - 30
     - 30
     - Soft-value bank 1 is enabled for extra reads, which no output uses.
   * - ``u_pkt_rd.bbuf1_rd_en`` stuck at 1
     - control, survived
     - 93
     - 93
     - 93
     - 93
     - Burst buffer 1 is then read every cycle, but its address still follows the reader that owns it and the wrapper's output register has a fixed two-cycle latency, so each reader gets its word in the cycle that its own read marks valid. Only power differs.
   * - ``u_chan_est.energy_valid`` never reset
     - control, survived at the base, set aside by the command's rule without proof at the ECO levels
     - 103
     - 103
     - 103
     - 103
     - Its only readers, ``choose_valid`` and the energy sums, are cleared by the same reset with ``energy_lag`` and ``magnitude``, and the first edge after a reset is always a start that clears the energies. The ``estimator_reset`` case lands seven core resets with it high and passes on the mutant too.
   * - ``u_chan_est.sym_valid`` stuck at 1 in ``u_bmu``'s clock request
     - control, survived
     - 109
     - 109
     - 110
     - 110
     - The bmu gate and the trunk gate then stay open, so only power differs.

Pins
----

Every signal pin is on Metal3, 0.72 by 0.2 um, at the west or east edge. The position is
the pin's centre in y from the die's south edge. The budgets are those of Port budgets,
where an unclocked port is bounded by a maximum delay with no hold check. The table was
written by ``tclsh scripts/pin_table.tcl build/flow/final.def
constraints/pchd_func.sdc constraints/pchd_shift.sdc`` and gives the same rows for the
``eco1``, ``eco2`` and ``eco3`` layouts. The pins are not where release 1.1 had them: the
1.2 base was laid out again, and the pin placer put both edges' pins in a new order
between y = 287.70 and 839.58 um, so take the positions from this table.

.. csv-table::
   :header: Edge, Pin, Direction, Layer, "Position (um)", Clock, Operation, Scan shift
   :widths: 6, 14, 8, 7, 8, 9, 22, 18

   west, ``scan_in[7]``, input, Metal3, 287.70, clk_fe, "unclocked, at most 7.299 ns", "input 10 ns"
   west, ``scan_out[7]``, output, Metal3, 590.10, clk_fe, "unclocked, at most 7.299 ns", "output 10 ns"
   west, ``clk_fe``, input, Metal3, 808.50, , "clock, 38.461 ns", "clock, 50 ns"
   west, ``smp_data[4]``, input, Metal3, 809.34, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[8]``, input, Metal3, 810.18, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[17]``, input, Metal3, 811.02, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[12]``, input, Metal3, 811.86, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[18]``, input, Metal3, 812.70, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[13]``, input, Metal3, 813.54, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[6]``, input, Metal3, 814.38, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[24]``, input, Metal3, 815.22, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[25]``, input, Metal3, 816.06, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[20]``, input, Metal3, 816.90, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[15]``, input, Metal3, 817.74, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[27]``, input, Metal3, 818.58, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[14]``, input, Metal3, 819.42, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[22]``, input, Metal3, 820.26, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[7]``, input, Metal3, 821.10, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[3]``, input, Metal3, 821.94, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[26]``, input, Metal3, 822.78, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[11]``, input, Metal3, 823.62, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[21]``, input, Metal3, 824.46, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[9]``, input, Metal3, 825.30, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[23]``, input, Metal3, 826.14, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[29]``, input, Metal3, 826.98, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[30]``, input, Metal3, 827.82, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[0]``, input, Metal3, 828.66, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_valid``, input, Metal3, 829.50, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[32]``, input, Metal3, 830.34, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[5]``, input, Metal3, 831.18, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[31]``, input, Metal3, 832.02, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[16]``, input, Metal3, 832.86, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[1]``, input, Metal3, 833.70, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[2]``, input, Metal3, 834.54, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``fe_rst_n``, input, Metal3, 835.38, , "unclocked, at most 7.299 ns", "unclocked, at most 7.299 ns"
   west, ``smp_ready``, output, Metal3, 836.22, clk_fe, "output 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[19]``, input, Metal3, 837.06, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[28]``, input, Metal3, 837.90, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[33]``, input, Metal3, 838.74, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, ``smp_data[10]``, input, Metal3, 839.58, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   east, ``scan_in[0]``, input, Metal3, 287.70, clk_core, "unclocked, at most 7.299 ns", "input 10 ns"
   east, ``scan_in[1]``, input, Metal3, 288.54, clk_core, "unclocked, at most 7.299 ns", "input 10 ns"
   east, ``scan_in[2]``, input, Metal3, 289.38, clk_core, "unclocked, at most 7.299 ns", "input 10 ns"
   east, ``scan_in[3]``, input, Metal3, 290.22, clk_core, "unclocked, at most 7.299 ns", "input 10 ns"
   east, ``scan_in[4]``, input, Metal3, 291.06, clk_core, "unclocked, at most 7.299 ns", "input 10 ns"
   east, ``scan_in[5]``, input, Metal3, 291.90, clk_core, "unclocked, at most 7.299 ns", "input 10 ns"
   east, ``scan_in[6]``, input, Metal3, 292.74, clk_core, "unclocked, at most 7.299 ns", "input 10 ns"
   east, ``scan_out[0]``, output, Metal3, 542.22, clk_core, "unclocked, at most 7.299 ns", "output 10 ns"
   east, ``scan_out[1]``, output, Metal3, 543.06, clk_core, "unclocked, at most 7.299 ns", "output 10 ns"
   east, ``scan_out[6]``, output, Metal3, 544.74, clk_core, "unclocked, at most 7.299 ns", "output 10 ns"
   east, ``scan_out[4]``, output, Metal3, 569.94, clk_core, "unclocked, at most 7.299 ns", "output 10 ns"
   east, ``scan_out[3]``, output, Metal3, 576.66, clk_core, "unclocked, at most 7.299 ns", "output 10 ns"
   east, ``scan_out[2]``, output, Metal3, 577.50, clk_core, "unclocked, at most 7.299 ns", "output 10 ns"
   east, ``scan_out[5]``, output, Metal3, 585.90, clk_core, "unclocked, at most 7.299 ns", "output 10 ns"
   east, ``scan_en``, input, Metal3, 733.74, , "held at 0", "held at 1"
   east, ``blk_data[5]``, output, Metal3, 803.46, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[6]``, output, Metal3, 804.30, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[4]``, output, Metal3, 805.14, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[7]``, output, Metal3, 805.98, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``rf_ctrl[1]``, output, Metal3, 809.34, clk_core, "output 3.6 ns", "unclocked, at most 7.299 ns"
   east, ``rf_ctrl[3]``, output, Metal3, 810.18, clk_core, "output 3.6 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[8]``, output, Metal3, 811.02, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[2]``, output, Metal3, 811.86, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``rf_ctrl[0]``, output, Metal3, 812.70, clk_core, "output 3.6 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[3]``, output, Metal3, 813.54, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``rf_ctrl[2]``, output, Metal3, 814.38, clk_core, "output 3.6 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[9]``, output, Metal3, 815.22, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[24]``, output, Metal3, 816.06, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``clk_core``, input, Metal3, 816.90, , "clock, 7.299 ns", "clock, 50 ns"
   east, ``blk_data[26]``, output, Metal3, 817.74, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[27]``, output, Metal3, 818.58, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``test_mode``, input, Metal3, 819.42, , "held at 0", "held at 1"
   east, ``blk_valid``, output, Metal3, 820.26, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_ready``, input, Metal3, 821.10, clk_core, "input 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[10]``, output, Metal3, 821.94, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[1]``, output, Metal3, 822.78, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[11]``, output, Metal3, 823.62, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[0]``, output, Metal3, 824.46, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[25]``, output, Metal3, 825.30, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``core_rst_n``, input, Metal3, 826.14, , "unclocked, at most 7.299 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[16]``, output, Metal3, 826.98, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[17]``, output, Metal3, 827.82, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[30]``, output, Metal3, 828.66, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[15]``, output, Metal3, 829.50, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[28]``, output, Metal3, 830.34, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[29]``, output, Metal3, 831.18, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[14]``, output, Metal3, 832.02, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[31]``, output, Metal3, 832.86, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[12]``, output, Metal3, 833.70, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[13]``, output, Metal3, 834.54, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[23]``, output, Metal3, 835.38, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[22]``, output, Metal3, 836.22, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[21]``, output, Metal3, 837.06, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[20]``, output, Metal3, 837.90, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[19]``, output, Metal3, 838.74, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, ``blk_data[18]``, output, Metal3, 839.58, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
