Integration notes
=================

The block is delivered as one flat hard macro ``pchd`` for the modem's top level. This
page says what the top level must provide and what it gets. The ports and their
behaviour are in :doc:`interface`, and the pin sides and the grid in :doc:`floorplan`.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/``: the GDS, the LEF
abstract, Liberty timing views at the slow, typical and fast corners, the routed
netlist, the extracted SPEF and the functional and shift-mode SDC. The Liberty views
are written from constraints without driving cells, one corner a session, because a
session with several corners loaded gives the fast view the slow corner's
clock-to-output.

Clocks and resets
-----------------

``clk_core`` and ``clk_fe`` are independent and asynchronous. The block expects
``clk_core`` at 137 MHz with the tree's insertion delay of at most 2.7 ns and skew of at
most 0.6 ns at the slow corner, to be balanced with the DSP domain. Both resets are
active low and may be asserted at any time. The block synchronizes their release
itself, so the top level needs no reset synchronizer of its own for them.

Power
-----

The supply pins are TopMetal1 straps over the whole block. The top level joins them
from TopMetal2 with vias only, and leaves TopMetal2 over the block to its own grid. The
static IR-drop limit is 3% per rail for the block and the top together, so the top
level must share it out: the block's own drop, measured from its TopMetal1 pins, is
recorded in ``runs/`` once the block is routed.

Scan
----

Eight chains, ``scan_in[i]`` to ``scan_out[i]``, are stitched by location. Chains 0 to
6 are on ``clk_core`` and chain 7 on ``clk_fe``, so no chain mixes clocks. In scan
shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 20 MHz. ``test_mode``
bypasses the reset synchronizers, so that the reset ports drive the registers directly.
In operation both are 0, and each scan input is held by ``scan_en`` at its first flop.

Radio scheduler
---------------

``rf_ctrl`` is timed for a load of 20 fF and an outside delay of 3.6 ns, because the RF
scheduler sits across the die. A decode attempt ends within 1,200 clk_core cycles of
the last sample of the burst that started it, while ``blk_ready`` is high.
