Floorplan and clocking
======================

The block is laid out flat, with data flowing from the west edge to the east edge. The
floorplan, the power grid and the unit regions are built by ``flow/floorplan.tcl`` and
``flow/pdn.tcl`` from the synthesized netlist, so the sizes below follow the netlist
when it changes. The figures are those of the placement recorded in
``runs/place-02.rst``.

Outline
-------

The core is sized for 46% starting utilization, counted as standard-cell plus macro
area over core area, in a rectangle 1.5 times as wide as it is tall.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells, synthesized at ``SOVA_DEPTH`` 19
     - 505,920 um2
   * - Macros (two 256x32 two-port, five 256x16 single-port)
     - 333,169 um2
   * - Core area, (505,920 + 333,169) / 0.46
     - 1,824,106 um2
   * - Core height, the square root of area / 1.5, in whole rows of 3.78 um
     - 1,103.76 um
   * - Core width, 1.5 times the height, in whole sites of 0.48 um
     - 1,655.52 um
   * - Die, with 10.08 um at the sides and 11.34 um at top and bottom
     - 1,675.68 by 1,126.44 um

Macros
------

All macros sit in rows along the north and south core edges with their pins facing the
middle, so every read path runs straight into the central band. The north row holds
``u_bbuf0``, ``u_sbank0``, ``u_sbank1`` and ``u_tbmem`` from west to east, and the
south row holds ``u_bbuf1`` (mirrored), ``u_sbank2`` and ``u_sbank3``. Macros in a row
stand 10 um apart, so the north row is 702.83 + 3 x 236.80 + 3 x 10 = 1,443.2 um long
and fits the core's 1,655.5 um. ``u_tbmem`` therefore stays in the row beside the
decoder. Each macro has a 30 um keep-out on its pin side for the hold buffers that its
inputs need.

The read data of every macro goes straight into a register inside its wrapper. These
registers are placed before their macro's pins, outside the keep-out and at most four
rows deep, and the farthest stands 42.3 um from its pin. The budget behind that rule is
the read path of the burst buffers: 5.32 ns from the clock to data at the slow corner,
or 5.59 ns with the 5% derate, leaves 7.299 - 0.219 - 5.59 = 1.49 ns for the wire, the
register's setup and any clock skew between the macro and its register.

Regions
-------

Between the capture strips lies the central band, 737 um tall. The units are kept in
regions along it, sized from their synthesized areas so that no region is more than
10 points denser than the average. The floorplan step stops when one is.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Place
   * - front end
     - ``u_fe_if``, ``u_pkt_rd``, ``u_cfg``
     - a 40 um strip at the west edge, beside the west pins and the burst buffers
   * - equalizer
     - ``u_chan_est``, ``u_bmu``, ``u_sova``
     - the west and central band, past the soft banks, and round the deinterleaver
   * - deinterleaver
     - ``u_deint``
     - a box in the middle third of the band at the east end of the soft banks
   * - decoder
     - ``u_vit``, ``u_tb_fire``, ``u_result``, ``u_seq``
     - the east end of the band and the corner beside the south row

The equalizer holds about four fifths of the cells and sets congestion, because the
trellis shuffle and the register exchange form one dense bundle and the branch metrics
fan out to every state. Keeping it in one region at 6 points over the average keeps
those nets short without a hot spot.

Spare cells
-----------

Spare cells let a later change be made on metal masks alone. They are placed in
islands by ``flow/spares.tcl``, after global placement and before repair and the clock
tree, so that the scan enable and reset trees are repaired with the spare flops counted.
Each island holds 14 cells of size 1 or 2, in two rows:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 2 each
   * - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``
     - 1 each
   * - ``sg13g2_sdfrbpq_1``, the scan flop of the chains
     - 2

Island ``N`` names its cells ``spare_N_ROLE_I`` (``spare_07_nand2_1``, for example). The
inputs of the combinational spares are tied low through four ``sg13g2_tielo`` cells an
island, each holding at most eight inputs, and their outputs are left open. These cells
and their tie nets are marked dont-touch. A spare flop has its scan enable on
``scan_en`` and its reset on the core reset, so it is known after reset, and its clock,
data and scan data are tied low, so it joins no clock tree and no scan chain and adds no
clock power. The spare flops are not marked dont-touch, because the tree builder stops
on a register that it may not touch.

The count is about 1.5% of the logic cells. The base placement has 32,860 logic cells
(buffers, ties and inverters that only drive inverters left out), so 1.5% is 493 spares,
or 35 islands. About two thirds of them lie on a regular grid, and the rest around the
placed registers of the configuration registers (``u_cfg``), the sequencer (``u_seq``)
and the result unit (``u_result``), where control changes land. The standard-cell area
is about 1.49 mm2, and a 240 um pitch gives 24 grid points clear of the macros and their
10 um margin. The denser grid has half that pitch, 140 um, over each unit's registers,
and keeps a point where a register of the unit lies within 70 um and no island lies
nearer. That gives 1 island at ``u_cfg``, 6 at ``u_seq`` and 4 at ``u_result``, so 35
islands in all, 490 spares (1.49%) and 140 ties. Every register of the three units is
then within 150 um of an island, which ``make spare-map`` checks and tabulates.

Pins
----

From release 1.3 the pins follow a plan that holds for every level and every later
release. ``flow/pin_plan.tcl`` names every signal port with its group and its order and
places it at the floorplan step, after the macro rows and the unit regions and before any
cell has a place, so no port is left to the pin placer. Each group's position is worked
out by query from what the floorplan has fixed by then: the macro rows, the central band,
the decoder's region and the die's edges. Placement then brings each interface's
registers to its pins. The step writes the plan it applied, read back from the layout,
and ``doc/pin_plan.csv`` is the released copy (``make pin-table`` writes it from a build).
``make pin-check`` compares the pins of every level's layout with that copy.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Edge
     - Group, south to north
     - Position (y of the pin centres)
     - Reason
   * - West
     - ``scan_in[7]``, ``scan_out[7]``
     - one group gap south of the front-end group, 527.10 to 528.78 um
     - chain 7 holds the clk_fe registers, which sit at the west edge with the front
       end; its two ports sit side by side so that the chain starts and ends there
   * - West
     - ``smp_data[0]`` to ``smp_data[33]``, ``smp_valid``, ``smp_ready``
     - centred between the top of ``u_bbuf1`` (south row) and the bottom of ``u_bbuf0``
       (north row), 533.82 to 592.62 um
     - the front end writes both burst buffers, so its registers sit midway between
       their pins
   * - West
     - ``clk_fe``, ``fe_rst_n``
     - one group gap north of the front-end group, 597.66 to 599.34 um
     - beside the front end, the only clk_fe logic
   * - East
     - ``scan_en``, ``test_mode``, then ``scan_in[n]`` beside ``scan_out[n]`` for
       chains 0 to 6
     - centred between the bottom of the central band and the clock group, 363.30 to
       388.50 um
     - away from the functional groups, in chain order, on the part of the band that
       they leave free
   * - East
     - ``clk_core``, ``core_rst_n``
     - level with the die's centre (563.22 um), 562.38 to 564.06 um
     - the trunk gate, which the tree places, stands near the middle of the die (at
       x = 1,055 um, y = 544 um in the 1.3 base), so the root runs west from the port at
       nearly its level
   * - East
     - ``blk_data[0]`` to ``blk_data[31]``, ``blk_valid``, ``blk_ready``
     - one group gap north of the clock group, 569.10 to 624.54 um
     - within the band of the decoder's region (194.5 to 931.9 um), where the result
       unit's registers sit
   * - East
     - ``rf_ctrl[0]`` to ``rf_ctrl[3]``
     - one group gap north of the result group, 629.58 to 634.62 um
     - beside the result group, also driven from the decoder's region

The figures are those of the 1.3 layouts. The step stops if a pin falls outside its band
(the central band on the west edge, the decoder's band on the east edge), or if the plan
and the netlist's ports differ by a name.

Layer, pitch and gap. Pins are on Metal3, whose routing tracks run east and west at a
pitch of 0.42 um with a least width of 0.2 um, so a chip-level route reaches each pin
straight from the edge on its own track. Each pin is a 0.2 um wide, 0.72 um long
rectangle on a track, which is Metal3's least area (0.144 um2). Pins stand on every
fourth track, a pitch of 1.68 um: a via that a chip route drops beside a pin is wider
than a Metal3 wire and closes the neighbouring track, so three tracks between pins leave
each route one free track on either side to turn onto a lower or upper layer. Groups are
apart by 5.04 um, three pitches, so two empty pin slots separate them. That is the
requirement of a pitch again with room for a shield or a jog between two interfaces. At
this pitch the 40 west pins take 72.24 um of the edge (527.10 to 599.34 um), and the 56
east pins 72.24 um from the clock group to ``rf_ctrl`` (562.38 to 634.62 um) and 25.20 um for
the scan group, well within the decoder's 737 um band.

Scan chains. Each chain is stitched after global placement from its own ports: its first
register is the one nearest its ``scan_in``, its last the non-synchronizer register
nearest its ``scan_out``, and the rest are ordered in two serpentine halves between them.
Chains 0 to 6 take their bands in the order of their pins, and their lengths stay within
one register of each other. The stitch log gives each chain's link from ``scan_in`` to
its first register and from its last register to ``scan_out``.

Power grid
----------

Metal1 and Metal5 both run horizontally in this kit, so Metal5 straps would meet few
rails. The standard-cell rails on Metal1 instead join TopMetal1 vertical straps, 3.6 um
wide at a 50.4 um pitch, by via stacks at every crossing. The block's supply pins are
these TopMetal1 straps. Over the macro rows, Metal5 horizontal straps, 4.0 um wide at a
24 um pitch, cross the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``)
and join the TopMetal1 straps where they meet. TopMetal2 is left to the chip. Signals
use Metal1 to Metal5.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
   * - clk_core
     - 7.299 ns (137 MHz), 50 ns in scan shift
     - every register but the front end's, and the read ports of the burst buffers
       and the clocks of the five single-port macros
   * - clk_fe
     - 38.461 ns (26 MHz), asynchronous, 50 ns in scan shift
     - the front end and the write ports of the burst buffers

Every unit has one clock gate, and synthesis adds gates for register groups that share
an enable, except in the configuration registers. A trunk gate next to the root clocks
the unit gates, the macros and the memory wrappers' capture registers, and opens on any
of their requests, while the ten synchronizer registers run on a free branch from the
root. With no bursts only the root, the free branch and the clk_fe tree toggle.

Each gate that an ECO may add registers under keeps its own reserve of free sink slots
on leaves that clock registers: 24 under the configuration gate for the two threshold
registers, 3 under the sequencer's, 4 under the result unit's for changes to the status
word, and 4 under each burst buffer's capture gate. The clock-tree step splits the
fullest register leaf under a gate until its reserve is free, and the clock-tree check
counts the slots gate by gate. Leaves that clock only other gates are not counted, since
a register there would run a gate's delay ahead of its neighbours. The step also reports
the free loads of the scan enable tree near those gates, which the new registers' scan
enables join. The tree of clk_core is held to 2.7 ns of insertion delay and 0.6 ns of
skew at the slow corner over every sink, macro clock pins included, so that it balances
with the DSP domain.

Port budgets
------------

Port delays count from the mean clock arrival at the registers, so the insertion delay
of the tree is not spent out of them, and only a port register's distance from that
mean is. The sign-off command holds the registers on port paths within 3% of the
period (or 500 ps, with macros in the design) of the mean.

.. list-table::
   :header-rows: 1

   * - Port
     - Outside delay
     - Left inside, of 7.299 ns less 0.219 ns of uncertainty
   * - ``blk_data``, ``blk_valid``
     - 2.9 ns
     - 4.18 ns for clock-to-output, the output buffer and the wire into 10 fF
   * - ``rf_ctrl``
     - 3.6 ns
     - 3.48 ns, into 20 fF
   * - ``blk_ready``
     - 2.9 ns
     - 4.18 ns for the wire and the record's load logic
   * - ``smp_*``
     - 17 ns of 38.461 ns
     - 20.3 ns, after 1.154 ns of uncertainty

The east port registers are placed with the decoder units at the east edge, and the
west ones with the front end at the west edge.
