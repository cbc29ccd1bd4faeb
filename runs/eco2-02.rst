Burst erasure ECO on the second false-page guard
================================================

``make eco2`` was run again on the second form of ECO 1 (``runs/eco1-02.rst``), whose
thresholds load from the word as the packet reader reads it. The patch follows: its RTL no
longer changes the configuration registers, because ``ERASE_THR`` already loads from the
read word in ECO 1's form of ``pchd_cfg``, and its ``config`` case follows the threshold
write with a ``TSC`` write in the same packet. Commits ``5d9851d`` (patch and script),
``becc9f2`` (fan-out relief shared with ECO 1) and ``85ea1a9`` (case), with 4 threads.

The script gained two steps. It now also indexes the logic ahead of the old registers of
each new register's unit (``u_cfg`` and ``u_seq``), so that the read word's multiplexers
and address decode that ECO 1 placed for ``PAGE_THR`` are reused for ``ERASE_THR`` by their
patterns. And it replaces a new register's hold logic with one multiplexer wherever a truth
table over the gates between its D pin and a few leaf nets shows a multiplexer of an enable,
a data net and Q. Synthesis held ``ERASE_THR`` with an OR-AND-invert gate, a NAND and
inverters, which the earlier match on one gate form missed. Seven registers are now loaded
that way.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - On the first ECO 1 (``runs/eco2-01.rst``)
     - On the second ECO 1
   * - Cells added, of them registers
     - 144, 11
     - 138, 11
   * - Cells moved, removed
     - 0, 32
     - 0, 26
   * - Setup WNS, functional, slow corner, flow
     - 0.978 ns
     - 0.466 ns
   * - Hold WNS, fast corner, flow
     - 0.070 ns
     - 0.069 ns
   * - New registers off a gate's leaf
     - 0
     - 0
   * - Router violations, antenna faults
     - 0, 0
     - 0, 0

Before the two steps the same run added 155 cells, over the 150 allowed. The index brought
it to 147, and the multiplexers to 138. The 16 patch points still bring all 32 changed
inputs to the ECO netlist's patterns. ``signoff/eco2.toml`` lists the 26 removed cells, as
``build/eco2/reports/removed_cells.txt`` gives them. ``make eco2-equiv`` proves the routed
netlist equal to the patched RTL, ``make eco2-registers`` finds all 11 new registers on
free leaves of their gates, and the scan shift passes with chains of 650, 649, 665, 644,
644, 644, 648 and 62 flops.

The setup margin is smaller than on the first ECO 1 because the worst path is now ECO 1's
``PAGE_THR`` compare, not ECO 2's logic.

Mutants
-------

``signoff run signoff/pchd.toml -D variant=eco2 --only mutants,bench`` first caught 25 of
30. The survivor was bit 3 of ``ERASE_THR`` inverted at its output, which also inverts the
value that the hold path feeds back. The configuration gate now opens on both the read
word and the write stage, so a one-word packet gives the register two edges, and the second
flipped the bit back before any burst read it. With the ``TSC`` write after it, the packet
gives three edges and the case fails on that fault. An RTL copy with the same fault
showed it (``config`` failed, the other cases passed), and the repeated mutant check caught
26 of 30. The four survivors are the ones listed before: lost resets of always-written
registers (``u_bmu.bm``, ``u_chan_est.correlation_q``), bank 2's inverted clock, and
extra reads of soft-value bank 1, none of which the ports can show.

The whole sign-off of this level is in the record of the whole ``make signoff`` run.

Clock leaf
----------

The whole run of ``runs/signoff-03.rst`` showed the new ``u_seq.last_equalized[0]`` as the
earliest sink of ``clk_core``, at 1.312 ns against 1.472 ns for any other sink, and the
skew over every sink at 0.557 ns of the 0.6 ns limit. The script had hung it on
``clknet_leaf_5__00246_``, a net of the sequencer's gate that drives only six clock gates,
since that net had free slots. The register was on its own gate but a gate's delay ahead
of every register it talks to. ``join_clock_leaf`` now takes only leaves that clock
registers, and ``scripts/eco_registers.tcl`` fails on a new register whose net clocks no
other register, which it did on that layout. Both ``last_equalized`` bits now sit on
``clknet_leaf_12__00246_`` (8 sinks after), ECO 2 adds 137 cells, and a partial sign-off
run (clocks, frozen, electrical, slack, equiv) passed with the sign-off skew at the
registers down from 0.528 to 0.246 ns and setup at +0.373 ns. ECO 1 came out unchanged.
Commit ``e459883``.
