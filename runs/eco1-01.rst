False-page guard ECO
====================

``make eco1`` runs ``flow/eco1.tcl`` on the routed database ``build/flow/final.odb``.
The patched RTL in ``build/eco1/src`` is synthesized into ``build/eco1/synth/pchd.v``,
and the script copies what changed from that netlist into the database by name. It finds
the netlist's gate that joins ``u_tb_fire.pass`` with the new compare and copies that gate
with its fan-in cone back to registers and ports. The new registers are created under
their RTL names as scan flops, and the base's own registers and macros are reused where
the cone reaches them. The gate's inverted output feeds an inverter, and the sequencer's
uses of the pass move to it. One inverter that the pass register's own hold logic shares
with the sequencer is copied, so that its loads in ``u_tb_fire`` keep the raw pass.

Every cell of the start stays LOCKED while the new cells are legalized, and fillers are
removed only around them. The registers are first pulled within 100 um of their clock
gate and the logic then placed between its pins. Each new register joins a free leaf of
the gate that its twin in the ECO netlist sits behind. It then taps the reset and scan
enable trees where a net has room, and is stitched in after the nearest scan flop on its
own leaf. Loads over the fan-out limit of 8 get buffers. The touched nets lose their wires
and are routed again by incremental global routing and the detailed router. Paths into
the new registers and scan links out of them with under 0.1 ns of hold get a delay cell,
and the routing is repeated until none is left. Antennas are checked, the cleared rows
are filled, and ``final.odb``, ``final.def``, ``final.v`` and the GDS are written to
``build/eco1``. The script takes 13 s and the GDS 6 s.

The ECO needed more registers than the 16 ``PAGE_THR`` flops. The base had dropped
``u_pkt_rd.cfg_wr_data[15:3]`` and the burst-buffer capture registers
``u_bbuf0.rd_data[7:4]`` and ``u_bbuf1.rd_data[7:4]``, because no register read them, and
the threshold loads from them. So 37 registers were added. The 16 threshold registers
fill 16 of the 28 free slots under the configuration gate. The capture registers fit the
leaves of their own gates. The two gates of the configuration data had 5 free slots for
13 registers, so 8 of them hang on the packet reader's unit gate or on free-running leaves
of ``clk_core``, each holding its value through a multiplexer on the same enable.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
   * - Setup WNS, functional, slow corner, flow / sign-off
     - 1.000 / 1.153 ns
     - 0.772 / 0.732 ns
   * - Hold WNS, fast corner, flow / sign-off
     - 0.068 / 0.057 ns
     - 0.070 / 0.059 ns
   * - Setup WNS, shift, slow corner, flow
     - 2.385 ns
     - 2.283 ns
   * - Cells added, of them registers
     -
     - 147, 37
   * - Cells moved, removed, resized
     -
     - 0, 0, 0
   * - Nets routed again
     -
     - 287
   * - Router violations, antenna faults
     - 0, 0
     - 0, 0
   * - Cells and area, without fill
     - 38,771, 629,346 um2
     - 38,918, 632,953 um2

The added cells are 37 registers, 83 gates copied from the ECO netlist, 2 inverters for
the pass, 8 hold multiplexers, 14 buffers for fan-out and 3 delay cells for hold, as
``build/eco1/eco1.log`` lists them.

``make eco1-equiv`` proves ``build/eco1/final.v`` equal to the patched RTL (the equivalence checker
EQUIVALENT, scan held off). ``scripts/scan_shift.py`` passes on it, with chains of 659,
651, 655, 645, 644, 644, 648 and 62 flops.

Failures on the way
-------------------

The first route had all loads of ``u_tb_fire.pass`` moved to the guard. Equivalence then
failed on the pass register itself, because synthesis shares the inverter of the pass
between the register's hold multiplexer and the sequencer. Only loads whose fan-out does
not come back to the register move now, and a shared gate is copied.

Registers placed by their data pins alone ended up to 340 um from the configuration gate,
and the clock slew on its leaves reached 322 ps against 150 ps at the typical corner.
Pulling them within 100 um of the gate cleared it, and setup rose from 0.52 to 0.77 ns
because the threshold registers no longer sit in the crowded middle of the die.

Sign-off kept a hold miss of 0.033 ns on a scan link out of a new register that the flow
had passed at 0.056 ns. The hold check now covers the links out of new registers and the
new registers' data pins, at the flow's margin of 0.1 ns.

Sign-off
--------

``signoff run signoff/pchd.toml -D variant=eco1 -j 8 --out build/signoff/eco1`` took
28 minutes:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 906 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1622 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for pchd-eco1: run once with --record, and commit it
   SIGNOFF FAIL pchd-eco1 (not signed off): 29 passed; failed: mutants, record;
     not applicable: rebuilt, levels, faults

Every layout, timing and deck check passed, as did the bench and gate simulation on the
patched RTL and its cases, coverage, equivalence with ``build/eco1/synth/pchd.v``, the
comparison with the RTL, and frozen (clock tree, placement, pins, pin order, outline,
TopMetal1 and TopVia1 unchanged, 37 new sinks allowed). The goals give 147 cells added
and 0 moved. The bench measured 214 equalize cycles, 465 decode cycles and a decode
latency of 699 cycles, and the power check 10.25 mW.

Two checks are left. The mutant bar of 85% is missed with 25 of 30 mutants caught on
the changed RTL, which is the bench's to mend, not the layout's. ``runs/signoff.csv``
has no row for ``pchd-eco1`` until a run with ``--record`` is committed.

Sign-off
--------

After the mutant check of the first whole run caught 25 of 30 on the patched RTL, the
surviving mutant that a port can show (``ended[1]`` stuck at 1 where the guard reads
it, so that blocks in bank half 1 skip the guard) was answered by block 0x7A in the
patched ``config`` case, which repeats the guarded block 0x76 in the other half. The
whole run was then repeated with ``--record``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  frozen       8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS pchd-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.732 ns (slow, functional) and +2.154 ns (slow, shift), hold
+0.059 ns (fast), 147 cells added, none moved, removed or resized, 287 nets routed
again, 26 of 30 mutants caught (19 of 20 in control logic), workload power 10.25 mW.

Not met as planned: 8 of the 37 new registers, the configuration data bits 15 to 3
that the base had dropped, could not join leaves of their own gates, which had 5 free
slots for 13 flops. Three hang on the packet reader's gate leaves and five on
free-running ``clk_core`` leaves, each holding its value through a multiplexer on its
enable. The function is unchanged (proved), and the cost is the clock power of five
flops.
