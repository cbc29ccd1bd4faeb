First whole sign-off run
========================

``signoff run signoff/pchd.toml -j 8`` was run once on the routed layout of
``runs/route-01.rst`` (RTL as of commit ``a1e172b``, ``SOVA_DEPTH`` 19), in both modes
at the slow, typical and fast corners. It took 33 minutes, of which DRC took 26 and the
random runs of the RTL comparison 6.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL pchd-base (not signed off): 27 passed; failed: crossings, record;
     open: mutants; not applicable: frozen, rebuilt, levels, faults

Every timing, layout and deck check passed: slack in 39 items (setup +1.155 ns at the
slow corner, hold +0.030 ns at the fast corner, in both modes), clocks, electrical,
routing with no violation, antennas, grid, IR drop, power, DRC with no marker, LVS, the
equivalence of the final netlist with the synthesized one and with the RTL, gate-level
simulation of every bench run on both netlists, coverage and the goals.

Failures and fixes
------------------

Crossings failed on the shift-mode entry, which named functional inputs and the
toggles as well as the reset ports:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 61 s
         fail other/core_rst_n: smp_data, smp_valid, u_fe_if.buf_full, u_pkt_rd.buf_free,
         u_pkt_rd.queue_ready: matches no crossing that an earlier entry has not taken

The command does not search the shift mode, which only shifts the chains, so only the
reset ports, which the functional entries also take, can stand in that entry. It now
names ``core_rst_n`` and ``fe_rst_n`` alone, and a crossings run after the change
passed 5 of 5 items.

Record failed because ``runs/signoff.csv`` did not exist yet. It is written by the next
whole run with ``--record``, from a clean checkout through ``make signoff``.

The mutant check stays open, as ``tb/pending`` says: 23 of 30 mutants over all modules
are caught against a bar of 26, and 19 of 20 in control logic.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow / typical / fast, functional
     - +1.155 / +3.034 / +3.197 ns
   * - Hold WNS, slow / typical / fast, functional
     - +0.180 / +0.180 / +0.030 ns
   * - Setup WNS, slow, shift
     - +2.313 ns
   * - Clock latency and skew at the registers, clk_core, slow
     - 1.576 ns, 0.155 ns
   * - Port skew
     - 0.047 ns
   * - Clock slew at the typical corner
     - 58 ps
   * - Static IR drop, worst rail
     - 0.30 mV (0.025%), fed over the 33 TopMetal1 pin shapes of each rail
   * - Power in the workload, typical corner
     - 10.19 mW, of which macros 0.65 mW and clock 2.62 mW
   * - Synthesized cells, logic cells
     - 33,367, 31,950
   * - Placed cells, cell area, utilization
     - 38,549, 628,098 um2, 52.6%
   * - Die
     - 1,675.68 by 1,126.44 um (1,887,553 um2)
   * - Wire length, vias
     - 2,017,491 um, 297,348
   * - Coverage, lines and branches
     - 98.7%, 96.8%

Not checked by this run
-----------------------

The IR figure feeds each rail over every pin shape of the block, as the chip's
TopMetal2 grid would. The drop from the chip's own bumps to those pins belongs to the
top level, which shares the 3% with the block. DRC density was not checked. The
SRAMs are black boxes to DRC and LVS.
