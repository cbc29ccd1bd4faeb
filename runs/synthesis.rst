Trial synthesis
===============

The first synthesis of the full RTL was run with ``make synth`` at the planned
``SOVA_DEPTH`` of 12, and then at 8, 16 and 20 into scratch folders, all at the slow
corner (1.08 V, 125 C) with the functional constraints and 4 threads. The RTL was
still being edited during these runs and was not committed, so the run at depth 12 in
``build/synth`` and the depth sweep read slightly different sources. Each run took
about 8 seconds.

Size
----

The logic cells leave out buffers, ties and inverters that only drive inverters. The
area includes the seven macros, which take 333,169 um2.

.. list-table::
   :header-rows: 1

   * - ``SOVA_DEPTH``
     - Cells
     - Logic cells
     - Registers
     - Area (um2)
     - Equalization budget (cycles)
   * - 8
     - 24,088
     - 23,589
     - 3,250
     - 700,904
     - 228
   * - 12
     - 27,229
     - 26,265
     - 3,664
     - 745,461
     - 232
   * - 16
     - 30,611
     - 29,480
     - 4,176
     - 796,410
     - 236
   * - 20
     - 34,275
     - 32,822
     - 4,688
     - 851,881
     - 240

The equalization cycles are the specification's budget of 64 + 160 + ``SOVA_DEPTH`` - 4,
not a measurement, since no bench run had printed ``equalize_cycles`` yet.

Each step of depth adds about 770 logic cells, against the 220 that the plan
assumed, so the depth moves size more than planned. The count comes nearest 32,000 at
a depth of about 19, which the equalization budget allows (239 cycles). At depth 12 the
standard cells take about 418,000 um2, against the 480,000 um2 that the floorplan
estimate assumed.

The run in ``build/synth`` at depth 12 gave 27,358 cells, 26,453 of them logic cells,
and 751,521 um2. Synthesis inferred 381 clock gates for 2,067 register bits, none in
the configuration registers. 485 register bits of the RTL were removed because nothing
reads them, 400 of them in the soft-output exchange of ``u_sova`` and 24 in the
reserved thresholds of ``u_cfg``. 36 registers that reset to one are stored inverted.

Timing
------

Synthesis's estimate of the layout meets the 7.299 ns clock at every depth, with 0.05
to 0.10 ns to spare. Its report with ideal clocks and wires by fan-out, before any
repair, shows these worst endpoints at depth 12:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst endpoint
     - Start
     - Slack (ns)
   * - ``u_chan_est``
     - ``ref_i[42]``
     - ``window[1]``
     - -1.64
   * - ``u_sova``
     - ``metric[15][11]``
     - ``metric[15][0]``
     - -1.06
   * - ``u_bmu``
     - ``bm[188]``
     - ``u_chan_est.sym_i[1]``
     - -1.01
   * - ``u_vit``
     - ``path[1][11]``
     - ``branch[0][1]``
     - -0.89
   * - ``u_seq``
     - ``eq_busy``
     - ``cur_slot``
     - 1.51

The worst path builds a reference table entry in one cycle: it selects the taps of the
chosen window and adds five signed taps, about 30 gates deep, and its last gate drives
16 register inputs with no buffer (0.93 ns in that gate alone). Synthesis leaves such
nets to the layout flow, which accounts for most of the gap to the estimate. The table
is built once a burst inside a 64-cycle budget, so a second pipeline stage there would
cost no throughput. The equalizer's add-compare-select loop is next, as the plan
expected, and then the branch metrics fed from the derotated symbol.

Choice of the soft-output depth
-------------------------------

Once the whole RTL had landed, three more depths were synthesized with the same
script. The plan's estimate of 220 cells a step is about a quarter of what each step
costs, because a step adds 16 hard bits and 16 seven-bit reliabilities as registers
(128 flops) with their compare and select.

.. list-table::
   :header-rows: 1

   * - ``SOVA_DEPTH``
     - Cells
     - Logic cells
     - Area (um2)
     - Off 32,000
   * - 18
     - 32,289
     - 31,001
     - 822,199
     - -999
   * - 19
     - 33,251
     - 31,883
     - 835,867
     - -117
   * - 20
     - 33,868
     - 32,517
     - 846,393
     - +517

Depth 19 comes nearest 32,000 logic cells and is now the top-level default. Its
equalization takes 214 cycles in the bench (``FIGURE equalize_cycles``, against a
bound of under 250), and all twelve bench runs pass against cases regenerated at that
depth. The planned size needs no correction: 31,883 logic cells is 0.4% under 32,000.

Equivalence
-----------

``make equiv EQ_NETLIST=build/synth/pchd.v`` proved the depth-12 netlist equal to
the RTL in 12 seconds, with ``scan_en`` held at 0, registers free, x of the RTL taken
as any value and glitches on clocks and resets not checked. A first attempt on a
netlist that was older than the RTL ended without an answer (exit 2).

Not checked
-----------

No layout, hold or fast-corner figure exists yet. Both modes' constraints passed
``signoff run --early`` on the depth-12 netlist (lock, sdc, constrained and
exceptions), which judges their names, limits and exceptions but not their slack.
The crossing entries of the sign-off configuration need the final netlist and were
not run.
