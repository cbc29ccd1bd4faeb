Sign-off of the base design
===========================

``make signoff SIGNOFF_ARGS=--record`` was run from a clean checkout of commit
``6f1bc72``. It rebuilt synthesis, the layout to GDS, the hand-off views and the
project's own checks (``runs/checks-01.rst``), then ran the whole sign-off command in
both modes at the slow, typical and fast corners, and wrote ``runs/signoff.csv``. It
took 40 minutes, of which DRC took 26.

Since the first whole run (``runs/signoff-01.rst``) the shift-mode crossing entry names
the reset ports alone, the configuration gate keeps 24 free sink slots of its own, and
the bench catches 26 of 30 mutants.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS pchd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines left out above (placement, grid, antenna, coverage, parasitics, electrical,
corners, macros, power, constrained, exceptions, sdc, goals) passed too. Record was not
applicable because this run wrote the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, functional / shift
     - +1.153 / +2.260 ns
   * - Hold slack, fast corner, both modes
     - +0.057 ns
   * - Clock latency and skew at the registers, clk_core, slow
     - 1.566 ns, 0.176 ns
   * - Port skew
     - 0.044 ns
   * - Clock slew, typical corner
     - 60 ps
   * - Static IR drop, worst rail
     - 0.29 mV (0.024%)
   * - Power in the workload, typical corner
     - 10.19 mW
   * - Synthesized cells, logic cells, placed cells
     - 33,367, 31,950, 38,771
   * - Cell area, utilization
     - 629,346 um2, 52.7%
   * - Mutants caught, all modules / control logic
     - 86.7% / 95%
   * - Coverage, lines / branches
     - 98.7% / 96.8%
   * - Largest decode latency, equalization, attempt
     - 950, 214 and 465 clk_core cycles
   * - DRC markers, router violations
     - 0, 0

The IR figure feeds each rail over all 33 TopMetal1 pin shapes, as the chip's grid
would; the share of the 3% that the top level takes for its own grid is the top's. DRC
density was not checked, and the SRAMs are black boxes to DRC and LVS.
