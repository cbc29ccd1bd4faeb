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
