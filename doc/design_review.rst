Design review
=============

The architecture plan was reviewed before design work began, from the requirements
and the plan alone, by working concrete cases through it. A second reading of the plan
added cases 11 to 14, and the ECO work found cases 15 to 17 in the plan's provisions
for the ECOs. Cases 18 to 22 come from the review of the plan for release 1.1 (spare
cells and the metal-only ECO 3), where they are findings 11 to 15, and case 23 from the
ECO 3 work. Cases 24 to 28 come from the review of the plan for release 1.2 (power
recovery), where they are findings 16 to 20, and cases 29 to 32 from the review of the
plan for release 1.3 (the pin plan), where they are findings 21 to 24. Each fault below is fixed in :doc:`plan` or :doc:`interface`,
and the last column names the bench run (``+test=NAME``), check or flow run that
shows the fix. Severity is that of the fault in the plan as reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 18

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - 1
     - high
     - A one-cycle ``core_rst_n`` pulse can fall between two clk_fe edges. The core
       clears its free toggles while the front end keeps its full toggles, so the core
       takes a buffer that is still being written, and ownership stays inverted.
     - A core reset resets the whole clk_fe domain asynchronously through the same
       port, and the front end is released only after the core side has cleared.
       ``smp_ready`` falls at once.
     - ``core_reset`` (one-cycle resets at several clk_fe phases, a transfer in the
       first cycle after each), ``fe_reset``
   * - 2
     - high
     - A block that passed early got a second, final attempt at the next tag, sent a
       second record and raised ``rf_ctrl[0]`` during the next block. A final attempt
       placed ahead of the next block's equalization exceeded 1,200 cycles.
     - A pass closes the block. A block that ends unpassed gets a final attempt only
       if its set of bursts was never attempted. That attempt is due at the new block's
       first hand-over, before any early attempt of the new block can be due, and the
       equalizer runs beside it. The worst case is 971 cycles (see Latency in
       :doc:`plan`).
     - ``early_pass``, ``tag_end`` (latency checked)
   * - 3
     - high
     - The equalization budget added up to 250 cycles against a bound of under 250.
     - Equalization runs from the first buffer read to the last bank write, budgeted
       at 64 + 160 + ``SOVA_DEPTH`` - 4 cycles. The hand-over counts only toward
       latency.
     - ``workload`` (``FIGURE equalize_cycles``)
   * - 4
     - high
     - Nothing at the ports showed the end of equalization or the length of an
       attempt, so the cycle figures could not be measured.
     - The status word carries the attempt's cycle count and the longest
       equalization of the bursts used.
     - every run that prints the figures
   * - 5
     - high
     - Metal1 and Metal5 are both horizontal in this kit, so Metal5 straps would reach
       few rails.
     - The rails join TopMetal1 vertical straps by via stacks at every crossing.
       Metal5 straps run only over the macro rows.
     - power grid and IR checks on the first routed layout
   * - 6
     - medium
     - A short burst packet would be equalized with stale samples, and a header inside
       an open packet had no rule.
     - A header closes and drops an open packet. Bursts of any length but 157 words,
       configuration packets of the wrong length, stray words and unknown kinds are
       dropped, and a dropped burst is missing.
     - ``malformed``
   * - 7
     - medium
     - With a gate per configuration register, a new threshold register would have no
       gated leaf that opens on its write.
     - The configuration registers share one unit gate that opens on any write, with
       an enable multiplexer per register and no inferred gates. Both ECOs add their
       threshold registers (16 and 8 flops) to that gate, so its own leaves keep 24
       free sink slots, split by copies of the gate, and with the sequencer's leaves
       at least 25.
     - ``make clock_tree`` (28 free slots under the configuration gate, 52 with the
       sequencer's)
   * - 8
     - medium
     - The equalizer units filled the west half at 52 to 60% while the east sat at
       21%.
     - The equalizer region is sized from the synthesized areas, so that no region is
       more than 10 points over the average density.
     - placement density map of the first placement
   * - 9
     - medium
     - Soft values had no stated width, and a 16-bit decoder metric could overflow.
     - Soft values are saturated to 8 bits (at most 127 in magnitude), so the largest
       terminated metric is 57,912.
     - ``full_scale``
   * - 10
     - medium
     - The limits set 64,000 cells against an estimate of 32,000, and bound neither
       crossings nor clock-tree figures.
     - Not changed. The count is an estimate until trial synthesis and the limit is a
       ceiling. The size is held to 32,000 by ``SOVA_DEPTH`` and recorded at each
       synthesis. Crossings are listed in the sign-off configuration with a shift-mode
       entry first, and insertion delay and skew are measured by a script of the
       project over every sink.
     - cell counts in ``runs/``, the crossings check in both modes
   * - 11
     - high
     - A clk_fe reset cleared the core's side of the queue asynchronously. Registers
       that sample it in the same cycle could disagree, for example the estimator
       started and the sequencer not, and a gate's latch could pass a short pulse.
     - clk_core sees ``fe_rst_n`` only through a reset synchronizer followed by a
       two-stage synchronizer, and clears its side synchronously. The front end is
       held in reset until that clear has ended.
     - the crossings check (reset scheme), ``fe_reset``
   * - 12
     - high
     - A block without early decoding had its final attempt at the next tag, passed,
       and raised ``rf_ctrl[0]`` while the radio received the next block.
     - ``rf_ctrl[0]`` rises only for a pass of the current block.
     - ``tag_end``
   * - 13
     - high
     - With ``blk_ready`` low, new bursts could overwrite the soft values of a block
       whose attempt was stopped before its traceback.
     - A burst is equalized only when its bank half belongs to its own block or to one
       with no attempt due, waiting or running. Otherwise it stays in its buffer.
     - ``backpressure``
   * - 14
     - medium
     - A clk_core reset in the middle of a record left the receiver counting words out
       of place for good.
     - A reset ends the record. The receiver drops the partial record and counts the
       next word as a status word.
     - ``core_reset`` (monitor kept running across the reset)
   * - 15
     - medium
     - Both ECOs add threshold registers that load on configuration writes, 24 flops,
       but the provision kept 25 free sink slots under the configuration and sequencer
       gates together, and the configuration gate alone had 4.
     - The configuration gate's own leaves keep 24 free slots, split by copies of the
       gate, and both gates together at least 25.
     - ``make clock_tree`` (28 and 52), ECO 1 and ECO 2 sign-off (frozen clock tree)
   * - 16
     - medium
     - The base drops the configuration data bits 15 to 3 and the buffer read bits that
       carry them, because no base register reads them, so the false-page threshold
       has no data to load, and their gates have too few free slots.
     - Not changed in the base, which is frozen. ECO 1 loads ``PAGE_THR`` and
       ``ERASE_THR`` from the read word one cycle ahead of the write stage and opens the
       configuration gate in that cycle too, so it needs only the 8 buffer read bits,
       which fit their own gates' leaves. The first form added the 13 data bits as
       well, 5 of them on free-running leaves.
     - ``make eco1-registers`` (24 new registers, none off a gate's leaf), ``fe_reset``
       (a word in flight at a clk_fe reset), ECO 1 sign-off
   * - 17
     - medium
     - Erasing a weak burst at position 3 clears bit 3 of the attempt's mask, which the
       sequencer used to tell the attempt after position 3, so that attempt would count
       as early, stay open and show position 2.
     - The burst-erasure patch adds a flag for the attempt after position 3 in place of
       mask bit 3.
     - ECO 2 bench, block 0x79 of ``config``
   * - 18
     - high
     - No free sink slot was kept under the result unit's gate, so a new status flop
       would be a ninth sink on a leaf, need a new leaf buffer, or land on another
       unit's leaf.
     - The clock-tree step keeps at least 4 free slots under the result unit's gate, as
       well as those under the configuration and sequencer gates, and the clock-tree
       check counts all three.
     - ``make clock-tree-level LEVEL=base`` of the 1.1 base in ``runs/signoff-05.rst``
       (free slots under each of the three gates), ``make eco3-registers``
   * - 19
     - high
     - Spares added after global placement change the placement, tree and routing of
       the released base and add about 480 cells after netlist freeze, so B2 masks taken
       against a 1.1 ECO 2 would differ from 1.0's B1 masks in every front-end layer.
     - Release 1.1 is a new layout of the base from the same RTL and netlist, with ECO 1
       and ECO 2 run again on it, and it supersedes the 1.0 layout for every stepping.
       The B2 mask list is taken against 1.1's ECO 2.
     - one ``make signoff`` of the four levels from a clean checkout
       (``runs/signoff-05.rst``), and the README's release section
   * - 20
     - medium
     - With the clock tree left out of ECO 3's frozen table, sinks moved between leaves
       would pass unnoticed, and a register check that looks only for new names would
       find nothing when the change reuses a cell that already exists.
     - ECO 3 keeps ``clock_tree`` frozen, with no exception since it hangs no flop on the
       tree. The register check also takes used spare flops and registers whose data pin
       moved.
     - ECO 3 sign-off (frozen, 8 items), ``make eco3-registers``, and
       ``make eco3-registers-bad`` (a spare flop hung on a net that clocks only clock
       gates fails)
   * - 21
     - medium
     - A metal-only change cannot add a buffer, so a ninth scan enable or reset pin on a
       net would break the electrical check.
     - Spare flops have their scan enable on ``scan_en`` and reset on the core reset in
       the base, so those trees are repaired with them counted. Only clock, data and scan
       data are tied. Other nets at 8 loads are split with a spare buffer, two an island.
     - ECO 3 sign-off, electrical check; ``make xprop`` on the 1.1 base with the spares
   * - 22
     - medium
     - A denser spare grid in the east half would leave the configuration registers at
       the west edge with sparse islands.
     - The denser grid is laid over the placed registers of the configuration registers,
       the sequencer and the result unit, found by name after global placement.
     - ``make spare-map`` on the 1.1 base (``runs/spares-01.rst``): every register of
       the three units within 150 um of an island
   * - 23
     - low
     - The plan takes a spare flop for ``status[18]``, but the base netlist already holds
       the whole 32-bit status register, with bit 18 loaded from a tie cell under the
       result unit's status gate and on a scan chain. A spare flop would leave a second,
       constant ``status[18]`` behind, which equivalence pairs with the RTL's register
       by name.
     - ECO 3 moves the data pin of the existing ``status[18]`` register from its tie
       cell to the Fire result. No spare flop, clock pin or scan link changes, and no
       spare is needed, since the Fire result drives 5 pins afterwards.
     - ``make eco3`` (``runs/signoff-05.rst``), ``make eco3-equiv``, ECO 3 sign-off
   * - 24
     - high
     - Release 1.2 lays out ECO 2 again and makes ECO 3 metal-only on it, while the
       documents still took B1's masks from 1.1, so B2's metal list would be ordered on a
       placement that differs in every front-end layer.
     - Release 1.2 supersedes 1.1 for every stepping, as 1.1 did 1.0. B1's full mask set
       comes from 1.2's ECO 2 and B2's list is taken against it. Release 1.1 stays
       buildable from its commit, with its figures in ``runs/signoff-05.rst``.
     - ``make eco3-masks`` against 1.2's ECO 2 in ``runs/signoff-06.rst``, and the README's
       and the integration notes' release sections
   * - 25
     - high
     - A gate above the unit gates enabled by "a unit busy or a packet waiting" stays shut
       after a core reset with no traffic, since ``queue_ready`` is set only on a packet
       reader edge and the front end is held in reset until then, so ``smp_ready`` never
       rises. An ``rf_ctrl`` pulse at an attempt's end would also last until the next
       packet.
     - The trunk gate's enable is the OR of every gate enable below it and every memory
       wrapper's request, and the core reset opens it.
     - ``+test=core_reset`` and ``+test=fe_reset`` on the routed netlist (sign-off gate
       simulation), the bench's one-cycle check of ``rf_ctrl[1]`` in every run, and
       ``make trunk-enable-bad``, in which the bench fails on the busy-only enable
       (``smp_ready`` stays low) and on an enable without the result unit's request
       (``rf_ctrl[1]`` high for more than one cycle)
   * - 26
     - high
     - The plan took the base's margins, but ECO 1 had +0.29 ns on ``PAGE_THR`` and
       ECO 2's skew was 0.08 ns over the base's, so a tree that suits the base can fail
       ECO 1's setup or ECO 2's skew with a frozen tree and at most 150 cells.
     - Every trial runs ECO 1 and ECO 2 on its base and is judged by their slack,
       insertion delay and skew as well as the base's.
     - the trial table of ``runs/power-02.rst``, and the figures of all four levels in
       ``runs/signoff-06.rst``
   * - 27
     - medium
     - Re-clustering removes the free sink slots that 1.1 kept by chance, and the count
       included leaves that clock only gates, which the register check refuses.
     - Each gate keeps its own reserve on leaves that clock registers: 24 under the
       configuration gate, 3 under the sequencer's, 4 under the result unit's and 4 under
       each burst buffer's capture gate. The clock-tree check counts them per gate.
     - ``make clock-tree-level LEVEL=base`` (``runs/signoff-06.rst``), which fails below a
       reserve, and the ECO register checks
   * - 28
     - medium
     - The ungated tree also reaches the seven macro clock pins, each wrapper's capture
       logic and the west-edge synchronizers, so moving the unit gates would not reach the
       idle target.
     - A trunk gate above the unit gates, with the macro clocks and capture logic below it
       and a small free branch for the synchronizers and reset logic, as an RTL change
       whose reason is the power report.
     - the idle breakdown by clock branch before (``runs/power-01.rst``) and after
       (``runs/power-02.rst``, ``runs/signoff-06.rst``), slow corner with the run's
       parasitics
   * - 29
     - high
     - Pins are placed at the floorplan step, before placement, the clock tree and
       stitching. Groups centred on the registers that they meet would be read from
       unplaced cells, and a table copied from 1.2 keeps where 1.2's placer pulled them.
     - ``flow/pin_plan.tcl`` derives each group's position by query from what the
       floorplan fixes: the macro rows (``smp_*`` centred between ``u_bbuf1``'s top and
       ``u_bbuf0``'s bottom), the central band, the decoder's region (``blk_*`` and
       ``rf_ctrl`` within its band) and the die's edges (``clk_core`` at the middle of the
       east edge). Placement brings the registers to the pins.
     - ``make pin-check`` at every level of the whole run in ``runs/signoff-07.rst``,
       and ``make pins-bad``, in which the check fails on a moved, a removed and an
       added pin; the plan's table with its reasons in :doc:`floorplan`, Pins
   * - 30
     - high
     - ECO 1's configuration case already sets ``PAGE_THR`` at block 0x76's metric, so a
       new threshold case would not answer the survivor ``u_cfg.page_thr[7]`` inverted.
       ECO 2's and ECO 3's patches rewrite the same case's expected list, so a change to
       ECO 1's cases alone stops both builds.
     - The survivor's log and repeat command show that the mutated bit is the register's
       Q, not its reset value. Q also feeds the register's hold path, so the bit flips
       on every gated configuration edge that does not load it, and a threshold written
       alone reads back as written. ECO 1's configuration case now writes the threshold
       and then a second word, ``(0x02,27),(0x01,2)``, and checks block 0x7D, and ECO 2's
       and ECO 3's patches were rebased in the same commit.
     - the mutant check of ECO 1 in the whole run of ``runs/signoff-07.rst``, with the
       survivor's log read (Mutant check in :doc:`integration`); the mutant on the 1.2
       ECO 1 bench fails the configuration case with 7 errors; ``make signoff`` of all
       four levels
   * - 31
     - medium
     - A clock root kept short cannot hold: ``clk_core`` is on the east edge and the
       tree puts the trunk gate near the die's centre. Moving the gate east would
       lengthen its enable, the OR of every request, on ECO levels whose tree is frozen.
     - ``clk_core`` and ``core_rst_n`` sit at the middle of the east edge, level with the
       die's centre, and the trunk gate and root buffer stay where the tree places them.
     - insertion delay and skew at every level, and ECO 1, ECO 2 and ECO 3 setup beside
       the base's, in ``runs/signoff-07.rst``
   * - 32
     - medium
     - Fixed scan ports with chains stitched by location: chain 7's serpentine starts and
       ends at the west ends of two halves of the clk_fe registers, so adjacent
       ``scan_in[7]`` and ``scan_out[7]`` could sit beside only one end, and chains 0 to 6
       would end across the whole core height.
     - Each chain is stitched from its own ports (``flow/stitch.tcl``): its first register
       is the one nearest its ``scan_in``, its last the non-synchronizer register nearest
       its ``scan_out``, and chains 0 to 6 take their bands in the order of their pins.
     - ``make scan-shift`` at every level, and each chain's links from its ports in the
       stitch log, in ``runs/signoff-07.rst``
