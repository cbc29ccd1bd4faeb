Fire check status, metal-only ECO 3
===================================

ECO 3 makes bit 18 of the status word 1 when the attempt's Fire check passed, whatever
the false-page guard decided. ``make eco3`` was run on the routed layout of ECO 2 of the
1.1 base with the script of commit ``e048bde`` and 4 threads. The whole run of
``runs/signoff-05.rst`` (commit ``e84a672``) repeated it from a clean checkout with the
same figures.

The change
----------

The plan took a spare flop for ``status[18]``. The base netlist, however, already holds
the whole 32-bit status register: synthesis kept ``u_result.status[18]`` on the status
gate's leaf and on a scan chain, with its data pin on a tie cell (net ``_29031_``), and
the word-0 leg of the ``blk_data[18]`` selection already reads it. A spare flop would
have left that register behind as a second, constant ``status[18]``, which equivalence
pairs with the RTL's register by name. So the script moves only the register's data pin
from the tie net to the Fire result, the ``u_tb_fire.pass`` register's output, which
the ECO netlist gives it, and routes the two nets again:

.. code-block:: text

   Status bit 18 data: _29031_ -> u_tb_fire.pass, now 5 loads
   Nets to route again: 2
   Hold slack at u_result.status[18]$_DFFE_PP0P_/D: 0.165223 ns
   Spare cells used: 0
   Antenna faults after the ECO route: 0
   Cells added, moved or resized: 0, removed: 0
   Router violations: 0

The Fire result drives 5 pins afterwards, so no spare buffer splits it, and the hold slack
at the fast corner is over the 0.1 ns margin, so none delays it either. Both steps are in
the script and run only when needed. The setup slack of the new path is 6.072 ns at the
slow corner. The clock tree and the scan chains are untouched, so no scan link is new.

The new-register check takes the registers whose data pin moved, and used spare flops:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock gate
     - Leaf driver
     - Free slots before
     - Sinks after
   * - ``u_result.status[18]$_DFFE_PP0P_``
     - ``clockgate$_10``, under the result unit's gate
     - ``clkbuf_0__00265_``
     - 2
     - 6

``make eco3-registers-bad`` hangs ``spare_00_dff_0`` on ``clknet_leaf_4__00246_``, a net
of the sequencer's gate that clocks 8 clock gates and no register, and the check fails
with "spare_00_dff_0 is on clknet_leaf_4__00246_, which clocks no other register".

Masks
-----

``make eco3-masks`` compares ECO 3's GDS with ECO 2's, layer by layer (113 s, 591 MB).
34 layers were compared, and only metal and via layers changed:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Changed area (um2)
     - Polygons
   * - Metal2
     - 10/0
     - 8.513
     - 7
   * - Via2
     - 29/0
     - 0.433
     - 12
   * - Metal3
     - 30/0
     - 45.621
     - 11
   * - Via3
     - 49/0
     - 0.361
     - 10
   * - Metal4
     - 50/0
     - 69.478
     - 5
   * - Via4
     - 66/0
     - 0.072
     - 2
   * - Metal5
     - 67/0
     - 10.618
     - 1

Metal1, Via1, TopVia1, TopMetal1 and every base layer are unchanged. ``make masks-bad``
moves one flop of ECO 2 by 0.48 um, and the comparison then fails on Activ, GatPoly,
Cont, pSD and NWell.

Function
--------

* ``make eco3-bench``: 14 cases passed. In ``config``, block 0x7C passes its Fire check at
  metric 27 with ``PAGE_THR`` at 27, the guard holds it back, and its record is sent with
  status ``7c340000`` (bit 18 at 1, bit 19 at 0).
* ``make eco3-bench-stuck``: with bit 18 stuck at 0, 13 of 14 cases fail (``idle`` passes),
  and with it stuck at 1, 10 fail (``early_pass``, ``core_reset``, ``estimator_reset`` and
  ``idle`` pass, having no record whose Fire check failed).
* ``make eco3-equiv``: the routed netlist is proved equal to ECO 2's RTL with the ECO 3
  patch (12 s). ECO 2's routed netlist against the same RTL is not proved, and the checker
  names the status register's bit 18 data as the point that differs.

Sign-off
--------

The sign-off run of ECO 3 holds the layout to ECO 2's with the frozen table (base
layers, placement, clock tree, pins, pin order and outline, and the TopMetal1 and TopVia1
layers) and goals of 0 cells added and 0 moved. Its figures are in
``runs/signoff-05.rst``. The function checks of a first sign-off run here failed because
the ECO sources were copied again while it ran, and a second was stopped by the
machine's memory limit with a third run beside it, so neither counts.
