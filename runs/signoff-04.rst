Second whole sign-off of the three levels
=========================================

The first whole run (``runs/signoff-03.rst``) passed at every level but left ECO 2 with
0.043 ns of the clock skew limit, because the ECO script had hung a register on a net that
feeds only clock gates (``runs/eco2-02.rst``, Clock leaf). After that fix,
``make signoff SIGNOFF_ARGS=--record`` was run again once from a clean clone of commit
``e459883``, with ``build/`` a link to an empty folder. It rebuilt the base from the RTL to
GDS with its own checks, ran the whole sign-off command on it, took idle power with the
run's parasitics, measured the clock tree and wrote and checked the hand-off views. It
then did the same for ECO 1 on the base's routed database and for ECO 2 on ECO 1's, each
after its equivalence proof, new-register check and scan shift. The layout stages used 4
threads and the sign-off runs 8. The whole run took 6,037 s (101 minutes) and wrote
``runs/signoff.csv``, which is committed unchanged. The continuous-integration run of the
previous commit shared the machine for the base's first minutes, and each release run
shared it with the next level's sign-off run.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - ECO 1
     - ECO 2
   * - Synthesis (the ECO netlist for an ECO)
     - 11 s
     - 22 s
     - 22 s
   * - Floorplan, scan, grid and placement with its checks
     - 18 s
     -
     -
   * - Clock tree, routing and GDS (the ECO script and GDS for an ECO)
     - 59 s
     - 19 s
     - 17 s
   * - Clock-tree check, picture
     - 27 s
     -
     -
   * - Equivalence, new-register check, scan shift, four-state reset, utilization
     - 4 s
     - 18 s, with the bad clock leaf
     - 15 s
   * - Bad-input checks
     - 319 s
     -
     -
   * - Sign-off run, of which DRC
     - 1,709 s, 1,709 s
     - 1,464 s, 1,464 s
     - 1,480 s, 1,480 s
   * - Idle power with parasitics
     - 254 s
     - 259 s
     - 247 s
   * - Clock tree with parasitics, views and their check
     - 26 s
     - 24 s
     - 23 s

The sign-off runs' checks overlap, and DRC, which starts first, ends last, so the run takes
about as long as DRC.

Sign-off report lines
---------------------

.. code-block:: text

   SIGNOFF PASS pchd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pchd-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pchd-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Every check of each level passed: lock, design, size, bench, structure, placement,
antenna, crossings, grid, equiv, coverage, parasitics, electrical, corners, slack, macros,
clocks, exceptions, constrained, sdc, routing, power, ir, gatesim, lvs, mutants, rtl,
drc and goals, and frozen at the ECO levels (clock tree, placement, pins, pin order,
outline, TopMetal1 and TopVia1 against the level before, with 24 and 11 new sinks and 26
removed cells allowed). The goals include the locked outline, 1,887,553 um2 at every
level. Record was not applicable because these runs wrote it. Excerpt of the ECO 2 run:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
         note: clock_tree: frozen.except allows 11 changes
         note: placement: frozen.except allows 26 changes
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
     - ECO 2
   * - Setup slack, slow corner, functional / shift
     - +1.153 / +2.260 ns
     - +0.422 / +2.160 ns
     - +0.373 / +2.114 ns
   * - Hold slack, fast corner
     - +0.057 ns
     - +0.058 ns
     - +0.058 ns
   * - Mean clock arrival and skew at the registers, clk_core, slow (sign-off)
     - 1.566, 0.176 ns
     - 1.588, 0.245 ns
     - 1.592, 0.246 ns
   * - Port skew
     - 0.044 ns
     - 0.048 ns
     - 0.051 ns
   * - Static IR drop, worst rail
     - 0.286 mV (0.024%)
     - 0.304 mV (0.025%)
     - 0.306 mV (0.026%)
   * - Workload power, typical corner
     - 10.19 mW
     - 10.23 mW
     - 10.25 mW
   * - Logic cells, placed cells
     - 31,950, 38,771
     - 31,970, 38,900
     - 32,179, 39,011
   * - Cells added, moved, removed
     -
     - 129, 0, 0
     - 137, 0, 26
   * - Mutants caught, all / control
     - 86.7% / 95%
     - 86.7% / 95%
     - 86.7% / 95%
   * - Coverage, lines / branches
     - 98.7% / 96.8%
     - 98.7% / 96.8%
     - 98.7% / 96.8%
   * - Equalization, attempt, largest decode latency
     - 214, 465, 950 cycles
     - 214, 465, 950
     - 214, 465, 950

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO 1
     - ECO 2
   * - Scan shift, 8 chains, no mismatch
     - 4,571 flops
     - 4,595
     - 4,606
   * - Four-state reset, no unknown control output (RTL and netlist)
     - pass
     - pass
     - pass
   * - Utilization, final layout
     - 52.7% (45.9% at floorplan)
     - 52.8%
     - 52.9%
   * - Insertion delay and skew, clk_core, slow, every sink (limits 2.7 and 0.6 ns)
     - 1.764, 0.311 ns
     - 1.857, 0.385 ns
     - 1.872, 0.391 ns
   * - Free sink slots, configuration gate / sequencer gate
     - 28 / 24
     - 12 / 24
     - 4 / 22
   * - Idle power, slow corner, with parasitics (limit 15%)
     - 10.8%
     - 10.9%
     - 10.9%
   * - New registers off a gate's leaf
     -
     - 0 of 24
     - 0 of 11
   * - Liberty views against the flat block, 148 checks a corner (limit 5 ps)
     - 1.7 ps at most
     - 1.7 ps
     - 1.7 ps

The Liberty check compares the view with the flat routed block at the same corner, with
the same standalone constraints and the sign-off run's SPEF, on setup, hold and
clock-to-output of every west, east and radio port. The worst difference of each
interface in the base at the slow corner (``make views-check LEVEL=base``):

.. code-block:: text

   interface      check      ports  worst port        flat ns    view ns  diff ps
   west_samples   setup         35  smp_valid         18.4276    18.4259     -1.6
   west_samples   hold          35  smp_data[31]       0.5260     0.5260      0.0
   west_ready     late_out       1  smp_ready         19.6032    19.6024     -0.8
   west_ready     early_out      1  smp_ready          0.4832     0.4831     -0.1
   east_block     late_out      33  blk_data[0]        3.5703     3.5691     -1.2
   east_block     early_out     33  blk_data[27]       0.2974     0.2974     -0.1
   east_ready     setup          1  blk_ready          2.4471     2.4471     -0.0
   east_ready     hold           1  blk_ready          0.8828     0.8828      0.0
   radio_control  late_out       4  rf_ctrl[2]         2.7893     2.7886     -0.8
   radio_control  early_out      4  rf_ctrl[1]         0.3751     0.3751      0.0
   Liberty view check passed: 148 checks within 5 ps

Every level and corner gave the same picture, with the largest difference 1.7 ps on
``smp_valid`` setup at the typical corner. The tolerance of 5 ps is a tenth of the hold
uncertainty and covers the interpolation between the view's table points
(``runs/views-01.rst``).

Each bad input failed as it should: the hand-made bad clock tree, the bad floorplan, scan
chains with a tied scan input and a tied scan enable, a netlist whose ``rf_ctrl`` has no
reset, a netlist with every unit gate open (idle power 90.8%), a floorplan of macros alone,
ECO 1 with ``page_thr[0]`` moved to a free-running leaf, and at each level a copy of the
slow Liberty view with ``blk_ready`` shifted by 20 ps.

The clock-tree figures count every sink with the macros' clock pins, on late arrivals, so
their skew is larger than the sign-off's figure at the registers. The earliest sink is
``u_sbank2.u_mem/A_CLK`` at every level, and the latest a configuration register:
``tsc[2]`` in the base, ``page_thr[10]`` at ECO 1 and ``erase_thr[5]`` at ECO 2, whose
registers load the configuration gate's leaves.

Worst paths
-----------

The five worst endpoints of each level, from the sign-off run's own timing tables, as
``python3 scripts/worst_paths.py base=build/signoff/pchd-base eco1=build/signoff/eco1
eco2=build/signoff/eco2`` writes them. Setup includes the recovery checks and hold the
removal checks, as sign-off's slack does. The script exits 1 when a table is missing or
holds no slack of the kind asked, as it did on a folder that does not exist.


**base, setup, func mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_bbuf0.u_mem/B_DOUT[28]``
     - ``u_bbuf0.rd_data[28]$_DFFE_PP0P_/D``
     - setup
     - 1.153
   * - ``u_bbuf0.u_mem/B_DOUT[26]``
     - ``u_bbuf0.rd_data[26]$_DFFE_PP0P_/D``
     - setup
     - 1.156
   * - ``u_bbuf0.u_mem/B_DOUT[29]``
     - ``u_bbuf0.rd_data[29]$_DFFE_PP0P_/D``
     - setup
     - 1.157
   * - ``u_bbuf0.u_mem/B_DOUT[31]``
     - ``u_bbuf0.rd_data[31]$_DFFE_PP0P_/D``
     - setup
     - 1.157
   * - ``u_bbuf0.u_mem/B_DOUT[3]``
     - ``u_bbuf0.rd_data[3]$_DFFE_PP0P_/D``
     - setup
     - 1.157

**base, setup, shift mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_sbank1.rd_pending$_DFF_PP0_/RESET_B``
     - recovery
     - 2.260
   * - ``core_rst_n``
     - ``u_sova.metric[9][9]$_DFF_PP1_/RESET_B``
     - recovery
     - 2.270
   * - ``core_rst_n``
     - ``u_sova.difference[5][0]$_DFF_PP0_/RESET_B``
     - recovery
     - 2.271
   * - ``core_rst_n``
     - ``u_sova.decision[4]$_DFF_PP0_/RESET_B``
     - recovery
     - 2.271
   * - ``core_rst_n``
     - ``u_sova.difference[5][3]$_DFF_PP0_/RESET_B``
     - recovery
     - 2.271

**base, hold, func mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[0]``
     - hold
     - 0.057
   * - ``u_fe_if.word[15]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[15]``
     - hold
     - 0.066
   * - ``u_fe_if.word[8]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[8]``
     - hold
     - 0.069
   * - ``u_fe_if.count[3]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_ADDR[3]``
     - hold
     - 0.073
   * - ``u_fe_if.word[2]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[2]``
     - hold
     - 0.077

**base, hold, shift mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[0]``
     - hold
     - 0.057
   * - ``u_fe_if.word[15]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[15]``
     - hold
     - 0.066
   * - ``u_fe_if.word[8]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[8]``
     - hold
     - 0.069
   * - ``u_fe_if.count[3]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_ADDR[3]``
     - hold
     - 0.073
   * - ``u_fe_if.word[2]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[2]``
     - hold
     - 0.077

**eco1, setup, func mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_pos[1]$_DFFE_PP0P_/D``
     - setup
     - 0.422
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[7]$_DFFE_PP0P_/D``
     - setup
     - 0.444
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[2]$_DFFE_PP0P_/D``
     - setup
     - 0.451
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[5]$_DFFE_PP0P_/D``
     - setup
     - 0.452
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[3]$_DFFE_PP0P_/D``
     - setup
     - 0.458

**eco1, setup, shift mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_sbank1.rd_pending$_DFF_PP0_/RESET_B``
     - recovery
     - 2.160
   * - ``core_rst_n``
     - ``u_sova.metric[9][9]$_DFF_PP1_/RESET_B``
     - recovery
     - 2.167
   * - ``core_rst_n``
     - ``u_sova.decision[4]$_DFF_PP0_/RESET_B``
     - recovery
     - 2.167
   * - ``core_rst_n``
     - ``u_sova.difference[4][4]$_DFF_PP0_/RESET_B``
     - recovery
     - 2.167
   * - ``core_rst_n``
     - ``u_sova.difference[5][0]$_DFF_PP0_/RESET_B``
     - recovery
     - 2.170

**eco1, hold, func mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[0]``
     - hold
     - 0.058
   * - ``u_fe_if.word[15]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[15]``
     - hold
     - 0.066
   * - ``u_fe_if.word[8]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[8]``
     - hold
     - 0.068
   * - ``u_fe_if.word[2]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[2]``
     - hold
     - 0.071
   * - ``u_fe_if.count[3]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_ADDR[3]``
     - hold
     - 0.073

**eco1, hold, shift mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[0]``
     - hold
     - 0.058
   * - ``u_fe_if.word[15]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[15]``
     - hold
     - 0.066
   * - ``u_fe_if.word[8]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[8]``
     - hold
     - 0.068
   * - ``u_fe_if.word[2]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[2]``
     - hold
     - 0.071
   * - ``u_fe_if.count[3]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_ADDR[3]``
     - hold
     - 0.073

**eco2, setup, func mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_pos[1]$_DFFE_PP0P_/D``
     - setup
     - 0.373
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[7]$_DFFE_PP0P_/D``
     - setup
     - 0.384
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[2]$_DFFE_PP0P_/D``
     - setup
     - 0.391
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[5]$_DFFE_PP0P_/D``
     - setup
     - 0.392
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[3]$_DFFE_PP0P_/D``
     - setup
     - 0.398

**eco2, setup, shift mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_sbank1.rd_pending$_DFF_PP0_/RESET_B``
     - recovery
     - 2.114
   * - ``core_rst_n``
     - ``u_sova.metric[9][9]$_DFF_PP1_/RESET_B``
     - recovery
     - 2.120
   * - ``core_rst_n``
     - ``u_sova.decision[4]$_DFF_PP0_/RESET_B``
     - recovery
     - 2.120
   * - ``core_rst_n``
     - ``u_sova.difference[4][4]$_DFF_PP0_/RESET_B``
     - recovery
     - 2.120
   * - ``core_rst_n``
     - ``u_sova.difference[5][0]$_DFF_PP0_/RESET_B``
     - recovery
     - 2.124

**eco2, hold, func mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[0]``
     - hold
     - 0.058
   * - ``u_fe_if.word[15]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[15]``
     - hold
     - 0.066
   * - ``u_fe_if.word[8]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[8]``
     - hold
     - 0.068
   * - ``u_fe_if.word[2]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[2]``
     - hold
     - 0.071
   * - ``u_fe_if.count[3]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_ADDR[3]``
     - hold
     - 0.073

**eco2, hold, shift mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[0]``
     - hold
     - 0.058
   * - ``u_fe_if.word[15]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[15]``
     - hold
     - 0.066
   * - ``u_fe_if.word[8]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[8]``
     - hold
     - 0.068
   * - ``u_fe_if.word[2]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[2]``
     - hold
     - 0.071
   * - ``u_fe_if.count[3]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_ADDR[3]``
     - hold
     - 0.073

What limits them:

* Base, functional setup: the burst buffers' read data into their capture registers. The
  SRAM's clock-to-output at the slow corner is 5.57 ns of the 7.3 ns period, and the
  capture registers sit beside the macro, so no wire is left to shorten.
* ECO 1 and ECO 2, functional setup: ``PAGE_THR`` bit 3 through the metric compare and the
  guard to the sequencer's next state. The register sits on the configuration gate's
  leaves in the west, drives 158 fF of wire with 0.72 ns, and the compare runs as a chain
  of 14 single-strength gates that the ECO copied, one of which drives 55 fF. At ECO 2 the
  sequencer's patched next-state logic adds 0.05 ns.
* Shift setup at every level: ``core_rst_n`` through the test bypass of the reset
  synchronizer (a ``mux2``) and the reset buffer tree to the far registers of the
  soft-output estimator and bank 1. The path takes 4.8 ns against the reset ports'
  7.299 ns maximum delay less the recovery time.
* Hold at the fast corner, both modes: the front end's write data and address into the
  burst buffers' write port. The SRAM's hold time is 0.33 ns at the fast corner, and the
  flow's hold repair stopped at its margin, so 0.057 ns is left over the 50 ps
  uncertainty.

Against the separate runs
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, ``runs/signoff-02.rst`` / now
     - ECO 1, ``runs/eco1-01.rst`` / now
     - ECO 2, ``runs/eco2-01.rst`` / ``runs/signoff-03.rst`` / now
   * - Verdict
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
   * - Setup, functional, slow
     - +1.153 / +1.153 ns
     - +0.732 / +0.422 ns
     - +0.919 / +0.364 / +0.373 ns
   * - Hold, fast
     - +0.057 / +0.057 ns
     - +0.059 / +0.058 ns
     - +0.059 / +0.058 / +0.058 ns
   * - Cells added, moved, removed
     -
     - 147, 0, 0 / 129, 0, 0
     - 144, 0, 32 / 138, 0, 26 / 137, 0, 26
   * - New registers off a gate's leaf
     -
     - 5 of 37 / 0 of 24
     - 0 of 11 / 1 of 11 by the stricter check / 0 of 11
   * - Idle power
     - 10.8% / 10.8%
     - 11.1% / 10.9%
     - 11.1% / 10.9% / 10.9%
   * - Mutants caught
     - 26 / 26 of 30
     - 26 / 26
     - 26 / 26 / 26

The base and ECO 1 are the same to the last digit as in ``runs/signoff-03.rst``, since
nothing that builds them changed. ECO 2 differs from that run only by the leaf of its two
``last_equalized`` registers: one cell fewer, clock skew over every sink 0.391 instead of
0.557 ns, and 9 ps more setup. Against the separate runs the ECO levels differ because
ECO 1 now loads the thresholds from the read word (``runs/eco1-02.rst``,
``runs/eco2-02.rst``): fewer cells and registers, every new register on a gated leaf, and
less setup margin, which the ``PAGE_THR`` compare now sets.

Release runs
------------

``signoff run signoff/pchd.toml --release`` (with ``-D variant=eco1`` or ``eco2``) was
run on each level in the same clone after its sign-off run, with 4 threads and its own
``--out``. The base's ran beside ECO 1's sign-off run, and ECO 1's beside ECO 2's.

.. code-block:: text

   SIGNOFF PASS pchd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pchd-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pchd-eco2: 31 passed; not applicable: rebuilt, levels, faults

They took 1,211, 1,210 and 1,234 s. Each compared its figures with the committed
``runs/signoff.csv`` (record, 22 of 22 items passed at every level), and the DRC ran the
kit's main rules only, as the command does at the release of a block of over 10,000
cells. Nothing was open at a release bar, so nothing was fixed or listed after them.

Not checked
-----------

DRC density was not checked, the SRAMs are black boxes to DRC and LVS, and equivalence
takes an x of the RTL as any value. The Liberty views were checked with ideal port slews
on the functional mode only. The four mutants that survive at every level cannot show at
the ports. The release runs leave out the kit's extra DRC rules, as the sign-off command
does for a release of over 10,000 cells; the whole runs above included them.
