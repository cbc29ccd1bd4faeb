False-page guard ECO, second form
=================================

The first form of the false-page guard (``runs/eco1-01.rst``) added 37 registers, and 5 of
them sat on free-running ``clk_core`` leaves, each holding its value through a
multiplexer. The requirements ask that new flops join existing gated leaves. The cause was
the 13 configuration data registers ``u_pkt_rd.cfg_wr_data[15:3]``, which the base had
dropped as unread and through which ``PAGE_THR`` was loaded. Their own gates had 5 free
slots.

The fix removes those registers rather than finding room for them. The packet reader
offers each configuration word as it is read (``cfg_take``, one cycle ahead of the write
stage), and ``PAGE_THR`` and ``ERASE_THR`` load from the burst buffers' capture
registers in that cycle. Those registers hold the word for exactly that cycle, because
reads run back to back in a packet. The configuration gate opens on the write and on the
word read, so it is open in the cycle that loads a threshold. The base's RTL, scripts,
tree, macros and grid are unchanged. In the layout, ``flow/eco1.tcl`` connects the gate's
enable to the ECO netlist's wider enable, one new OR gate whose other input reuses the
write stage's own logic. ``doc/plan.rst`` (Configuration) gives the new load timing.

Commit: ``5d9851d`` for the RTL and scripts, ``becc9f2`` for the fan-out relief. The ECO
was run with ``make eco1`` on ``build/flow/final.odb`` with 4 threads.

New registers
-------------

24 registers are new: the 16 ``PAGE_THR`` bits and bits 7 to 4 of both burst buffers'
capture registers. Each sits on a free leaf of the gate that its twin in the ECO netlist
sits behind, and that gate is open in the cycle the register loads, which the
equivalence proof covers. ``make eco1-registers`` lists them from the routed database
(``scripts/eco_registers.tcl``, which fails on a register off an existing leaf of a clock
gate). The table below is its output. Free slots count against the leaf limit of 8.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock gate
     - Leaf driver
     - Free slots before
     - Sinks after
   * - ``u_bbuf0.rd_data[4]$_DFFE_PP0P_``
     - ``clockgate$_271``
     - ``clkbuf_0__00526_``
     - 2
     - 7
   * - ``u_bbuf0.rd_data[5]$_DFFE_PP0P_``
     - ``clockgate$_275``
     - ``clkbuf_0__00530_``
     - 3
     - 8
   * - ``u_bbuf0.rd_data[6]$_DFFE_PP0P_``
     - ``clockgate$_275``
     - ``clkbuf_0__00530_``
     - 3
     - 8
   * - ``u_bbuf0.rd_data[7]$_DFFE_PP0P_``
     - ``clockgate$_275``
     - ``clkbuf_0__00530_``
     - 3
     - 8
   * - ``u_bbuf1.rd_data[4]$_DFFE_PP0P_``
     - ``clockgate$_266``
     - ``clkbuf_0__00521_``
     - 2
     - 7
   * - ``u_bbuf1.rd_data[5]$_DFFE_PP0P_``
     - ``clockgate$_270``
     - ``clkbuf_0__00525_``
     - 3
     - 8
   * - ``u_bbuf1.rd_data[6]$_DFFE_PP0P_``
     - ``clockgate$_270``
     - ``clkbuf_0__00525_``
     - 3
     - 8
   * - ``u_bbuf1.rd_data[7]$_DFFE_PP0P_``
     - ``clockgate$_270``
     - ``clkbuf_0__00525_``
     - 3
     - 8
   * - ``u_cfg.page_thr[0]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_3``
     - 7
     - 8
   * - ``u_cfg.page_thr[10]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_3``
     - 7
     - 8
   * - ``u_cfg.page_thr[11]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_1``
     - 7
     - 8
   * - ``u_cfg.page_thr[12]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_1``
     - 7
     - 8
   * - ``u_cfg.page_thr[13]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_1``
     - 7
     - 8
   * - ``u_cfg.page_thr[14]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_1``
     - 7
     - 8
   * - ``u_cfg.page_thr[15]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_1``
     - 7
     - 8
   * - ``u_cfg.page_thr[1]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_2``
     - 7
     - 3
   * - ``u_cfg.page_thr[2]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_3``
     - 7
     - 8
   * - ``u_cfg.page_thr[3]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_2``
     - 7
     - 3
   * - ``u_cfg.page_thr[4]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_3``
     - 7
     - 8
   * - ``u_cfg.page_thr[5]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_3``
     - 7
     - 8
   * - ``u_cfg.page_thr[6]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_3``
     - 7
     - 8
   * - ``u_cfg.page_thr[7]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_1``
     - 7
     - 8
   * - ``u_cfg.page_thr[8]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_1``
     - 7
     - 8
   * - ``u_cfg.page_thr[9]$_DFFE_PP1P_``
     - ``u_cfg.u_icg.u_cell``
     - ``clock_leaf_split_3``
     - 7
     - 8

On the first form the same script reported 37 new registers with 5 not on a gate's leaf
(``cfg_wr_data[3]`` to ``[6]`` and ``[13]`` on ``clkbuf_leaf_24_clk_core``) and exited 1,
and ``make eco1-registers-bad`` shows the failure on a copy of the new database with
``page_thr[0]`` moved to that leaf.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First form
     - Second form
   * - Registers added, on free-running leaves, on another gate's leaves
     - 37, 5, 3
     - 24, 0, 0
   * - Cells added, moved
     - 147, 0
     - 129, 0
   * - Setup WNS, functional, slow corner, flow / sign-off
     - 0.772 / 0.732 ns
     - 0.505 / 0.422 ns
   * - Hold WNS, fast corner, flow / sign-off
     - 0.070 / 0.059 ns
     - 0.069 / 0.058 ns
   * - Setup WNS, shift, slow corner, sign-off
     - 2.154 ns
     - 2.160 ns
   * - clk_core skew, slow corner, sign-off
     -
     - 0.245 ns
   * - Router violations, antenna faults
     - 0, 0
     - 0, 0

The sign-off figures of the second form come from ``signoff run signoff/pchd.toml -D
variant=eco1 --only electrical,slack,clocks,frozen,equiv`` on the final database, which
passed all five checks (clock tree, placement, pins, outline and TopMetal1 unchanged, 24
new sinks allowed). The worst functional path now starts at ``u_cfg.page_thr[3]`` (0.71 ns
clock-to-output on a far load) and runs through the metric compare to the sequencer.
``make eco1-equiv`` proves the routed netlist equal to the patched RTL, and the scan shift
passes with chains of 649, 644, 660, 644, 644, 644, 648 and 62 flops. ECO 2 then ran on
this database with 137 cells added after its leaf fix (``runs/eco2-02.rst``).

Failures on the way
-------------------

The first whole sign-off run of the second form failed three checks. Fan-out: the old
buffering of new loads gave ``_29234_/Y``, which had 8 loads, a buffer as its ninth. ECO 1
now uses ECO 2's relief, which moves new loads within their buffer tree first. Mutants: 25
of 30 caught, against 85% needed. A threshold load that ignored the front-end clear
survived, since no case had a configuration word in flight when a clk_fe reset reaches the
core. The ``fe_reset`` case now has one (``tests/cases/README.rst``), and the mutant check
on the patched RTL then passed with 26 of 30. Record: the slack had moved from the
recorded 0.732 ns, which the whole run with ``--record`` renews.

The first form's registers could have stayed, with their enable multiplexers, as a
pending item. That was not needed: the first attempt at the cause put every new register
on a gated leaf.
