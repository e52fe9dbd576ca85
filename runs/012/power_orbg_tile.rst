.. written by scripts/power_breakdown.py (make power-breakdown) from the sign-off run orbg_tile

====================================================
Power breakdown of orbg_tile, sign-off run orbg_tile
====================================================

Sign-off figures
================

The power check gives 1.303 mW on the run test=walk, mode func, corner TT, over 17058.480 ns of activity.

.. table:: Figures of report.json

   ================  =====
   figure            mW
   ================  =====
   total (power_mw)  1.303
   internal          0.878
   switching         0.410
   leakage           0.015
   clock             0.464
   sequential        0.656
   combinational     0.183
   macro             0.000
   ================  =====

.. table:: The power table against the figures

   ========================  ======  ===========  ==========
   part                      mW      report.json  difference
   ========================  ======  ===========  ==========
   instances.tsv, internal   0.8781        0.878   +0.000000
   instances.tsv, switching  0.4097        0.410   +0.000000
   instances.tsv, leakage    0.0153        0.015   +0.000000
   instances.tsv, total      1.3031
   sum                       1.3031        1.303   +0.000000
   ========================  ======  ===========  ==========

instances.tsv holds 22,950 leaf instances, of which 12,260 are fill, decap, tap and end cells at 0 W. Its internal, switching and leakage columns add up to the figures of the same names, so those figures cover the power table alone. The macro figure (0.000 mW) is the macros' rows (0.0000 mW) with those additions (0.0000 mW), a difference of +0.000000 mW. Clock, sequential and combinational add up to 1.3031 mW, against 1.3031 mW for the rest of the table.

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

Of the 7,863 other cells, 7,780 were assigned by their fan-out, 22 by their fan-in and 0 by both. 61 cells with 0.0000 mW (0.001% of the total) are not assigned: 61 feed registers of several units and are fed by none or several, 0 reach no unit at all, and 0 are registers whose name matches no unit. The last table of this section gives their sources.

.. table:: Power of orbg_tile by unit

   =================================  =====  =========  ===========  ============  ==========  ========  ========  ======
   unit                               cells  registers  internal mW  switching mW  leakage mW  added mW  total mW  share
   =================================  =====  =========  ===========  ============  ==========  ========  ========  ======
   register file                       2415       2118       0.1233        0.0035      0.0007         -    0.1274    9.8%
   read ports                          7634        240       0.4911        0.1197      0.0022         -    0.6130   47.0%
   hit logic                            146         35       0.0783        0.0197      0.0001         -    0.0980    7.5%
   clock network                        266          0       0.1854        0.2668      0.0122         -    0.4644   35.6%
   spares, unused                       168         12       0.0000        0.0000      0.0002         -    0.0002    0.0%
   not assigned, feeds several units     61          0       0.0000        0.0000      0.0000         -    0.0000    0.0%
   total                              10690       2405                                           0.0000    1.3031  100.0%
   =================================  =====  =========  ===========  ============  ==========  ========  ========  ======

The added column holds what the sign-off counts beside the power table, each hardened block's own figure and each SRAM's allowance. The clock network includes the switching power of the clock nets, which is counted at the cell that drives them, and the registers' clock-pin power stays with the registers. Fill, decap and tap cells are left out of the cell counts.

.. table:: Cells not assigned, by the source of the chain that they lie on

   ===================  ========================  =====  ======
   source of the chain  reaches                   cells  mW
   ===================  ========================  =====  ======
   port scan_en         3 units                      60  0.0000
   port core_rst_n      register file, hit logic      1  0.0000
   ===================  ========================  =====  ======

Power by class of cell
======================

Clock network
-------------

Clock gates carry the RTL name of their ``orbg_clock_gate`` instance, and the copies that the tree builder makes of a gate are named ``clone_N_`` and the gate's name. The designed distribution's buffers are named ``clock_trunk_`` and ``clock_branch_``, the tree builder's ``clkbuf_``, and the SRAM clock buffers ``clkbuf_macro``. The traced network holds 0.4644 mW against the sign-off's clock figure of 0.4644 mW.

.. table:: Clock buffers and clock gates

   ================================  =====  ===========  ============  ==========  ========
   class                             cells  internal mW  switching mW  leakage mW  total mW
   ================================  =====  ===========  ============  ==========  ========
   core_clk: tree builder's buffers    234       0.1590        0.2668      0.0111    0.4368
   core_clk: clock gates                32       0.0264        0.0000      0.0011    0.0276
   clock network                       266       0.1854        0.2668      0.0122    0.4644
   ================================  =====  ===========  ============  ==========  ========

Flip-flops
----------

A flip-flop counts as clocked through a gate where its clock pin is reached from the port through a clock gate, and as clocked in every cycle otherwise. The flip-flops hold 0.6555 mW against the sign-off's sequential figure of 0.6555 mW.

.. table:: Flip-flops by clock

   ==============================  =====  ===========  ============  ==========  ========
   class                           cells  internal mW  switching mW  leakage mW  total mW
   ==============================  =====  ===========  ============  ==========  ========
   core_clk, every cycle             345       0.6297        0.0164      0.0012    0.6473
   core_clk, through a clock gate   2048       0.0072        0.0004      0.0006    0.0082
   spare, clock tied off              12       0.0000        0.0000      0.0000    0.0000
   flip-flops                       2405       0.6369        0.0168      0.0018    0.6555
   ==============================  =====  ===========  ============  ==========  ========

Hold cells and repair buffers
-----------------------------

The repairs of placement, the clock tree, global route and the ECO stage give their cells the same names (the ECO stage's hold repair names its cells ``hold`` like the others), so the stage that inserted a cell is taken from the stage DEFs in build/orbg_tile. A cell belongs to the first stage from which it stays in every stage's layout up to the final one. Cells of the clock network and spares are counted in their own tables, constant cells are shown as tie cells, and every other name is shown by its stem, with each number as ``#``.

.. table:: Hold cells (stem hold) by stage

   ============  =====  ===========  ============  ==========  ========
   class         cells  internal mW  switching mW  leakage mW  total mW
   ============  =====  ===========  ============  ==========  ========
   clock tree        5       0.0004        0.0001      0.0000    0.0005
   global route      7       0.0002        0.0001      0.0000    0.0003
   ============  =====  ===========  ============  ==========  ========

.. table:: Cells inserted after the floorplan, by stage and name

   ============================  =====  ===========  ============  ==========  ========
   class                         cells  internal mW  switching mW  leakage mW  total mW
   ============================  =====  ===========  ============  ==========  ========
   placement: input#               139       0.0035        0.0093      0.0000    0.0128
   placement: output#                4       0.0012        0.0053      0.0000    0.0065
   placement: rebuffer#            717       0.0149        0.0739      0.0002    0.0891
   placement: remap#                 7       0.0012        0.0006      0.0000    0.0018
   clock tree: hold#                 5       0.0004        0.0001      0.0000    0.0005
   clock tree: rebuffer#           108       0.0038        0.0163      0.0000    0.0202
   clock tree: remap#                8       0.0002        0.0003      0.0000    0.0005
   global route: hold#               7       0.0002        0.0001      0.0000    0.0003
   inserted after the floorplan    995       0.0253        0.1060      0.0003    0.1316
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
   SLVT       292      0.0131          85.3%    0.5263
   LVT        277      0.0005           3.3%    0.1089
   RVT      10121      0.0018          11.5%    0.6678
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

   =============================  =====  ======  =============  =====  ============  =========  ======
   gate family                    gates  copies  least enabled  mean   most enabled  registers  mW
   =============================  =====  ======  =============  =====  ============  =========  ======
   g_group[*].u_clock_gate.u_icg     32       0          0.06%  0.06%         0.06%       2048  0.0357
   =============================  =====  ======  =============  =====  ============  =========  ======

Registers
---------

A register bit changes in a cycle where its output toggles, so its share is its output's toggles over the cycles of its clock. Bits are grouped by register name with every index as ``[*]``. For a group, the largest bit's share is a lower bound of the share of cycles in which any bit changes, and the sum of the bits' shares (at most 100%) is an upper bound. The clocked column is the share of cycles in which the group's clock pulses, which is the largest share of its gates for gated registers and 100% for the others.

.. table:: Registers clocked in every cycle, by power

   ================  ========  ====  =======  ===========  ===========  ======
   register          clock     bits  clocked  largest bit  sum of bits  mW
   ================  ========  ====  =======  ===========  ===========  ======
   low_select_q[*]   core_clk    96  100.00%        2.86%      100.00%  0.1962
   column_q[*]       core_clk    96  100.00%        2.62%      100.00%  0.1750
   ld_column_q[*]    core_clk    64  100.00%        0.35%       20.19%  0.1054
   high_select_q[*]  core_clk    48  100.00%        0.67%       12.19%  0.0845
   syndrome_q2[*]    core_clk    16  100.00%       14.22%      100.00%  0.0342
   syndrome_q[*]     core_clk    16  100.00%       14.22%      100.00%  0.0329
   ld_group_q[*]     core_clk     5  100.00%        2.03%        3.97%  0.0084
   hit               core_clk     1  100.00%       97.93%       97.93%  0.0052
   pt_valid_q        core_clk     1  100.00%        0.25%        0.25%  0.0018
   ld_valid_q        core_clk     1  100.00%        0.13%        0.13%  0.0018
   pt_valid_q2       core_clk     1  100.00%        0.25%        0.25%  0.0018
   ================  ========  ====  =======  ===========  ===========  ======

6 groups of registers clocked in every cycle change in at most 25.0% of the cycles by the upper bound, and so hold in at least 75.0% of them. Their registers draw 0.2037 mW.

.. table:: Registers that hold while clocked

   ================  ========  ====  =======  ===========  ===========  ======
   register          clock     bits  clocked  largest bit  sum of bits  mW
   ================  ========  ====  =======  ===========  ===========  ======
   ld_column_q[*]    core_clk    64  100.00%        0.35%       20.19%  0.1054
   high_select_q[*]  core_clk    48  100.00%        0.67%       12.19%  0.0845
   ld_group_q[*]     core_clk     5  100.00%        2.03%        3.97%  0.0084
   pt_valid_q        core_clk     1  100.00%        0.25%        0.25%  0.0018
   ld_valid_q        core_clk     1  100.00%        0.13%        0.13%  0.0018
   pt_valid_q2       core_clk     1  100.00%        0.25%        0.25%  0.0018
   ================  ========  ====  =======  ===========  ===========  ======

.. table:: Registers behind clock gates, by power

   =========================  ========  ====  =======  ===========  ===========  ======
   register                   clock     bits  clocked  largest bit  sum of bits  mW
   =========================  ========  ====  =======  ===========  ===========  ======
   g_group[*].group_entry[*]  core_clk  2048    0.06%        0.01%       15.77%  0.0082
   =========================  ========  ====  =======  ===========  ===========  ======

Every clock gate
----------------

.. table:: Clock gates one by one, with the registers behind them

   ==============================  ========  ======  =======  ======  =========  ===========  =========================  ======
   gate                            clock     copies  enabled  spread  registers  largest bit  register names             mW
   ==============================  ========  ======  =======  ======  =========  ===========  =========================  ======
   g_group[0].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[1].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[2].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[3].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[4].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[5].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[6].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[7].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[8].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[9].u_clock_gate.u_icg   core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[10].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[11].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[12].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0012
   g_group[13].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0012
   g_group[14].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0012
   g_group[15].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[16].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[17].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0012
   g_group[18].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[19].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[20].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[21].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[22].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0012
   g_group[23].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[24].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[25].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[26].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[27].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[28].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[29].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[30].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   g_group[31].u_clock_gate.u_icg  core_clk       0    0.06%    0.00         64        0.01%  g_group[*].group_entry[*]  0.0011
   ==============================  ========  ======  =======  ======  =========  ===========  =========================  ======

Written in 9 s.
