Burst erasure ECO
=================

``make eco2`` runs ``flow/eco2.tcl`` on ``build/eco1/final.odb``, the routed result of
the false-page guard, with the netlist ``build/eco2/synth/pchd.v`` synthesized from the
patched sources in ``build/eco2/src``. The script lists the register and clock gate
inputs of the ECO netlist that one of the 11 new registers (``u_cfg.erase_thr[7:0]``,
``u_seq.last_equalized[1:0]`` and ``u_seq.att_last``) reaches through logic, 32 in all,
and then patches the block at the nets that the change rewires rather than at those
inputs.

A net of the ECO netlist that reads a new register is a candidate point when a block net
has its patterns with ``ERASE_THR`` at 0 and ``att_last`` equal to ``att_mask[3]``, which
is how the old design behaves. The block net must reach changed inputs only. Starting
nearest to the new registers, a point is kept when moving the block net's loads to the
ECO net brings more changed inputs to the ECO netlist's patterns. Sixteen points bring
all 32. Each is built from the ECO netlist's cone, through an inverter where the block
net has the complement, and takes all loads of the block net. The equivalence check then
proves the result. The old gates that drive nothing afterwards are removed, 32 of them,
and ``signoff/eco2.toml`` lists them under ``except``.

Six threshold registers are loaded through a multiplexer on the write enable instead of
the copied AND-OR gate and inverter. The threshold registers sit on free leaves of the
configuration gate at the west edge, taking 8 of its 12 free slots. Each output with loads
in the compare drives them through a ``buf_8`` beside the register, and the compare is
placed by its pins near the burst's peak and the sequencer in the east. A net that new
cells would load past 8 first gives the new load to a net of its own buffer tree with
room. Where the tree is full, a buffer takes the new loads and enough old ones that the
net stays within 8. Clock leaves, scan stitching, hold checks and routing follow
``flow/eco1.tcl``. The script takes 15 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - Setup WNS, functional, slow corner, flow / sign-off
     - 0.772 / 0.732 ns
     - 0.978 / 0.919 ns
   * - Hold WNS, fast corner, flow / sign-off
     - 0.070 / 0.059 ns
     - 0.070 / 0.059 ns
   * - Setup WNS, shift, slow corner, flow / sign-off
     - 2.283 ns / -
     - 2.066 / 1.933 ns
   * - Cells added, of them registers
     -
     - 144, 11
   * - Cells moved, removed, resized
     -
     - 0, 32, 0
   * - Nets routed again (sign-off count)
     -
     - 366
   * - Router violations, antenna faults
     - 0, 0
     - 0, 0
   * - Cells and area, without fill
     - 38,918, 632,953 um2
     - 39,030, 634,735 um2

The added cells are 11 registers, 101 gates copied from the ECO netlist, 6 load
multiplexers, 7 inverters at inverted points, 11 threshold buffers and 8 buffers for
fan-out. No delay cell for hold was needed.

``make eco2-equiv`` proves ``build/eco2/final.v`` equal to the patched RTL (the equivalence
checker EQUIVALENT, scan held off). ``scripts/scan_shift.py`` passes on it, with chains of
659, 654, 663, 645, 644, 644, 648 and 62 flops. ``make eco2`` leaves ``build/eco1``
unchanged, since ``flow/eco_common.tcl`` was not touched.

Sign-off, partial
-----------------

``signoff run signoff/pchd.toml -D variant=eco2 --only logic,layout,timing,project -j 8
--out build/signoff/eco2-part`` took 16 minutes:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  macros       11 of 11 items passed, 101 s
   PASS  frozen       8 of 8 items passed, 119 s
         note: clock_tree: frozen.except allows 11 changes
         note: placement: frozen.except allows 32 changes
   PASS  electrical   19 of 19 items passed, 136 s
   PASS  slack        39 of 39 items passed, 139 s
   PASS  routing      6 of 6 items passed, 218 s
   PASS  clocks       16 of 16 items passed, 219 s
   PASS  rtl          6 of 6 items passed, 882 s
   ERROR goals        2 of 5 items passed, 0 s
         error bench_max_decode_latency: this run measured no figure bench_max_decode_latency
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for pchd-eco2: run once with --record, and commit it
   SIGNOFF FAIL pchd-eco2 (not signed off): 22 passed; failed: goals, record;
     not applicable: rebuilt, levels, faults;
     not run: design, bench, coverage, mutants, gatesim, drc, lvs

Every check of the logic, layout and timing groups passed, among them lock, size,
placement, structure, grid, crossings, parasitics, corners, power, sdc, exceptions,
constrained and ir, which the excerpt leaves out. The goals give 144 cells added and 0
moved, both within their limits. The other three goals are the bench's equalize cycles,
decode cycles and decode latency, which only the bench measures, and ``--only`` leaves the
bench out. ``runs/signoff.csv`` has no row for ``pchd-eco2`` until a run with
``--record`` is committed. The whole run, with the bench, the mutants and the deck checks,
was not made.

Failures on the way
-------------------

The first attempt fed each of the 32 changed inputs from the ECO netlist's cone. It added
184 cells, because synthesis spreads the erasure over many gates between the new registers
and those inputs. Equivalence held, but setup missed by 2.52 ns at sign-off. The compare
ran as a chain of single-strength gates placed between the threshold registers in the west
and the sequencer in the east, with slews up to 1.3 ns. Three nets reached a fan-out of 9,
because each buffer for new loads hung on a net that already had 8.

The erasure's own net, the equalization's end without a weak burst, cannot serve as a
point. The block nets with its old patterns also reach register inputs that the change
leaves alone, so the points lie one or two gates further on.

Sign-off
--------

The first whole run caught 25 of 30 mutants on the patched RTL. The survivor that a port
can show, bit 3 of ``ERASE_THR`` inverted, was answered by block 0x7B of the patched
``config`` case, which sets the threshold to a burst's peak of 36 so that the strict
compare leaves the burst in use. The whole run was then repeated with ``--record``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  frozen       8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS pchd-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.919 ns (slow, functional) and +1.933 ns (slow, shift), hold
+0.059 ns (fast), 144 cells added, 32 removed, none moved or resized, 366 nets routed
again, 26 of 30 mutants caught (19 of 20 in control logic), workload power 10.26 mW.
