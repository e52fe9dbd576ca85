009: designed top clock, post-route ECO stage, release 1.1
=========================================================

Run 007 left ``core_clk``'s largest insertion delay at 400.1 ps against the specification's 400 ps,
with a tree of the tree builder's own, and the top's hold at +3.7 ps after routing, since the flow's
last repair was at global route. This run gives the top a designed clock distribution, the tile a
faster tree and the flow an ECO stage on the routed database. The RTL did not change.

Tile tree
---------

Each of the tile's 32 clock gates drives 64 registers spread over the register file, and clusters of
24 registers over 20 um put a third level of buffers below every gate. SLVT buffers and clusters of
40 over 40 um took the tree step's estimate of the largest insertion from 194 to 157 ps, and the
routed tile's clock report reads 128.9 to 139.8 ps at the slow corner, skew 10.9 ps (164.9 to 175.8 in
run 007). Gate copies in the tile made it later (199.8 ps at the tree step) and were left out.

Top distribution
----------------

``flow/top_clock.tcl`` builds two trunk buffers from the port to the middle of the columns and a
three-level H-tree of BUFx16f to one tap net a column, and the tree builder builds only the local
trees. The layouts below were routed and extracted by the flow, except where sign-off parasitics are
named, and the largest insertion is that of ``make clocks``.

======================================================================== ==================
layout                                                                   largest insertion
======================================================================== ==================
run 007, the tree builder's own tree                                     400.1 ps
H-tree of CKINVDCx20, a tap inverter a column                            tile pins 279 to 302 ps
H-tree of BUFx16f, a tap buffer a column                                 366.7 ps
the same, with gate copies                                               361.7 ps
the same, with clusters of 40 over 40 um at the top                      365.1 ps
gate copies, the last H-tree level driving the tap nets                  343.4 ps
the release layout, hold margin 14 ps, sign-off parasitics               348.2 ps
======================================================================== ==================

The inverters failed because each long wire ended on two inputs of 12 fF, so that a stage of 124 um
took 60 to 67 ps, against about 45 ps for a buffer with a 2.3 fF input. The router also writes a
wider wire as taper on every layer of this kit (DRT-9973), so the trunk's rule keeps the least width
and doubles the spacing. With the local trees left to ``-clk_nets`` the nets behind clock gates got no
tree (gates up to 843 ps at the tree step), so the trunk's nets are skipped instead
(``set_cts_config -skip_nets``). Then the latest registers were the sorter's rank-table registers
behind ICGx2 gates, each gate driving seven registers over about 65 um; the tree builder's gate copies
took them in. Larger clusters at the top lengthened the leaves. The tap buffer under the last H-tree
level added a stage that the tree builder's own root repeats, and its removal took 18 ps.

The SRAM clock pins are hung on the local trees by arrival at the tree step. Aimed there at the
registers' mean, they came 38 to 49 ps late after routing, because the placement estimate reads the
local trees about 50 ps later than extraction. Aimed 50 ps early at the tree step, they come 3.1 to
5.3 ps before the mean at the slow corner and 5.9 to 8.6 ps before it at the fast corner.

Prediction and measurement: with the platform's M6 values and the BUFx16f table, the Elmore model
predicts the tap nets at 197 ps for the rising edge without derate. With the sign-off parasitics the
last H-tree buffers switch at 188.2 to 195.5 ps with the 5% late derate, about 181 to 188 ps without
it, so the model is 5 to 8% slow, and the eight columns lie within 7.3 ps. The specification's
estimate of 351 ps for the largest insertion compares with 348.2 ps measured.

Stability: ``make clocks-stability`` built the top again at placement densities 0.50 (the release's)
and 0.55, each in a folder of its own, and both route without overflow::

  insertion: PASS largest core_clk insertion 343.6 ps and 349.0 ps, 5.4 ps apart, limit 10 ps

The comparison failed as it must on a report without the figure (``/dev/null``) and on a limit of
1 ps.

ECO stage
---------

``flow/eco.tcl`` runs between detailed routing and the final stage at both levels. On the routed top
of release 1.0 it took fast hold from +3.4 to +12.9 ps, and the sign-off command's timing gave +12.7 ps
hold and +33.8 ps setup. On the release layouts it changes nothing in the tile (hold +13.4 ps against
the margin of 10 ps), and at the top, with a hold margin of 14 ps (with 10 ps, flat timing read
+8.0 ps on ``fabric_clk``)::

  eco: slow setup 56.3 ps, hold 39.5 ps
  eco: fast setup 315.2 ps, hold 15.1 ps
  eco: 1963 cells inserted, 705 resized, 0 moved, 5099 nets rerouted

from +11.5 ps of fast hold before it. On a copy of the tile with ``core_clk`` at 500 ps it fails as
it must (``eco-tight-clock`` in tests/faults/faults.mk)::

  eco: FAIL violations remain: slow setup -120.7 ps, fast setup -47.3 ps

The routed top's netlist now holds 338 copies of clock gates, and the project's register-by-register
proof of it against the synthesized netlist gave no answer until the job read library clock gates as
enables and paired each copy with its gate. ``make equiv-tile`` and ``make equiv-top`` then pass on
the netlists after the ECO stage, as does the sign-off command's equivalence check.

Results
-------

Both levels were run whole with ``--record`` on the layouts of this run, the tile first, and both
gave SIGNOFF PASS (tile 28 passed, top 30 passed). Commit cf2e3f8 carries that record and is the
release commit. Both were then run whole with ``--release`` (runs/009-signoff-summary.txt)::

  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS orbg_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  ERROR faults       8 of 9 items passed, 117 s
          error missing_strap: the command fails without the fault: make: *** [tools/checks.mk:72: ir-split-top] Error 1
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL orbg_top (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, rebuilt

The top's ninth fault runs ``make ir-split`` in a copy of the project, first without the fault. That
copy takes the workload activity from build/irsplit, which still held release 1.0's, and the split
failed as it must on it::

  ir_split: FAIL the workload gives the activity of 69.7% of the pins, under 95%

The copy is refreshed by ``make ir-split`` after a top sign-off run, which was not done between the
record and the release run. It was done then, and a second ``--release`` run of the top was started
on the same layouts::

  PASS  faults       9 of 9 items passed, 124 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS orbg_top: 31 passed; not applicable: frozen, antenna, rebuilt

Clean checkout: ``make signoff`` ran on a fresh clone of cf2e3f8 with an empty build folder, beside
the locked limits as CI has them, while the release runs used the same machine. It took 93.2 minutes
and ended with exit 0. It rebuilt both levels from synthesis to GDS, and both GDS files are byte for
byte those of the release runs. Both sign-off runs compared every recorded figure::

  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS orbg_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  PASS  faults       8 of 8 items passed, 118 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS orbg_top: 31 passed; not applicable: frozen, antenna, rebuilt

================================== =================================================== ==========
project check, clean checkout      result                                              README
================================== =================================================== ==========
clock report                       core_clk 321.4 to 348.2 ps slow, skew 26.8 ps        equal
flat timing                        func setup +39.7 ps slow, hold +13.0 ps fast          equal
IR-drop split                      top 0.98% and 0.93%, tile 0.29%, a tile at most 0.53% equal
scan shift                         3 and 65 chains shift end to end                    equal
scan-port paths, reset check       pass                                                equal
floorplan and scan check           every item passes at both levels                    equal
route check                        no marker, no negative slack                        equal
hand-off package                   records of both levels equal to the package         equal
named paths                        not run (see below)                                 by hand
================================== =================================================== ==========

The named-path reports (``paths-tile``, ``paths-top``) did not run in ``make signoff``: their
shorthands came from one pattern rule with all the stage shorthands as targets, which make counts as
made by the first of them, so ``check-tile`` stood for ``paths-tile``. This was so in release 1.0 too.
A later commit gives each shorthand a rule of its own, and both reports, run by hand on the release
layouts, pass (register-file read +37.2 ps, early stop +75.9 ps, at placement).

=================================== ================ ================ ================ ================
figure                              tile, 007        tile, 009        top, 007         top, 009
=================================== ================ ================ ================ ================
setup, slow, sign-off (ps)          +39.5            +39.6            +33.9            +66.1
hold, fast, sign-off (ps)           +12.6            +13.0            +3.7             +14.6
flat setup, slow / hold, fast (ps)                                    +33.9 / +3.6     +39.7 / +13.0
core_clk insertion, slow (ps)       175.8            139.8            400.1            348.2
core_clk skew, slow / fast (ps)     10.9             10.9 / 9.1       34.9             26.8 / 20.9
fabric_clk insertion, slow (ps)                                       233.5            279.2
fabric_clk skew, slow / fast (ps)                                     10.1             12.5 / 11.5
static drop, worst rail             0.27%            0.22%            1.72%            1.73%
global-route overflow               0                0                0                0
placed cells                        11,026           10,637           63,818           65,478
SLVT share                          0.5%             2.8%             7.9%             10.4%
wire length (um)                    99,950           97,039           708,365          725,155
power (mW)                          1.52             1.31             73.4             71.6
=================================== ================ ================ ================ ================

The figures of run 009 at the top are those of its sign-off record and, for the clocks and flat
timing, of ``make clocks`` and ``make flat`` with the sign-off parasitics. The SLVT share of run 009
counts the routed cells without fill and taps; the figures of run 007 are taken from its record.
``fabric_clk`` keeps a tree of the tree builder's own. Its largest insertion rose from 233.5 to
279.2 ps, inside the 400 ps limit, and the cause was not studied.

Not run here: a comparison of the stage with the router's own repair options, one of which was tried
once on the top of release 1.0 (26 delay cells, +8.2 ps at sign-off); the flow keeps to OpenROAD's
commands. The stage's mending of hold endpoints that the repair leaves and its
retry after a router stop on a pin without access were never needed and are barely exercised.
