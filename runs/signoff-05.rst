Whole sign-off of release 1.1
=============================

Release 1.1 adds spare islands to the base and a fourth level, ECO 3, a metal-only change
on ECO 2's layout. ``make signoff SIGNOFF_ARGS=--record`` was run once from a clean clone
of commit ``e84a672``, with ``build/`` a link to an empty folder. It rebuilt the base from
the RTL to GDS with its spare islands and its own checks, ran the whole sign-off command
on it, took idle power with the run's parasitics, measured the clock tree and wrote and
checked the hand-off views of both modes. It then did the same for ECO 1 on the base's
routed database, ECO 2 on ECO 1's and ECO 3 on ECO 2's, each after its bench, equivalence
proof, new-register check and scan shift, with ECO 3's mask comparison. The layout
stages used 4 threads and the sign-off runs 8. The whole run took 14,548 s and wrote
``runs/signoff.csv``, which is committed unchanged.

A first whole run, of commit ``0fd2d79``, gave ``SIGNOFF PASS`` at all four levels with
the same figures, but stopped at ECO 3's idle power after 7,200 s. The activity runs of
every level used the base bench, whose cases expect status bit 18 at 0, and ECO 3 sets
it on every Fire pass. ECO 1 and ECO 2 had passed that step only because their workload
records equal the base's while the thresholds are at their reset values. Commit
``e84a672`` gives each ECO level its own patched bench and cases there. A second whole
run, of ``e84a672``, gave ``SIGNOFF PASS`` at the base and ECO 1, with a base DEF and
netlist byte-identical to the first run's, and was ended by a restart of the machine
during ECO 2's sign-off run, which also lost its log and build folder. This run repeated everything from the start.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - ECO 1
     - ECO 2
     - ECO 3
   * - Layout from the RTL; for an ECO its bench, netlist, script, GDS, equivalence,
       new-register check and bad inputs, and for ECO 3 the stuck-bit benches and the
       mask comparisons
     - 194 s
     - 84 s
     - 108 s
     - 478 s
   * - Bench (the base's), scan shift, four-state reset, utilization
     - 17 s
     - 5 s
     - 7 s
     - 10 s
   * - The base's bad-input checks
     - 514 s
     -
     -
     -
   * - Sign-off run
     - 2,687 s
     - 2,580 s
     - 2,883 s
     - 3,040 s
   * - Idle power with parasitics
     - 199 s
     - 375 s
     - 312 s
     - 439 s
   * - Clock tree with parasitics, views and their check
     - 62 s
     - 143 s
     - 94 s
     - 71 s

The times come from the run's log, which has a time stamp on each line. The
continuous-integration run of the same commit shared the machine for the first 16
minutes, up to the base's sign-off run, and each level's release run shared it with the
next level's layout and sign-off run (ECO 3's with its idle power and views). The
sign-off runs therefore took longer than the 1,464 to 1,709 s of release 1.0. DRC, which
starts first and ends last, sets each sign-off run's length.

Sign-off report lines
---------------------

.. code-block:: text

   SIGNOFF PASS pchd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pchd-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pchd-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pchd-eco3: 30 passed; not applicable: rebuilt, levels, faults, record

Every check of each level passed: lock, design, size, bench, structure, placement,
antenna, crossings, grid, equiv, coverage, parasitics, electrical, corners, slack,
macros, clocks, exceptions, constrained, sdc, routing, power, ir, gatesim, lvs, mutants,
rtl, drc and goals, and frozen at the ECO levels. ECO 3's frozen table holds base layers,
placement, clock tree, pins, pin order, outline and the TopMetal1 and TopVia1 layers to
ECO 2's final layout with no exception, and its goals allow no cell added and none moved.
Record was not applicable because these runs wrote it. Excerpt of the ECO 3 run:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 513 s
   PASS  drc          3 of 3 items passed, 3038 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: density was not checked
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS pchd-eco3: 30 passed; not applicable: rebuilt, levels, faults, record

In its report each of the eight frozen items reads "0 changes", and the run's figures
give 0 cells added, removed, resized and moved, and 2 nets rerouted.

The spare flops' reset pins are timed in no mode, since their clocks are tied, and the
sign-off run notes them (70 register inputs) without failing. Its rtl and equiv checks
pass with the spares in the netlist, and structure finds nothing to flag on their open
outputs.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO 1
     - ECO 2
     - ECO 3
   * - Scan shift, 8 chains, no mismatch; unused spare flops listed off the chains
     - 4,571 flops, 70 spares listed
     - 4,595 flops, 70 spares listed
     - 4,606 flops, 70 spares listed
     - 4,606 flops, 70 spares listed
   * - Four-state reset, no unknown control output (RTL and netlist)
     - pass, 825 samples
     - pass, 825 samples
     - pass, 825 samples
     - pass, 825 samples
   * - Utilization, final layout, spares included
     - 52.68%, 630 spare cells and ties
     - 52.82%, 630 spare cells and ties
     - 52.92%, 630 spare cells and ties
     - 52.92%, 630 spare cells and ties
   * - Insertion delay and skew, clk_core, slow, every sink (limits 2.7 and 0.6 ns)
     - 1.709, 0.274 ns
     - 1.779, 0.335 ns
     - 1.798, 0.351 ns
     - 1.798, 0.351 ns
   * - Free sink slots, configuration / sequencer / result gate
     - 28 / 15 / 15
     - 12 / 15 / 15
     - 4 / 13 / 15
     - 4 / 13 / 15
   * - Idle power, slow corner, with parasitics (limit 15%)
     - 11.2%
     - 11.2%
     - 11.2%
     - 11.2%
   * - New or changed registers off a gate's leaf
     -
     - 0 of 24
     - 0 of 11
     - 0 of 1
   * - Liberty views of both modes against the flat block, 152 and 110 checks a corner (limit 5 ps)
     - 1.3 ps at most
     - 1.3 ps at most
     - 1.3 ps at most
     - 1.3 ps at most

Each bad input failed as it should: the hand-made bad clock tree, the bad floorplan, scan
chains with a tied scan input and a tied scan enable, a netlist whose ``rf_ctrl`` has no
reset, a netlist with every unit gate open (idle power 91.1%), a floorplan of
macros alone, the global placement before the spare stage in the spare map ("no spare
island"), ECO 1 with ``page_thr[0]`` moved to a free-running leaf, ECO 3 with
``spare_00_dff_0`` hung on a net that clocks only clock gates, a copy of ECO 2's GDS with
one flop moved by 0.48 um in the mask comparison (Activ, GatPoly, Cont, pSD and NWell
changed), and at each level a copy of the slow functional view with ``blk_ready`` shifted
by 20 ps and of the slow shift view with ``scan_in[7]``, ``scan_out[0]`` and
``core_rst_n`` shifted by 20 ps.

The clock-tree figures count every sink with the macros' clock pins, on late arrivals, so
their skew is larger than the sign-off's figure at the registers. ECO 3 adds no sink, so
its tree figures equal ECO 2's.

Worst paths
-----------

The five worst endpoints of each level, from the sign-off run's own timing tables, as
``python3 scripts/worst_paths.py base=build/signoff/pchd-base eco1=build/signoff/eco1
eco2=build/signoff/eco2 eco3=build/signoff/eco3`` writes them. Setup includes the
recovery checks and hold the removal checks, as sign-off's slack does.

**base, setup, func mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_bmu.bm[57]$_DFFE_PP0P_/Q``
     - ``u_sova.metric[3][11]$_DFF_PP0_/D``
     - setup
     - 1.015
   * - ``u_chan_est.sym_q[1]$_DFF_PP0_/Q``
     - ``u_bmu.bm[88]$_DFFE_PP0P_/D``
     - setup
     - 1.025
   * - ``u_chan_est.sym_i[0]$_DFF_PP0_/Q``
     - ``u_bmu.bm[73]$_DFFE_PP0P_/D``
     - setup
     - 1.027
   * - ``u_chan_est.sym_q[3]$_DFF_PP0_/Q``
     - ``u_bmu.bm[98]$_DFFE_PP0P_/D``
     - setup
     - 1.027
   * - ``u_chan_est.sym_q[3]$_DFF_PP0_/Q``
     - ``u_bmu.bm[99]$_DFFE_PP0P_/D``
     - setup
     - 1.029

**base, setup, shift mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[0]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.484
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[1]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.484
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[2]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.484
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[3]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.484
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[4]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.484

**base, hold, func mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[1]``
     - hold
     - 0.060
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[0]``
     - hold
     - 0.068
   * - ``u_fe_if.word[8]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[8]``
     - hold
     - 0.070
   * - ``u_fe_if.word[2]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[2]``
     - hold
     - 0.076
   * - ``u_fe_if.word[15]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[15]``
     - hold
     - 0.079

**base, hold, shift mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[1]``
     - hold
     - 0.060
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[0]``
     - hold
     - 0.068
   * - ``u_fe_if.word[8]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[8]``
     - hold
     - 0.070
   * - ``u_fe_if.word[2]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[2]``
     - hold
     - 0.076
   * - ``u_fe_if.word[15]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[15]``
     - hold
     - 0.079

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
     - 0.288
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.pending$_DFFE_PP0P_/D``
     - setup
     - 0.342
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[7]$_DFFE_PP0P_/D``
     - setup
     - 0.348
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[2]$_DFFE_PP0P_/D``
     - setup
     - 0.353
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[5]$_DFFE_PP0P_/D``
     - setup
     - 0.355

**eco1, setup, shift mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[0]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.246
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[1]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.246
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[2]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.246
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[3]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.247
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[4]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.247

**eco1, hold, func mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[1]``
     - hold
     - 0.061
   * - ``u_fe_if.word[8]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[8]``
     - hold
     - 0.064
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[0]``
     - hold
     - 0.069
   * - ``u_fe_if.word[15]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[15]``
     - hold
     - 0.076
   * - ``u_fe_if.word[2]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[2]``
     - hold
     - 0.077

**eco1, hold, shift mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[1]``
     - hold
     - 0.061
   * - ``u_fe_if.word[8]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[8]``
     - hold
     - 0.064
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[0]``
     - hold
     - 0.069
   * - ``u_fe_if.word[15]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[15]``
     - hold
     - 0.076
   * - ``u_fe_if.word[2]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[2]``
     - hold
     - 0.077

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
     - 0.394
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.pending$_DFFE_PP0P_/D``
     - setup
     - 0.430
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[7]$_DFFE_PP0P_/D``
     - setup
     - 0.434
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[2]$_DFFE_PP0P_/D``
     - setup
     - 0.438
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[5]$_DFFE_PP0P_/D``
     - setup
     - 0.442

**eco2, setup, shift mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[0]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.193
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[1]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.193
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[2]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.193
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[3]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.194
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[4]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.194

**eco2, hold, func mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[1]``
     - hold
     - 0.061
   * - ``u_fe_if.word[8]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[8]``
     - hold
     - 0.065
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[0]``
     - hold
     - 0.069
   * - ``u_fe_if.word[15]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[15]``
     - hold
     - 0.076
   * - ``u_fe_if.word[2]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[2]``
     - hold
     - 0.077

**eco2, hold, shift mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[1]``
     - hold
     - 0.061
   * - ``u_fe_if.word[8]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[8]``
     - hold
     - 0.065
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[0]``
     - hold
     - 0.069
   * - ``u_fe_if.word[15]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[15]``
     - hold
     - 0.076
   * - ``u_fe_if.word[2]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[2]``
     - hold
     - 0.077

**eco3, setup, func mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_pos[1]$_DFFE_PP0P_/D``
     - setup
     - 0.395
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.pending$_DFFE_PP0P_/D``
     - setup
     - 0.430
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[7]$_DFFE_PP0P_/D``
     - setup
     - 0.435
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[2]$_DFFE_PP0P_/D``
     - setup
     - 0.438
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_count[5]$_DFFE_PP0P_/D``
     - setup
     - 0.442

**eco3, setup, shift mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[0]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.193
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[1]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.193
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[2]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.193
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[3]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.194
   * - ``core_rst_n``
     - ``u_sbank3.rd_data[4]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 2.194

**eco3, hold, func mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[1]``
     - hold
     - 0.061
   * - ``u_fe_if.word[8]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[8]``
     - hold
     - 0.065
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[0]``
     - hold
     - 0.069
   * - ``u_fe_if.word[15]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[15]``
     - hold
     - 0.076
   * - ``u_fe_if.word[2]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[2]``
     - hold
     - 0.077

**eco3, hold, shift mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[1]``
     - hold
     - 0.061
   * - ``u_fe_if.word[8]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[8]``
     - hold
     - 0.065
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf0.u_mem/A_DIN[0]``
     - hold
     - 0.069
   * - ``u_fe_if.word[15]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[15]``
     - hold
     - 0.076
   * - ``u_fe_if.word[2]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[2]``
     - hold
     - 0.077

What limits them:

* Base, functional setup: the branch metrics into the sequence estimator's
  add-compare-select step, ``u_bmu.bm`` to ``u_sova.metric``. The path holds 39 cells and
  5.51 ns of logic, and the launching register's leaf comes 0.23 ns after the capturing
  one. In release 1.0 the burst buffers' read paths set the base at +1.153 ns, and this
  path lay behind them. The spare islands and the placement around them moved the
  equalizer's cells and leaves, and the recursion, which the plan names as the design's
  limit, now comes first at +1.015 ns.
* ECO 1 to ECO 3, functional setup: ``PAGE_THR`` bit 3 through the metric compare and the
  guard to the sequencer's next state, as in release 1.0. At ECO 1 it has 0.134 ns less
  than in 1.0, and at ECO 2, whose patched next-state logic was placed anew, 0.021 ns
  more. ECO 3 leaves it as it was.
* Shift setup at every level: ``core_rst_n`` through the test bypass of the reset
  synchronizer and the reset buffer tree to the far registers, against the reset ports'
  7.299 ns maximum delay less the recovery time. The spare flops add 70 pins to the core
  reset tree, and the repaired tree is no slower than 1.0's.
* Hold at the fast corner, both modes: the front end's write data into the burst buffers'
  write port. The SRAM's hold time is 0.33 ns at the fast corner, and the flow's hold
  repair stopped at its margin, so about 0.06 ns is left over the 50 ps uncertainty.

Against release 1.0
-------------------

Each cell gives release 1.0 (``runs/signoff-04.rst``) and then release 1.1. ECO 3 has no
1.0 figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
     - ECO 2
     - ECO 3
   * - Setup slack, slow corner, functional (ns)
     - +1.153 / +1.015
     - +0.422 / +0.288
     - +0.373 / +0.394
     - +0.395
   * - Setup slack, slow corner, scan shift (ns)
     - +2.260 / +2.484
     - +2.160 / +2.246
     - +2.114 / +2.193
     - +2.193
   * - Hold slack, fast corner (ns)
     - +0.057 / +0.060
     - +0.058 / +0.061
     - +0.058 / +0.061
     - +0.061
   * - Logic cells, placed cells
     - 31,950, 38,771 / 31,950, 39,240
     - 31,970, 38,900 / 31,970, 39,367
     - 32,179, 39,011 / 32,179, 39,481
     - 32,150, 39,481
   * - Cells added, moved, removed
     -
     - 129, 0, 0 / 127, 0, 0
     - 137, 0, 26 / 140, 0, 26
     - 0, 0, 0
   * - Utilization, final layout
     - 52.7% / 52.68%
     - 52.8% / 52.82%
     - 52.9% / 52.92%
     - 52.92%
   * - Insertion delay, skew, clk_core, slow, every sink (ns)
     - 1.764, 0.311 / 1.709, 0.274
     - 1.857, 0.385 / 1.779, 0.335
     - 1.872, 0.391 / 1.798, 0.351
     - 1.798, 0.351
   * - Free sink slots, configuration, sequencer, result gate
     - 28, 24, none kept / 28, 15, 15
     - 12, 24, none kept / 12, 15, 15
     - 4, 22, none kept / 4, 13, 15
     - 4, 13, 15
   * - Idle power, slow corner
     - 10.8% / 11.2%
     - 10.9% / 11.2%
     - 10.9% / 11.2%
     - 11.2%
   * - Static IR drop, worst rail (mV)
     - 0.286 / 0.281
     - 0.304 / 0.283
     - 0.306 / 0.283
     - 0.283
   * - Port skew (ns)
     - 0.044 / 0.030
     - 0.048 / 0.027
     - 0.051 / 0.026
     - 0.026
   * - Workload power, typical corner (mW)
     - 10.19 / 10.11
     - 10.23 / 10.14
     - 10.25 / 10.16
     - 10.16

The base gained 490 spares and 140 ties, 9,399 um2, but its cell area grew by only
68 um2, because the repairs on the new placement sized up fewer cells and added fewer
buffers: 136 size-2 flops in place of 420, and 490 ``sg13g2_buf_2`` in place of 902 with
the 70 spare buffers among them. The islands took
0.51 points of the utilization. The spare flops add no clock power and the tree's skew
over every sink fell, but idle power rose by 0.3 points to 11.2%, and so did every
level's. The sequencer's gate keeps 15 free slots in place of 24, since its leaves were
built anew, and together with the configuration gate's 28 that is still over the 25 of
the plan. The result unit's gate keeps 15, over its reserve of 4. ECO 1 added 127 cells
in place of 129 and ECO 2 140 in place of 137, with the same registers on the same
gates. The logic cells are those of each level's own synthesis of its RTL, which
the size check counts. ECO 3's synthesis gives 32,150, but its layout is ECO 2's netlist
with one data pin moved, so its placed cells stay at 39,481.

Release runs
------------

``signoff run signoff/pchd.toml --release`` (with ``-D variant=eco1``, ``eco2`` or
``eco3``) was run on each level of this run's build, in its clone, with 4 threads and its
own ``--out``, each once that level's sign-off run had written its record. They ran one at
a time beside the whole run, so that no more than two sign-off runs shared the machine's
memory.

.. code-block:: text

   SIGNOFF PASS pchd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pchd-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pchd-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pchd-eco3: 31 passed; not applicable: rebuilt, levels, faults

They took 1,629, 2,068, 2,064 and 1,806 s. Each compared its figures with the record
that this run had written (record, 22 of 22 items), and bound coverage and mutants to the
design's own bench, which gave the same 98.7% / 96.8% and 86.7% / 95% as the whole run.
No bar was found open. The release runs leave out the kit's extra DRC rules, as the
sign-off command does for a release of over 10,000 cells ("the kit's extra rules were not
run: this is a release of over 10,000 cells"); the whole run above included them.

Not checked
-----------

DRC density was not checked, the SRAMs are black boxes to DRC and LVS, and equivalence
takes an x of the RTL as any value. The Liberty views were checked with ideal port slews.
The four mutants that survive at every level cannot show at the ports, and the control
mutant ``u_chan_est.energy_valid`` never reset was set aside by the command's rule, not
proved. ECO 3 took no spare cell, so the spare paths of its script (a buffer to split a
net over 8 loads, buffers in series for hold) ran only as checks that found nothing to
do. The release runs leave out the kit's extra DRC rules, as the sign-off command does
for a release of over 10,000 cells; the whole run above included them.
