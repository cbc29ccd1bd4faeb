Project checks on the routed design
===================================

``make signoff`` was run from a clean checkout at commit ``6f1bc72``. Before the
sign-off command it runs the project's own checks on the routed netlist
``build/flow/final.v`` (``make checks``) and then the same checks on broken copies
(``make checks-bad``), each of which must fail. The clock-tree check runs inside
``make layout``, with its own broken input.

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
     - Measured
     - Broken input, and what it gave
   * - Scan shift through every chain at 20 MHz
     - no mismatch
     - 8 chains of 645, 644 (six) and 62 flops, all 4,571 scan flops on a chain, 0
       mismatches
     - first flop of chain 3 with its scan input tied: the chain walk stops at
       ``scan_in_gate_3``; one flop's scan enable tied: the shift fails
   * - No control output unknown after reset, four states
     - none
     - 0 of 825 samples of ``smp_ready``, ``blk_valid`` and ``rf_ctrl``, on the RTL and
       on the netlist
     - ``rf_ctrl[2]`` register without its reset: unknown samples, fail
   * - Idle standard-cell power against full load, slow corner, SRAMs left out
     - at most 15%
     - 10.8% (1.009 mW idle, 9.315 mW in the workload), with parasitics; 9.7% in the
       clean run, which read none
     - every unit gate held open: over the limit, fail
   * - Starting utilization
     - 46%, within 2 points
     - 45.92% at the floorplan, 51.80% after placement
     - a floorplan with the macros alone: fail
   * - Insertion delay, clk_core, slow corner, every sink with the macros
     - 2.7 ns
     - 1.680 ns
     - a hand-made tree: 4.179 ns, fail
   * - Skew, same
     - 0.6 ns
     - 0.326 ns
     - 4.178 ns, fail
   * - Free sink slots under the configuration gate, and with the sequencer's
     - 24, and 25
     - 28, and 52
     - no unit gates: 0, fail
   * - Floorplan and scan targets (sides, keep-outs, orientation, chains, layers)
     - as planned
     - pass
     - ``tests/cases/bad_floorplan.def``: 26 faults

The power figures come from SAIF recorded by Verilator on the netlist in the bench's
idle run (812 to 50,812 ns, clock running, no bursts) and workload run (388 to
144,558 ns), read by OpenSTA, which annotated every pin. In the clean run the check
found no parasitics beside the routed netlist and gave 9.7% from pin loads alone. It
was repeated with the slow-corner extraction of the base sign-off run
(``runs/signoff-02.rst``), which gives 10.8%, and ``make signoff`` now takes idle power
that way, after each level's sign-off run. The ECOs, measured the same way on their own
netlists and extractions, give 11.1% each (1.041 of 9.364 mW for ECO 1, 1.042 of
9.374 mW for ECO 2). In the idle run most of the power is in the clock tree up to the
unit gates.
