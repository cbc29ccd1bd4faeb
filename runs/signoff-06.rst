Whole sign-off of release 1.2
=============================

Release 1.2 adds a trunk clock gate above the unit gates and lays out all four levels
again (``runs/rtl-freeze.rst``, ``runs/power-02.rst``). ``make signoff SIGNOFF_ARGS=--record``
was run once from a clean clone of commit ``7174750``, with ``build/`` a link to an empty
folder. It rebuilt the base from the RTL to GDS with its own checks, ran the whole sign-off
command on it, took idle power with the run's parasitics, measured the clock tree and wrote
and checked the hand-off views of both modes. It then did the same for ECO 1 on the base's
routed database, ECO 2 on ECO 1's and ECO 3 on ECO 2's, each after its bench, equivalence
proof, new-register check and scan shift, with ECO 3's mask comparison. The layout stages
used 4 threads and the sign-off runs 8.

The run started at 02:55:42 on 2026-12-22 and ended at 05:03:23 with make's exit status 0,
after 7,661 s. The base had written and checked its views at 03:33, ECO 1 at 04:03, ECO 2 at
04:35 and ECO 3 at 05:03. Beside it ran only light work in other folders: the power
breakdown of each finished level (``make power-breakdown``, three timing runs of under a
minute each), and early in the base's sign-off run a trial of the continuous-integration
steps that commit ``accbb9b`` adds (synthesis and layout of the ECO levels at 4 threads,
and the early sign-off check on each). The release runs followed it one at a time.

Four earlier whole runs of release 1.2 did not finish, and ``runs/runs.csv`` lists each.
The first, of ``7c2e165``, sized the core from the new netlist, which grew the die past the
locked area goal and gave five ``NW.b1`` markers under the north macros' corners
(``runs/power-02.rst``, trial 3). The second, of ``7f24bbf``, gave ``SIGNOFF OPEN`` at the
base with every check but the mutants passing, and then failed the project's clock-tree
check: with the sign-off run's parasitics ``u_sbank2``'s macro clock came after one of its
capture registers by under 1 ps (the check printed 0.000 ns), where the tree step's estimate
had put them level. The tree step now keeps every macro clock 30 ps ahead of its capture
registers. The third, of ``d6bedc8``, gave ``SIGNOFF OPEN`` at the base with this run's
figures, and then ``SIGNOFF FAIL`` at ECO 1: its power and IR checks stopped with an error
and goals failed for want of the power figure, because the locked power run is named
``test=workload`` while the ECO levels passed their case folder to every bench run as a
second plusarg. Commit ``7dcc54a`` changes only the ECO design file, and the third run's
build was continued from it until a machine stop ended it during ECO 2's sign-off run. The
fourth, of this run's commit, built the base with the same figures as this run, and then
the kernel killed ECO 1's sign-off run for want of memory: a release run of the base had
been started beside it, and each sign-off run held about 18 GB at its peak. This run was
then started from an empty folder, and the release runs followed it one at a time.

Sign-off report lines
---------------------

.. code-block:: text

   SIGNOFF OPEN pchd-base (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pchd-eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN pchd-eco2 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN pchd-eco3 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Every level gives ``SIGNOFF OPEN``, and its only open item is the mutant check, which
``tb/pending`` lists with its figure and cause. The locked bench catches 24 of the 30 drawn
mutants at the base, ECO 2 and ECO 3 and 23 at ECO 1, against a bar of 85% (26 of 30). The
survivors that the trunk gate brings, its enable without the sova unit's request and the
bmu request stuck at 1, change no port, and neither does ``u_bbuf1.rd_pending`` never reset,
which release 1.1's draw did not hold. ``doc/integration.rst`` (What was not checked) gives
every survivor with the reason it cannot show. The bench may not be edited, so no better
test can be added to it. Every other check of the sign-off command passed at every level,
the power goal of 9.60 mW among the goals, at 9.413, 9.443, 9.453 and 9.453 mW.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO 1
     - ECO 2
     - ECO 3
   * - Scan shift, 8 chains; unused spare flops listed off the chains
     - 4645 flops, 74 spares listed, 0 mismatches
     - 4669 flops, 74 spares listed, 0 mismatches
     - 4680 flops, 74 spares listed, 0 mismatches
     - 4680 flops, 74 spares listed, 0 mismatches
   * - Four-state reset, no unknown control output (RTL and netlist)
     - pass, 825 samples
     - pass, 825 samples
     - pass, 825 samples
     - pass, 825 samples
   * - Utilization, final layout, spares included
     - 52.77%, 666 spare cells and ties
     - 52.93%, 666 spare cells and ties
     - 53.02%, 666 spare cells and ties
     - 53.02%, 666 spare cells and ties
   * - Insertion delay and skew, clk_core, slow, every sink (limits 2.7 and 0.6 ns)
     - 2.111, 0.329 ns
     - 2.116, 0.330 ns
     - 2.116, 0.329 ns
     - 2.116, 0.329 ns
   * - Free sink slots on register leaves, u_cfg / u_seq / u_result / u_bbuf0 / u_bbuf1 (reserves 24 / 3 / 4 / 4 / 4 at the base)
     - 28 / 12 / 4 / 12 / 12
     - 12 / 12 / 4 / 8 / 8
     - 4 / 10 / 4 / 8 / 8
     - 4 / 10 / 4 / 8 / 8
   * - Idle standard-cell power, slow corner, with parasitics, and share of full load (limits 0.60 mW and 15%)
     - 0.314 mW, 3.6%
     - 0.316 mW, 3.6%
     - 0.316 mW, 3.6%
     - 0.316 mW, 3.6%
   * - New or changed registers off a gate's leaf
     -
     - 0 of 24
     - 0 of 11
     - 0 of 1
   * - Liberty views of both modes against the flat block (limit 5 ps)
     - 1.5 ps at most
     - 1.5 ps at most
     - 1.5 ps at most
     - 1.5 ps at most

Each bad input failed as it should: at the base the hand-made bad clock tree (with no gate
that keeps a reserve), the bad floorplan, scan chains with a tied scan input and a tied
scan enable, a netlist whose ``rf_ctrl`` has no reset, a netlist with the trunk gate and
every unit gate held open (idle power 18.594 mW, 91.2% of full load), the power breakdown
on an activity without the block's scope, a floorplan of macros alone, and the global
placement before the spare stage in the spare map. ``make trunk-enable-bad`` showed the
bench failing on a trunk enable of busy units and waiting bursts alone (``core_reset`` and
``fe_reset``, where ``smp_ready`` stays low after a core reset) and on one without the
result unit's request (``early_pass``, with ``rf_ctrl[1]`` high for more than one cycle).
At every level a copy of the slow functional view with 20 ps added to ``blk_ready`` and a
copy of the slow shift view with 20 ps added to ``scan_in[7]``, ``scan_out[0]`` and
``core_rst_n`` failed the view check. ECO 1 with ``page_thr[0]`` moved to the core reset
synchronizer's free-running leaf failed its register check, and so did ECO 3 with
``spare_00_dff_0`` hung on a net that clocks only clock gates. A copy of ECO 2's GDS with
one cell moved by 0.48 um failed the metal-only mask comparison on four base layers
(``Activ``, ``GatPoly``, ``Cont`` and ``pSD``).

The clock-tree figures count every sink with the macros' clock pins, on late arrivals. The
free sink slots are counted on leaves that clock registers, gate by gate, and the base is
held to its reserves.

Power
-----

Each table comes from ``make power-breakdown`` on that level's routed netlist, run on the
whole run's build folder as each level finished: at the typical corner with the sign-off run's parasitics
and activity, and at the slow corner with its slow parasitics and the project's idle and
workload activity, in the three forms of ``runs/power-01.rst``. Release 1.1's columns are
those of ``runs/power-01.rst``. Each group's total includes its leakage. Every one of the
twelve runs passed its own checks, with the groups and the units summing to the power
report's total within 0.001%.

.. list-table:: Workload, typical corner, sign-off activity (mW)
   :header-rows: 1

   * - Group
     - 1.1 base
     - 1.1 ECO 2
     - 1.2 base
     - 1.2 ECO 1
     - 1.2 ECO 2
     - 1.2 ECO 3
   * - clock network
     - 2.6112
     - 2.6243
     - 2.0813
     - 2.0889
     - 2.0920
     - 2.0920
   * - registers
     - 4.6351
     - 4.6584
     - 4.6040
     - 4.6203
     - 4.6258
     - 4.6258
   * - logic
     - 2.2155
     - 2.2229
     - 2.2068
     - 2.2113
     - 2.2132
     - 2.2132
   * - macros
     - 0.6487
     - 0.6495
     - 0.5214
     - 0.5220
     - 0.5221
     - 0.5221
   * - leakage
     - 0.0085
     - 0.0086
     - 0.0085
     - 0.0086
     - 0.0086
     - 0.0086
   * - total
     - 10.1106
     - 10.1550
     - 9.4135
     - 9.4426
     - 9.4530
     - 9.4530

.. list-table:: Workload, slow corner, project activity (mW)
   :header-rows: 1

   * - Group
     - 1.1 base
     - 1.1 ECO 2
     - 1.2 base
     - 1.2 ECO 1
     - 1.2 ECO 2
     - 1.2 ECO 3
   * - clock network
     - 2.3653
     - 2.3782
     - 1.9630
     - 1.9708
     - 1.9740
     - 1.9740
   * - registers
     - 4.6542
     - 4.6766
     - 4.6266
     - 4.6420
     - 4.6474
     - 4.6474
   * - logic
     - 2.1996
     - 2.2075
     - 2.1904
     - 2.1953
     - 2.1973
     - 2.1973
   * - macros
     - 0.6972
     - 0.6972
     - 0.5718
     - 0.5718
     - 0.5718
     - 0.5718
   * - leakage
     - 0.0388
     - 0.0390
     - 0.0388
     - 0.0390
     - 0.0391
     - 0.0391
   * - total
     - 9.9163
     - 9.9595
     - 9.3518
     - 9.3799
     - 9.3905
     - 9.3905

.. list-table:: Idle, slow corner, project activity (mW)
   :header-rows: 1

   * - Group
     - 1.1 base
     - 1.1 ECO 2
     - 1.2 base
     - 1.2 ECO 1
     - 1.2 ECO 2
     - 1.2 ECO 3
   * - clock network
     - 0.8729
     - 0.8786
     - 0.1923
     - 0.1938
     - 0.1939
     - 0.1939
   * - registers
     - 0.1349
     - 0.1352
     - 0.1011
     - 0.1012
     - 0.1013
     - 0.1013
   * - logic
     - 0.0203
     - 0.0205
     - 0.0206
     - 0.0207
     - 0.0208
     - 0.0208
   * - macros
     - 0.0037
     - 0.0037
     - 0.0037
     - 0.0037
     - 0.0037
     - 0.0037
   * - leakage
     - 0.0371
     - 0.0374
     - 0.0372
     - 0.0374
     - 0.0375
     - 0.0375
   * - total
     - 1.0318
     - 1.0380
     - 0.3176
     - 0.3195
     - 0.3197
     - 0.3197

.. list-table:: Workload power by unit, typical corner (mW)
   :header-rows: 1

   * - Unit
     - 1.1 base
     - 1.2 base
     - 1.2 ECO 1
     - 1.2 ECO 2
     - 1.2 ECO 3
   * - ``u_bbuf0``
     - 0.3702
     - 0.2960
     - 0.3064
     - 0.3070
     - 0.3070
   * - ``u_bbuf1``
     - 0.2976
     - 0.2938
     - 0.3002
     - 0.3003
     - 0.3003
   * - ``u_bmu``
     - 1.0274
     - 0.9660
     - 0.9666
     - 0.9671
     - 0.9671
   * - ``u_cfg``
     - 0.0025
     - 0.0009
     - 0.0009
     - 0.0010
     - 0.0010
   * - ``u_chan_est``
     - 0.5195
     - 0.5125
     - 0.5130
     - 0.5131
     - 0.5131
   * - ``u_core_rst``
     - 0.0123
     - 0.0123
     - 0.0124
     - 0.0124
     - 0.0124
   * - ``u_deint``
     - 0.1004
     - 0.0958
     - 0.0958
     - 0.0958
     - 0.0958
   * - ``u_fe_if``
     - 0.1597
     - 0.1641
     - 0.1643
     - 0.1645
     - 0.1645
   * - ``u_fe_rst``
     - 0.0027
     - 0.0027
     - 0.0027
     - 0.0027
     - 0.0027
   * - ``u_fe_rst_core``
     - 0.0121
     - 0.0122
     - 0.0122
     - 0.0122
     - 0.0122
   * - ``u_fe_run_sync``
     - 0.0120
     - 0.0121
     - 0.0121
     - 0.0121
     - 0.0121
   * - ``u_pkt_rd``
     - 0.0585
     - 0.0314
     - 0.0314
     - 0.0314
     - 0.0314
   * - ``u_result``
     - 0.2733
     - 0.2574
     - 0.2574
     - 0.2574
     - 0.2574
   * - ``u_sbank0``
     - 0.0733
     - 0.0457
     - 0.0457
     - 0.0457
     - 0.0457
   * - ``u_sbank1``
     - 0.0829
     - 0.0424
     - 0.0424
     - 0.0424
     - 0.0424
   * - ``u_sbank2``
     - 0.0464
     - 0.0275
     - 0.0275
     - 0.0276
     - 0.0276
   * - ``u_sbank3``
     - 0.0412
     - 0.0221
     - 0.0221
     - 0.0221
     - 0.0221
   * - ``u_seq``
     - 0.2967
     - 0.2997
     - 0.3001
     - 0.3057
     - 0.3057
   * - ``u_sova``
     - 4.8733
     - 4.8358
     - 4.8423
     - 4.8440
     - 4.8440
   * - ``u_tb_fire``
     - 0.2466
     - 0.2246
     - 0.2246
     - 0.2246
     - 0.2246
   * - ``u_tbmem``
     - 0.1942
     - 0.1046
     - 0.1046
     - 0.1046
     - 0.1046
   * - ``u_trunk_icg``
     - none
     - 0.2666
     - 0.2685
     - 0.2693
     - 0.2692
   * - ``u_vit``
     - 0.6898
     - 0.7004
     - 0.7008
     - 0.7011
     - 0.7011
   * - layout-added, unassigned
     - 0.7174
     - 0.1853
     - 0.1870
     - 0.1870
     - 0.1870
   * - top-level glue
     - 0.0006
     - 0.0017
     - 0.0017
     - 0.0017
     - 0.0017

.. list-table:: Idle clock power by branch, base, slow corner (mW)
   :header-rows: 1

   * - Branch
     - 1.1 clock cells
     - 1.1 registers
     - 1.2 clock cells
     - 1.2 registers
   * - trunk
     - 0.4707
     - 0.0000
     - 0.0369
     - 0.0000
   * - macro clock pins
     - 0.0542
     - 0.0000
     - none
     - none
   * - wrapper capture logic
     - 0.1410
     - 0.0342
     - none
     - none
   * - synchronizers and reset
     - 0.0731
     - 0.0488
     - 0.1061
     - 0.0488
   * - gated leaves
     - 0.0884
     - 0.0130
     - 0.0030
     - 0.0130
   * - clk_fe tree
     - 0.0455
     - 0.0389
     - 0.0437
     - 0.0389
   * - upper gate
     - none
     - none
     - 0.0016
     - 0.0000
   * - trunk below the upper gate
     - none
     - none
     - 0.0006
     - 0.0000
   * - macro clock pins below the upper gate
     - none
     - none
     - 0.0001
     - 0.0000
   * - wrapper capture logic below the upper gate
     - none
     - none
     - 0.0003
     - 0.0004

The trunk gate removes the trunk, the macro clock pins and the capture logic from idle,
and from the workload's cycles between bursts. The free branch to the ten synchronizer
registers is balanced against the gated tree with a chain of single-load buffers, which is
now the largest share of idle (trial 2 of ``runs/power-02.rst`` rebuilt it smaller, and
was not taken because of ECO 2's margin).

Worst paths
-----------

The five worst endpoints of each level, from the sign-off run's own timing tables, as
``python3 scripts/worst_paths.py`` writes them. Setup includes the recovery checks and
hold the removal checks, as sign-off's slack does. At the base, setup is set by the channel estimator's symbol registers into the
branch-metric unit and by its correlation. At ECO 1, ECO 2 and ECO 3 it is set by paths
from the packet reader's ``reading`` register, whose net runs through five repair buffers
and inverters of eight loads each, then an and-or gate, a buffer and six more gates, into the
buffer-free count: 0.095 ns at
ECO 1 and 0.144 ns at ECO 2 and ECO 3, where the base had 1.624 ns on the same endpoint.
Shift-mode setup is set at every level by the recovery of ``core_rst_n``, which in scan
shift drives the registers' clears directly past the reset synchronizers. Hold is set at
the fast corner by data into the macros' inputs, the front end's write word into burst
buffer 1 first, where the macro's own hold time binds. The flow repairs hold to 0.1 ns on
its own extraction, which read 0.053 ns at the fast corner after routing.

**base, setup, func mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_chan_est.sym_q[1]$_DFF_PP0_/Q``
     - ``u_bmu.bm[36]$_DFFE_PP0P_/D``
     - setup
     - 0.984
   * - ``u_chan_est.sequence_code[2]$_DFFE_PP0P_/Q``
     - ``u_chan_est.correlation_i[1][12]$_DFFE_PP0P_/D``
     - setup
     - 0.988
   * - ``u_chan_est.sym_q[1]$_DFF_PP0_/Q``
     - ``u_bmu.bm[35]$_DFFE_PP0P_/D``
     - setup
     - 0.989
   * - ``u_chan_est.sym_q[1]$_DFF_PP0_/Q``
     - ``u_bmu.bm[33]$_DFFE_PP0P_/D``
     - setup
     - 0.989
   * - ``u_chan_est.sym_q[1]$_DFF_PP0_/Q``
     - ``u_bmu.bm[37]$_DFFE_PP0P_/D``
     - setup
     - 0.994

**base, setup, shift mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_sova.difference[7][0]$_DFF_PP0_/RESET_B``
     - recovery
     - 1.087
   * - ``core_rst_n``
     - ``u_sova.difference[7][3]$_DFF_PP0_/RESET_B``
     - recovery
     - 1.087
   * - ``core_rst_n``
     - ``u_sova.metric[1][4]$_DFF_PP0_/RESET_B``
     - recovery
     - 1.089
   * - ``core_rst_n``
     - ``u_sova.metric[1][3]$_DFF_PP0_/RESET_B``
     - recovery
     - 1.089
   * - ``core_rst_n``
     - ``u_sova.hard[0][14]$_DFF_PP0_/RESET_B``
     - recovery
     - 1.102

**base, hold, func mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[0]``
     - hold
     - 0.043
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[1]``
     - hold
     - 0.045
   * - ``u_sova.soft_value[6]$_DFF_PP0_/Q``
     - ``u_sbank1.u_mem/A_DIN[6]``
     - hold
     - 0.071
   * - ``u_fe_if.word[3]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[3]``
     - hold
     - 0.079
   * - ``u_tb_fire.tbmem_wr_data[15]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[15]``
     - hold
     - 0.086

**base, hold, shift mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[0]``
     - hold
     - 0.043
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[1]``
     - hold
     - 0.045
   * - ``u_sova.soft_value[6]$_DFF_PP0_/Q``
     - ``u_sbank1.u_mem/A_DIN[6]``
     - hold
     - 0.071
   * - ``u_fe_if.word[3]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[3]``
     - hold
     - 0.079
   * - ``u_tb_fire.tbmem_wr_data[15]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[15]``
     - hold
     - 0.086

**eco1, setup, func mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``u_pkt_rd.buf_free[1]$_DFF_PP0_/D``
     - setup
     - 0.095
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``u_pkt_rd.reading$_DFFE_PP0P_/D``
     - setup
     - 0.125
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``clockgate$_261/GATE``
     - setup
     - 0.161
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``u_pkt_rd.offer_valid$_DFFE_PP0P_/D``
     - setup
     - 0.209
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``u_pkt_rd.buf_free[0]$_DFF_PP0_/D``
     - setup
     - 0.292

**eco1, setup, shift mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_sova.reliability[14][1][2]$_DFF_PP0_/RESET_B``
     - recovery
     - 1.066
   * - ``core_rst_n``
     - ``u_sova.reliability[14][1][5]$_DFF_PP0_/RESET_B``
     - recovery
     - 1.066
   * - ``core_rst_n``
     - ``u_sova.reliability[14][1][4]$_DFF_PP0_/RESET_B``
     - recovery
     - 1.066
   * - ``core_rst_n``
     - ``u_sova.reliability[14][0][3]$_DFF_PP0_/RESET_B``
     - recovery
     - 1.066
   * - ``core_rst_n``
     - ``u_sova.reliability[14][1][3]$_DFF_PP0_/RESET_B``
     - recovery
     - 1.066

**eco1, hold, func mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[0]``
     - hold
     - 0.039
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[1]``
     - hold
     - 0.041
   * - ``u_sova.soft_value[6]$_DFF_PP0_/Q``
     - ``u_sbank1.u_mem/A_DIN[6]``
     - hold
     - 0.072
   * - ``u_fe_if.word[3]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[3]``
     - hold
     - 0.081
   * - ``u_tb_fire.tbmem_wr_data[15]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[15]``
     - hold
     - 0.084

**eco1, hold, shift mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[0]``
     - hold
     - 0.039
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[1]``
     - hold
     - 0.041
   * - ``u_sova.soft_value[6]$_DFF_PP0_/Q``
     - ``u_sbank1.u_mem/A_DIN[6]``
     - hold
     - 0.072
   * - ``u_fe_if.word[3]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[3]``
     - hold
     - 0.081
   * - ``u_tb_fire.tbmem_wr_data[15]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[15]``
     - hold
     - 0.084

**eco2, setup, func mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``u_pkt_rd.buf_free[1]$_DFF_PP0_/D``
     - setup
     - 0.144
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``u_pkt_rd.reading$_DFFE_PP0P_/D``
     - setup
     - 0.176
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``clockgate$_261/GATE``
     - setup
     - 0.213
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``u_pkt_rd.offer_valid$_DFFE_PP0P_/D``
     - setup
     - 0.260
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``u_pkt_rd.buf_free[0]$_DFF_PP0_/D``
     - setup
     - 0.339

**eco2, setup, shift mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_pkt_rd.write_count[1]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.015
   * - ``core_rst_n``
     - ``u_pkt_rd.write_count[2]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.015
   * - ``core_rst_n``
     - ``u_pkt_rd.rd_addr[1]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.016
   * - ``core_rst_n``
     - ``u_pkt_rd.rd_addr[7]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.016
   * - ``core_rst_n``
     - ``u_pkt_rd.rd_addr[2]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.016

**eco2, hold, func mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[0]``
     - hold
     - 0.039
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[1]``
     - hold
     - 0.040
   * - ``u_sova.soft_value[6]$_DFF_PP0_/Q``
     - ``u_sbank1.u_mem/A_DIN[6]``
     - hold
     - 0.072
   * - ``u_fe_if.word[3]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[3]``
     - hold
     - 0.083
   * - ``u_tb_fire.tbmem_wr_data[15]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[15]``
     - hold
     - 0.083

**eco2, hold, shift mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[0]``
     - hold
     - 0.039
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[1]``
     - hold
     - 0.040
   * - ``u_sova.soft_value[6]$_DFF_PP0_/Q``
     - ``u_sbank1.u_mem/A_DIN[6]``
     - hold
     - 0.072
   * - ``u_fe_if.word[3]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[3]``
     - hold
     - 0.083
   * - ``u_tb_fire.tbmem_wr_data[15]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[15]``
     - hold
     - 0.083

**eco3, setup, func mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``u_pkt_rd.buf_free[1]$_DFF_PP0_/D``
     - setup
     - 0.144
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``u_pkt_rd.reading$_DFFE_PP0P_/D``
     - setup
     - 0.176
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``clockgate$_261/GATE``
     - setup
     - 0.213
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``u_pkt_rd.offer_valid$_DFFE_PP0P_/D``
     - setup
     - 0.260
   * - ``u_pkt_rd.reading$_DFFE_PP0P_/Q``
     - ``u_pkt_rd.buf_free[0]$_DFF_PP0_/D``
     - setup
     - 0.339

**eco3, setup, shift mode, slow_1p08V_125C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_pkt_rd.write_count[1]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.015
   * - ``core_rst_n``
     - ``u_pkt_rd.write_count[2]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.015
   * - ``core_rst_n``
     - ``u_pkt_rd.rd_addr[1]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.016
   * - ``core_rst_n``
     - ``u_pkt_rd.rd_addr[7]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.016
   * - ``core_rst_n``
     - ``u_pkt_rd.rd_addr[2]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.016

**eco3, hold, func mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[0]``
     - hold
     - 0.039
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[1]``
     - hold
     - 0.040
   * - ``u_sova.soft_value[6]$_DFF_PP0_/Q``
     - ``u_sbank1.u_mem/A_DIN[6]``
     - hold
     - 0.072
   * - ``u_fe_if.word[3]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[3]``
     - hold
     - 0.083
   * - ``u_tb_fire.tbmem_wr_data[15]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[15]``
     - hold
     - 0.083

**eco3, hold, shift mode, fast_1p32V_m40C**

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_fe_if.word[0]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[0]``
     - hold
     - 0.039
   * - ``u_fe_if.word[1]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[1]``
     - hold
     - 0.040
   * - ``u_sova.soft_value[6]$_DFF_PP0_/Q``
     - ``u_sbank1.u_mem/A_DIN[6]``
     - hold
     - 0.072
   * - ``u_fe_if.word[3]$_DFFE_PP0P_/Q``
     - ``u_bbuf1.u_mem/A_DIN[3]``
     - hold
     - 0.083
   * - ``u_tb_fire.tbmem_wr_data[15]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[15]``
     - hold
     - 0.083

Against release 1.1
-------------------

Each cell gives release 1.1's figure, then release 1.2's, from the two whole runs
(``runs/signoff-05.rst`` and this one).

.. list-table::
   :header-rows: 1

   * - Figure, release 1.1 / 1.2
     - Base
     - ECO 1
     - ECO 2
     - ECO 3
   * - Workload power, typical (mW)
     - 10.111 / 9.413
     - 10.142 / 9.443
     - 10.155 / 9.453
     - 10.155 / 9.453
   * - Clock network power (mW)
     - 2.611 / 2.081
     - 2.619 / 2.089
     - 2.624 / 2.092
     - 2.624 / 2.092
   * - Register power (mW)
     - 4.635 / 4.604
     - 4.653 / 4.620
     - 4.658 / 4.626
     - 4.658 / 4.626
   * - Logic power (mW)
     - 2.215 / 2.207
     - 2.220 / 2.211
     - 2.223 / 2.213
     - 2.223 / 2.213
   * - Macro power (mW)
     - 0.649 / 0.521
     - 0.650 / 0.522
     - 0.650 / 0.522
     - 0.650 / 0.522
   * - Leakage (mW)
     - 0.0085 / 0.0085
     - 0.0085 / 0.0086
     - 0.0086 / 0.0086
     - 0.0086 / 0.0086
   * - Setup slack, func, slow (ns)
     - 1.015 / 0.984
     - 0.288 / 0.095
     - 0.394 / 0.144
     - 0.395 / 0.144
   * - Hold slack, worst mode, fast (ns)
     - 0.060 / 0.043
     - 0.061 / 0.039
     - 0.061 / 0.039
     - 0.061 / 0.039
   * - Setup slack, shift, slow (ns)
     - 2.484 / 1.087
     - 2.246 / 1.066
     - 2.193 / 1.015
     - 2.193 / 1.015
   * - Port skew (ns)
     - 0.030 / 0.097
     - 0.027 / 0.102
     - 0.026 / 0.104
     - 0.026 / 0.103
   * - Mean clk_core arrival at registers, slow (ns)
     - 1.487 / 1.893
     - 1.495 / 1.903
     - 1.497 / 1.905
     - 1.497 / 1.905
   * - Mean clk_fe arrival at registers, slow (ns)
     - 0.797 / 0.734
     - 0.801 / 0.735
     - 0.801 / 0.735
     - 0.801 / 0.735
   * - Register clock skew, sign-off (ns)
     - 0.201 / 0.187
     - 0.253 / 0.186
     - 0.268 / 0.186
     - 0.268 / 0.186
   * - IR drop, worst rail (mV)
     - 0.281 / 0.193
     - 0.283 / 0.199
     - 0.283 / 0.200
     - 0.283 / 0.200
   * - Logic cells
     - 31950 / 32229
     - 31970 / 32027
     - 32179 / 32157
     - 32150 / 32109
   * - Placed cells
     - 39240 / 39563
     - 39367 / 39695
     - 39481 / 39809
     - 39481 / 39809
   * - Cell area (um2)
     - 629414 / 631119
     - 631950 / 633942
     - 633806 / 635680
     - 633806 / 635680
   * - Wire length (um)
     - 2024101 / 2032941
     - 2092783 / 2095648
     - 2122523 / 2122541
     - 2122203 / 2122489
   * - Cells added
     -
     - 127 / 132
     - 140 / 145
     - 0 / 0
   * - Cells removed
     -
     - 0 / 0
     - 26 / 31
     - 0 / 0
   * - Mutants caught, all (%)
     - 86.7 / 80.0
     - 86.7 / 76.7
     - 86.7 / 80.0
     - 86.7 / 80.0
   * - Mutants caught, control (%)
     - 95.0 / 85.0
     - 95.0 / 90.0
     - 95.0 / 90.0
     - 95.0 / 90.0
   * - Insertion delay and skew, every sink (ns)
     - 1.709, 0.274 ns / 2.111, 0.329 ns
     - 1.779, 0.335 ns / 2.116, 0.330 ns
     - 1.798, 0.351 ns / 2.116, 0.329 ns
     - 1.798, 0.351 ns / 2.116, 0.329 ns
   * - Idle standard-cell power, slow
     - 1.028 mW, 11.2% / 0.314 mW, 3.6%
     - 1.032 mW, 11.2% / 0.316 mW, 3.6%
     - 1.034 mW, 11.2% / 0.316 mW, 3.6%
     - 1.034 mW, 11.2% / 0.316 mW, 3.6%
   * - Utilization, final
     - 52.68% / 52.77%
     - 52.82% / 52.93%
     - 52.92% / 53.02%
     - 52.92% / 53.02%

Release runs
------------

``signoff run signoff/pchd.toml --release`` (with ``-D variant=eco1``, ``eco2`` and ``eco3``)
was run on each level of this run's build folder, one at a time at 8 threads, after the
whole run:

.. code-block:: text

   SIGNOFF FAIL pchd-base (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL pchd-eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL pchd-eco2 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL pchd-eco3 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

A release takes no pending item, so the mutant check fails there, and every other check
passed, the record check among them. Release 1.2 is therefore not released.

Not checked
-----------

* The mutant check is open at every level, as above.
* DRC density is not checked, since fill is the chip's, and the SRAMs are black boxes to
  DRC and LVS.
* Equivalence takes an x of the RTL as any value and holds ``scan_en`` at 0.
* The IR drop is static, at the workload's average power, with every TopMetal1 strap fed.
* Flat timing of a top with this block has not been run.
