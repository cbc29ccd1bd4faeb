Placement at the chosen depth
=============================

``make flow`` was run at ``SOVA_DEPTH`` 19 after the depth was chosen (see
``runs/synthesis.rst``), with the same settings as the first placement: slow corner,
functional constraints, 5% on-chip variation, clock uncertainty, scan flops and clock
gates in place, ideal clocks, wires estimated from the placement, 4 threads.

First attempt
-------------

The equalizer grew by about 5,400 cells, so its region no longer fitted west of the
soft banks at 6 points over the average density. The floorplan step stopped, as it
should, with the equalizer at +12.1 points. The deinterleaver now takes a box in the
middle third of the band at the east end of the soft banks, and the equalizer region
wraps round it and reaches further east, which brought it to +6.0 points.

The placement then missed setup:

.. code-block:: text

   clk_core  -0.771  15 cells  5677 um  wire  u_pkt_rd.offer_pos[1] -> u_seq.taken[3]
   clk_core  -0.645  15 cells  5695 um  wire  u_pkt_rd.offer_pos[1] -> u_seq.pending_pos[0]

The packet reader sits with the front end at the west edge, and the sequencer with the
decoder units at the east edge, 1.3 mm away. The burst offer crossed the die and then
passed the tag compare and the take decision in the same cycle.

Fix
---

The sequencer now registers the offer before it decides, so the crossing has a cycle of
its own. The copy is cleared together with the answer, because the packet reader
withdraws its offer only on the cycle after the answer. All twelve bench runs pass with
the change. The configuration registers moved from the decoder region to the front-end
region beside the packet reader that writes them. Two capture registers at the ends of
the burst buffers stood 51 um from their pins; they are now placed at the nearest free
spot within four rows and three widths of the pin, mirrored where that brings the D pin
nearer, and the farthest is 42.3 um.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - After the fix
   * - Setup WNS, slow corner
     - -0.771 ns
     - +0.963 ns
   * - Setup TNS
     - -6.655 ns
     - 0
   * - Recovery WNS
     - +1.768 ns
     - +2.303 ns
   * - Hold WNS, ideal clocks, no hold repair
     -
     - -0.241 ns
   * - Cells after repair
     -
     - 38,159
   * - Cell area after repair
     -
     - 613,329 um2
   * - Farthest capture register
     - 51.4 um
     - 42.3 um

The worst paths are now the packet reader's buffer select (+0.963 ns, 20 cells) and
the sequence estimator's add-compare-select loop (+1.033 ns, 31 cells). The core is
1,655.52 by 1,103.76 um (1.5:1) at 45.9% starting utilization.

.. list-table:: Region densities against the 43.3% average
   :header-rows: 1

   * - Region
     - Density
   * - front end and configuration
     - 42.3% (-1.0 points)
   * - equalizer
     - 49.3% (+6.0 points)
   * - deinterleaver
     - 47.1% (+3.8 points)
   * - decoder, traceback, result, sequencer
     - 31.0% (-12.3 points)

The density map (``doc/images/place-02-density.png``) shows the equalizer evenly spread
over the west and central band and no hot spot over 10 points. The east end beside the
traceback store is empty, which leaves room for the clock tree and the ECOs.

Not checked here: hold after a clock tree, the fast corner, routing and IR drop.
