007: closure of the top's route and drop, reset sweeps and planted faults
=========================================================================

The locked limits now bound the outlines (tile at most 3,300 um2, top at most 125,500 um2) and give the
tile a cell limit of 20,000. Run 006's outlines (3,288.78 and 125,344 um2) already meet them, so neither
floorplan outline changed. Run 007 changes the top's power grid over the SRAMs, its placement density and
the position of its clock ports, and leaves the tile and the RTL as they were. Its last layout, 007g, is
that of release 1.0.

Global route of the top
-----------------------

Run 006b started detailed routing with two gcell edges one track over the adjusted capacity::

  violation type: Horizontal congestion
    comment: capacity:27 usage:26 congestion:1
    bbox = (262.2000, 154.4700) - (262.7700, 155.0400) on Layer -
  violation type: Horizontal congestion
    comment: capacity:20 usage:21 congestion:1
    bbox = (261.6300, 163.5900) - (262.2000, 164.1600) on Layer -

Both edges are horizontal (M4 and M6), 3 um west of the east SRAM column and just above the halo of SRAM 3,
in the rows above the gap between the SRAM pairs. The nets on them are the sorter's rank-table registers
(``u_sorter.u_table.g_entry[121]`` and its neighbours), their gated clocks (the clock gate of each entry
clocks 7 registers spread over about 65 um, so each gated net runs east to west across the gap) and the
buffers between them. A map of the cell area in 10 um bins showed why: slot bands 3 and 4 (x 208 to 230
and 270 to 292 um) are nearly empty, because their regions hold only their slot's cells, and the spine
between them is packed to 60 to 65%, the placer's target, while the spine as a whole is 16% used. The tiles'
clock pins, the SRAM pin faces and the straps were not on the edges. Run 006's tightest area, 118% of what
detailed routing can fill, lay at the same spot.

Routability-driven placement (run 007b) gave exactly the placement of 007a, because the placer never found
its congestion estimate above the point at which it starts to spread cells. A lower placement target spreads
the packed logic into the free spine beside it. All three runs below have the new SRAM grid.

===================================== ============ ============ ============ ============
top, global and detailed route        006b         007a         007c         007d
===================================== ============ ============ ============ ============
placement density                     0.60         0.60         0.45         0.50
first-route overflow (tracks)         2,579        1,907        2,139        1,700
extra iterations to no overflow       not reached  14           1            2
overflow after repair                 2 edges      0            0            0
tightest area                         118%         118%         115%         109%
setup / hold, global route (ps)       25.9 / 10.8  1.6 / 11.1   21.2 / 10.4  26.7 / 10.8
setup / hold, routed flow (ps)        24.0 / 9.0   15.7 / 10.1  22.3 / 9.3   36.8 / 10.0
router markers                        0            0            0            0
===================================== ============ ============ ============ ============

At 0.60 the result hangs on chance: 006b ended two edges over and 007a none, after fourteen extra
iterations, with the same hot spot. At 0.50 the packed bins fall from about 65% to 55%, the global route
needs two extra iterations and ends with no overflow, and slack is best, so the top keeps 0.50 (run 007d).
The global-route stage now removes the old congestion report before it routes, since the router writes one
only when an edge is over; 007d has none.

Static drop at the top
----------------------

The sign-off drop of run 006 peaked at the centre of SRAM 0::

  drop/VDD  1.9614 % (at most 2), 13.7 mV at u_column_store.g_sram[0].u_sram.u_ram (226.52, 109.104)
  drop/VSS  1.7901 % (at most 2), 12.5 mV at u_column_store.g_sram[3].u_sram.u_ram (273.608, 141.12)

The cells beside SRAM 0 dropped about 9 mV, so about 4.7 mV lay between the grid and the SRAM itself. Each
SRAM draws about 6.1 mW in the sign-off count (its Liberty power and the 2 mW of the specification), 8.7 mA
at 0.7 V, through 29 M4 rails of 0.096 um on each net, which the core grid's M5 straps at 5.4 um cross only
three times a net. The spine centre between the bump columns accounts for the rest, and the M7 straps were
not the limit.

The project's drop split (``scripts/ir_split.tcl``) was run on the 006 layout with the SRAMs at 6.1 mW in
place of the 2 mW budget, and gave 13.74 mV at the same SRAM, so it served to judge grids in 10 seconds
each, regridded on a copy of the database:

========================================= ================ ================
grid over the SRAMs (006 layout)          VDD drop         VSS drop
========================================= ================ ================
core grid only (run 006)                  13.74 mV 1.96%   12.90 mV 1.84%
M5 straps at 2.7 um                       11.16 mV 1.59%   10.66 mV 1.52%
M5 straps at 2.16 um                      9.99 mV 1.43%    10.53 mV 1.50%
M5 straps at 1.62 um                      9.57 mV 1.37%    9.87 mV 1.41%
M5 straps at 1.08 um                      8.99 mV 1.28%    9.37 mV 1.34%
M5 at 1.08 um and M6 at 1.35 um           8.02 mV 1.15%    9.25 mV 1.32%
========================================= ================ ================

The top takes M5 straps at 2.16 um in a macro grid over each SRAM, joined to the core grid's M6 straps.
They take 14% of M5 over the SRAMs, where no pin is, and leave M7 as it was. Finer straps gain little more,
because the spine centre then sets the drop. On the layout of 007d the split (with the activity of run 006,
which matched 87% of the pins) gave 1.42%, and the sign-off command gave:

  drop/VDD  1.696%, 11.87 mV at u_column_store.g_sram[1].u_sram.u_ram (226.52, 141.504)
  drop/VSS  1.596%, 11.17 mV at u_column_store.g_sram[3].u_sram.u_ram (273.608, 141.12)

The peak is still at an SRAM centre, now SRAM 1, with the cells beside it at 8.1 mV, so about 3.8 mV still
lies between the grid and the SRAM. The top's figure is within the 1.8% aimed at, with 0.1 points to spare.
The split's estimate fell short of the sign-off figure by 0.27 points, because a fifth of the cells had no
activity of their own.

Clock insertion delay
---------------------

The first whole run of layout 007d (below) was followed by the project's clock report, which failed::

  core_clk   flip-flops, top and tiles   48337    376.8    395.4    412.5     35.7          60        400
  clocks: FAIL core_clk insertion delay 412.5 ps, limit 400 ps

Run 006 had 388.3 ps. The latest register (``u_ingress.u_fifo.head_word_q[17]``) sat behind 13 buffers,
and the first four formed a chain from the clock port at the south end of the west edge (0, 65.7 um) to the
tree's first branch at the die centre (260.6, 116.4 um), which every register shares. The same layout
without the SRAM grid gave 404.3 ps and 007a (density 0.60, new grid) 412.6 ps with the flow's own
extraction, so neither change alone caused it; the tree builder's topology moved by tens of picoseconds
with small changes of placement. Settings of the tree builder moved the largest insertion without a trend
(flow's extraction, layout 007d at 409.8 ps):

======================================================== ===============
tree builder setting                                     largest, ps
======================================================== ===============
clusters of 32 sinks within 30 um (24 within 20)         474.3
BUFx16f added to the buffers                             429.6
both                                                     402.2
trunk buffers 120, 150 or 180 um apart                   434.6, 406.3, 409.8
slew aim 70 or 75 ps (60)                                409.8, 409.8
BUFx24 root and buffers                                  404.9
clock wire estimate on M6 (M5)                           409.8
BUFx24 on the four-buffer chain from the port, in place  +20 (worse)
======================================================== ===============

None was kept. Run 007g moves both clock ports to the middle of the west edge, on the spine's axis, so that
the trunk to the die centre runs straight. The largest insertion fell to 390.9 ps and the mean by 21 ps, with
the flow's own extraction, and the global route again ended with no overflow (one extra iteration).

Resets and faults
-----------------

The three reset runs of the testbench now sweep each reset alone, as well as both, over every cycle of both
crossings, and start from random register values. Measured in core cycles, ``test=core_reset`` grew from
13,735 to 43,549 and ``test=fabric_reset`` from 11,661 to 46,763, and ``test=both_resets`` stayed at 31,515.
The sign-off command's bench check ran the eleven runs in 16.1 s of simulation. No run failed, so the RTL
was not changed.

The project's own checks each have a planted fault in the sign-off configuration of their level. The
faults check passed 5 of 5 at the tile and 9 of 9 at the top, each fault under 35 s beside its clean run.
No fault needs ``release = true``.

Whole runs
----------

The GDS merge no longer writes dates, so the tile's GDS changed in its bytes alone, and the tile was run
whole with ``--record`` and then with ``--release``::

  PASS  goals        1 of 1 items passed, 0 s
  PASS  faults       5 of 5 items passed, 50 s
  SIGNOFF PASS orbg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS orbg_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

Its figures are those of run 006. The first whole run of the top, on layout 007d, was started while the
tile's own run was rewriting its report, so the top read no report of the tile: the tiles counted no
power (48.9 mW in all, where 73.4 mW is right), its drop of 1.70% left their current out, and ``levels``
failed. Two faults failed on their clean copies, one on the clock report above and one on activity of an
older layout, which is why the drop split's fault now runs only in a release. That run's figures were not
kept. The tile now always runs first, and the top after it.

Layout 007g was then recorded by a run of the top's checks that give the recorded figures, with
``--record``, and run whole with ``--release``, which compared them::

  PASS  ir           2 of 2 items passed, 790 s
  PASS  drc          3 of 3 items passed, 2394 s
  PASS  mutants      2 of 2 items passed, 2606 s
          note: survivor 106 (control): rtl/orbg_reset_sync.sv:23: gen_slot[5].u_reset_sync.rst_n stuck at 1
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       9 of 9 items passed, 137 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS orbg_top: 31 passed; not applicable: frozen, antenna, rebuilt

The drop with the tiles' current is 1.7246% (12.1 mV) on VDD at the centre of SRAM 1 (226.52,
141.504 um), and 1.6231% (11.4 mV) on VSS at SRAM 3. The project's checks on the same layouts:

================================ =================================================== ======
check                            result                                              status
================================ =================================================== ======
flat timing                      setup +33.9 ps slow, hold +3.6 ps fast (fabric_clk) pass
register-file read, early stop   +39.6 ps, +86.2 ps (flat, slow)                      pass
clock report                     core_clk largest insertion 400.1 ps (limit 400)     fail
IR-drop split                    top 0.88%, at most 0.60% at a tile                   pass
scan-port paths, scan shift      every chain shifts end to end                       pass
reset check, floorplan, paths    as before                                           pass
route check, hand-off package    no marker, record equal to the packaged layouts     pass
================================ =================================================== ======

=================================== ============ ============
top, sign-off                       006          007g
=================================== ============ ============
setup, slow (ps)                    +34.7        +33.9
hold, fast (ps)                     +8.0         +3.7
static drop, worst rail             1.96%        1.72%
global-route overflow               2 edges      0
core_clk insertion, flat (ps)       388.3        400.1
core_clk skew, flat (ps)            43.7         34.9
placed cells                        64,089       63,818
SLVT share                          9.8%         7.9%
wire length (um)                    687,208      708,365
power (mW)                          72.0         73.4
=================================== ============ ============

The clock insertion delay is left open in signoff/pending at 400.1 ps. Its latest registers are the
rank-table registers behind their clock gates, 8.6 ps later than the tiles' latest. Cell swaps were
tried in a timing session on the routed layout, with the sign-off parasitics, and none was built:
SLVT for the 36 of those clock gates that were not gave 398.6 ps, too little to keep; larger clock
gates on the 56 latest branches (411.2 and 421.8 ps) or smaller root buffers on the gated nets (403.2
and 405.4 ps) made other branches later, because they share their parent nets; and BUFx24 on the chain
from the port made it 20 ps worse. Removing the root buffers of small gated nets in the tree stage
gave 412.9 ps, because the clock gates then drove the leaf nets across 65 um themselves.
