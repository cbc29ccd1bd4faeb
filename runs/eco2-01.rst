Burst erasure ECO, first attempt
================================

``make eco2`` runs ``flow/eco2.tcl`` on ``build/eco1/final.odb``, the routed result of
the false-page guard, with the netlist ``build/eco2/synth/pchd.v`` synthesized from the
patched sources in ``build/eco2/src``. The change has no single joining gate as ECO 1
had, so the script works from the inputs that change. It lists every register and clock
gate input of the ECO netlist that one of the 11 new registers (``u_cfg.erase_thr[7:0]``,
``u_seq.last_equalized[1:0]`` and ``u_seq.att_last``) reaches through logic, 32 in all,
and feeds each from the ECO netlist's cone. A block net stands for a net of that cone
when a gate of the block has the same function on the same nets, or when 2,048 random
patterns on the register outputs give it the same values. Pattern matches are taken only
for nets that read no new register, since the erasure acts on rare conditions that random
patterns seldom meet; an earlier run that matched those nets too failed equivalence on
``u_seq.closed[1]``. Placement, clock leaves, scan, buffers, hold delays and routing then
follow ``flow/eco1.tcl``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - Setup WNS, functional, slow corner, flow
     - 0.772 ns
     - -1.906 ns
   * - Hold WNS, fast corner, flow
     - 0.070 ns
     - 0.070 ns
   * - Cells added, of them registers
     -
     - 184, 11
   * - Router violations, antenna faults
     - 0, 0
     - 0, 0

``make eco2-equiv`` proves ``build/eco2/final.v`` equal to the patched RTL (the equivalence checker
EQUIVALENT), and ``scripts/scan_shift.py`` passes on it. The ECO is not signed off. A
partial run (``--only frozen,slack,clocks,electrical,goals``) gave:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 3 pins over; worst _29337_/Y 9 (at most 8),
         u_seq.att_phase[0]$_DFFE_PP0P_/Q 9 (at most 8)
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -2.5215 ns (at least 0),
         u_cfg.erase_thr[1]$_DFFE_PP0P_/Q_N to u_seq.due[0]$_DFF_PP0_/D; 10 of 9841 endpoints miss
   PASS  clocks       16 of 16 items passed
   FAIL  goals        fail cells_added: 184 (at most 150)

The fan-out misses are on nets that already had 8 loads. The buffering step moves the new
loads behind a buffer, but the buffer is then the ninth load. Such a buffer must hang on
a net of the driver's buffer tree that has room. The whole sign-off run was not made.

Causes
------

Copying the changed part of each cone keeps 171 cells before buffers. About 97 of them
lie between the new registers and the 32 inputs in the ECO netlist, because the erasure
reaches the early trigger, the received mask, the closing of a block and the record
position, and synthesis spreads each of these over many gates of the sequencer. The RTL
change itself is a few gates at each of those points (the early trigger, the mask's set
condition and the uses of ``att_mask[3]`` that become ``att_last``). A patch at those
points, rather than at the register inputs, is the next attempt.

The gates of the old cones that no longer drive anything are still in the layout. They
were left so that the frozen placement holds, and must be swept, and listed under
``except``, once the patch is small enough.

The setup miss runs from ``u_cfg.erase_thr[1]`` through the compare with the burst's peak
to ``u_seq.due[0]``. The threshold registers must stay within reach of the configuration
gate at the west edge, which keeps the clock slew under its limit, while the peak and the
sequencer sit in the east. With the registers left where their data pins put them, the
miss was 0.257 ns, but those leaves then break the clock slew limit as they did in
ECO 1. The compare belongs beside the sequencer, with the threshold's 8 bits carried
across the die on buffered wires.
