First placement
===============

``make flow`` was run on the synthesized netlist ``build/synth/pchd.v`` at
``SOVA_DEPTH`` 12. It synthesized the RTL as it stood, then ran the floorplan, scan swap,
power grid, placement with scan stitching and repair, the floorplan check and the
report step, with 4 threads. Timing is at the slow corner (1.08 V, 125 C) with the
functional constraints, 5% on-chip variation, the clock uncertainty, scan flops and
clock gates in place, ideal clocks and wires estimated from the placement.

Synthesis took 8 s, and the layout stages took 1 s (floorplan), under 1 s (scan swap),
1 s (power grid) and 11 s (placement). The pictures took 2 s.

Floorplan
---------

The netlist holds 411,649 um2 of cells and 333,169 um2 of macros. At 46% utilization
and a ratio of 1.5 this gives a core of 1,559.04 by 1,039.50 um in a die of 1,579.20 by
1,062.18 um. The central band between the capture strips runs from y = 194.5 to 867.6 um.

The equalizer holds three quarters of the cells, so its region is sized at 6 points over
the average density and reaches east to x = 1,159 um. The deinterleaver has a 40 um
strip east of it, inside the span of the soft banks (x = 723 to 1,207 um). The decoder,
traceback, result, sequencer and configuration take the rest of the band to the east
edge and the free corners beside both macro rows. The floorplan step stops if any region
comes out more than 10 points over the average.

The read-data registers of the seven wrappers (104 of them, as synthesis removed 40
unused bits) are set before their macro pins, just past the 30 um keep-out, and held
fixed through global placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, all checks
     - 0.530 ns
   * - Setup WNS, clk_core and clk_fe paths
     - 0.530 ns
   * - Recovery WNS (reset release)
     - 1.571 ns
   * - Setup TNS
     - 0.000 ns
   * - Hold WNS (ideal clocks, before any repair of hold)
     - -0.368 ns
   * - Utilization after repair (cells and macros over the core)
     - 51%
   * - Cells after repair
     - 31,074, 498,388 um2
   * - Final overflow of global placement
     - 0.095
   * - Farthest capture register from its macro pin
     - 47.6 um (u_bbuf1.rd_data[31])
   * - Scan chains
     - 515, 515, 515, 515, 514, 514, 514 flops on clk_core, 62 on clk_fe

The target of -0.365 ns is met. The report gate fails on 16 unconstrained endpoints:
the eight ``scan_out`` ports and the scan inputs of the eight first flops of the chains,
as the functional constraints give the scan ports no delay.

Region densities after repair, against an average of 41.2%:

.. list-table::
   :header-rows: 1

   * - Region
     - Density
     - Over the average
   * - front_end
     - 44.6%
     - +3.4 points
   * - equalizer
     - 47.0%
     - +5.8 points
   * - deinterleaver
     - 19.9%
     - -21.3 points
   * - decoder
     - 32.9%
     - -8.3 points
   * - capture strips
     - 26.7% to 43.9%
     - -14.5 to +2.7 points

Worst paths
-----------

The worst clk_core path runs from ``u_pkt_rd.cfg_wr_addr[7]`` to ``u_cfg.tsc[0]``, with
a slack of 0.530 ns. It has 8 cells but 3,041 um of wire, since the packet reader sits at
the west edge and the configuration registers in the decoder region at the east. Its
cause is the wire. It is a placement matter: the configuration unit belongs beside the
packet reader that writes it.

The next paths, from 0.834 to 0.871 ns, are the add-compare-select steps of the sequence
estimator (``u_sova.metric[13][0]`` to ``u_sova.metric[14][9]``, 34 cells) and the branch
metrics (``u_chan_est.sym_q[1]`` to ``u_bmu.bm[208]``, 31 cells, and ``u_bmu.bm[40]`` to
``u_sova.metric[2][11]``, 33 cells). They are logic paths of 30 to 34 cells with 300 to
650 um of wire. None needs a change in the RTL at this stage. The clk_fe paths keep more
than 18 ns.

All paths with their depth, fan-out, wire length and cause are in
``build/flow/reports/worst_paths.txt``, the recovery paths in ``recovery_paths.rpt``.

Density map
-----------

.. image:: ../doc/images/place-01-density.png

.. image:: ../doc/images/place-01-placement.png

The map shows the equalizer spread evenly over the west and central band, with bins
mostly between 40 and 70%. The deinterleaver strip and the corners beside the east end
of both macro rows stay nearly empty, and the decoder cells gather in the middle of the
east band. Single bins reach 80 to 100% across the equalizer, but no area of them
forms a hot spot.

Changes before the next run
---------------------------

- Move the configuration unit next to the packet reader, which shortens the worst path.
- Use the empty south-east corner, or shrink the decoder region, once the RTL grows with
  ``SOVA_DEPTH`` 18.
- Find the cell that detailed placement moved by 1,173 um, most likely a repair buffer
  outside every region.
- Give the scan ports delays in the functional constraints, which clears the report gate.
