Whole sign-off of release 1.3
=============================

Release 1.3 lays out all four levels again from 1.2's RTL and synthesized netlist, with a
pin plan applied at the floorplan step (``flow/pin_plan.tcl``), each scan chain stitched
from its own ports, ECO 1's configuration case extended to catch the inverted
``PAGE_THR`` bit 7, and the ECOs' new logic kept off nets that were tight before the change
(``flow/eco_common.tcl``). ``make signoff SIGNOFF_ARGS=--record`` was run from a clean clone
of commit ``eef2f9e``, with ``build/`` a link to an empty folder. It rebuilt the base from
the RTL to GDS with its own checks and the pin check against the released plan, ran the
whole sign-off command on it, took idle power with the run's parasitics, measured the clock
tree and wrote and checked the hand-off views of both modes, one corner a run. It then did
the same for ECO 1 on the base's routed database, after its bench, equivalence proof,
new-register check, scan shift and pin check, and laid out and checked ECO 2 on ECO 1's.
The layout stages used 4 threads and the sign-off runs 8.

ECO 2's sign-off run then gave ``SIGNOFF FAIL`` on its frozen check alone::

   FAIL  frozen       6 of 8 items passed, 198 s
           fail placement: 2 changes: _29728_ (removed), _29729_ (removed)
           fail listed: 2 frozen.except names that match no change: rebuffer9216, remap10077

and make stopped. ECO 2 removes the same 31 gates of logic on the 1.2 and the 1.3 base, but
at 1.2 two of them stood as repair cells (``rebuffer9216``, ``remap10077``), and the
exceptions in ``signoff/eco2.toml`` had been written from 1.2's list. Commit ``c592045``
makes the list equal ECO 2's ``reports/removed_cells.txt`` on the 1.3 base, and changes no
other input of the build (commit ``7cb2a85`` between them adds reporting targets and
scripts that the build does not use). The same clone was brought to ``c592045`` and the
build continued with ``make -o signoff-base signoff-eco2 signoff-eco3
SIGNOFF_ARGS=--record``: every stage of ECO 2 was kept, as its inputs had not changed, and
ECO 2's and ECO 3's sign-off runs and checks ran, with ECO 3's mask comparison. So every
figure below comes from one build folder built from committed files, but not from one
uninterrupted ``make signoff``; a fresh whole run of ``c592045`` remains to be made.

The first part started at 15:46 on 2026-12-22 and stopped at 18:50 on that
error. The base's sign-off run ended at 16:47, ECO 1's at 17:47 and ECO 2's first at 18:50. The
continuation started at 18:56 and ended at 21:00 with make's exit status 0; ECO 2's
sign-off run ended at 19:39 and ECO 3's at 20:49. Beside it ran only light work in other
folders: the power breakdown of each finished level (``make power-breakdown``, three timing
runs of under a minute each), the path reports below (``make path-stages``, half a minute
each), and from 16:33 to 16:41 a mutant-only sign-off run of release 1.2's commit
``a25e27e`` at 4 threads (``signoff run signoff/pchd.toml --only mutants -j 4``), which this
record uses to explain the base's mutant figure.

Sign-off report lines
---------------------

.. code-block:: text

   SIGNOFF OPEN pchd-base (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pchd-eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN pchd-eco2 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN pchd-eco3 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Every level gives ``SIGNOFF OPEN``, and its only open item is the mutant check, which
``tb/pending`` lists with the level's figure and each survivor's cause. The locked bench
catches 23 of the 30 drawn mutants at the base and 24 at ECO 1, ECO 2 and ECO 3, against a bar of 85% (26 of 30). Every other check of the sign-off command passed at
every level, the power goal of 9.60 mW among the goals, at 9.394, 9.423, 9.433 and 9.434 mW.

The base's 23 of 30 is one lower than 1.2's 24 with the same RTL and bench. The difference
is mutant 12, ``u_bmu.u_icg.scan_en`` stuck at 1 at the bmu gate's ``SCE``. The mutant-only
run of 1.2's commit beside this run drew the same 30 mutants. There the proof of mutant 12
went on past its sequential stage to a further one (``mutants/proofs/proof12.log.cmd`` of
that run), its line reads ``equivalent``, and mutant 30, drawn in its place, was caught. In
this run the proof of mutant 12 stopped at its sequential stage, which runs under a CPU
limit of 20 s, with an empty log (``mutants/proofs/proof12.log``), so the mutant stayed
undecided and counted as a survivor. The other lines of the two ``mutants.csv`` files are
the same. At ECO 1 and ECO 2 the same mutant (number 13 there) was proved equivalent and redrawn,
and at ECO 3 its proof stayed undecided as at the base; ECO 3 still catches 24 of 30, since
its draw then holds no thirty-first mutant, which at ECO 1 and ECO 2 is the surviving
bank-enable mutant. So the figures depend on whether that
one proof finishes within its limit. Why it finished in the mutant-only run and at ECO 1
and ECO 2 but not at the base and ECO 3 was not found; the other checks of a whole run
share the machine with it, which the mutant-only run did not. The check is open at either
figure.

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
     - 4635 flops, 64 spares listed, 0 mismatches
     - 4659 flops, 64 spares listed, 0 mismatches
     - 4670 flops, 64 spares listed, 0 mismatches
     - 4670 flops, 64 spares listed, 0 mismatches
   * - Four-state reset, no unknown control output (RTL and netlist)
     - pass, 825 samples
     - pass, 825 samples
     - pass, 825 samples
     - pass, 825 samples
   * - Pins against the released plan (``make pin-check``)
     - 96 pins, 0 faults
     - 96 pins, 0 faults
     - 96 pins, 0 faults
     - 96 pins, 0 faults
   * - Utilization, final layout, spares included
     - 52.55%, 576 spare cells and ties
     - 52.71%, 576 spare cells and ties
     - 52.81%, 576 spare cells and ties
     - 52.81%, 576 spare cells and ties
   * - Insertion delay and skew, clk_core, slow, every sink (limits 2.7 and 0.6 ns)
     - 2.188, 0.264 ns
     - 2.254, 0.328 ns
     - 2.274, 0.343 ns
     - 2.273, 0.343 ns
   * - Free sink slots on register leaves, u_cfg / u_seq / u_result / u_bbuf0 / u_bbuf1 (reserves 24 / 3 / 4 / 4 / 4 at the base)
     - 28 / 12 / 4 / 12 / 12
     - 12 / 12 / 4 / 8 / 8
     - 4 / 10 / 4 / 8 / 8
     - 4 / 10 / 4 / 8 / 8
   * - Idle standard-cell power, slow corner, with parasitics, and share of full load (limits 0.60 mW and 15%)
     - 0.309 mW, 3.5%
     - 0.310 mW, 3.5%
     - 0.310 mW, 3.5%
     - 0.310 mW, 3.5%
   * - New or changed registers off a gate's leaf
     -
     - 0 of 24
     - 0 of 11
     - 0 of 1
   * - Liberty views of both modes at three corners against the flat block (limit 5 ps)
     - 1.7 ps at most
     - 1.7 ps at most
     - 1.7 ps at most
     - 1.7 ps at most

Each bad input failed as it should: at the base the hand-made bad clock tree (with no gate
that keeps a reserve), the bad floorplan, scan chains with a tied scan input and a tied scan
enable, a netlist whose ``rf_ctrl`` has no reset, a netlist with the trunk gate and every
unit gate held open, the power breakdown on an activity without the block's scope, a
floorplan of macros alone, the global placement before the spare stage in the spare map,
and the three broken copies of the pin check (below). ``make trunk-enable-bad`` showed the
bench failing on a trunk enable of busy units and waiting bursts alone and on one without
the result unit's request. At every level the shifted copies of the slow functional and
shift views failed the view check. ECO 1 with ``page_thr[0]`` moved to the core reset
synchronizer's free-running leaf failed its register check, and so did ECO 3 with
``spare_00_dff_0`` hung on a net that clocks only clock gates. A copy of ECO 2's GDS with
one cell moved by 0.48 um failed the metal-only mask comparison.

Pins
----

``make pin-check`` compared the 96 signal pins of each level's routed DEF with the released
plan (``doc/pin_plan.csv``) and with the plan that the floorplan step wrote in this run
(``build/flow/pin_plan.csv``): every pin, at every level, was at its planned place, layer
and size, with no pin missing or added. ``make pins-bad`` then failed on each of three
broken copies of the base, each with exactly the one fault that it was made with:

.. code-block:: text

   FAIL build/checks/pins_bad/moved.def: smp_data[0] centre (0.360, 534.240) differs from the plan's (0.360, 533.820) by (0, 420) database units
   FAIL build/checks/pins_bad/removed.def: blk_valid is in the plan but missing from the layout
   FAIL build/checks/pins_bad/added.def: test_mode_spare is a signal pin that the plan does not list

The floorplan step placed the groups at these spans (``build/flow/floorplan.log``):

.. code-block:: text

   Pin group scan_fe on the west edge: 2 pins, y 527.10 to 528.78 um
   Pin group front_end on the west edge: 36 pins, y 533.82 to 592.62 um
   Pin group fe_clock on the west edge: 2 pins, y 597.66 to 599.34 um
   Pin group scan on the east edge: 16 pins, y 363.30 to 388.50 um
   Pin group core_clock on the east edge: 2 pins, y 562.38 to 564.06 um
   Pin group result on the east edge: 34 pins, y 569.10 to 624.54 um
   Pin group rf on the east edge: 4 pins, y 629.58 to 634.62 um

At 1.2 the pin placer put both edges' pins between y = 287.70 and 839.58 um in no bit
order. Every one of the 96 pins moved, by 61.3 to 454.4 um, against 1.2's table in the
integration notes (compared by port name against the table of commit ``a25e27e``).

Scan chains from their ports. The stitch step logged each chain's link from its
``scan_in`` to its first register and from its last register to its ``scan_out``, and the
longest link between neighbours:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - First register
     - Last register
     - From ``scan_in`` (um)
     - To ``scan_out`` (um)
     - Longest link (um)
   * - 0
     - 645
     - ``u_result.data[152]``
     - ``u_result.data[86]``
     - 138.5
     - 152.4
     - 190.1
   * - 1
     - 644
     - ``u_result.blk_data[24]``
     - ``u_result.blk_data[25]``
     - 33.8
     - 35.9
     - 176.4
   * - 2
     - 644
     - ``u_result.blk_data[20]``
     - ``u_result.blk_data[18]``
     - 55.2
     - 57.8
     - 172.5
   * - 3
     - 644
     - ``u_result.blk_data[4]``
     - ``u_result.blk_data[0]``
     - 157.2
     - 162.5
     - 162.5
   * - 4
     - 644
     - ``u_vit.path[2][14]``
     - ``u_vit.path[2][12]``
     - 257.1
     - 263.9
     - 263.9
   * - 5
     - 644
     - ``u_vit.path[4][12]``
     - ``u_vit.path[4][14]``
     - 366.0
     - 380.5
     - 380.5
   * - 6
     - 644
     - ``u_tb_fire.tbmem_wr_data[2]``
     - ``u_tb_fire.tbmem_wr_data[1]``
     - 561.7
     - 564.9
     - 564.9
   * - 7
     - 62
     - ``u_fe_if.word[1]``
     - ``u_fe_if.word[2]``
     - 30.2
     - 39.1
     - 373.1

Chains 0 to 6 take the clk_core registers in bands from south to north in the order of
their ports, so chain 6, whose band is the northernmost, has the longest port links: its
ports stand with the others south of the clock group. Its shift paths still meet the scan
budgets: shift-mode setup is +1.754 ns at the base, set by the core reset's recovery and
not by a chain. The ECO levels insert each new register after an existing one of the
nearest chain, and none after a chain's last register (the ECO logs' ``Scan:`` lines), so
the port links above hold at every level.

ECO 1's margin
--------------

At 1.2, ECO 1's worst setup was the packet reader's ``reading`` register into
``buf_free[1]``, +0.095 ns against +1.624 ns on the same endpoint at the base. The cause
was in ECO 1's repair, not its logic or placement: ``relieve_fanout`` moved the new
capture logic's loads of ``reading`` onto the nets of ``reading``'s own buffer tree until
each had eight loads, so the path through that tree slowed by 1.5 ns. Commit ``734de9b``
notes each net's setup slack on the unchanged layout before the ECO's first change, and
puts two or more new logic loads on a net under 1.8 ns of that slack behind a ``buf_2``
placed beside the net's driver, which leaves the tree's nets as they were. ECO 1's log
shows it acting on this net::

   Buffered 3 loads of u_pkt_rd.reading, 2 left on it, base slack 1.610 ns

The path's stages at the base and at ECO 1, from ``make path-stages`` with each level's
slow parasitics from this run (the project's own report, whose slack reads 0.11 to 0.12
ns below sign-off's on this path):

.. code-block:: text

   base                                                       ECO 1
   Fanout  Cap   Slew  Delay  Time                            Fanout  Cap   Slew  Delay  Time
      1  0.003 0.049 0.341 2.448 v reading/Q (sdfrbpq_1)          2  0.008 0.081 0.358 2.471 ^ reading/Q
      2  0.010 0.075 0.085 2.533 ^ rebuffer1493 (inv_1)           2  0.010 0.067 0.094 2.565 v rebuffer1493
      2  0.020 0.116 0.136 2.669 v rebuffer1495 (inv_1)           2  0.020 0.139 0.144 2.708 ^ rebuffer1495
      8  0.043 0.129 0.245 2.914 v rebuffer5377 (buf_2)           8  0.044 0.152 0.263 2.971 ^ rebuffer5377
      2  0.074 0.244 0.255 3.169 ^ rebuffer8423 (inv_2)           2  0.067 0.193 0.237 3.209 v rebuffer8423
      8  0.045 0.259 0.358 3.527 v rebuffer9851 (inv_1)           8  0.043 0.231 0.348 3.557 v rebuffer5063 (buf_1)
      8  0.047 0.250 0.372 3.899 v rebuffer12669 (buf_1)          8  0.044 0.234 0.351 3.908 v fanout6319 (buf_1)
      1  0.056 0.766 0.724 4.623 ^ _31422_ (a22oi_1)              1  0.055 0.771 0.704 4.612 ^ _31422_
      ... the same eight gates at both levels ...
                              7.116   arrival                                            7.112   arrival
                              1.697   slack (project report)                             1.706   slack

Sign-off's own tables give ``buf_free[1]/D`` +1.814 ns at the base (from ``reading``) and
+1.815 ns at ECO 1 (now from ``u_bbuf0.rd_data[29]``, with ``reading`` no longer the
worst start), and +1.794 ns at ECO 2 and ECO 3 (from ``reading`` again). The ECO no longer takes margin from this
path: the one new load on ``reading/Q`` is the buffer beside it. The gate ``_31422_`` takes
two inputs from ``reading``'s tree, and at ECO 1 the worst arc is its other one (``A1``
through ``fanout6319`` rather than ``B2`` through ``rebuffer12669``, both unchanged from the
base's netlist), at nearly the same time (3.908 against 3.899 ns). The paths
into clock-gate enables, +0.161 ns at 1.2's ECO 1, are now at +0.592 ns
(``clockgate$_83/GATE``) and come from ``PAGE_THR`` like ECO 1's worst path.

What limits ECO 1 now is its own logic: ``u_cfg.page_thr[1]`` through a ``buf_8`` that
drives the register's far loads, a 16-bit magnitude comparison of the terminated-path
metric against ``PAGE_THR`` in 13 gates of ECO cells, and the sequencer's pass logic into
``u_seq.eq_pos``. The launch clock at ``u_cfg``'s leaf arrives 0.44 ns after the capture
clock at the sequencer's (2.250 against 1.812 ns in the path report), on the frozen tree.

.. list-table:: clk_core setup at the slow corner, sign-off (ns)
   :header-rows: 1

   * - Release
     - Base
     - ECO 1
     - ECO 2
     - ECO 3
   * - 1.1 (``runs/signoff-05.rst``)
     - +1.015
     - +0.288
     - +0.394
     - +0.395
   * - 1.2 (``runs/signoff-06.rst``)
     - +0.984
     - +0.095
     - +0.144
     - +0.144
   * - 1.3, this run
     - +0.837
     - +0.569
     - +0.438
     - +0.437

Every ECO level meets the aim of no less than 1.1's ECO 1 (+0.29 ns). The base has 0.15 ns
less than at 1.2: its worst paths are the channel estimator's correlation and the sova
unit's add-compare-select (below), placed anew around the pin plan's groups.

Power
-----

Each table comes from ``make power-breakdown`` on that level's routed netlist, run on the
whole run's build folder as each level finished: at the typical corner with the sign-off
run's parasitics and activity, and at the slow corner with its slow parasitics and the
project's idle and workload activity, in the three forms of ``runs/power-01.rst``. Release
1.2's columns are those of ``runs/signoff-06.rst``. Each group's total includes its
leakage. Every one of the twelve runs passed its own checks, with the groups and the units
summing to the power report's total within 0.001%.

.. list-table:: Workload, typical corner, sign-off activity (mW)
   :header-rows: 1

   * - Group
     - 1.2 base
     - 1.2 ECO 1
     - 1.2 ECO 2
     - 1.2 ECO 3
     - 1.3 base
     - 1.3 ECO 1
     - 1.3 ECO 2
     - 1.3 ECO 3
   * - clock network
     - 2.0813
     - 2.0889
     - 2.0920
     - 2.0920
     - 2.0605
     - 2.0658
     - 2.0694
     - 2.0695
   * - registers
     - 4.6040
     - 4.6203
     - 4.6258
     - 4.6258
     - 4.5942
     - 4.6118
     - 4.6169
     - 4.6169
   * - logic
     - 2.2068
     - 2.2113
     - 2.2132
     - 2.2132
     - 2.2182
     - 2.2234
     - 2.2250
     - 2.2250
   * - macros
     - 0.5214
     - 0.5220
     - 0.5221
     - 0.5221
     - 0.5214
     - 0.5221
     - 0.5221
     - 0.5221
   * - leakage
     - 0.0085
     - 0.0086
     - 0.0086
     - 0.0086
     - 0.0084
     - 0.0085
     - 0.0085
     - 0.0085
   * - total
     - 9.4135
     - 9.4426
     - 9.4530
     - 9.4530
     - 9.3944
     - 9.4230
     - 9.4334
     - 9.4335

.. list-table:: Workload, slow corner, project activity (mW)
   :header-rows: 1

   * - Group
     - 1.2 base
     - 1.2 ECO 1
     - 1.2 ECO 2
     - 1.2 ECO 3
     - 1.3 base
     - 1.3 ECO 1
     - 1.3 ECO 2
     - 1.3 ECO 3
   * - clock network
     - 1.9630
     - 1.9708
     - 1.9740
     - 1.9740
     - 1.9464
     - 1.9519
     - 1.9557
     - 1.9558
   * - registers
     - 4.6266
     - 4.6420
     - 4.6474
     - 4.6474
     - 4.6159
     - 4.6326
     - 4.6376
     - 4.6376
   * - logic
     - 2.1904
     - 2.1953
     - 2.1973
     - 2.1973
     - 2.2019
     - 2.2074
     - 2.2092
     - 2.2092
   * - macros
     - 0.5718
     - 0.5718
     - 0.5718
     - 0.5718
     - 0.5718
     - 0.5718
     - 0.5718
     - 0.5718
   * - leakage
     - 0.0388
     - 0.0390
     - 0.0391
     - 0.0391
     - 0.0385
     - 0.0387
     - 0.0388
     - 0.0388
   * - total
     - 9.3518
     - 9.3799
     - 9.3905
     - 9.3905
     - 9.3360
     - 9.3637
     - 9.3743
     - 9.3744

.. list-table:: Idle, slow corner, project activity (mW)
   :header-rows: 1

   * - Group
     - 1.2 base
     - 1.2 ECO 1
     - 1.2 ECO 2
     - 1.2 ECO 3
     - 1.3 base
     - 1.3 ECO 1
     - 1.3 ECO 2
     - 1.3 ECO 3
   * - clock network
     - 0.1923
     - 0.1938
     - 0.1939
     - 0.1939
     - 0.1880
     - 0.1884
     - 0.1884
     - 0.1884
   * - registers
     - 0.1011
     - 0.1012
     - 0.1013
     - 0.1013
     - 0.1011
     - 0.1012
     - 0.1013
     - 0.1013
   * - logic
     - 0.0206
     - 0.0207
     - 0.0208
     - 0.0208
     - 0.0203
     - 0.0205
     - 0.0206
     - 0.0206
   * - macros
     - 0.0037
     - 0.0037
     - 0.0037
     - 0.0037
     - 0.0037
     - 0.0037
     - 0.0037
     - 0.0037
   * - leakage
     - 0.0372
     - 0.0374
     - 0.0375
     - 0.0375
     - 0.0369
     - 0.0371
     - 0.0372
     - 0.0372
   * - total
     - 0.3176
     - 0.3195
     - 0.3197
     - 0.3197
     - 0.3131
     - 0.3138
     - 0.3140
     - 0.3140

.. list-table:: Workload power by unit, typical corner (mW)
   :header-rows: 1

   * - Unit
     - 1.2 base
     - 1.2 ECO 1
     - 1.2 ECO 2
     - 1.2 ECO 3
     - 1.3 base
     - 1.3 ECO 1
     - 1.3 ECO 2
     - 1.3 ECO 3
   * - ``u_bbuf0``
     - 0.2960
     - 0.3064
     - 0.3070
     - 0.3070
     - 0.2970
     - 0.3079
     - 0.3082
     - 0.3082
   * - ``u_bbuf1``
     - 0.2938
     - 0.3002
     - 0.3003
     - 0.3003
     - 0.2796
     - 0.2872
     - 0.2876
     - 0.2876
   * - ``u_bmu``
     - 0.9660
     - 0.9666
     - 0.9671
     - 0.9671
     - 0.9775
     - 0.9779
     - 0.9782
     - 0.9782
   * - ``u_cfg``
     - 0.0009
     - 0.0009
     - 0.0010
     - 0.0010
     - 0.0011
     - 0.0012
     - 0.0013
     - 0.0013
   * - ``u_chan_est``
     - 0.5125
     - 0.5130
     - 0.5131
     - 0.5131
     - 0.5198
     - 0.5205
     - 0.5213
     - 0.5213
   * - ``u_core_rst``
     - 0.0123
     - 0.0124
     - 0.0124
     - 0.0124
     - 0.0241
     - 0.0241
     - 0.0241
     - 0.0241
   * - ``u_deint``
     - 0.0958
     - 0.0958
     - 0.0958
     - 0.0958
     - 0.0939
     - 0.0940
     - 0.0939
     - 0.0939
   * - ``u_fe_if``
     - 0.1641
     - 0.1643
     - 0.1645
     - 0.1645
     - 0.1581
     - 0.1586
     - 0.1586
     - 0.1586
   * - ``u_fe_rst``
     - 0.0027
     - 0.0027
     - 0.0027
     - 0.0027
     - 0.0025
     - 0.0025
     - 0.0025
     - 0.0025
   * - ``u_fe_rst_core``
     - 0.0122
     - 0.0122
     - 0.0122
     - 0.0122
     - 0.0120
     - 0.0120
     - 0.0120
     - 0.0120
   * - ``u_fe_run_sync``
     - 0.0121
     - 0.0121
     - 0.0121
     - 0.0121
     - 0.0120
     - 0.0120
     - 0.0120
     - 0.0120
   * - ``u_pkt_rd``
     - 0.0314
     - 0.0314
     - 0.0314
     - 0.0314
     - 0.0304
     - 0.0304
     - 0.0304
     - 0.0304
   * - ``u_result``
     - 0.2574
     - 0.2574
     - 0.2574
     - 0.2574
     - 0.2595
     - 0.2597
     - 0.2597
     - 0.2597
   * - ``u_sbank0``
     - 0.0457
     - 0.0457
     - 0.0457
     - 0.0457
     - 0.0471
     - 0.0471
     - 0.0471
     - 0.0471
   * - ``u_sbank1``
     - 0.0424
     - 0.0424
     - 0.0424
     - 0.0424
     - 0.0424
     - 0.0424
     - 0.0424
     - 0.0424
   * - ``u_sbank2``
     - 0.0275
     - 0.0275
     - 0.0276
     - 0.0276
     - 0.0308
     - 0.0308
     - 0.0308
     - 0.0308
   * - ``u_sbank3``
     - 0.0221
     - 0.0221
     - 0.0221
     - 0.0221
     - 0.0268
     - 0.0268
     - 0.0268
     - 0.0268
   * - ``u_seq``
     - 0.2997
     - 0.3001
     - 0.3057
     - 0.3057
     - 0.2914
     - 0.2917
     - 0.2977
     - 0.2977
   * - ``u_sova``
     - 4.8358
     - 4.8423
     - 4.8440
     - 4.8440
     - 4.8325
     - 4.8391
     - 4.8403
     - 4.8403
   * - ``u_tb_fire``
     - 0.2246
     - 0.2246
     - 0.2246
     - 0.2246
     - 0.2330
     - 0.2331
     - 0.2332
     - 0.2332
   * - ``u_tbmem``
     - 0.1046
     - 0.1046
     - 0.1046
     - 0.1046
     - 0.1076
     - 0.1076
     - 0.1076
     - 0.1076
   * - ``u_trunk_icg``
     - 0.2666
     - 0.2685
     - 0.2693
     - 0.2692
     - 0.2585
     - 0.2593
     - 0.2603
     - 0.2603
   * - ``u_vit``
     - 0.7004
     - 0.7008
     - 0.7011
     - 0.7011
     - 0.6806
     - 0.6808
     - 0.6809
     - 0.6810
   * - top-level glue
     - 0.0017
     - 0.0017
     - 0.0017
     - 0.0017
     - 0.0009
     - 0.0009
     - 0.0009
     - 0.0009
   * - layout-added, unassigned
     - 0.1853
     - 0.1870
     - 0.1870
     - 0.1870
     - 0.1752
     - 0.1756
     - 0.1756
     - 0.1756

Against 1.2, workload power at the typical corner fell by about 0.02 mW at every level,
mostly in the clock network (2.081 to 2.061 mW at the base), and idle power by about 5 uW.
The pin plan moved no unit's logic by much: the unit figures differ from 1.2's by at most
0.020 (``u_vit``) mW.

Worst paths
-----------

The five worst endpoints of each level, from the sign-off run's own timing tables, as
``python3 scripts/worst_paths.py`` writes them. Setup includes the recovery checks and
hold the removal checks, as sign-off's slack does. At the base, setup is set by the
channel estimator's correlation (``sequence_code`` into ``correlation_i``, an adder on a
13-bit accumulator) and the sova unit's add-compare-select (``metric[0]`` into itself).
At ECO 1, ECO 2 and ECO 3 it is set by ECO 1's false-page guard: ``PAGE_THR`` through a
16-bit comparison into the sequencer's ``eq_pos``, ``pending`` and the clock-gate enables
that the comparison feeds, with ``u_cfg``'s leaf clocked 0.44 ns after the sequencer's on
the frozen tree. Shift-mode setup is set at every level by the recovery of ``core_rst_n``,
which in scan shift drives the registers' clears directly past the reset synchronizers.
Hold is set at the fast corner by data into the macros' inputs, the traceback store's
write word first, where the macro's own hold time binds.

base, setup, func mode, slow_1p08V_125C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_chan_est.sequence_code[2]$_DFFE_PP0P_/Q``
     - ``u_chan_est.correlation_i[4][12]$_DFFE_PP0P_/D``
     - setup
     - 0.837
   * - ``u_chan_est.sequence_code[2]$_DFFE_PP0P_/Q``
     - ``u_chan_est.correlation_i[3][11]$_DFFE_PP0P_/D``
     - setup
     - 0.846
   * - ``u_chan_est.sequence_code[2]$_DFFE_PP0P_/Q``
     - ``u_chan_est.correlation_i[3][12]$_DFFE_PP0P_/D``
     - setup
     - 0.853
   * - ``u_sova.metric[0][0]$_DFF_PP0_/Q``
     - ``u_sova.metric[0][11]$_DFF_PP0_/D``
     - setup
     - 0.874
   * - ``u_sova.metric[0][0]$_DFF_PP0_/Q``
     - ``u_sova.metric[0][10]$_DFF_PP0_/D``
     - setup
     - 0.891

base, setup, shift mode, slow_1p08V_125C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_tb_fire.power[39]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.754
   * - ``core_rst_n``
     - ``u_tb_fire.remainder[38]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.756
   * - ``core_rst_n``
     - ``u_tb_fire.remainder[39]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.756
   * - ``core_rst_n``
     - ``u_tb_fire.power[26]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.757
   * - ``core_rst_n``
     - ``u_tb_fire.power[0]$_DFFE_PP1P_/RESET_B``
     - recovery
     - 1.757

base, hold, func mode, fast_1p32V_m40C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_tb_fire.tbmem_wr_data[8]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[8]``
     - hold
     - 0.069
   * - ``u_deint.residue_odd[1]$_DFFE_PP0P_/Q``
     - ``u_sbank3.u_mem/A_ADDR[2]``
     - hold
     - 0.073
   * - ``u_tb_fire.tbmem_wr_data[5]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[5]``
     - hold
     - 0.073
   * - ``u_tb_fire.tbmem_wr$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_WEN``
     - hold
     - 0.075
   * - ``u_tb_fire.tbmem_wr_data[2]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[2]``
     - hold
     - 0.077

base, hold, shift mode, fast_1p32V_m40C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_tb_fire.tbmem_wr_data[8]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[8]``
     - hold
     - 0.069
   * - ``u_deint.residue_odd[1]$_DFFE_PP0P_/Q``
     - ``u_sbank3.u_mem/A_ADDR[2]``
     - hold
     - 0.073
   * - ``u_tb_fire.tbmem_wr_data[5]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[5]``
     - hold
     - 0.073
   * - ``u_tb_fire.tbmem_wr$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_WEN``
     - hold
     - 0.075
   * - ``u_tb_fire.tbmem_wr_data[2]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[2]``
     - hold
     - 0.077

eco1, setup, func mode, slow_1p08V_125C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_pos[1]$_DFFE_PP0P_/D``
     - setup
     - 0.569
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_pos[0]$_DFFE_PP0P_/D``
     - setup
     - 0.570
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``clockgate$_83/GATE``
     - setup
     - 0.592
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``clockgate$_82/GATE``
     - setup
     - 0.593
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``u_seq.pending$_DFFE_PP0P_/D``
     - setup
     - 0.641

eco1, setup, shift mode, slow_1p08V_125C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_tb_fire.power[39]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.723
   * - ``core_rst_n``
     - ``u_tb_fire.remainder[38]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.725
   * - ``core_rst_n``
     - ``u_tb_fire.remainder[39]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.725
   * - ``core_rst_n``
     - ``u_tb_fire.power[26]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.725
   * - ``core_rst_n``
     - ``u_tb_fire.power[0]$_DFFE_PP1P_/RESET_B``
     - recovery
     - 1.725

eco1, hold, func mode, fast_1p32V_m40C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_tb_fire.tbmem_wr_data[8]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[8]``
     - hold
     - 0.069
   * - ``u_tb_fire.tbmem_wr_data[5]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[5]``
     - hold
     - 0.073
   * - ``u_deint.residue_odd[1]$_DFFE_PP0P_/Q``
     - ``u_sbank3.u_mem/A_ADDR[2]``
     - hold
     - 0.074
   * - ``u_tb_fire.tbmem_wr$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_WEN``
     - hold
     - 0.075
   * - ``u_tb_fire.tbmem_wr_data[2]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[2]``
     - hold
     - 0.077

eco1, hold, shift mode, fast_1p32V_m40C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_tb_fire.tbmem_wr_data[8]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[8]``
     - hold
     - 0.069
   * - ``u_tb_fire.tbmem_wr_data[5]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[5]``
     - hold
     - 0.073
   * - ``u_deint.residue_odd[1]$_DFFE_PP0P_/Q``
     - ``u_sbank3.u_mem/A_ADDR[2]``
     - hold
     - 0.074
   * - ``u_tb_fire.tbmem_wr$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_WEN``
     - hold
     - 0.075
   * - ``u_tb_fire.tbmem_wr_data[2]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[2]``
     - hold
     - 0.077

eco2, setup, func mode, slow_1p08V_125C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_pos[1]$_DFFE_PP0P_/D``
     - setup
     - 0.438
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_pos[0]$_DFFE_PP0P_/D``
     - setup
     - 0.439
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``clockgate$_83/GATE``
     - setup
     - 0.468
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``clockgate$_82/GATE``
     - setup
     - 0.469
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``u_seq.pending$_DFFE_PP0P_/D``
     - setup
     - 0.505

eco2, setup, shift mode, slow_1p08V_125C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_tb_fire.power[39]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.719
   * - ``core_rst_n``
     - ``u_tb_fire.remainder[38]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.721
   * - ``core_rst_n``
     - ``u_tb_fire.remainder[39]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.721
   * - ``core_rst_n``
     - ``u_tb_fire.power[26]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.722
   * - ``core_rst_n``
     - ``u_tb_fire.power[0]$_DFFE_PP1P_/RESET_B``
     - recovery
     - 1.722

eco2, hold, func mode, fast_1p32V_m40C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_tb_fire.tbmem_wr_data[8]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[8]``
     - hold
     - 0.068
   * - ``u_tb_fire.tbmem_wr_data[5]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[5]``
     - hold
     - 0.072
   * - ``u_tb_fire.tbmem_wr$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_WEN``
     - hold
     - 0.074
   * - ``u_deint.residue_odd[1]$_DFFE_PP0P_/Q``
     - ``u_sbank3.u_mem/A_ADDR[2]``
     - hold
     - 0.075
   * - ``u_tb_fire.tbmem_wr_data[2]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[2]``
     - hold
     - 0.076

eco2, hold, shift mode, fast_1p32V_m40C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_tb_fire.tbmem_wr_data[8]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[8]``
     - hold
     - 0.068
   * - ``u_tb_fire.tbmem_wr_data[5]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[5]``
     - hold
     - 0.072
   * - ``u_tb_fire.tbmem_wr$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_WEN``
     - hold
     - 0.074
   * - ``u_deint.residue_odd[1]$_DFFE_PP0P_/Q``
     - ``u_sbank3.u_mem/A_ADDR[2]``
     - hold
     - 0.075
   * - ``u_tb_fire.tbmem_wr_data[2]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[2]``
     - hold
     - 0.076

eco3, setup, func mode, slow_1p08V_125C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_pos[1]$_DFFE_PP0P_/D``
     - setup
     - 0.437
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``u_seq.eq_pos[0]$_DFFE_PP0P_/D``
     - setup
     - 0.438
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``clockgate$_83/GATE``
     - setup
     - 0.467
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``clockgate$_82/GATE``
     - setup
     - 0.468
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_/Q``
     - ``u_seq.pending$_DFFE_PP0P_/D``
     - setup
     - 0.505

eco3, setup, shift mode, slow_1p08V_125C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``core_rst_n``
     - ``u_tb_fire.power[39]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.719
   * - ``core_rst_n``
     - ``u_tb_fire.remainder[38]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.721
   * - ``core_rst_n``
     - ``u_tb_fire.remainder[39]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.721
   * - ``core_rst_n``
     - ``u_tb_fire.power[26]$_DFFE_PP0P_/RESET_B``
     - recovery
     - 1.722
   * - ``core_rst_n``
     - ``u_tb_fire.power[0]$_DFFE_PP1P_/RESET_B``
     - recovery
     - 1.722

eco3, hold, func mode, fast_1p32V_m40C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_tb_fire.tbmem_wr_data[8]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[8]``
     - hold
     - 0.068
   * - ``u_tb_fire.tbmem_wr_data[5]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[5]``
     - hold
     - 0.072
   * - ``u_tb_fire.tbmem_wr$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_WEN``
     - hold
     - 0.074
   * - ``u_deint.residue_odd[1]$_DFFE_PP0P_/Q``
     - ``u_sbank3.u_mem/A_ADDR[2]``
     - hold
     - 0.075
   * - ``u_tb_fire.tbmem_wr_data[2]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[2]``
     - hold
     - 0.076

eco3, hold, shift mode, fast_1p32V_m40C

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Check
     - Slack (ns)
   * - ``u_tb_fire.tbmem_wr_data[8]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[8]``
     - hold
     - 0.068
   * - ``u_tb_fire.tbmem_wr_data[5]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[5]``
     - hold
     - 0.072
   * - ``u_tb_fire.tbmem_wr$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_WEN``
     - hold
     - 0.074
   * - ``u_deint.residue_odd[1]$_DFFE_PP0P_/Q``
     - ``u_sbank3.u_mem/A_ADDR[2]``
     - hold
     - 0.075
   * - ``u_tb_fire.tbmem_wr_data[2]$_DFFE_PP0P_/Q``
     - ``u_tbmem.u_mem/A_DIN[2]``
     - hold
     - 0.076

Against release 1.2
-------------------

Each cell gives release 1.2's figure, then release 1.3's, from the two whole runs
(``runs/signoff-06.rst`` and this one).

.. list-table::
   :header-rows: 1

   * - Figure, release 1.2 / 1.3
     - Base
     - ECO 1
     - ECO 2
     - ECO 3
   * - Workload power, typical (mW)
     - 9.413 / 9.394
     - 9.443 / 9.423
     - 9.453 / 9.433
     - 9.453 / 9.434
   * - Clock network power (mW)
     - 2.081 / 2.061
     - 2.089 / 2.066
     - 2.092 / 2.069
     - 2.092 / 2.070
   * - Register power (mW)
     - 4.604 / 4.594
     - 4.620 / 4.612
     - 4.626 / 4.617
     - 4.626 / 4.617
   * - Logic power (mW)
     - 2.207 / 2.218
     - 2.211 / 2.223
     - 2.213 / 2.225
     - 2.213 / 2.225
   * - Macro power (mW)
     - 0.521 / 0.521
     - 0.522 / 0.522
     - 0.522 / 0.522
     - 0.522 / 0.522
   * - Leakage (mW)
     - 0.0085 / 0.0084
     - 0.0086 / 0.0085
     - 0.0086 / 0.0085
     - 0.0086 / 0.0085
   * - Setup slack, func, slow (ns)
     - 0.984 / 0.837
     - 0.095 / 0.569
     - 0.144 / 0.438
     - 0.144 / 0.437
   * - Hold slack, worst mode, fast (ns)
     - 0.043 / 0.069
     - 0.039 / 0.069
     - 0.039 / 0.068
     - 0.039 / 0.068
   * - Setup slack, shift, slow (ns)
     - 1.087 / 1.754
     - 1.066 / 1.723
     - 1.015 / 1.719
     - 1.015 / 1.719
   * - Port skew (ns)
     - 0.097 / 0.077
     - 0.102 / 0.082
     - 0.104 / 0.084
     - 0.103 / 0.082
   * - Mean clk_core arrival at registers, slow (ns)
     - 1.893 / 1.976
     - 1.903 / 1.983
     - 1.905 / 1.987
     - 1.905 / 1.987
   * - Mean clk_fe arrival at registers, slow (ns)
     - 0.734 / 0.648
     - 0.735 / 0.649
     - 0.735 / 0.649
     - 0.735 / 0.649
   * - Register clock skew, sign-off (ns)
     - 0.187 / 0.165
     - 0.186 / 0.225
     - 0.186 / 0.241
     - 0.186 / 0.241
   * - IR drop, worst rail (mV)
     - 0.193 / 0.130
     - 0.199 / 0.131
     - 0.200 / 0.131
     - 0.200 / 0.131
   * - Logic cells
     - 32229 / 32229
     - 32027 / 32027
     - 32157 / 32157
     - 32109 / 32109
   * - Placed cells
     - 39563 / 39293
     - 39695 / 39434
     - 39809 / 39553
     - 39809 / 39553
   * - Cell area (um2)
     - 631119 / 627089
     - 633942 / 629986
     - 635680 / 631757
     - 635680 / 631757
   * - Wire length (um)
     - 2032941 / 1991843
     - 2095648 / 2057813
     - 2122541 / 2083318
     - 2122489 / 2083628
   * - Cells added
     -
     - 132 / 141
     - 145 / 150
     - 0 / 0
   * - Cells removed
     -
     - 0 / 0
     - 31 / 31
     - 0 / 0
   * - Signal pins at the released plan's place
     - no plan / 96 of 96
     - no plan / 96 of 96
     - no plan / 96 of 96
     - no plan / 96 of 96
   * - Mutants caught, all (%)
     - 80.0 / 76.7
     - 76.7 / 80.0
     - 80.0 / 80.0
     - 80.0 / 80.0
   * - Mutants caught, control (%)
     - 85.0 / 85.0
     - 90.0 / 90.0
     - 90.0 / 90.0
     - 90.0 / 90.0
   * - Insertion delay and skew, every sink (ns)
     - 2.111, 0.329 ns / 2.188, 0.264 ns
     - 2.116, 0.330 ns / 2.254, 0.328 ns
     - 2.116, 0.329 ns / 2.274, 0.343 ns
     - 2.116, 0.329 ns / 2.273, 0.343 ns
   * - Idle standard-cell power, slow
     - 0.314 mW, 3.6% / 0.309 mW, 3.5%
     - 0.316 mW, 3.6% / 0.310 mW, 3.5%
     - 0.316 mW, 3.6% / 0.310 mW, 3.5%
     - 0.316 mW, 3.6% / 0.310 mW, 3.5%
   * - Utilization, final
     - 52.77% / 52.55%
     - 52.93% / 52.71%
     - 53.02% / 52.81%
     - 53.02% / 52.81%

Mutant survivors
----------------

Each survivor's line in ``mutants/mutants.csv`` and the log of its last run were read at
every level; the integration notes (What was not checked) give each one's change and why no
port shows it. Every survivor passed the bench's last case in its log.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught, all
     - Survivors, all draw
     - Caught, control
     - Survivors, control draw
   * - base
     - 23 of 30
     - 0, 2, 11, 12, 14, 21, 28
     - 17 of 20
     - 93, 103, 109
   * - ECO 1
     - 24 of 30
     - 0, 2, 11, 15, 23, 30
     - 18 of 20
     - 93, 109 (103 set aside by the command's rule)
   * - ECO 2
     - 24 of 30
     - 0, 2, 12, 15, 23, 30
     - 18 of 20
     - 93, 110 (103 set aside by the command's rule)
   * - ECO 3
     - 24 of 30
     - 0, 2, 12, 13, 15, 23
     - 18 of 20
     - 93, 110 (103 set aside by the command's rule)

ECO 1's survivor of 1.2, ``u_cfg.page_thr[7]`` inverted, is ECO 1's mutant 12 again, and
this run caught it in the ``config`` case. Its line names the register's Q (``$aldff``,
pin Q, bit 7 of 16), not its reset value.

Release runs
------------

``signoff run signoff/pchd.toml --release`` (with ``-D variant=eco1``, ``eco2`` and ``eco3``)
is run on each level of this run's build folder, one at a time at 8 threads, after the
whole run. The base's ran from 21:02 to 21:55:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1012 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL pchd-base (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

A release takes no pending item, so the mutant check fails there, and every other check
passed. In this run, alone on the machine, the proof of mutant 12 (the bmu gate's test
enable stuck at 1) finished and its line reads ``equivalent``, so the base caught 24 of 30,
as at 1.2; the whole run's sign-off of the base had 23. ECO 1's ran from 21:59 to 22:46:

.. code-block:: text

   SIGNOFF FAIL pchd-eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

with 24 of 30 mutants caught, and every other check passed. ECO 2's and ECO 3's release
runs were not made in this session.

Not checked
-----------

* The mutant check is open at every level, as above.
* DRC density is not checked, since fill is the chip's, and the SRAMs are black boxes to
  DRC and LVS.
* Equivalence takes an x of the RTL as any value and holds ``scan_en`` at 0.
* The IR drop is static, at the workload's average power, with every TopMetal1 strap fed.
* Flat timing of a top with this block has not been run.
* The pin pitch and gap are derived for the chip's router on Metal3 (``doc/floorplan.rst``,
  Pins); no chip-level route to them has been run.
