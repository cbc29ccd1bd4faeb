RTL freeze
==========

The RTL is frozen at commit ``a1e172b``, the last commit that changed ``rtl/``. From
here on an RTL change needs a reason from a report, a review or a failing test, and a
functional change comes as an ECO on the routed database, with its RTL as a patch in
``eco/``.

At the freeze the whole design had been taken to GDS once and through a whole sign-off
run (``runs/signoff-01.rst``). No check of that run called for an RTL change. Coverage
(98.7% of lines, 96.8% of branches) joined the integration checks at the freeze.

Outline of the frozen netlist
-----------------------------

Synthesis at ``SOVA_DEPTH`` 19 gives 505,920 um2 of standard cells and the seven
macros 333,169 um2. At 46% starting utilization in a 1.5:1 rectangle this is:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core
     - 1,655.52 by 1,103.76 um (1,827,297 um2)
   * - Die
     - 1,675.68 by 1,126.44 um
   * - Die area
     - 1,887,553 um2
   * - Starting utilization
     - 45.9%

RTL changes after the first synthesis
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``cac434f``
     - ``SOVA_DEPTH`` 12 to 19
     - nearest 32,000 logic cells (``runs/synthesis.rst``)
   * - ``f7e6590``
     - the sequencer registers the packet reader's offer
     - setup missed by 0.771 ns across the die (``runs/place-02.rst``)
   * - ``a1e172b``
     - the reference table is written through constant part-selects
     - the design as the mutant check reads it lost table entries and failed the bench

Release 1.2: trunk clock gate
-----------------------------

The one RTL change after the freeze is a clock gate above the unit gates, for release 1.2.
Its reason is the power report of release 1.1 (``runs/power-01.rst``): with every unit gate
shut, the ungated tree from the port to the unit gates, the seven macro clock pins and the
memory wrappers' capture logic drew 0.70 mW of the 1.03 mW idle figure at the slow corner,
and no placement of the unit gates removes that tree.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - ``u_trunk_icg`` between ``clk_core`` and the unit gates, the memories and the
       wrappers' capture registers, enabled by the OR of every unit's ``clk_req``, every
       wrapper's request and the core reset
     - one ``sg13g2_slgcp_1`` and 34 gates of enable logic that no other gate shares
   * - a ``clk_req`` output on each of the ten gated units and on both memory wrappers,
       equal to the unit's gate enable, or to the macro enable or the read-pending
       register of a wrapper
     - none beyond the enable logic, which the unit gates already had
   * - the packet reader's two full-toggle synchronizers on the free ``clk_core``
       (``sync_clk``), with the reset synchronizers and the front-end run synchronizer
     - none

Synthesis of the changed RTL gives 33,956 cells against 33,374, since it maps the whole
design again around the new ports. The ports behave as before, so the interface
specification is unchanged, and the plan's clocking and reset sections describe the new
gate. The ECO patches were carried onto the changed sources, with ECO 1's configuration
request taking its wider enable.

The bench figures are the same before and after, because the trunk gate opens in the same
cycle as any gate below it. From ``make bench`` on the RTL:

.. list-table::
   :header-rows: 1

   * - Figure (clk_core cycles)
     - Budget
     - Release 1.1
     - Release 1.2
   * - Equalization of a burst (``equalize_cycles``)
     - 250
     - 214
     - 214
   * - Decode attempt (``decode_cycles``)
     - 800
     - 465
     - 465
   * - Last sample to result (``decode_latency``, most)
     - 1,200
     - 950
     - 950
   * - Workload run (``cycles``)
     -
     - 19,729
     - 19,729
