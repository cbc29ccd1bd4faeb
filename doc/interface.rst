Interface
=========

This is what the block shows at its ports and in its result record. It is complete
enough to verify the block from the ports alone. The algorithms behind the numbers
are in :doc:`plan`.

Ports
-----

Every port is registered inside the block, and no path runs from an input to an
output. A port is driven by ``sg13g2_buf_2`` and loads 10 fF, except ``rf_ctrl``, which
loads 20 fF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - West
     - ``clk_fe``
     - in
     - 1
     -
     -
     - Front-end clock, 26 MHz
   * - West
     - ``fe_rst_n``
     - in
     - 1
     -
     -
     - Front-end reset, active low, asynchronous
   * - West
     - ``smp_data``
     - in
     - 34
     - clk_fe
     - 17 ns input
     - Sample word
   * - West
     - ``smp_valid``
     - in
     - 1
     - clk_fe
     - 17 ns input
     - ``smp_data`` holds a word
   * - West
     - ``smp_ready``
     - out
     - 1
     - clk_fe
     - 17 ns output
     - The block takes a word on this edge
   * - West
     - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - 1 each
     - clk_fe
     - shift only
     - Scan chain 7
   * - East
     - ``clk_core``
     - in
     - 1
     -
     -
     - Core clock, 137 MHz
   * - East
     - ``core_rst_n``
     - in
     - 1
     -
     -
     - Core reset, active low, asynchronous
   * - East
     - ``blk_data``
     - out
     - 32
     - clk_core
     - 2.9 ns output
     - Result record word
   * - East
     - ``blk_valid``
     - out
     - 1
     - clk_core
     - 2.9 ns output
     - ``blk_data`` holds a word
   * - East
     - ``blk_ready``
     - in
     - 1
     - clk_core
     - 2.9 ns input
     - The receiver takes a word on this edge
   * - East
     - ``rf_ctrl``
     - out
     - 4
     - clk_core
     - 3.6 ns output
     - Radio control
   * - East
     - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     -
     - Scan shift enable and test mode, 0 in operation
   * - East
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - 7 each
     - clk_core
     - shift only
     - Scan chains 0 to 6

Sample port
-----------

A word is taken on a rising edge of ``clk_fe`` at which ``smp_valid`` and
``smp_ready`` are both high. ``smp_data[33]`` marks the first word of a packet (its
header) and ``smp_data[32]`` its last. ``smp_ready`` is low while either reset port
is asserted, while the core clears its side of the queue after a clk_fe reset, while
the burst buffer next in turn is not free (the front end fills the two in turn), and on
the edge after a word with a last mark is taken while the other buffer is not free. It
falls at once when a reset port is asserted. ``smp_valid`` may stay high, and a word
may be offered on every edge. ``smp_valid`` may fall, and ``smp_data`` change, at any
edge at which no word is taken. ``clk_fe`` may stop between packets, from the edge
after a packet's last word, and start again; either reset port may be asserted while it
is stopped.

Packets
^^^^^^^

.. list-table:: Header word (``smp_data[33]`` is 1)
   :header-rows: 1

   * - Bits
     - Burst packet
     - Configuration packet
   * - 31:28
     - kind, 1
     - kind, 2
   * - 25:24
     - burst position (0 to 3)
     -
   * - 23:16
     - block tag
     -
   * - 3:0
     -
     - number of writes ``N``

Bits not listed are ignored. A burst packet is its header and 156 samples, 157 words
in all. A sample holds I in bits 31 to 16 and Q in bits 15 to 0, as signed numbers,
of which the block uses bits 31 to 24 and 15 to 8. A configuration packet is its
header and ``N`` writes, ``N + 1`` words in all. A write holds the register address in
bits 31 to 24 and the value in bits 15 to 0.

A packet is dropped, and never reaches the core, when:

* a header arrives while a packet is open (the open one is dropped, the new one
  starts),
* a burst packet ends with any length but 157 words, or reaches 157 words without
  its last mark,
* a configuration packet ends with a length other than ``N + 1``, or reaches it
  without its last mark,
* its kind is neither 1 nor 2.

A word outside a packet is discarded. After a packet is dropped for its length, words
are discarded until the next header. A dropped burst counts as missing.

Configuration registers
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Default
     - When it is read
   * - 0x00
     - ``CTRL``
     - 0 ``EARLY``: attempt after positions 1 and 2
     - 1
     - when a block's first burst is taken
   * - 0x01
     - ``TSC``
     - 2:0 training sequence code
     - 0
     - when a burst's equalization starts
   * - 0x02
     - ``PAGE_THR``
     - 15:0 false-page threshold
     - 0xFFFF
     - never; reserved
   * - 0x03
     - ``ERASE_THR``
     - 7:0 erasure threshold
     - 0
     - never; reserved

Writes take effect in packet order: a burst that arrives after a configuration packet
is processed with the new values, and one that arrived before it with the old. The
writes of a packet are applied in order, one a cycle. A write to any other address is
ignored. Two writes to one register in one packet leave the second value. The
registers cannot be read back.

Result port
-----------

A word is taken on a rising edge of ``clk_core`` at which ``blk_valid`` and
``blk_ready`` are both high. A record is nine words sent in order. ``blk_valid`` and
``blk_data`` hold while ``blk_ready`` is low. Records follow one another in the order
in which they became ready to send.

.. list-table:: Result record
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:24
     - block tag
   * - 0
     - 23:20
     - bursts used, bit ``P`` for position ``P``
   * - 0
     - 19
     - 1 when the Fire check passed
   * - 0
     - 18
     - 0
   * - 0
     - 17:10
     - longest equalization among the bursts used, in clk_core cycles, at most 255; 0
       when no burst was equalized
   * - 0
     - 9:0
     - the attempt's cycle count, at most 1,023
   * - 1
     - 15:0
     - terminated-path metric of the decoder; bits 31:16 are 0
   * - 2
     - 31:0
     - training-correlation peaks: bits ``8P + 7 .. 8P`` for position ``P``, 0 for a
       burst not used
   * - 3 to 8
     - 31:0
     - data bit ``d(32 (w - 3) + b)`` in bit ``b`` of word ``w``; bits 31:24 of word 8
       are 0

The data bits are those of the attempt, whether it passed or not.

Every block that took at least one burst sends exactly one record, from its passing
attempt or else from its last attempt. A block that is cut by a clk_core reset sends
nothing. A record that is being sent when ``core_rst_n`` is asserted ends at once,
with ``blk_valid`` low. The receiver must then drop the words of that record that it
has taken and count the next word as a status word, because the port carries no
first-word mark.

Radio control
-------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - Stop: rises when an attempt of the current block passes, and stays high until
       the core takes a burst with another tag. It rises in the cycle of the passing
       attempt's ``rf_ctrl[1]`` pulse. It does not rise for a block that has already
       ended.
   * - 1
     - Pulses high for one cycle when an attempt ends, passed or failed.
   * - 3:2
     - The highest burst position that the attempt used, valid from the pulse of bit 1
       until the next pulse.

Timing seen at the ports
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
   * - Equalization of a burst
     - under 250 clk_core cycles
     - status word bits 17:10
   * - Decode attempt
     - under 800 clk_core cycles
     - status word bits 9:0
   * - Last sample of a burst at position 1, 2 or 3 (the second to fourth burst) to the
       ``rf_ctrl[1]`` pulse of the attempt that runs after it
     - at most 1,200 clk_core cycles, with ``blk_ready`` high, and no reset, from 4,000
       cycles before that last sample
     - at the ports

With ``blk_ready`` low, a record waits, and the next attempt stops before its
traceback until the record has been taken. Bursts that arrive meanwhile are equalized
while their bank halves are free, and after that the front end holds ``smp_ready``
low. No data is lost, and every record is sent once ``blk_ready`` rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - A burst buffer
     - The front end filling it and the core reading it
     - Cannot meet: a buffer belongs to one side at a time, and the front end waits
       with ``smp_ready`` low for the buffer next in turn.
   * - A soft-value bank
     - An equalization writing it and an attempt's forward pass reading it
     - The equalization waits until the forward pass ends.
   * - A bank half
     - A new block's burst and an older block's attempt that is due, waiting or
       running on that half
     - The burst waits in its buffer until that attempt has ended.
   * - The traceback store
     - The forward pass writing and the traceback reading
     - Cannot meet: one attempt runs at a time, and its traceback follows its forward
       pass.
   * - The result register
     - A new attempt's result and a record not yet taken
     - The new attempt waits before its traceback until the record is taken. A held
       failed result of the same block is replaced.
   * - Two due attempts
     - A final attempt of an ended block and an early attempt of the new block
     - The final attempt runs first, because it became due first.
   * - A configuration register
     - A write and a burst or block that reads it
     - The value at the moment of reading is used, as given in the table above. A
       write never changes an equalization or a block already started.
   * - ``rf_ctrl[0]``
     - A pass of the current block and the core's take of a burst with a new tag
     - The take never falls in the cycle in which an attempt ends, so the pass comes
       first, and ``rf_ctrl[0]`` is high for one cycle and then falls.

Resets seen at the ports
------------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` low
     - ``smp_ready``, ``blk_valid`` and ``rf_ctrl`` fall at once. Configuration
       returns to its defaults. Blocks, attempts and the record in progress are
       dropped. Both burst buffers are emptied. The next word taken after the
       reset ends must be a header.
   * - ``fe_rst_n`` low
     - ``smp_ready`` falls at once. The packet being received and the packets in the
       burst buffers are dropped, and an equalization in progress is aborted. Those
       bursts count as missing. Configuration, blocks, attempts, records and
       ``rf_ctrl`` carry on. A configuration packet that the core is applying can take
       effect in part, so send the configuration again after a clk_fe reset.
   * - Either reset released
     - ``smp_ready`` rises within 12 clk_fe cycles once both resets are high, and the
       first word offered is taken on the first edge at which ``smp_ready`` is high.
       ``blk_valid`` can rise on the first clk_core cycle after the core reset ends.
