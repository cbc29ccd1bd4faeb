Power trials of release 1.2
===========================

Release 1.1's base drew 10.11 mW on the sign-off workload at the typical corner and
1.03 mW idle at the slow corner (``runs/power-01.rst``). Release 1.2 must reach 9.60 mW
and 0.60 mW at every level. Each trial below was taken through the layout of the base and
through ECO 1 and ECO 2 on that base, because the ECO levels have the smaller margins
(setup on the ``PAGE_THR`` path of ECO 1, skew of ECO 2) and can mend them only with their
own new cells. A trial is judged by the ECO levels' setup slack and cell counts as well as
by the base's power, insertion delay and skew.

The layout stages used 4 threads. The figures at the slow corner come from the project's
idle-power script and ``make power-breakdown`` with parasitics that the router's extraction
wrote for the trial (``extract_parasitics`` and ``write_spef`` on the routed database), not
from a sign-off run, so they are a little apart from a sign-off run's. The typical-corner
figure of trial 1 is the sign-off command's own (``signoff run --only power``).

Trial 1: trunk gate
-------------------

The power report puts 0.70 of the 1.03 mW idle figure in the ungated tree from the port to
the unit gates, the seven macro clock pins and the wrappers' capture logic. Trial 1 adds the
trunk gate in the RTL (``runs/rtl-freeze.rst``), with the per-gate sink reserves of the clock
tree, and no other layout change. The tree builder places the trunk gate near the die's
centre, 0.29 ns from the port at the slow corner, and balances the ten free-running
synchronizer registers against the gated tree with a chain of single-load buffers.

At the typical corner on the sign-off workload the base drew 9.44 mW, against 10.11 mW in
release 1.1. By group (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 base
     - Trial 1 base
   * - Clock network
     - 2.611
     - 2.088
   * - Registers
     - 4.635
     - 4.602
   * - Logic
     - 2.216
     - 2.229
   * - Macros
     - 0.649
     - 0.522
   * - Total (``power_mw``)
     - 10.111
     - 9.440

The clock network fell by 0.52 mW and the macros by 0.13 mW, since neither the trunk nor
the macro clock pins toggle while the units are idle between bursts.

Idle at the slow corner fell to 0.321 mW. Of that, the free branch to the synchronizers
draws 0.121 mW in its clock buffers and 0.049 mW in its ten registers, the clk_fe tree and
registers 0.083 mW, the root and the trunk gate 0.026 mW, and leakage the rest.

Trial 2: small buffers on the free branch
-----------------------------------------

The chain that delays the synchronizers to the gated tree's latency is nine single-load
``sg13g2_buf_4`` and one ``sg13g2_buf_16`` beside the trunk gate, and it runs in every cycle.
Trial 2 rebuilt each single-load buffer of that branch as ``sg13g2_buf_1`` after the tree was
built, which keeps the branch's delay (the synchronizers became the latest sinks at
2.299 ns) at a fraction of the switching.

Trial 2 was not taken. It saved 0.040 mW idle and 0.040 mW of workload at the slow corner,
while ECO 2's setup slack at global route fell from +0.314 to +0.210 ns, on ECO 1's
``PAGE_THR`` load from the packet reader, whose shared buffer ECO 2 loads further. With
sign-off reading ECO slack about 0.13 ns below the router's extraction, that leaves ECO 2
under 0.1 ns, for a power gain of 0.4%.

Results
-------

.. list-table:: Trials, base and ECO levels (slow corner, router's extraction, unless named)
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trial 2
   * - Base setup WNS at global route, extracted (ns)
     - +0.534
     - +0.626
   * - Base insertion delay, skew over every clk_core sink (ns)
     - 2.310, 0.309
     - 2.299, 0.319
   * - Base idle standard-cell power (mW)
     - 0.317
     - 0.277
   * - Base workload standard-cell power (mW)
     - 8.693
     - 8.653
   * - Base workload by group: clock, registers, logic, macros (mW)
     - 1.941, 4.599, 2.153, 0.572
     - 1.900, 4.600, 2.153, 0.572
   * - ECO 1 cells added, setup WNS at global route (ns)
     - 127, +0.283
     - 126, +0.313
   * - ECO 1 setup slack, sign-off (``--only slack``)
     - +0.124
     - not run
   * - ECO 2 cells added, setup WNS at global route (ns)
     - 147, +0.314
     - 147, +0.210

Trial 1 was taken over trial 2 by that rule. Its ECO figures were reached after the ECO
scripts were carried onto the new netlist. A first run of ECO 1 copied the trunk gate's
whole enable cone again from the ECO netlist, 58 unsized cells, which gave 187 cells and
-0.368 ns on that enable; ECO 1 now keeps the trunk gate's enable, whose value its wider
configuration enable does not change, and sizes its new cells on their routed wires. A
first run of ECO 2 added 153 cells; building an inverted point from a complementary cell,
indexing the block net with room for loads among nets of one pattern, and following the
scan enable tree through inverter pairs brought it to 147.

Trial 3: the frozen outline
---------------------------

A first whole run of trial 1 (commit ``7c2e165``) failed the base's DRC. The floorplan had
sized the core from the new netlist at 46% utilization, which grew the die from
1,675.68 by 1,126.44 um to 1,681.44 by 1,130.22 um, past the locked die-area goal, and moved
the north macro row by one row pitch. The row under each north macro then had its N-well at
the top, and the tie cells that the repair placed under the macros' corners came 1.6 um
from the macros' N-well, against 1.8 um (five ``NW.b1`` markers). The run was stopped during
the base's sign-off, and ``runs/runs.csv`` lists it as ``signoff-06a``.

Trial 3 takes the core frozen at RTL freeze (1,655.52 by 1,103.76 um), which puts the new
netlist at 46.18% starting utilization and the macros where release 1.1 had them. On it the
base reached +0.659 ns at global route, with an insertion delay of 2.041 ns and a skew of
0.350 ns, and 9.423 mW on the sign-off workload at the typical corner (``--only power``).
ECO 1 then added 116 cells and ended at -0.001 ns, on the base's path from the packet
reader's ``reading`` register to its free toggle: ECO 1's configuration take loads five
nets of that register's buffer tree, and a block cell may not be resized. Moving the new
loads of every block net with under 0.2 ns of slack behind a buffer of their own gave
121 cells and +0.292 ns, and ECO 2 +0.182 ns, on ECO 1's ``PAGE_THR`` compare, whose
registers drove the wire across the die themselves. A strong buffer beside each
``PAGE_THR`` register, as ECO 2 has for ``ERASE_THR``, then left both ECOs at the base's own
slack:

.. list-table:: Trial 3, global route with the router's extraction
   :header-rows: 1

   * - Level
     - Cells added
     - Setup WNS (ns)
     - Worst path
   * - Base
     -
     - +0.659
     - the Viterbi decoder's add-compare-select
   * - ECO 1, first form on this base
     - 116
     - -0.001
     - ``u_pkt_rd.reading`` to ``u_pkt_rd.buf_free[1]``, through ECO 1's new loads
   * - ECO 1, tight nets buffered
     - 121
     - +0.292
     -
   * - ECO 2 on that ECO 1
     - 144
     - +0.182
     - ``u_cfg.page_thr[4]`` across the die to a sequencer gate's enable
   * - ECO 1, threshold buffers too
     - 137
     - +0.659
     - the base's
   * - ECO 2 on it
     - 144
     - +0.661
     - the base's

Trial 3 is the layout of release 1.2, and ``runs/signoff-06.rst`` gives its sign-off figures.

Not run for the trials: the sign-off power of trial 2, and the sign-off timing of ECO 2 on
any trial.
