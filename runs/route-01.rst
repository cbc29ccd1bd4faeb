First routed layout
===================

``make layout`` was run from the synthesized netlist ``build/synth/pchd.v`` at
``SOVA_DEPTH`` 19, with 4 threads. After the clock tree (``runs/cts-01.rst``) the routing
stage routes globally on Metal2 to Metal5 with the cells' track grid and adjustments of
0.65 on Metal2, 0.5 on Metal3 and 0.15 above, repairs setup and hold on the global
routes in both modes at both corners, adds antenna protection, routes in detail, checks
antennas, fills the rows with ``sg13g2_fill_*`` cells and writes ``final.odb``,
``final.def`` and ``final.v``. The GDS is merged from the DEF and the kit's cell and SRAM
layouts with KLayout. The layout sign-off checks were then run with
``--only slack,electrical,clocks,placement,macros,grid,routing,antenna``.

Synthesis and the stages up to placement took 20 s, the clock tree 34 s, routing 26 s,
the GDS 5 s and the picture 3 s. The sign-off checks took 4 min 8 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout flow, extracted
     - Sign-off
   * - Setup WNS, functional, slow corner
     - 1.029 ns
     - 1.155 ns
   * - Hold WNS, functional, fast corner
     - 0.038 ns
     - 0.030 ns
   * - Setup WNS, shift, slow corner
     - 2.417 ns
     - 2.313 ns
   * - Hold WNS, shift, fast corner
     - 0.038 ns
     - 0.030 ns
   * - Setup TNS
     - 0
     - 0
   * - Global route overflow
     - 0
     -
   * - Router violations
     - 0
     - 0
   * - Antenna faults
     - 0
     - 0
   * - Insertion delay and skew, clk_core, slow corner
     - 1.689 ns, 0.327 ns
     - 1.576 ns mean, 0.155 ns
   * - Free sink slots under ``u_cfg`` and ``u_seq`` gates
     - 28
     -
   * - Cells and area, without fill
     - 38,549, 628,098 um2
     - 38,549, 628,098 um2
   * - Utilization
     -
     - 52.6%
   * - Signal wire
     -
     - 2,017,491 um, none on Metal1 or above Metal5

The clock figures of the flow are from ``scripts/clock_tree.tcl``, over every sink with the
macro clock pins. Sign-off reports the mean arrival and its own skew measure over the
registers. Global routing left 25 gcell edges over their adjusted capacity, all with free
tracks, and no overflow. Setup at global route was 0.981 ns, so detailed routing started
with timing met.

The worst functional path runs from ``u_chan_est.sym_q[1]`` to ``u_bmu.bm[236]`` (1.029 ns),
a branch metric computation of about 30 cells. The worst recovery path runs from the core
reset synchronizer through about 40 buffers of the reset tree to the sequence estimator.
The worst hold endpoints are the burst buffers' write inputs from ``u_fe_if.word``.

Sign-off rounds
---------------

The first layout failed three items. Hold buffers on ``u_bbuf0.u_mem/A_DIN[3]`` stood
700 um from the pin, with a slew of 1.27 ns against 0.60 ns, because the repairs' cells
were kept out of the placement regions. Fifty ports had no buffer
(``port_buffers``). Shift mode missed hold by 0.032 ns from ``scan_in[1]`` into the
first flop of its chain, which functional timing never checks. The clock tree stage now
releases the regions and buffers the ports.

The second layout failed on the slew of nine ``SCE`` pins (2.96 ns against 2.51 ns). A
``sg13g2_inv_1`` from the placement's repair drove a scan enable branch across the die,
and case analysis hides such nets from repairs. The clock tree stage now repairs with
the case analysis on ``scan_en`` and ``test_mode`` lifted and a wire length limit of
500 um.

The third layout still missed that slew and also missed shift mode recovery by 0.19 ns,
from ``core_rst_n`` through the reset bypass and 40 buffers to
``u_sbank1.rd_pending``. The clock tree and routing stages now read both modes and
time four scenes, so that repairs see shift mode as well. The fourth layout, recorded
above, passed all eight checks.

.. list-table::
   :header-rows: 1

   * - Round
     - Failed items
   * - 1
     - slew into ``u_bbuf0`` (33 pins), ``port_buffers`` (50 ports), shift hold -0.032 ns
   * - 2
     - slew on ``SCE`` pins (9 pins)
   * - 3
     - slew on ``SCE`` pins (9 pins), shift recovery -0.192 ns
   * - 4
     - none

Not checked
-----------

DRC and LVS on the GDS, static IR drop, power, equivalence of ``final.v`` with the RTL
and the rest of the sign-off were not run. No SPEF or timing views were written.
