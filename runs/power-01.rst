Where the power goes in release 1.1
===================================

``make power-breakdown`` was run on the routed netlists of release 1.1 (commit ``e84a672``),
base and ECO 2, from the whole sign-off build of that commit. Every figure below names the
level, the corner, the run whose activity was annotated and whether parasitics were read. Each
run reads the netlist, the SPEF that the sign-off run extracted at that corner, and one
activity, and it sums ``sta::instance_power`` over every cell of the flat netlist.

You read the figures as follows. The clock network is every buffer, inverter and clock gate
that the script reaches from the ``clk_core`` or ``clk_fe`` port. Registers are the flip-flops
and latches at the end of that trace, and macros are the seven SRAMs. Logic is every other
cell, the spare cells included. Switching power of a net is booked to the cell that drives it.
Each group includes its own cells' leakage, which the report also sums over every cell.

Runs
----

The sign-off's workload power was reproduced from its own inputs: the typical Liberty of
the flow platform, the two macro views as the sign-off power run had written them, the
port loads of its ``ports.sdc`` without clocks, the typical SPEF and its ``activity.tcl``.
The project's idle and workload runs were taken at the slow corner with the kit's slow
views, ``constraints/pchd_func.sdc``, the slow SPEF and the SAIFs that ``scripts/idle_power.sh``
recorded. Its build folder ``final_106c5db85c91`` was built on ``build/flow/final.v`` (the
base) and ``final_78de205e9c16`` on ``build/eco2/final.v``, as each folder's
``obj/Vpchd_power_top__ver.d`` shows.

.. code-block:: text

   C=path/to/release-1.1/build   # build folder of the release 1.1 whole run
   O=build/power-01
   TYP=/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
   cp $C/signoff/pchd-base/power/{ports.sdc,macro0.lib,macro1.lib} $O/
   make power-breakdown CHECK_NETLIST=$C/flow/final.v POWER_CORNER=typ_1p20V_25C \
     POWER_SPEF=$C/signoff/pchd-base/parasitics/typ_1p20V_25C.spef \
     POWER_ACTIVITY=$C/signoff/pchd-base/activity/activity.tcl POWER_SDC=$O/ports.sdc \
     POWER_LIBERTY="$TYP $O/macro0.lib $O/macro1.lib" POWER_REPORT=$O/base_typ_workload.txt
   make power-breakdown CHECK_NETLIST=$C/flow/final.v \
     POWER_SPEF=$C/signoff/pchd-base/parasitics/slow_1p08V_125C.spef \
     POWER_ACTIVITY=$C/power/final_106c5db85c91/idle.saif POWER_REPORT=$O/base_slow_idle.txt
   make power-breakdown CHECK_NETLIST=$C/flow/final.v \
     POWER_SPEF=$C/signoff/pchd-base/parasitics/slow_1p08V_125C.spef \
     POWER_ACTIVITY=$C/power/final_106c5db85c91/workload.saif POWER_REPORT=$O/base_slow_workload.txt

ECO 2 was run the same way with ``$C/eco2/final.v``, the files of ``$C/signoff/eco2`` and the
SAIFs of ``final_78de205e9c16``. Each run took about 40 seconds. Every run passed its own
checks, with the groups and the units summing to the power report's total within 0.003%.

.. code-block:: text

   parasitics  .../pchd-base/parasitics/slow_1p08V_125C.spef (Found 594 unannotated drivers.)
   annotated   138563 of 139115 pins, 240 from clocks, 312 unannotated
   design total from the power report 1.0318 mW
   group sum against the power report total: -0.0030%
   unit sum against the power report total: -0.0030%
   power_breakdown: PASS

The 594 drivers without parasitics are the outputs of the unrouted spare cells and unused SRAM
data outputs. At the slow corner the 240 pins of the ungated ``clk_core`` tree take the
constraints' clock activity, which has the same rate as the run's. Which cells own the 312
unannotated pins (0.22%) was not checked. The sign-off's activity file annotates every pin.

Agreement with the sign-off and the project's script
----------------------------------------------------

.. list-table:: Totals against the figures they reproduce (mW)
   :header-rows: 1

   * - Level, corner, run, parasitics
     - This breakdown
     - Reference
     - Difference
   * - Base, typical, sign-off workload, typ SPEF
     - 10.1105
     - 10.1106 (sign-off ``power_mw``)
     - under 0.001%
   * - ECO 2, typical, sign-off workload, typ SPEF
     - 10.1550
     - 10.1550 (sign-off ``power_mw``)
     - under 0.001%
   * - Base, slow, idle, slow SPEF
     - 1.0318 (1.0281 without macros)
     - 1.0281 standard cells (``idle_power.sh``)
     - none
   * - Base, slow, workload, slow SPEF
     - 9.9164
     - 9.9164 (``idle_power.sh`` total)
     - none
   * - ECO 2, slow, idle, slow SPEF
     - 1.0380 (1.0343 without macros)
     - 1.0343 standard cells (``idle_power.sh``)
     - none
   * - ECO 2, slow, workload, slow SPEF
     - 9.9595
     - 9.2623 standard cells and 0.6972 macros
     - none

Groups
------

.. list-table:: Power by group, base (mW, leakage included in each group)
   :header-rows: 1

   * - Group
     - Typical, workload
     - Slow, workload
     - Slow, idle
     - Plan, typical workload
     - Plan, slow idle
   * - Clock network
     - 2.611 (1,304 cells)
     - 2.365
     - 0.873
     - 2.58 (tree buffers 2.35)
     - 0.87
   * - Registers
     - 4.635 (4,571 cells)
     - 4.654
     - 0.135
     - 4.64
     - 0.14
   * - Logic
     - 2.216
     - 2.200
     - 0.020
     - about 2.2
     - 0.02
   * - Macros
     - 0.649
     - 0.697
     - 0.004
     - 0.65
     - 0.004
   * - Total
     - 10.111
     - 9.916
     - 1.032
     - 10.11
     - 1.03
   * - Leakage, every cell
     - 0.009
     - 0.039
     - 0.037
     -
     -

The slow workload also agrees with the plan's row (9.92, 2.37, 4.65, 2.20 and 0.70 mW).
The figures agree with the plan's table except for the clock network at the typical corner,
which is 2.611 mW here against the plan's 2.58 mW. The tree buffers alone are 2.350 mW
(2.284 on ``clk_core`` and 0.066 on ``clk_fe``), as in the plan, and the 368 clock gates add
0.262 mW. The plan's 2.96 mW for the register exchange compares with 2.969 mW for every
register of ``u_sova``, which the script does not split further. At ECO 2 the typical
workload is 10.155 mW: registers 4.658, clock network 2.624, logic 2.223, macros 0.650.

Units
-----

Cells named after a unit (registers, gates, macros) belong to it. Every other cell takes the
unit of the named cells that its fanout reaches when that is exactly one unit, else the unit of
its drivers when that is exactly one. Synthesis cells left over are top-level glue (6 cells),
and layout cells left over are "layout-added, unassigned". That row holds the clock buffers
that feed several units (the trunk and the shared leaves), the 73,078 fill cells and the
unconnected spares. Reset buffers take the unit of their reset synchronizer, so
``u_core_rst`` has 298 cells.

.. list-table:: Power by unit, base, typical, sign-off workload, typ SPEF (mW)
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - Logic
     - Macros
     - Total
   * - ``u_sova``
     - 0.709
     - 2.969
     - 1.195
     - 0
     - 4.873
   * - ``u_bmu``
     - 0.173
     - 0.351
     - 0.503
     - 0
     - 1.027
   * - layout-added, unassigned
     - 0.716
     - 0
     - 0.001
     - 0
     - 0.717
   * - ``u_vit``
     - 0.168
     - 0.354
     - 0.169
     - 0
     - 0.690
   * - ``u_chan_est``
     - 0.177
     - 0.182
     - 0.160
     - 0
     - 0.520
   * - ``u_bbuf0``, ``u_bbuf1``
     - 0.115
     - 0.055
     - 0.064
     - 0.434
     - 0.668
   * - ``u_seq``, ``u_result``, ``u_tb_fire``
     - 0.342
     - 0.457
     - 0.018
     - 0
     - 0.817
   * - ``u_sbank0`` to ``u_sbank3``, ``u_tbmem``
     - 0.121
     - 0.068
     - 0.035
     - 0.215
     - 0.438
   * - Other units and glue
     - 0.090
     - 0.199
     - 0.072
     - 0
     - 0.361

The full tables of every run, each unit on its own row, are in ``build/power-01/*.txt``.

Clock branches
--------------

.. list-table:: Clock network by branch, base (mW; cells are buffers and gates)
   :header-rows: 1

   * - Branch
     - Cells
     - Typical, workload
     - Slow, workload
     - Slow, idle
     - Registers clocked
     - Their power, slow idle
   * - Trunk, port to the unit gates
     - 17
     - 0.558
     - 0.471
     - 0.471
     - 0
     - 0
   * - Macro clock pins (7)
     - 8
     - 0.067
     - 0.054
     - 0.054
     - 0
     - 0
   * - Wrappers' read-pending registers and capture gates
     - 59
     - 0.200
     - 0.166
     - 0.141
     - 111
     - 0.034
   * - Synchronizers and reset logic
     - 4
     - 0.090
     - 0.073
     - 0.073
     - 10
     - 0.049
   * - Unit gates and the gated leaves below them
     - 1,191
     - 1.630
     - 1.545
     - 0.088
     - 4,388
     - 0.013
   * - ``clk_fe`` tree (2 macro clock pins)
     - 25
     - 0.067
     - 0.057
     - 0.046
     - 62
     - 0.039

A buffer that feeds several branches is counted on the trunk. The SRAMs' clock-pin power is not
separate in their views, so it stays in the macros group (0.004 mW at idle). The wrapper
branch holds seven free-running read-pending registers (about 0.005 mW each at idle) and 104
registers behind their capture gates. The synchronizer branch holds two registers each of
``u_core_rst``, ``u_fe_rst_core`` and ``u_fe_run_sync`` and four of ``u_pkt_rd``. ECO 2 adds
8 registers to the wrapper branch and 27 to the gated leaves, and its idle branches differ
from the base's by at most 0.006 mW (the trunk, 0.476 mW against 0.471 mW).

.. list-table:: Clock cells of clk_core by master, base (mW)
   :header-rows: 1

   * - Master
     - Count
     - Typical, workload
     - Slow, idle
   * - ``sg13g2_buf_16``
     - 55
     - 0.774
     - 0.475
   * - ``sg13g2_buf_8``
     - 192
     - 0.585
     - 0.168
   * - ``sg13g2_buf_4``
     - 665
     - 0.925
     - 0.135
   * - ``sg13g2_slgcp_1``
     - 367
     - 0.261
     - 0.050

The level of a cell is the number of buffers and gates between the port and the cell. On
``clk_core`` the root buffer is level 0, the unit gates sit at levels 3 to 7 (290 of them at
level 7), and the leaf buffers below them at levels 8 and 9. The largest shares of the typical
workload are the 561 ``sg13g2_buf_4`` leaves at level 8 (0.720 mW) and the 55
``sg13g2_buf_16`` at levels 1 to 8 (0.774 mW), of which 0.40 mW is at levels 1 to 5 and
0.20 mW at level 6.

The upper gate
--------------

The script was also run at the slow corner with the base's idle SAIF on a copy of the base
netlist with one ``sg13g2_slgcp_1`` placed between the ``clk_core`` port and the root buffer,
and three synchronizer leaves moved onto the port. It reported the gate and its branches on
their own lines (``upper gate``, ``trunk below the upper gate``, ``macro clock pins below the
upper gate``, ``wrapper capture logic below the upper gate``) and the moved leaves as
``synchronizers and reset``. That netlist has no parasitics and its gate is held open, so
its figures say nothing of the saving.

What the figures say for the levers
-----------------------------------

Idle. At the base, slow corner, idle run, with the slow SPEF, 0.700 mW of the 1.032 mW sits
in branches that a gate above the unit gates would stop: the trunk below it (0.471 mW), the
macro clock pins (0.054 mW) and the wrappers' capture logic with its registers (0.175 mW).
The unit gates and the gated leaves below them add 0.101 mW, which the upper gate would also
stop but for their leakage (at most 0.017 mW). What stays is the synchronizer branch
(0.122 mW), the ``clk_fe`` tree (0.084 mW), the logic (0.020 mW), the macros (0.004 mW) and
the buffers from the port to the upper gate, which are not in this netlist. On these figures
the standard cells would come to about 0.24 mW, under the 0.60 mW target, before the cost of
the new gate, its enable and the small branch's own buffers.

Workload. The target of 9.60 mW at the typical corner asks for 0.51 mW less at the base. The
clock buffers take 2.35 mW: 0.72 mW in the level-8 ``sg13g2_buf_4`` leaves and 0.77 mW in the
55 ``sg13g2_buf_16``, most of them above the unit gates where the tree crosses the die. The
repair buffers, counted by name, take 0.70 mW over 6,068 cells: ``rebuffer`` 3,344 cells and
0.496 mW, ``load_slew`` 891 and 0.057 mW, ``remap`` 856 and 0.044 mW, ``fanout`` 276 and
0.041 mW, ``max_length`` 503 and 0.037 mW, and ``hold`` 198 cells and 0.022 mW. Hold repair
is therefore small, and the setup rebuffering and the upper clock levels are where the layout
can recover power. Sizing of the logic itself was not measured by this run.

What was not run
----------------

The ECO 1 and ECO 3 levels were not broken down. The upper-gate netlist is a hand edit for the
script's own test and was never laid out or simulated. The SRAM clock-pin power is not split
from the macros. The fast corner was not run.

The script was seen to fail on three bad inputs. With the base's idle SAIF read under the
scope ``pchd_power_top/bench``, one level short, it stopped with
``FAIL: no pin annotated from .../final_106c5db85c91/idle.saif``. With
``tests/cases/power_wrong_scope.saif``, which ``make checks-bad`` now reads, it stopped with
``FAIL: no pin annotated from tests/cases/power_wrong_scope.saif``, and with a missing SAIF it
stopped with ``FAIL: missing input``.
