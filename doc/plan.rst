Magnolia-PCHD design specification
==================================

The paging-channel equalizer and decoder (level and top module ``pchd``) receives
GMSK bursts from the RF front end at one complex sample per symbol, equalizes each
burst into soft bits, and decodes paging blocks of four bursts into 184 data bits
checked by the 40-bit Fire code. It tries to decode a block early, after its second
and after its third burst, and tells the RF scheduler to stop receiving the block as
soon as an attempt passes. Most of its life is spent idle with the core clock running,
so every unit is clock-gated while it has no work.

This document is the specification that the RTL, the reference model in ``model/``
and the testbench are written from. What is seen at the ports and in the result
record is given in :doc:`interface`. The physical plan is in :doc:`floorplan`.

Units
-----

Data flows from west to east in the order below. Each unit is one module in one file
under ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Front-end interface
     - ``pchd_fe_if``
     - clk_fe
     - Registers the sample port, frames and checks packets, writes each into the
       burst buffer that it owns, and hands a complete buffer to the core
   * - Packet reader
     - ``pchd_pkt_rd``
     - clk_core
     - Takes complete buffers in order, decodes the header, applies configuration
       packets and offers bursts to the sequencer
   * - Configuration registers
     - ``pchd_cfg``
     - clk_core
     - Holds the programmable settings
   * - Channel estimator
     - ``pchd_chan_est``
     - clk_core
     - Correlates the training sequence, picks the five-tap window of greatest
       energy, builds the reference table and streams the derotated samples
   * - Branch-metric unit
     - ``pchd_bmu``
     - clk_core
     - Computes the 32 branch metrics of one symbol per cycle
   * - Sequence estimator
     - ``pchd_sova``
     - clk_core
     - 16-state add-compare-select and register-exchange soft output of depth
       ``SOVA_DEPTH``
   * - Deinterleaver
     - ``pchd_deint``
     - clk_core
     - Writes soft values into the bank of their burst position and reads them back
       in code order for the decoder, as zero for a missing burst
   * - Viterbi decoder
     - ``pchd_vit``
     - clk_core
     - 16-state rate-1/2 add-compare-select over 228 steps, decisions into the
       traceback store
   * - Traceback and Fire check
     - ``pchd_tb_fire``
     - clk_core
     - Traceback from state zero, the decoded bits and the Fire-code remainder
   * - Result output
     - ``pchd_result``
     - clk_core
     - Holds the result record and sends it on the east port
   * - Sequencer
     - ``pchd_seq``
     - clk_core
     - Tracks blocks and bank halves, schedules equalizations and attempts, counts
       their cycles and drives the radio control

The wrappers ``pchd_sram_2p``, ``pchd_sram_1p``, ``pchd_icg``, ``pchd_sync2`` and
``pchd_rst_sync`` hold every macro, clock gate and synchronizer.

GSM background
--------------

The design uses the following facts of the GSM standard, typed in here so that the
model and the testbench need no other source.

Normal burst
   148 bits, numbered 0 to 147: tail bits 0 to 2 (zero), coded bits 3 to 59,
   stealing flag 60, training sequence 61 to 86, stealing flag 87, coded bits 88 to
   144, tail bits 145 to 147 (zero). Coded bit ``j`` of a burst (0 to 113) is burst
   bit ``3 + j`` for ``j < 57`` and burst bit ``31 + j`` otherwise (3GPP TS 45.003,
   section 4.1.5, mapping on a burst). Both stealing flags are 1 on this channel.

Training sequences
   The eight 26-bit training sequences of 3GPP TS 45.002, section 5.2.3 (normal
   burst). The sequence in use is chosen by the ``TSC`` register.

   ====  ==========================
   TSC   bits 0 to 25
   ====  ==========================
   0     00100101110000100010010111
   1     00101101110111100010110111
   2     01000011101110100100001110
   3     01000111101101000100011110
   4     00011010111001000001101011
   5     01001110101100000100111010
   6     10100111110110001010011111
   7     11101111000100101110111100
   ====  ==========================

   Bits 5 to 20 of each sequence (burst bits 66 to 81) have an ideal periodic
   autocorrelation against the whole sequence for shifts of up to five bits, which
   the channel estimator relies on. The model checks this property at start-up.

Convolutional code
   Rate 1/2, constraint length 5: ``c(2k) = u(k) + u(k-3) + u(k-4)`` and
   ``c(2k+1) = u(k) + u(k-1) + u(k-3) + u(k-4)`` for ``k = 0 .. 227``, with
   ``u(k) = 0`` for ``k < 0`` (3GPP TS 45.003, section 4.1.3). The 228 input bits are
   the 184 data bits ``d(0) .. d(183)``, the 40 parity bits ``p(0) .. p(39)`` and four
   zero tail bits.

Fire code
   ``g(D) = (D^23 + 1)(D^17 + D^3 + 1) = D^40 + D^26 + D^23 + D^17 + D^3 + 1``. The
   block is correct when ``d(0) D^223 + ... + d(183) D^40 + p(0) D^39 + ... + p(39)``
   divided by ``g(D)`` leaves the remainder ``1 + D + ... + D^39``
   (3GPP TS 45.003, section 4.1.2).

Interleaving
   Coded bit ``k`` (0 to 455) of a block goes to the burst at position ``k mod 4``,
   as coded bit ``j = 2 ((49 k) mod 57) + ((k mod 8) div 4)`` of that burst
   (3GPP TS 45.003, section 4.1.4).

Modulation
   The burst bits ``b(n)`` are sent as symbols ``a(n) = 1 - 2 b(n)`` rotated by
   ``j^n``. This is the linearized form of GMSK, which holds for GSM because of its
   differential precoding. The front end delivers ``y(n) = sum h(k) j^(n-k) a(n-k)``
   plus noise for ``n = 0 .. 155``. Bits 148 to 155 of the guard period are taken as
   zero.

Arithmetic
----------

All arithmetic is two's complement on integers. ``x >>> s`` is an arithmetic shift to
the right (rounding toward minus infinity). ``sat(x, w)`` limits ``x`` to the range of
a ``w``-bit signed number. ``neg8(x)`` is ``-x`` for an 8-bit value, with ``-(-128)``
given as 127.

Sample input
   Each sample word holds I in bits 31 to 16 and Q in bits 15 to 0. The block uses
   the eight most significant bits of each, ``i8 = I >>> 8`` and ``q8 = Q >>> 8``.
   The front end's gain control keeps the signal within that range.

Derotation
   Sample ``n`` is turned back by ``j^-n``: for ``n mod 4`` equal to 0, 1, 2 and 3,
   ``z(n)`` is ``(i8, q8)``, ``(q8, neg8(i8))``, ``(neg8(i8), neg8(q8))`` and
   ``(neg8(q8), i8)``. A sample index outside 0 to 155 reads as ``(0, 0)``.

Channel estimation
   With ``t(m) = 1 - 2 tsc(5 + m)`` for ``m = 0 .. 15``, the correlation at lag
   ``L = -1 .. 5`` is ``c(L) = sum over m of z(66 + m + L) t(m)``, in each of I and
   Q (13-bit results). The energy of the window that starts at ``w = -1, 0, 1`` is
   ``E(w) = sum over k = 0 .. 4 of |cI(w + k)| + |cQ(w + k)|``. The window of
   largest energy is chosen, the smallest ``w`` on a tie, and called ``w0``. The
   channel taps are ``h(k) = sat(c(w0 + k) >>> 4, 8)`` in I and Q. The
   training-correlation peak of the burst is ``min(E(w0) >>> 4, 255)``.

Reference table
   For each 4-bit index ``e = 8 b1 + 4 b2 + 2 b3 + b4``, entry ``r(e) = h(0) +
   sum over k = 1 .. 4 of (1 - 2 bk) h(k)``, in I and Q, 11 bits each. It is the
   expected sample when the newest bit is 0 and the four before it are ``b1 .. b4``.

Equalizer trellis
   State ``S`` at step ``n`` is ``8 b(n-1) + 4 b(n-2) + 2 b(n-3) + b(n-4)``. From state
   ``S`` with new bit ``x`` the next state is ``8 x + (S >> 1)``, and the expected
   sample is ``r(S)`` for ``x = 0`` and ``-r(S xor 15)`` for ``x = 1``. The branch
   metric against ``z = z(n + w0)`` is
   ``min((|zI - rI| + |zQ - rQ|) >>> 1, 255)``.

   Path metrics are 12 bits wide and wrap. Metric ``m0`` is better than ``m1`` when
   ``(m1 - m0) mod 4096 < 2048``, that is, when it is no larger by modular
   comparison. Before step 0 state 0 has metric 0 and every other state 512. Each of
   the 152 steps ``n = 0 .. 151`` forms, for every next state ``T``, the sums from its
   two predecessors ``P0 = 2 (T mod 8)`` and ``P1 = P0 + 1``. The better sum, ``P0``
   on a tie, survives, and its metric is the new metric of ``T``, modulo 4096. The
   metric difference ``D = |m0 - m1|``, taken as the smaller of ``(m0 - m1) mod
   4096`` and ``(m1 - m0) mod 4096``, is kept as ``min(D, 127)``.

Soft output
   Every state holds ``SOVA_DEPTH`` entries of one hard bit and a 7-bit
   reliability, entry 0 the newest. At step ``n`` the new entries of state ``T``, with
   survivor ``p`` and loser ``q``, are: entry 0 is bit ``p mod 2`` (which is
   ``b(n-4)``) with reliability ``min(D, 127)``; entry ``i`` (1 to ``SOVA_DEPTH - 1``)
   is entry ``i - 1`` of ``p``, with its reliability lowered to ``min(D, 127)`` when
   that is smaller and entry ``i - 1`` of ``q`` holds the other bit. All entries start
   at bit 0 with reliability 0.

   Entry ``SOVA_DEPTH - 1`` of state 0 after step ``n`` is the decision on burst bit
   ``n - 3 - SOVA_DEPTH``. After the last step, entries ``SOVA_DEPTH - 2`` down to 0
   of state 0 give the bits up to 147, one per cycle of flush. The soft value of a bit
   with hard bit ``b`` and reliability ``r`` is ``r`` for ``b = 0`` and ``-r`` for
   ``b = 1``. Only coded bits are stored. Bits 148 to 151 force state 0 in the
   transmitted signal, so the decision from state 0 at the end is the path that the
   guard period ends on.

Deinterleaving
   The soft value of coded bit ``j`` of the burst at position ``P`` is written to
   bank ``P`` at address ``128 h + j``, where ``h`` is the bank half of its block.
   The decoder's step ``i`` (0 to 227) reads coded bits ``2 i`` and ``2 i + 1`` of the
   block, each from the bank and address that the interleaving rule gives. A coded
   bit of a burst that the attempt does not use reads as zero.

Viterbi decoder
   State ``S`` is ``8 u(k-1) + 4 u(k-2) + 2 u(k-3) + u(k-4)``. Input ``x`` leads to
   ``8 x + (S >> 1)`` with code bits ``c0 = x xor S1 xor S0`` and
   ``c1 = x xor S3 xor S1 xor S0`` (``Sn`` is bit ``n`` of ``S``). The branch metric
   against soft values ``s0`` and ``s1`` is ``pen(c0, s0) + pen(c1, s1)``, where
   ``pen(0, s) = max(-s, 0)`` and ``pen(1, s) = max(s, 0)``. Path metrics are 16-bit
   distances that never wrap. Before step 0 state 0 has metric 0 and every other
   state 4096. Predecessors are as in the equalizer, and the smaller sum survives,
   ``P0`` on a tie, by plain unsigned comparison. One decision bit per
   state and step (1 when ``P1`` survives) forms a 16-bit word, written to the
   traceback store at the step's address. The terminated-path metric is the metric of
   state 0 after step 227. It is at most 228 times 254, which is 57,912, so 16 bits
   never overflow. The real bound is lower: the two branches that leave a state carry
   opposite code bits, so the cheaper one costs at most 127, and the terminated path
   costs at most 224 times 127 plus 4 times 254, which is 29,464.

Traceback
   Starting from state 0 after step 227, step ``k`` from 227 down to 0 gives
   ``u(k) = T >> 3`` and the previous state ``2 (T mod 8) + decision``. The
   decision word of step 0 is never needed, because ``u(0)`` is the top bit of the
   state that step 1 leads back to. The bits
   ``u(0) .. u(183)`` are the data bits.

Fire check
   The remainder is accumulated while the traceback runs, lowest power first: bit
   ``u(k)`` for ``k = 223`` down to 0 carries ``D^(223 - k)``. The attempt passes
   when the remainder equals all ones.

Equalization
------------

A burst is equalized in three phases. The channel estimator reads the samples of the
training window from the burst buffer, forms the taps and the reference table, and
then reads every sample once in order while the branch-metric unit and the sequence
estimator step once per cycle. The branch metrics of a step are registered one cycle
ahead of the add-compare-select, and the register exchange runs one cycle behind it
from registered decisions and differences, so the recursion is only add, compare
and select. The soft values are written into the bank as they leave state 0, and the
flush ends with bit 144.

.. list-table:: Equalization budget (clk_core cycles)
   :header-rows: 1

   * - Step
     - Budget
   * - Training reads, correlation, window choice and reference table
     - 64
   * - Trellis over 152 symbols, with pipeline
     - 160
   * - Soft-output flush
     - ``SOVA_DEPTH - 4``
   * - Equalization, required under 250
     - 240 at most

The burst buffer is released once its last sample is read. The count of cycles that
the record gives is defined in Sequencing, Cycle counts.

Decode attempts
---------------

An attempt runs the decoder over 228 steps reading two soft values per step, then the
traceback over 228 steps with the Fire check alongside, and writes the result record.
The decoder's step reads two different banks, because coded bits ``2 i`` and
``2 i + 1`` lie in bursts of different parity, so the single-port banks serve one step
per cycle.

.. list-table:: Attempt budget (clk_core cycles)
   :header-rows: 1

   * - Step
     - Budget
   * - Forward pass, with read pipeline
     - 236
   * - Traceback and Fire check
     - 234
   * - Attempt, required under 800
     - 470

The attempt's cycle count runs from its first bank read to its Fire result, leaving
out the cycles in which it waits before its traceback.

Sequencing
----------

Blocks and halves
   A block is the set of bursts that share a tag. Bursts are taken in arrival order.
   A burst whose tag differs from the current block's starts a new block and ends the
   current one. Each new block takes the other half of every bank, so a block's soft
   values never overwrite those of the block before it. After a clk_core reset the
   first block takes half 0.

Taking a burst
   The packet reader offers one burst at a time and reads no further packet until the
   sequencer has started or dropped it, so configuration writes keep their packet
   order. A burst with the current block's tag is taken at once. A burst with another
   tag is taken only when no equalization is running and the block that last used the
   other bank half has no attempt due, running or waiting before its traceback. Until
   then it stays in its buffer, and the end of the current block, its final attempt and
   the fall of ``rf_ctrl[0]`` wait with it. Because no equalization runs at a block
   end, the set of bursts of the ending block is complete when it is judged.

Bursts that are dropped
   A burst of the current block is dropped unprocessed when the block has closed, or
   when its position is not above the highest position taken so far in the block. A
   taken burst that is still waiting for the equalizer is dropped when its block
   closes.

Attempts
   The block's early-decoding setting is the ``CTRL.EARLY`` bit as it stands when the
   block's first burst is taken. With early decoding, an attempt becomes due when a
   burst at position 1 or 2 has been equalized. An attempt always becomes due when the
   burst at position 3 has been equalized. An attempt uses every burst of the block
   equalized so far. A due attempt that has not started is replaced by a newer one of
   the same block, which uses more bursts. Attempts run one at a time, in the order in
   which they became due.

   The set of bursts is read when the attempt starts its forward pass, which gives the
   replacement without a queue. Of two due attempts, the one of the older block always
   became due first and runs first. A burst whose equalization is aborted by a clk_fe
   reset is not in the set. A block whose every burst was lost that way still has a set
   that was never attempted, so its final attempt runs with no bursts, reads zeros,
   fails and sends the block's record with an empty mask and ``rf_ctrl[3:2]`` at 0.

Block end
   When a block ends without having passed, it gets a final attempt only if its set of
   bursts was never attempted. That attempt is due when the new block's first burst
   is taken, which is before that burst's equalization, so it runs ahead of the new
   block's early attempts and delays them by at most one attempt.

Closing
   A block closes when an attempt passes or when its attempt after position 3 ends.
   A due attempt of a closed block is cancelled. The block gets no further attempt.

Bank access
   A burst is equalized only when no running attempt's forward pass reads its bank,
   and only when its bank half belongs to its own block or to a block with no attempt
   running, waiting before its traceback or due. Otherwise the burst stays in its
   buffer, and once both buffers are full the front end holds ``smp_ready`` low.

   The rule also holds the other way. An attempt of the older block does not start its
   forward pass while an equalization writes a bank that the attempt reads, which can
   happen only at the same position in the other half. An attempt also starts no
   earlier than the cycle after an equalization ends.

Records
   Every block that took at least one burst sends exactly one record. A record is
   written when an attempt ends and is sent when it is known to be the block's last:
   at once after a pass, after the attempt following position 3, and after the final
   attempt at a block end. The record of a failed early attempt is held and is
   replaced by the block's next attempt, or sent when the block ends with no attempt
   due or in progress. An attempt that ends after its block has ended, with no further
   attempt of that block due, sends its record at once. While a record is being sent,
   the next attempt finishes its forward pass and then waits before its traceback.

Cycle counts
   The equalization count is the cycle of the sequence estimator's last soft value
   minus the cycle in which the equalization was started. The attempt count is the
   number of cycles from its first bank read to its Fire result, both included, less
   the cycles that lie between the end of its forward pass and the start of its
   traceback. Both counts saturate at the largest value of their field. The record
   carries 195 + ``SOVA_DEPTH`` cycles for an equalization (214 at depth 19, 203 at
   depth 8) and 465 for an attempt.

Radio control
   ``rf_ctrl[1]`` pulses for one cycle when an attempt ends. ``rf_ctrl[3:2]`` gives the
   highest position of the bursts that the attempt used, from that pulse until the
   next. ``rf_ctrl[0]`` rises when an attempt of the current block passes and falls
   when the packet reader takes a burst with another tag. A pass of a block that has
   already ended does not raise it, because the radio is then receiving the next
   block, and that block would be lost. A burst with another tag is not taken in the
   cycle in which an attempt ends, so when both meet, the pass comes first and
   ``rf_ctrl[0]`` is high for one cycle before it falls. The pulse of ``rf_ctrl[1]``
   comes two cycles after the Fire result.

Latency
-------

At the fastest input rate a burst arrives every 827 clk_core cycles (157 words at
26 MHz). The bound below holds for every burst after which an attempt runs, at
positions 1 and 2 (the second and third bursts, with early decoding) and 3, and is
stated with ``blk_ready`` high, and no reset, from 4,000 cycles before the burst's last
sample, because a record or an attempt that an earlier stall of ``blk_ready`` held back
delays the next attempt.

.. list-table:: From the last sample of a burst to the end of the attempt after it (clk_core cycles)
   :header-rows: 1

   * - Step
     - Budget
   * - Buffer hand-over and synchronizer
     - 10
   * - Equalization
     - 240
   * - Attempt
     - 470
   * - Record and radio control
     - 11
   * - Total, required at most 1,200
     - 731

The longest case has a final attempt of the block before ahead of the attempt. A
final attempt starts no later than the hand-over of the new block's first burst, so
it ends within 480 cycles of it, while the next attempt of the new block cannot start
before its own burst has been equalized 250 cycles after its hand-over. An
equalization may also wait for the forward pass of that final attempt (at most 240
cycles). The worst case is then 10 + 240 + 240 + 470 + 11, which is 971 cycles.

Resets
------

The two clock domains have their own reset ports, both active low. Each is asserted
asynchronously and released through a two-stage reset synchronizer in its domain.

A clk_core reset (``core_rst_n`` low) returns the configuration registers to their
defaults, drops the block in progress with its due attempts, ends a record that is
being sent, and holds ``blk_valid`` low. It also resets the whole clk_fe domain
through the same port, so the packet queue is flushed on both sides, ``smp_ready``
falls at once, a packet being received is dropped, and the front end discards words
until the next header. The first word after the reset ends is taken when
``smp_ready`` is high, and the first block after it uses half 0.

A clk_fe reset (``fe_rst_n`` low) resets the clk_fe domain at once. The core sees it
through a reset synchronizer followed by a two-stage synchronizer, and then clears
its side of the packet queue synchronously. An equalization in progress is aborted,
and the burst counts as missing. Configuration, blocks, attempts and records are
kept. The core applies a configuration packet one write a cycle and stops only when
the reset reaches it through its synchronizers, so a configuration packet that the core
is applying can take effect in part; send the configuration again after a clk_fe
reset. The clk_fe domain is held in reset until the core has finished that clear, so
the toggles of both sides restart from zero together. Asserting a reset
asynchronously into live clk_core logic would let registers that sample it in one
cycle disagree, so clk_core never sees ``fe_rst_n`` except through the synchronizers.

When ``test_mode`` is 1 the reset synchronizers are bypassed, so that the reset ports
drive the registers directly during scan.

The trunk gate is open while the core reset is asserted. After it ends, the packet
reader requests the clock until ``queue_ready`` is set, so the queue clear that releases
the front end from reset runs with no traffic at all, and ``smp_ready`` rises without
waiting for a packet. In the same way every pulse and handshake ends on edges that the
unit holding it requests for itself, for example the fall of ``rf_ctrl[1]`` at the
end of an attempt, which the result unit's request covers.

The front end's reset synchronizer is cleared while ``fe_rst_n`` or ``core_rst_n`` is
low, and also while the packet reader's ``queue_ready`` is low, which it is from a
clk_core reset until the core has finished clearing its side of the queue. This term
puts the two sides in order whatever the phase of the clocks. Without it the front end
would leave reset on its second clk_fe edge after ``fe_rst_n`` rises, at least
38.461 ns later, while the core ends its clear on its fifth clk_core edge, up to
36.5 ns later, so one synchronizer stage that settles a cycle late would let the front
end start first.

Because ``queue_ready`` is a clk_core register, the clear can come as a pulse of its
own. It does so when ``fe_rst_n`` rises before ``queue_ready`` falls, on the third
clk_core edge after ``fe_rst_n`` fell, which every pulse shorter than two clk_core
cycles does. The core's synchronizer for ``fe_rst_n`` holds its output low for at least
two clk_core edges after the port rises, so the two-stage synchronizer behind it, and
then ``queue_ready``, are low for at least two cycles. The bounds are:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
     - Time
   * - Low pulse of ``queue_ready`` on the clear
     - at least 2 clk_core cycles
     - 14.598 ns, 0.38 of a clk_fe cycle
   * - Clear released between the ``fe_rst_n`` pulse and that pulse
     - under 3 clk_core cycles
     - under 21.897 ns, less than one clk_fe cycle
   * - Shortest clear pulse of the synchronizer's flip-flop at the slow corner
     - from the cell library
     - 0.85 ns at 0.52 ns input slew, 4.14 ns at the library's largest slew of 2.51 ns

The pulse is at least 3.5 times the flip-flop's minimum. The second stage of the
synchronizer needs two clk_fe edges to release, and at most one falls between the two
pulses, so the front-end registers see one continuous reset.

Each reset port must be held low for at least 5 ns. That is above the shortest clear
pulse of every flip-flop and latch of the library at the slow corner, 4.14 ns at its
largest slew of 2.51 ns, so every register that a port clears sees the pulse. A
shorter pulse could clear the clk_fe side and miss the core's synchronizer of
``fe_rst_n``, which would leave the two sides' queue toggles out of step. The
``fe_pulse`` case drives ``fe_rst_n`` pulses of 5.3, 8.8 and 12.6 ns at several phases,
inside a burst, inside a configuration packet, before a header and while the core holds
a burst. Its pulses of 0.7 ns are below that width and show only the zero-delay logic.

``test_mode`` reaches the clear of the front-end registers by two ways, as the select of
the bypass and through the term that ignores ``queue_ready`` in test mode. The kit has
no AND-OR cell of three pairs to build a multiplexer that stays quiet when its select
and one input change together, so each bypass is a plain multiplexer cell and could
pulse then. You must therefore change ``test_mode`` only while both reset ports are
low, and hold them low for at least one clk_fe cycle (38.461 ns) after the change.
Every input of each bypass is 0 during that time, so every clear stays asserted.

Configuration
-------------

The registers are written by configuration packets (:doc:`interface`). A write
takes effect when the packet reader applies it, which is after every earlier packet
has been taken. Their defaults hold after a clk_core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Default
     - Use
   * - 0x00
     - ``CTRL``
     - 0 ``EARLY``
     - 1
     - Early decoding, read when a block's first burst is taken
   * - 0x01
     - ``TSC``
     - 2:0
     - 0
     - Training sequence, read when a burst's equalization starts
   * - 0x02
     - ``PAGE_THR``
     - 15:0
     - 0xFFFF
     - False-page threshold, reserved for the false-page guard; has no effect
   * - 0x03
     - ``ERASE_THR``
     - 7:0
     - 0
     - Erasure threshold, reserved for the burst-erasure stepping; has no effect

A write to any other address is ignored. Bits above a register's width are ignored.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - clk_core
     - 7.299 ns (137 MHz)
     - all but the front-end interface
   * - clk_fe
     - 38.461 ns (26 MHz), asynchronous to clk_core
     - the front-end interface and the buffers' write ports

Packet data never crosses in registers. It travels through the two burst buffers,
which form a two-entry queue: the front end fills them in turn, and each buffer's
full and free states cross as toggles through two-stage synchronizers. The front end
never writes a buffer that the core owns, and the core never reads one that the front
end owns. The resets cross as described above.

Modes, scan and clock gating
----------------------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are
1 and both clocks run at 20 MHz. Eight scan chains are stitched after placement:
chains 0 to 6 hold the clk_core registers in balanced lengths, and chain 7 the clk_fe
registers. No chain ends on a synchronizer's first stage. The scan ports are declared
in the RTL with their outputs tied low.

Every unit has one clock gate, enabled only while the unit has work, and synthesis
adds gates for register groups that share an enable, except in the configuration
registers, which share their unit gate. Every gate is the test-enabled cell with its
test input on ``scan_en``.

A trunk gate (``u_trunk_icg``) next to the clk_core root drives ``clk_trunk``, which
clocks the unit gates, the seven memories and the memory wrappers' read-pending and
capture registers. Each unit passes its gate enable up as a clock request
(``clk_req``), and each memory wrapper requests the clock while its macro is enabled
and in the cycle after a read, when it captures the data. The trunk gate opens on the
OR of every request, and while the core reset is asserted. A gate below it therefore
opens in exactly the cycles that it would without the trunk gate, and no budget gains
a cycle. The gates that synthesis adds below the trunk take their enables from
registers whose own clock is requested, such as a wrapper's read-pending register.

Ten registers stay on the free-running clk_core: both stages of the two reset
synchronizers, of the front-end run synchronizer and of the packet reader's two
full-toggle synchronizers. Their outputs (a new burst, the end of a clk_fe reset, the
end of a core reset) are what raise the requests, so they must see every edge. With
no traffic the trunk gate stays shut, and the clock network that runs is the root,
the trunk gate and the branch to these ten registers.

Size
----

The parameter ``SOVA_DEPTH`` sets the soft-output window, planned at 12 and accepted
from 8 to 20. Each step adds 16 hard bits, 16 reliabilities and their compare and
select, about 800 cells, and one cycle of flush. It was set after the first synthesis
to come nearest 32,000 cells, buffers and ties aside, while equalization stays under
250 cycles. The chosen depth is 19, which gives 31,883 logic cells and 214 cycles of
equalization. The counts at each depth tried are in ``runs/synthesis.rst``.
