010: spare cells in both levels, release 1.2
============================================

Release 1.1 held no spare cells, so no change of function could be made on it in metal alone. This
run places groups of spare cells in the base layers of both levels, maps the cap change of release
1.2.1 onto them as a trial, and signs off the result as release 1.2. The RTL did not change.

Spares
------

A group is one row of 14 cells, 5.454 um wide and 1.47 um2 (specification, Spare cells).
``flow/spares.tcl`` places the groups after the first global placement and the scan stitch, in the
free row span nearest each point, and locks them. The final stage's check reads them back after the
clock tree and every repair::

    top:  spares: 1008 cells in 72 groups
          spares: inside the region, 66768 cells, farthest from a group 24.1 um (_55283_)
          spares: PASS every spare in place, with its cell and tied pins
    tile: spares: 168 cells in 12 groups
          spares: inside the region, 10522 cells, farthest from a group 11.5 um (_15866_)

The top's region is the spine between the tile rows, and its grid of 15 by 4 groups leaves every cell
of the spine within 24.1 um of a group's centre, against the 25 um aimed at. The spares take 106.0 um2
of the top's 9,429.6 um2 of cells (1.1%) and 17.7 um2 of the tile's 1,993.5 um2 (0.9%). The check
failed, as it must, on a list with one spare moved by a site and one given another cell.

The scan shift check counted the tile's spare flip-flops as flops without scan, which the sign-off
command's faults item reported from its clean run of the tile. A flop whose clock is on a tie cell is
now left out of that count.

Trial of the cap change
-----------------------

``make eco-trial`` maps the change of release 1.2.1 onto the spares of the routed top and times it with
placement parasitics. With two groups at the configuration, its last data bits' gates lay 15 to 21 um
from their loads and the slow setup slack was +7.4 ps, and an inverter of the spare size driving all
ten data gates gave a slew of 270 ps. The configuration got four groups, and the limit test's
complement a spare BUFx4f, and the layout was made again. On release 1.2 the trial uses 13 spares
within 18.4 um of their loads, changes 43 nets, and reads:

=============================== ============ ============
changed paths                   slow         fast
=============================== ============ ============
setup, through the data pins    +32.6 ps     +346.5 ps
setup, through any changed net  +24.6 ps     +346.5 ps
hold, through any changed net   +121.4 ps    +51.1 ps
largest slew on a changed net   199.3 ps     92.6 ps
=============================== ============ ============

With every NOR2, AOI22 and OAI22 marked used, the map fails with
``eco_map: FAIL no free spare for nor2 (nor2, aoi22, oai22) within 30 um of 178.7 93.8``.

SRAM clock pins and the ECO stage
---------------------------------

With the spares in place the SRAM clock pins came 14 to 20 ps after the registers' mean at the slow
corner (sign-off parasitics of the first record run), against the 10 ps of the target. Their BUFx4
took 78 ps and an 87 ps slew into the pin's 25 fF, where the aim assumed 25 ps, and a step of the local
tree is 20 to 30 ps. The tree step now tries the SRAM's buffer on each net of the path and in ten
cells, and keeps the one whose estimated arrival at the pin is nearest the mean. That layout showed a
fault of the ECO stage: it decided on setup repair from the slack before its own repair_design, which
had put a BUFx2 on a generator path, and the stage failed at -12.9 ps after routing. It now reads the
slack as it stands. The first record run of the top was stopped, and both levels were recorded again
on the layouts of commit d061197.

R7: ``fabric_clk``
------------------

From the clock reports, ``fabric_clk``'s latest registers in run 009 were the egress output and framer
registers, behind seven buffers with a BUFx6f and a BUFx8 on wires of 145 and 183 um. The tree builder
copies the gates of every clock or of none, so the top's gate copies, set for ``core_clk``, also
copied the ingress FIFO's eight gates on ``fabric_clk``. It hung the gates and their four copies at 175
to 210 ps and balanced the tree to them. Estimates at the tree step put about 35 ps of the rise on the
copies, about 21 ps on the new placement and none on the designed ``core_clk`` trunk. Holding the
fabric gates at ICGx4 through the tree builder took release 1.1's layout from 272.7 to 216.2 ps
(flow's extraction), but release 1.2's from 220.0 to 263.5 ps, so it was not taken. With the spares
the tree builder places the copies higher again: ``fabric_clk`` reaches its latest registers at
223.0 ps (sign-off parasitics), under run 007's 233.5 ps.

Results
-------

Both levels give SIGNOFF PASS with ``--record`` (tile 28 passed, top 30 passed) on the layouts of commit
d061197, and the commits up to the release commit build the same GDS (tile ``5d8ee004``, top
``e2a8b29b``). Figures from the record runs and from ``make clocks``, ``make flat`` and ``make ir-split``
with the sign-off parasitics:

============================== ================ ================ =======================================
figure                         run 009          run 010          cause
============================== ================ ================ =======================================
tile setup, slow               +39.6 ps         +37.0 ps         spares and their placement
tile hold, fast                +13.0 ps         +11.7 ps         the same
top setup, slow                +66.1 ps         +53.1 ps         new placement, margin 40 ps kept
top hold, fast                 +14.6 ps         +17.2 ps         the same, margin 14 ps kept
flat setup / hold              +39.7 / +13.0    +36.6 / +11.7    the tile's own paths
top cells (placed)             65,478           67,776           1,008 spares, repair buffers
tile cells (placed)            10,637           10,690           168 spares, fewer repair buffers
top cell area                  9,193.2 um2      9,429.6 um2      spares 106 um2, repairs
top power                      71.6 mW          72.3 mW          spare leakage and a longer tree
core_clk largest, slow         348.2 ps         350.0 ps
fabric_clk largest, slow       279.2 ps         223.0 ps         gate copies placed higher
SRAM clock pins                3 to 9 ps early  -5.3 to +7.3 ps  aimed at the pin (above)
tile offsets                   -9.0 to +8.3 ps  -12.6 to +0.7
static drop, top / tile        1.73% / 0.22%    1.74% / 0.23%
SLVT share, top / tile         10.4% / 2.8%     9.5% / 2.7%
============================== ================ ================ =======================================

Release runs
------------

At commit 2cd317f the tile's ``--release`` run gave SIGNOFF PASS (29 passed, record 14 of 14). The top's
first ``--release`` run, started at the same moment as the tile's, failed two items::

    FAIL  levels       0 of 1 items passed, 0 s
            fail orbg_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 51.434, recorded as 72.283 (within 1.45)

The tile's run had emptied its folder when the top's run read it, so the top found no run of the tile
and counted no power for its 16 copies (16 x 1.30 mW is the 20.8 mW missing). The faults check passed
9 of 9, ``missing_strap`` included, with no step between the record and the release runs. The top
was run again once the tile's run had ended, and gave SIGNOFF PASS (31 passed, levels 1 of 1, faults 9 of 9,
record 17 of 17). The levels must be signed off one after the
other, the tile first, as the README says.

The placement density, margins and limits are unchanged. Setup and hold stay above each level's
repair margins (tile 10 ps, top 40 ps of setup and 14 ps of hold). ``make clocks-stability`` gives
342.6 and 346.7 ps at densities 0.50 and 0.55 (4.1 ps apart).

CI (R8)
-------

``bash .ci/run`` on a clean clone of commit 2cd317f, with an empty HOME, passed 24 of 24 steps in
2,491 s (41 min 36 s wall with the package step). The three lanes run side by side::

    lane a  tile_function 52 s, top_coverage 127 s, model 0 s, unit benches 416 s, reset_xcheck 2 s
    lane b  top_function 2,491 s (lock, design, bench and mutants of the top)
    lane c  flow_tile 104 s, flow_top 340 s, early 292 s, equiv 25 s, checks 16 s, flat 92 s

The top's mutants set the time, as in release 1.0 (1,851 s). This run shared the 15 cores with the
release runs of both levels and, from its 28th minute, the record run of release 1.2.1's top, so the
figure is that of a loaded machine; no run on an idle one was made.
