.. written by scripts/power_breakdown.py (make power-breakdown) from the sign-off run orbg_tile

====================================================
Power breakdown of orbg_tile, sign-off run orbg_tile
====================================================

Sign-off figures
================

The power check gives 1.208 mW on the run test=walk, mode func, corner TT, over 17058.480 ns of activity.

.. table:: Figures of report.json

   ================  =====
   figure            mW
   ================  =====
   total (power_mw)  1.208
   internal          0.776
   switching         0.415
   leakage           0.016
   clock             0.484
   sequential        0.531
   combinational     0.192
   macro             0.000
   ================  =====

.. table:: The power table against the figures

   ========================  ======  ===========  ==========
   part                      mW      report.json  difference
   ========================  ======  ===========  ==========
   instances.tsv, internal   0.7763        0.776   +0.000000
   instances.tsv, switching  0.4153        0.415   +0.000000
   instances.tsv, leakage    0.0160        0.016   +0.000000
   instances.tsv, total      1.2076
   sum                       1.2076        1.208   +0.000000
   ========================  ======  ===========  ==========

instances.tsv holds 23,268 leaf instances, of which 12,385 are fill, decap, tap and end cells at 0 W. Its internal, switching and leakage columns add up to the figures of the same names, so those figures cover the power table alone. The macro figure (0.000 mW) is the macros' rows (0.0000 mW) with those additions (0.0000 mW), a difference of +0.000000 mW. Clock, sequential and combinational add up to 1.2076 mW, against 1.2076 mW for the rest of the table.

Power by unit
=============

Registers and macros belong to the unit whose instance name they carry (table below). Clock buffers and clock gates, with the gates' copies, form the clock network, found by tracing each clock from its port through buffers, inverters and gates to the register and macro clock pins. Every other cell goes to the unit of the registers that its output reaches through combinational cells, where those are of one unit, otherwise to the unit of the registers that reach its inputs, where those are of one unit, and otherwise to the one unit that both cones share. A clock gate's enable pin counts as a register of the unit that holds most of the registers behind that gate. Ports, pins of hardened blocks and unused spares end a cone without a unit. Spares that the layout uses are assigned like any other cell.

=============  =====================================================
unit           instance names
=============  =====================================================
register file  ``g_group\[|ld_valid_q\$|ld_group_q\[|ld_column_q\[``
read ports     ``high_select_q\[|low_select_q\[|column_q\[``
hit logic      ``pt_valid_q2?\$|syndrome_q2?\[|hit\$``
=============  =====================================================

Of the 8,049 other cells, 7,922 were assigned by their fan-out, 61 by their fan-in and 0 by both. 66 cells with 0.0000 mW (0.001% of the total) are not assigned: 66 feed registers of several units and are fed by none or several, 0 reach no unit at all, and 0 are registers whose name matches no unit. The last table of this section gives their sources.

.. table:: Power of orbg_tile by unit

   =================================  =====  =========  ===========  ============  ==========  ========  ========  ======
   unit                               cells  registers  internal mW  switching mW  leakage mW  added mW  total mW  share
   =================================  =====  =========  ===========  ============  ==========  ========  ========  ======
   register file                       2447       2118       0.0116        0.0028      0.0007         -    0.0150    1.2%
   read ports                          7781        240       0.4800        0.1256      0.0021         -    0.6077   50.3%
   hit logic                            148         35       0.0790        0.0212      0.0001         -    0.1003    8.3%
   clock network                        273          0       0.2057        0.2657      0.0130         -    0.4844   40.1%
   spares, unused                       168         12       0.0000        0.0000      0.0002         -    0.0002    0.0%
   not assigned, feeds several units     66          0       0.0000        0.0000      0.0000         -    0.0000    0.0%
   total                              10883       2405                                           0.0000    1.2076  100.0%
   =================================  =====  =========  ===========  ============  ==========  ========  ========  ======

The added column holds what the sign-off counts beside the power table, each hardened block's own figure and each SRAM's allowance. The clock network includes the switching power of the clock nets, which is counted at the cell that drives them, and the registers' clock-pin power stays with the registers. Fill, decap and tap cells are left out of the cell counts.

.. table:: Cells not assigned, by the source of the chain that they lie on

   ===================  ========================  =====  ======
   source of the chain  reaches                   cells  mW
   ===================  ========================  =====  ======
   port scan_en         3 units                      64  0.0000
   port core_rst_n      register file, hit logic      1  0.0000
   port pt_valid        read ports, hit logic         1  0.0000
   ===================  ========================  =====  ======

Power by class of cell
======================

Clock network
-------------

Clock gates carry the RTL name of their ``orbg_clock_gate`` instance, and the copies that the tree builder makes of a gate are named ``clone_N_`` and the gate's name. The designed distribution's buffers are named ``clock_trunk_`` and ``clock_branch_``, the tree builder's ``clkbuf_``, and the SRAM clock buffers ``clkbuf_macro``. The traced network holds 0.4844 mW against the sign-off's clock figure of 0.4844 mW.

.. table:: Clock buffers and clock gates

   ================================  =====  ===========  ============  ==========  ========
   class                             cells  internal mW  switching mW  leakage mW  total mW
   ================================  =====  ===========  ============  ==========  ========
   core_clk: tree builder's buffers    238       0.1686        0.2521      0.0118    0.4325
   core_clk: clock gates                35       0.0371        0.0136      0.0012    0.0519
   clock network                       273       0.2057        0.2657      0.0130    0.4844
   ================================  =====  ===========  ============  ==========  ========

Flip-flops
----------

A flip-flop counts as clocked through a gate where its clock pin is reached from the port through a clock gate, and as clocked in every cycle otherwise. The flip-flops hold 0.5311 mW against the sign-off's sequential figure of 0.5311 mW.

.. table:: Flip-flops by clock

   ==============================  =====  ===========  ============  ==========  ========
   class                           cells  internal mW  switching mW  leakage mW  total mW
   ==============================  =====  ===========  ============  ==========  ========
   core_clk, every cycle               4       0.0097        0.0012      0.0000    0.0109
   core_clk, through a clock gate   2389       0.5040        0.0146      0.0016    0.5202
   spare, clock tied off              12       0.0000        0.0000      0.0000    0.0000
   flip-flops                       2405       0.5137        0.0157      0.0017    0.5311
   ==============================  =====  ===========  ============  ==========  ========

Hold cells and repair buffers
-----------------------------

The repairs of placement, the clock tree, global route and the ECO stage give their cells the same names (the ECO stage's hold repair names its cells ``hold`` like the others), so the stage that inserted a cell is taken from the stage DEFs in build/orbg_tile. A cell belongs to the first stage from which it stays in every stage's layout up to the final one. Cells of the clock network and spares are counted in their own tables, constant cells are shown as tie cells, and every other name is shown by its stem, with each number as ``#``.

.. table:: Hold cells (stem hold) by stage

   ============  =====  ===========  ============  ==========  ========
   class         cells  internal mW  switching mW  leakage mW  total mW
   ============  =====  ===========  ============  ==========  ========
   clock tree        1       0.0007        0.0003      0.0000    0.0009
   global route      4       0.0001        0.0000      0.0000    0.0001
   ============  =====  ===========  ============  ==========  ========

.. table:: Cells inserted after the floorplan, by stage and name

   ============================  =====  ===========  ============  ==========  ========
   class                         cells  internal mW  switching mW  leakage mW  total mW
   ============================  =====  ===========  ============  ==========  ========
   placement: input#               139       0.0037        0.0079      0.0000    0.0116
   placement: output#                4       0.0020        0.0038      0.0000    0.0058
   placement: rebuffer#            775       0.0132        0.0693      0.0002    0.0827
   placement: remap#                14       0.0007        0.0006      0.0000    0.0013
   clock tree: hold#                 1       0.0007        0.0003      0.0000    0.0009
   clock tree: rebuffer#           244       0.0049        0.0289      0.0001    0.0338
   clock tree: remap#                6       0.0008        0.0006      0.0000    0.0015
   global route: hold#               4       0.0001        0.0000      0.0000    0.0001
   inserted after the floorplan   1187       0.0260        0.1113      0.0003    0.1377
   ============================  =====  ===========  ============  ==========  ========

Spares
------

A spare counts as used where one of its outputs drives a cell other than a spare, or a used spare.

.. table:: Spare cells

   ==================  =====  ===========  ============  ==========  ========
   class               cells  internal mW  switching mW  leakage mW  total mW
   ==================  =====  ===========  ============  ==========  ========
   unused                168       0.0000        0.0000      0.0002    0.0002
   used by the layout      0       0.0000        0.0000      0.0000    0.0000
   ==================  =====  ===========  ============  ==========  ========

Threshold voltage
-----------------

.. table:: Cells and leakage by threshold flavour (cell-name suffix)

   =======  =====  ==========  =============  ========
   flavour  cells  leakage mW  leakage share  total mW
   =======  =====  ==========  =============  ========
   SLVT       295      0.0138          86.0%    0.5335
   LVT        258      0.0005           3.0%    0.1075
   RVT      10330      0.0018          11.0%    0.5666
   =======  =====  ==========  =============  ========

Activity of the workload
========================

The activity covers 17058.480 ns (workload_ns of the power check). A pin's toggle count is its density times that duration. The cycles of each clock are the duration over the clock's period, checked against half the toggles of the clock port.

.. table:: Workload cycles

   ========  =========  =======  ================
   clock     period ps  cycles   port toggles / 2
   ========  =========  =======  ================
   core_clk      678.0  25160.0           25160.0
   ========  =========  =======  ================

Clock gates
-----------

A clock gate lets the clock through in a cycle where its output pulses, so its share of enabled cycles is half the toggles of its GCLK pin over the cycles of its clock. Copies take the enable of their gate, and the spread column of the last table gives the largest difference between a gate and its copies, in points of share. The power columns hold the gates and the registers behind them.

.. table:: Clock gates by family

   =============================  =====  ======  =============  ======  ============  =========  ======
   gate family                    gates  copies  least enabled  mean    most enabled  registers  mW
   =============================  =====  ======  =============  ======  ============  =========  ======
   g_group[*].u_clock_gate.u_icg     32       0          0.06%   0.06%         0.06%       2048  0.0358
   u_column_gate.u_icg                1       0         97.87%  97.87%        97.87%        112  0.2094
   u_load_gate.u_icg                  1       0          2.03%   2.03%         2.03%         69  0.0042
   u_pattern_gate.u_icg               1       0         97.87%  97.87%        97.87%        160  0.3226
   =============================  =====  ======  =============  ======  ============  =========  ======

Registers
---------

A register bit changes in a cycle where its output toggles, so its share is its output's toggles over the cycles of its clock. Bits are grouped by register name with every index as ``[*]``. For a group, the largest bit's share is a lower bound of the share of cycles in which any bit changes, and the sum of the bits' shares (at most 100%) is an upper bound. The clocked column is the share of cycles in which the group's clock pulses, which is the largest share of its gates for gated registers and 100% for the others.

.. table:: Registers clocked in every cycle, by power

   ===========  ========  ====  =======  ===========  ===========  ======
   register     clock     bits  clocked  largest bit  sum of bits  mW
   ===========  ========  ====  =======  ===========  ===========  ======
   hit          core_clk     1  100.00%       97.93%       97.93%  0.0055
   pt_valid_q   core_clk     1  100.00%        0.25%        0.25%  0.0018
   ld_valid_q   core_clk     1  100.00%        0.13%        0.13%  0.0018
   pt_valid_q2  core_clk     1  100.00%        0.25%        0.25%  0.0018
   ===========  ========  ====  =======  ===========  ===========  ======

3 groups of registers clocked in every cycle change in at most 25.0% of the cycles by the upper bound, and so hold in at least 75.0% of them. Their registers draw 0.0054 mW.

.. table:: Registers that hold while clocked

   ===========  ========  ====  =======  ===========  ===========  ======
   register     clock     bits  clocked  largest bit  sum of bits  mW
   ===========  ========  ====  =======  ===========  ===========  ======
   pt_valid_q   core_clk     1  100.00%        0.25%        0.25%  0.0018
   ld_valid_q   core_clk     1  100.00%        0.13%        0.13%  0.0018
   pt_valid_q2  core_clk     1  100.00%        0.25%        0.25%  0.0018
   ===========  ========  ====  =======  ===========  ===========  ======

.. table:: Registers behind clock gates, by power

   =========================  ========  ====  =======  ===========  ===========  ======
   register                   clock     bits  clocked  largest bit  sum of bits  mW
   =========================  ========  ====  =======  ===========  ===========  ======
   low_select_q[*]            core_clk    96   97.87%        2.80%      100.00%  0.1886
   column_q[*]                core_clk    96   97.87%        2.61%      100.00%  0.1712
   high_select_q[*]           core_clk    48   97.87%        0.64%       11.83%  0.0828
   syndrome_q2[*]             core_clk    16   97.87%       14.21%      100.00%  0.0340
   syndrome_q[*]              core_clk    16   97.87%       14.21%      100.00%  0.0330
   g_group[*].group_entry[*]  core_clk  2048    0.06%        0.01%       15.77%  0.0074
   ld_column_q[*]             core_clk    64    2.03%        0.25%       16.26%  0.0028
   ld_group_q[*]              core_clk     5    2.03%        2.03%        3.92%  0.0004
   =========================  ========  ====  =======  ===========  ===========  ======

Every clock gate
----------------

.. table:: Clock gates one by one, with the registers behind them

   ==============================  ========  ======  =======  ======  =========  ===========  ============================================  ======
   gate                            clock     copies  enabled  spread  registers  largest bit  register names                                mW
   ==============================  ========  ======  =======  ======  =========  ===========  ============================================  ======
   g_group[0].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0011
   g_group[1].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   g_group[2].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0011
   g_group[3].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   g_group[4].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   g_group[5].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0011
   g_group[6].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   g_group[7].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   g_group[8].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0011
   g_group[9].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0011
   g_group[10].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0008
   g_group[11].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0008
   g_group[12].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   g_group[13].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   g_group[14].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0011
   g_group[15].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   g_group[16].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   g_group[17].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0011
   g_group[18].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0011
   g_group[19].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0011
   g_group[20].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0011
   g_group[21].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0011
   g_group[22].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0011
   g_group[23].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0011
   g_group[24].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   g_group[25].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0008
   g_group[26].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   g_group[27].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0011
   g_group[28].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   g_group[29].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   g_group[30].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   g_group[31].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]                     0.0012
   u_column_gate.u_icg             core_clk       0   97.87%    0.00        112       14.21%  column_q[*], syndrome_q2[*]                   0.2094
   u_load_gate.u_icg               core_clk       0    2.03%    0.00         69        2.03%  ld_column_q[*], ld_group_q[*]                 0.0042
   u_pattern_gate.u_icg            core_clk       0   97.87%    0.00        160       14.21%  high_select_q[*], low_select_q[*] and 1 more  0.3226
   ==============================  ========  ======  =======  ======  =========  ===========  ============================================  ======

Written in 11 s.
