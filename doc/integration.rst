Integration notes
=================

The block is delivered as one flat hard macro ``pchd`` of 1,675.68 by 1,126.44 um for
the modem's top level. Samples enter at the west edge on ``clk_fe``, and the result
records and the radio control leave at the east edge on ``clk_core``. It comes in four
levels that share the outline, the pins, the power grid, the macros and the clock tree.
ECO 1 and ECO 2 add logic, and ECO 3 changes metal only. The ports and their behaviour
are specified in :doc:`interface`, and the floorplan with its derivations in
:doc:`floorplan`.

This is release 1.3. It lays out all four levels again from release 1.2's RTL and
netlist, with a pin plan that fixes every pin from this release on (see Pins below, and
Pins in :doc:`floorplan`), and with 448 spare cells in 32 islands (see Spare cells in
:doc:`floorplan`). **Every pin moved against release 1.2**, which is a change of the
block's interface. Release 1.3 supersedes the 1.2 and 1.1 layouts for every stepping: the
B1 masks come from the ``eco2`` level below, and the B2 metal-only list is taken against
that level. Release 1.2 can still be built from its commit ``7174750`` and release 1.1 from
``e84a672``.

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
     - the sign-off run of ``runs/signoff-08.rst``, commit ``0c9136c``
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

That run rebuilt every level from a clean checkout in one ``make signoff``
(``runs/signoff-08.rst``) and ran the sign-off command on each. Every check passed but the mutant check, which is open at every
level (see What was not checked), so the block is not signed off, and a release run, which
takes no pending item, gives ``SIGNOFF FAIL`` on that check. The mean
arrivals come from each level's sign-off run. The clock-tree figures come from the
level's views, which read the same run's parasitics (``build/views/<level>/arrival.txt``),
and at the slow corner equal those of ``make clock-tree-level``. The scan figures come
from ``scripts/scan_shift.py`` on each level's ``final.v`` in that run.

Clocks and resets
-----------------

``clk_core`` (137 MHz) and ``clk_fe`` (26 MHz) are independent and asynchronous. Both
resets are active low and may be asserted at any time. Hold each reset port low for at
least 5 ns, which is above the shortest clear pulse of the library's flip-flops and
latches at the slow corner (4.14 ns at its largest slew of 2.51 ns). The block
synchronizes their release itself, so the top level needs no reset synchronizer of its
own for them.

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
     - 1.975
     - 1.238
     - 0.821
     - 0.642
     - 0.401
     - 0.267
   * - eco1
     - 1.982
     - 1.242
     - 0.824
     - 0.643
     - 0.401
     - 0.267
   * - eco2
     - 1.986
     - 1.245
     - 0.825
     - 0.643
     - 0.401
     - 0.267
   * - eco3
     - 1.986
     - 1.245
     - 0.825
     - 0.643
     - 0.401
     - 0.267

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
     - 2.188
     - 0.264
     - 0.945
     - 0.133
   * - eco1
     - 4,540
     - 2.254
     - 0.328
     - 0.976
     - 0.163
   * - eco2
     - 4,551
     - 2.274
     - 0.343
     - 0.982
     - 0.167
   * - eco3
     - 4,551
     - 2.273
     - 0.343
     - 0.982
     - 0.167

ECO 1 and ECO 2 added their registers to existing leaves without touching the tree, so the
skew moved with them, and at ``eco2`` it keeps 0.257 ns of margin at the slow corner. ECO
3 added no sink, so its tree is ECO 2's. The latest sink is a configuration register at every
level (``u_cfg.tsc[2]`` at the base, ``u_cfg.page_thr[12]`` at ``eco1`` and
``u_cfg.erase_thr[2]`` at ``eco2`` and ``eco3``), and the earliest is ``u_sbank3.u_mem/A_CLK``.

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
that distance, so the top sees only the mean. The farthest port register stood 0.077 ns
from the mean in the base, 0.082 ns at ``eco1``, 0.084 ns at ``eco2`` and 0.082 ns at
``eco3``, over both modes and every corner.

A decode attempt ends within 1,200 ``clk_core`` cycles of the last sample of the burst
that started it, with ``blk_ready`` high, and no reset, from 4,000 cycles before that
last sample. The bench measured at most 950 cycles in the sign-off run of every level.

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
     - 9.39 mW
     - 0.124 mV
     - 0.130 mV
     - 0.011%
     - 0.309 mW
     - 3.5%
   * - eco1
     - 9.42 mW
     - 0.126 mV
     - 0.131 mV
     - 0.011%
     - 0.310 mW
     - 3.5%
   * - eco2
     - 9.43 mW
     - 0.126 mV
     - 0.131 mV
     - 0.011%
     - 0.310 mW
     - 3.5%
   * - eco3
     - 9.43 mW
     - 0.126 mV
     - 0.131 mV
     - 0.011%
     - 0.310 mW
     - 3.5%

The block's share is therefore at most 0.131 mV, and the top level may take the rest,
2.99% (35.9 mV), for its drop from the bumps to the block's straps. If your grid reaches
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
     - 675
     - 675
   * - 1
     - ``clk_core``
     - 644
     - 644
     - 645
     - 645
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
     - 644
     - 644
   * - 5
     - ``clk_core``
     - 644
     - 647
     - 647
     - 647
   * - 6
     - ``clk_core``
     - 644
     - 645
     - 645
     - 645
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

Every register is on a chain except the 64 spare flops, whose clock, data and scan data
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
arrival of ``clk_core`` moves by at most 11 ps. What differs is logic behind the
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
its data pin to the Fire result (``u_tb_fire.pass``) and rerouted the nets concerned. No cell was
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
     - 0.264
     - 2
   * - Via2
     - 29/0
     - 0.144
     - 4
   * - Metal3
     - 30/0
     - 23.871
     - 8
   * - Via3
     - 49/0
     - 0.325
     - 9
   * - Metal4
     - 50/0
     - 239.462
     - 7
   * - Via4
     - 66/0
     - 0.144
     - 4
   * - Metal5
     - 67/0
     - 23.156
     - 2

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
* The bench catches 24 of 30 mutants at every level in the whole run of
  ``runs/signoff-08.rst``, against a bar of 85%, so the mutant check is open at every level
  (``tb/pending``). In control logic it catches 17 of 20 at the base, 18 of 20 at ECO 1,
  18 of 20 at ECO 2 and 18 of 20 at ECO 3. The survivors, in the table below, change no
  port in any case, and the bench may not be edited. Where the proof of the bmu gate's test
  enable stuck at 1 ends undecided within its limit, as at the base and ECO 3 of
  ``runs/signoff-07.rst``, that mutant survives too, and the base reads 23 of 30.
* Hold margin at the fast corner is small, 0.069 ns in the base, 0.069 ns at ECO 1, 0.068
  ns at ECO 2 and 0.068 ns at ECO 3, and flat timing of the top with this block has not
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

The mutant check's survivors of the whole run of ``runs/signoff-08.rst``, as each level's
``mutants/mutants.csv`` lists them, with the number at each level (each level draws from
its own sources, so the numbers differ) and what each changes. Each survivor's line and the
log of its last run (``mutants/runs/NUMBER.log``, repeated by the ``.log.cmd`` beside it)
were read: every survivor passed the last case of the bench, and the reasons below come
from the RTL. At the ECO levels the bank-enable mutant is the draw's thirty-first, taken
because the bmu gate's mutant was proved equivalent.

.. list-table:: Mutant survivors, release 1.3
   :header-rows: 1
   :widths: 22 8 5 5 5 5 50

   * - Mutant
     - Draw
     - base
     - eco1
     - eco2
     - eco3
     - What it changes, and why no port shows it
   * - ``u_bmu.bm`` never reset
     - all
     - 0
     - 0
     - 0
     - 0
     - The branch metrics come up unknown after a reset. Every metric is loaded on each
       ``sym_valid`` before ``bm_valid``, which is reset, marks it for the sova unit, so
       no reader takes a metric that was not written after the reset.
   * - ``u_bmu.u_icg.clk`` inverted at ``A_CLK`` of ``u_sbank2.u_mem``
     - all
     - 2
     - 2
     - 2
     - 2
     - Soft-value bank 2's macro is clocked on the falling edge, half a cycle early. In
       zero-delay simulation its address, data and enables are already settled then, so it
       writes and reads the same words, and the wrapper's capture register takes the read
       word at the next rising edge as before. Only a timed netlist would show the lost
       half cycle, and the mutant check simulates the RTL without delays.
   * - ``u_sova.u_icg.en`` stuck at 0 in the trunk gate's enable
     - all
     - 11
     - 11
     - 12
     - 12
     - The sova unit's request leaves the OR that opens the trunk gate. The sova unit
       works only during an equalization or a front-end clear, and the sequencer's own
       request, also in that OR, is high through both, so the trunk passes every edge
       that the sova gate needs.
   * - ``u_bmu.u_icg.scan_en`` stuck at 1 at ``SCE`` of the bmu gate's cell
     - all
     - 12, proved equivalent and redrawn
     - 13, proved equivalent and redrawn
     - 13, proved equivalent and redrawn
     - 13, proved equivalent and redrawn
     - The bmu clock runs in every cycle that the trunk passes. The bmu's registers keep
       their own enables (``sym_valid`` for the metrics, and ``bm_valid`` follows
       ``sym_valid``), so the extra edges load nothing new; only power differs. The
       sign-off command proved it equivalent at every level of this run, and a further
       mutant was drawn in its place. In the first build of this layout
       (``runs/signoff-07.rst``) its proof ended undecided within the proof's limit at the
       base and ECO 3, where it then counted as a survivor.
   * - ``u_bbuf1.rd_pending`` never reset
     - all
     - 14
     - 15
     - 15
     - 15
     - A read-pending bit left set after a reset loads the capture register once more
       with the macro's output. Every reader marks its own read valid and takes the
       capture register two cycles after its own read, by which time its own word has
       overwritten the stale one.
   * - ``u_chan_est.correlation_q`` never reset
     - all
     - 21
     - 23
     - 23
     - 23
     - The quadrature correlations come up unknown after a reset. Every burst's start
       clears all seven before the first training sample is added, and the magnitudes are
       taken only after that.
   * - ``u_deint.bank_wr[1]`` stuck at 1 in the logic of ``u_deint.bank_en``
     - all
     - 28
     - 30
     - 30
     - 30
     - Soft-value bank 1 is enabled in every cycle, so it reads its current address
       whenever it is not written. The deinterleaver tracks its own reads through the
       two-cycle latency and takes bank 1's word only then, so the extra reads reach no
       output; only power differs.
   * - ``u_pkt_rd.bbuf1_rd_en`` stuck at 1
     - control
     - 93
     - 93
     - 93
     - 93
     - Burst buffer 1 is read in every cycle, but its address still follows the reader
       that owns it and the wrapper's output register has a fixed two-cycle latency, so
       each reader gets its word in the cycle that its own read marks valid. Only power
       differs.
   * - ``u_chan_est.energy_valid`` never reset
     - control
     - 103
     - set aside by the command's rule
     - set aside by the command's rule
     - set aside by the command's rule
     - Its only readers, ``choose_valid`` and the energy sums, are cleared by the same
       reset with ``energy_lag`` and ``magnitude``, and the first edge after a reset is
       always a start that clears the energies.
   * - ``u_chan_est.sym_valid`` stuck at 1 in ``u_bmu``'s clock request
     - control
     - 109
     - 109
     - 110
     - 110
     - The bmu gate and the trunk gate then stay open, so only power differs.

ECO 1's survivor of release 1.2, ``u_cfg.page_thr[7]`` inverted, is mutant 12 of ECO 1's
draw, and this run caught it in the ``config`` case. Its line names the register's Q
(Yosys's ``$aldff``, pin Q, bit 7 of 16), not its reset value. Q also feeds the register's
hold path, so the stored bit flips on every gated configuration edge that does not load
the register, and a threshold written alone still reads as written. ECO 1's configuration
case now writes the threshold and then a second word, ``(0x02,27),(0x01,2)``, and checks
block 0x7D, whose attempts the changed threshold decides otherwise.

Pins
----

From release 1.3 every signal pin is placed by the pin plan (see Pins in :doc:`floorplan`),
and every level of a release, and every later release, has the same pins. Every pin is on
Metal3, 0.72 by 0.2 um, at the west or east edge, at a pitch of 1.68 um within a group and
5.04 um between groups. The position is the pin's centre in y from the die's south edge:
the plan's column is ``doc/pin_plan.csv``, and the layout's column is read from the routed
base, ``build/flow/final.def`` of the whole run of ``runs/signoff-07.rst``. ``make
pin-check`` found the same 96 positions in the ``eco1``, ``eco2`` and ``eco3`` layouts of
that run. The budgets are those of Port budgets, where an unclocked port is bounded by a
maximum delay with no hold check. The table was written by ``tclsh scripts/pin_table.tcl
build/flow/final.def constraints/pchd_func.sdc constraints/pchd_shift.sdc
doc/pin_plan.csv``, which stops on a pin missing from the plan or on another edge.

**Interface change.** Every one of the 96 pins moved against release 1.2's table, by 61.3
to 454.4 um, and none kept its 1.2 position; the pin placer had put 1.2's west pins
between y = 287.70 and 839.58 um and its east pins in the same span, in no bit order. This
is a change of the block's interface, and it holds from release 1.3 on: a chip built
around 1.2's or 1.1's pins must take the positions from this table. The 1.2 and 1.1
tables stay in those releases' commits.

.. csv-table::
   :header: Edge, Group, Pin, Direction, Layer, "Plan (um)", "Layout (um)", Clock, Operation, Scan shift
   :widths: 5, 9, 13, 7, 7, 7, 7, 8, 20, 17

   west, scan_fe, ``scan_in[7]``, input, Metal3, 527.10, 527.10, clk_fe, "unclocked, at most 7.299 ns", "input 10 ns"
   west, scan_fe, ``scan_out[7]``, output, Metal3, 528.78, 528.78, clk_fe, "unclocked, at most 7.299 ns", "output 10 ns"
   west, front_end, ``smp_data[0]``, input, Metal3, 533.82, 533.82, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[1]``, input, Metal3, 535.50, 535.50, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[2]``, input, Metal3, 537.18, 537.18, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[3]``, input, Metal3, 538.86, 538.86, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[4]``, input, Metal3, 540.54, 540.54, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[5]``, input, Metal3, 542.22, 542.22, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[6]``, input, Metal3, 543.90, 543.90, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[7]``, input, Metal3, 545.58, 545.58, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[8]``, input, Metal3, 547.26, 547.26, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[9]``, input, Metal3, 548.94, 548.94, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[10]``, input, Metal3, 550.62, 550.62, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[11]``, input, Metal3, 552.30, 552.30, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[12]``, input, Metal3, 553.98, 553.98, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[13]``, input, Metal3, 555.66, 555.66, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[14]``, input, Metal3, 557.34, 557.34, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[15]``, input, Metal3, 559.02, 559.02, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[16]``, input, Metal3, 560.70, 560.70, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[17]``, input, Metal3, 562.38, 562.38, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[18]``, input, Metal3, 564.06, 564.06, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[19]``, input, Metal3, 565.74, 565.74, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[20]``, input, Metal3, 567.42, 567.42, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[21]``, input, Metal3, 569.10, 569.10, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[22]``, input, Metal3, 570.78, 570.78, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[23]``, input, Metal3, 572.46, 572.46, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[24]``, input, Metal3, 574.14, 574.14, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[25]``, input, Metal3, 575.82, 575.82, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[26]``, input, Metal3, 577.50, 577.50, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[27]``, input, Metal3, 579.18, 579.18, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[28]``, input, Metal3, 580.86, 580.86, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[29]``, input, Metal3, 582.54, 582.54, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[30]``, input, Metal3, 584.22, 584.22, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[31]``, input, Metal3, 585.90, 585.90, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[32]``, input, Metal3, 587.58, 587.58, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_data[33]``, input, Metal3, 589.26, 589.26, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_valid``, input, Metal3, 590.94, 590.94, clk_fe, "input 17 ns", "unclocked, at most 7.299 ns"
   west, front_end, ``smp_ready``, output, Metal3, 592.62, 592.62, clk_fe, "output 17 ns", "unclocked, at most 7.299 ns"
   west, fe_clock, ``clk_fe``, input, Metal3, 597.66, 597.66, , "clock, 38.461 ns", "clock, 50 ns"
   west, fe_clock, ``fe_rst_n``, input, Metal3, 599.34, 599.34, , "unclocked, at most 7.299 ns", "unclocked, at most 7.299 ns"
   east, scan, ``scan_en``, input, Metal3, 363.30, 363.30, , "held at 0", "held at 1"
   east, scan, ``test_mode``, input, Metal3, 364.98, 364.98, , "held at 0", "held at 1"
   east, scan, ``scan_in[0]``, input, Metal3, 366.66, 366.66, clk_core, "unclocked, at most 7.299 ns", "input 10 ns"
   east, scan, ``scan_out[0]``, output, Metal3, 368.34, 368.34, clk_core, "unclocked, at most 7.299 ns", "output 10 ns"
   east, scan, ``scan_in[1]``, input, Metal3, 370.02, 370.02, clk_core, "unclocked, at most 7.299 ns", "input 10 ns"
   east, scan, ``scan_out[1]``, output, Metal3, 371.70, 371.70, clk_core, "unclocked, at most 7.299 ns", "output 10 ns"
   east, scan, ``scan_in[2]``, input, Metal3, 373.38, 373.38, clk_core, "unclocked, at most 7.299 ns", "input 10 ns"
   east, scan, ``scan_out[2]``, output, Metal3, 375.06, 375.06, clk_core, "unclocked, at most 7.299 ns", "output 10 ns"
   east, scan, ``scan_in[3]``, input, Metal3, 376.74, 376.74, clk_core, "unclocked, at most 7.299 ns", "input 10 ns"
   east, scan, ``scan_out[3]``, output, Metal3, 378.42, 378.42, clk_core, "unclocked, at most 7.299 ns", "output 10 ns"
   east, scan, ``scan_in[4]``, input, Metal3, 380.10, 380.10, clk_core, "unclocked, at most 7.299 ns", "input 10 ns"
   east, scan, ``scan_out[4]``, output, Metal3, 381.78, 381.78, clk_core, "unclocked, at most 7.299 ns", "output 10 ns"
   east, scan, ``scan_in[5]``, input, Metal3, 383.46, 383.46, clk_core, "unclocked, at most 7.299 ns", "input 10 ns"
   east, scan, ``scan_out[5]``, output, Metal3, 385.14, 385.14, clk_core, "unclocked, at most 7.299 ns", "output 10 ns"
   east, scan, ``scan_in[6]``, input, Metal3, 386.82, 386.82, clk_core, "unclocked, at most 7.299 ns", "input 10 ns"
   east, scan, ``scan_out[6]``, output, Metal3, 388.50, 388.50, clk_core, "unclocked, at most 7.299 ns", "output 10 ns"
   east, core_clock, ``clk_core``, input, Metal3, 562.38, 562.38, , "clock, 7.299 ns", "clock, 50 ns"
   east, core_clock, ``core_rst_n``, input, Metal3, 564.06, 564.06, , "unclocked, at most 7.299 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[0]``, output, Metal3, 569.10, 569.10, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[1]``, output, Metal3, 570.78, 570.78, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[2]``, output, Metal3, 572.46, 572.46, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[3]``, output, Metal3, 574.14, 574.14, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[4]``, output, Metal3, 575.82, 575.82, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[5]``, output, Metal3, 577.50, 577.50, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[6]``, output, Metal3, 579.18, 579.18, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[7]``, output, Metal3, 580.86, 580.86, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[8]``, output, Metal3, 582.54, 582.54, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[9]``, output, Metal3, 584.22, 584.22, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[10]``, output, Metal3, 585.90, 585.90, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[11]``, output, Metal3, 587.58, 587.58, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[12]``, output, Metal3, 589.26, 589.26, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[13]``, output, Metal3, 590.94, 590.94, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[14]``, output, Metal3, 592.62, 592.62, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[15]``, output, Metal3, 594.30, 594.30, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[16]``, output, Metal3, 595.98, 595.98, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[17]``, output, Metal3, 597.66, 597.66, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[18]``, output, Metal3, 599.34, 599.34, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[19]``, output, Metal3, 601.02, 601.02, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[20]``, output, Metal3, 602.70, 602.70, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[21]``, output, Metal3, 604.38, 604.38, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[22]``, output, Metal3, 606.06, 606.06, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[23]``, output, Metal3, 607.74, 607.74, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[24]``, output, Metal3, 609.42, 609.42, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[25]``, output, Metal3, 611.10, 611.10, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[26]``, output, Metal3, 612.78, 612.78, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[27]``, output, Metal3, 614.46, 614.46, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[28]``, output, Metal3, 616.14, 616.14, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[29]``, output, Metal3, 617.82, 617.82, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[30]``, output, Metal3, 619.50, 619.50, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_data[31]``, output, Metal3, 621.18, 621.18, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_valid``, output, Metal3, 622.86, 622.86, clk_core, "output 2.9 ns", "unclocked, at most 7.299 ns"
   east, result, ``blk_ready``, input, Metal3, 624.54, 624.54, clk_core, "input 2.9 ns", "unclocked, at most 7.299 ns"
   east, rf, ``rf_ctrl[0]``, output, Metal3, 629.58, 629.58, clk_core, "output 3.6 ns", "unclocked, at most 7.299 ns"
   east, rf, ``rf_ctrl[1]``, output, Metal3, 631.26, 631.26, clk_core, "output 3.6 ns", "unclocked, at most 7.299 ns"
   east, rf, ``rf_ctrl[2]``, output, Metal3, 632.94, 632.94, clk_core, "output 3.6 ns", "unclocked, at most 7.299 ns"
   east, rf, ``rf_ctrl[3]``, output, Metal3, 634.62, 634.62, clk_core, "output 3.6 ns", "unclocked, at most 7.299 ns"
