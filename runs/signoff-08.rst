Whole sign-off of release 1.3 in one run
=========================================

``make signoff SIGNOFF_ARGS=--record`` was run from a clean clone of commit ``0c9136c``,
with ``build/`` a link to an empty folder, from 05:58 to 08:22 on 2026-12-23, and ended
with make's exit status 0. It built the base from the RTL to GDS with its checks, the
placement gates and their bad cases, the pin check, the whole sign-off run, idle power,
the clock tree and the hand-off views of both modes, one corner a run, and then ECO 1,
ECO 2 and ECO 3 in the same way, each on the routed database before it, with its bench,
equivalence proof, new-register check, scan shift, pin check and, for ECO 3, the mask
comparison. The layout stages used 4 threads and the sign-off runs 8. Nothing else ran on
the machine meanwhile. The base's sign-off run ended at 06:33, ECO 1's at 07:12, ECO 2's at
07:46 and ECO 3's at 08:18.

This is the uninterrupted whole run that ``runs/signoff-07.rst`` left to be made. Its inputs
differ from that record's build (``eef2f9e``, continued from ``c592045``) in three ways:

* The placement report reads the timer's count of unconstrained endpoints in both its
  forms (``flow/timer_counts.tcl``), and ``make report-bad`` shows the gate failing on a
  case with exactly one (``tests/cases/one_unconstrained.v`` and ``.sdc``). The gate reads
  no layout, and writes none.
* ECO 1's frozen exceptions (``signoff/eco1.toml``) name bits 7 to 4 of each burst
  buffer's capture register in place of all 32, and the 16 ``PAGE_THR`` registers as
  before.
* The documents, and the document parts of the ECO patches, which ``make eco1-src`` and
  the others copy with the sources; the patches' RTL, model and case parts are unchanged.

The routed DEFs of this run have the SHA-256 prefixes ``72a642be44edcb24`` (base),
``a7cd63313b9a1ee4`` (ECO 1), ``322402693098920a`` (ECO 2) and ``b9491dde58bd714e``
(ECO 3), equal to those of a build of the tree before these changes made in another
folder the same morning. ``--record`` left ``runs/signoff.csv`` unchanged: all 80 of its
figures equal those of ``runs/signoff-07.rst``.

Sign-off report lines
---------------------

.. code-block:: text

   SIGNOFF OPEN pchd-base (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pchd-eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN pchd-eco2 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN pchd-eco3 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Every level gives ``SIGNOFF OPEN`` with the mutant check its only open item: the locked
bench catches 24 of 30 drawn mutants at every level, against a bar of 85% (26 of 30).
Every other check passed at every level.

Figures
-------

Every figure of the sign-off runs and of the project's checks equals that of
``runs/signoff-07.rst``, which gives the tables of pins, ECO 1's margin, power and worst
paths; only the mutant figures of the base and ECO 3 differ (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
     - ECO 2
     - ECO 3
   * - Setup, clk_core, slow corner (ns)
     - +0.837
     - +0.569
     - +0.438
     - +0.437
   * - Hold, fast corner (ns)
     - +0.069
     - +0.069
     - +0.068
     - +0.068
   * - Scan shift setup, slow corner (ns)
     - +1.754
     - +1.723
     - +1.719
     - +1.719
   * - Workload power, typical corner (mW; goal 9.60)
     - 9.394
     - 9.423
     - 9.433
     - 9.434
   * - Idle standard-cell power, slow corner (mW, share of full load)
     - 0.309, 3.5%
     - 0.310, 3.5%
     - 0.310, 3.5%
     - 0.310, 3.5%
   * - Insertion delay and skew, clk_core, slow (ns)
     - 2.188, 0.264
     - 2.254, 0.328
     - 2.274, 0.343
     - 2.273, 0.343
   * - Static IR drop, worst rail (mV)
     - 0.130
     - 0.131
     - 0.131
     - 0.131
   * - Placed cells, cell area (um2), utilization
     - 39,293, 627,089, 52.55%
     - 39,434, 629,987, 52.71%
     - 39,553, 631,758, 52.81%
     - 39,553, 631,758, 52.81%
   * - Cells added, removed, moved; nets rerouted
     -
     - 141, 0, 0; 329
     - 150, 31, 0; 384
     - 0, 0, 0; 2
   * - Pins against the released plan
     - 96, 0 faults
     - 96, 0 faults
     - 96, 0 faults
     - 96, 0 faults
   * - Scan shift: chain lengths 0 to 7
     - 645, 644 x 6, 62
     - 665, 644, 644, 644, 644, 647, 645, 62
     - 675, 645, 644, 644, 644, 647, 645, 62
     - as ECO 2
   * - Four-state reset, RTL and netlist
     - 825 samples, 0 unknown
     - same
     - same
     - same
   * - Liberty views against the flat block (limit 5 ps)
     - 1.7 ps at most
     - 1.7 ps at most
     - 1.7 ps at most
     - 1.7 ps at most

The bench gave 214 cycles of equalization, 465 of an attempt and at most 950 from a
burst's last sample to the end of the attempt after it, at every level.

The placement gate
------------------

The base's placement report read ``Unconstrained endpoints: 0`` and printed ``Placement
gates passed``. ``make report-bad`` then ran the same count on the case of one register
driving two outputs, one without an output delay. The timer printed::

   Warning: There is 1 unconstrained endpoint.
     q_free

and the gate printed ``FAIL: 1 unconstrained endpoint(s), listed in check_setup_bad.rpt``,
as the target requires. Before this change, the count's old pattern (``There are ([0-9]+)
unconstrained endpoints``), run on the same case in a scratch script, read 0 and printed
``Placement gates passed``. A copy of the case with both outputs free read 2, and a
message in a form that gives no count stopped the count with an error.

ECO 1's frozen check
--------------------

ECO 1's sign-off run passed its frozen check with the narrowed list:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 192 s
           note: clock_tree: frozen.except allows 24 changes

A frozen-only run of ECO 1 with no exception at all, on the same layout in another build
folder, failed on exactly 24 clock-tree changes, each an added sink: the 16
``u_cfg.page_thr[N]$_DFFE_PP1P_`` registers and ``u_bbuf0.rd_data[4..7]$_DFFE_PP0P_`` and
``u_bbuf1.rd_data[4..7]$_DFFE_PP0P_``. Its placement, pins, pin order, outline and
TopMetal1 and TopVia1 items passed. So the 28 other capture registers of each buffer,
which the base already holds, were unchanged, and the exceptions now allow only the 24
sinks that ECO 1 adds.

ECO 2's exceptions were read against ECO 1's layout and their reason: ``u_cfg.erase_thr*``,
``u_seq.last_equalized*`` and ``u_seq.att_last*`` match no cell of ECO 1's layout, and 8, 2
and 1 registers of ECO 2's, its 11 new registers; its 31 gate names equal its
``reports/removed_cells.txt``. ECO 3 has no exception. Neither list changed, and both
levels' sign-off runs passed their frozen checks in this run.

Mutant survivors
----------------

Each survivor's line in ``mutants/mutants.csv`` was read at every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught, all
     - Survivors, all draw
     - Caught, control
     - Survivors, control draw
   * - base
     - 24 of 30
     - 0, 2, 11, 14, 21, 28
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
     - 0, 2, 12, 15, 23, 30
     - 18 of 20
     - 93, 110 (103 set aside by the command's rule)

The bmu gate's test enable stuck at 1 (mutant 12 at the base, 13 at the ECO levels) was
proved equivalent at every level of this run and redrawn, where ``runs/signoff-07.rst``
had it undecided at the base and ECO 3. At the base the mutant drawn in its place was
caught, so the base has 24 of 30 (23 in that record); at ECO 3 the bank-enable mutant (30)
was drawn in its place and survived, as at ECO 1 and ECO 2, so ECO 3 stays at 24. Every
survivor is one of those that the integration notes explain (What was not checked); none
changes a port under any input.

Release runs
------------

``signoff run signoff/pchd.toml -D variant=eco2 --release`` (and ``eco3``, ``eco1``) was run
on this run's build folder, one at a time at 8 threads after the whole run, alone on the
machine: ECO 2's from 08:29 to 08:52, ECO 3's from 08:52 to 09:15 and ECO 1's from 09:15
to 09:38. Each failed on the mutant check alone, which a release does not take from the
pending list:

.. code-block:: text

   SIGNOFF FAIL pchd-eco2 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL pchd-eco3 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL pchd-eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Each caught 24 of 30 mutants, with one proved equivalent, and ECO 1's passed its frozen
check with the narrowed list (``frozen.except allows 24 changes``). The base's release run
followed, from 10:25 to 10:47, and gave ``SIGNOFF FAIL pchd-base (not signed off): 29
passed; failed: mutants`` with 24 of 30 caught, as on this layout in
``runs/signoff-07.rst``.

Not checked
-----------

* The mutant check is open at every level, as above, and a release run fails on it.
* DRC density is not checked, since fill is the chip's, and the SRAMs are black boxes to
  DRC and LVS.
* Equivalence takes an x of the RTL as any value and holds ``scan_en`` at 0.
* The IR drop is static, at the workload's average power, with every TopMetal1 strap fed.
* Flat timing of a top with this block has not been run.
* The pin pitch and gap are derived for the chip's router on Metal3 (``doc/floorplan.rst``,
  Pins); no chip-level route to them has been run.
