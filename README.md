# orbetello-orbg

An ordered-reliability guessing (ORBGRAND) decoder for 128-bit block codes, in ASAP7 at
1,474.56 MHz. Codewords of 128 six-bit LLRs arrive on a 64-bit AXI4-Stream, are sorted by
reliability, and noise patterns are tested in ascending logistic weight, sixteen a cycle, until
one satisfies the parity checks or the query cap is reached. The corrected word leaves on a second
AXI4-Stream with the pattern count, an abandon flag and the codeword's number. The block is built as
two levels: a hardened test tile (`orbg_tile`, a 128 x 16 register file with six read ports and the
hit logic) placed sixteen times, and the top (`orbg_top`) with the ingress, configuration, sorter,
four SRAMs, pattern generator, hit collector and egress.

| `orbg_top`, routed (500.3 x 250.6 um) | `orbg_tile`, routed (57.5 x 57.2 um) |
|---|---|
| ![top](doc/images/orbg_top.png) | ![tile](doc/images/orbg_tile.png) |

**Status: signed off.** `make signoff` on a clean checkout of commit 1dc30ff rebuilt both levels from
an empty build to GDS, gave SIGNOFF PASS in whole runs of the sign-off command at both levels, in both
modes, with the recorded figures compared and equal, and every project check passed: flat timing, the
clock-tree report, the IR-drop split, the scan-port paths, the scan shift of every chain, the
four-state reset check, the floorplan and scan check, the named paths, the route check and the hand-off
views (run 006, 74 minutes). signoff/pending is empty. The RTL is frozen at commit cf082f0 (run 006):
from here on an RTL change needs a reason from a report, a review finding or a failing test. Every
figure below comes from the runs recorded in runs/, on that RTL.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 678 ps, slack >= 0 | tile +39.5 ps, top +34.7 ps (sign-off), flat +34.8 ps | 006 |
| hold at FF | slack >= 0 | tile +12.6 ps, top +8.0 ps (sign-off), flat +8.0 ps | 006 |
| fabric clock | 2,034 ps | met (the flat worst path is on core_clk) | 006, flat timing |
| shift mode, both clocks | 10 ns | setup +217.2 ps, hold +22.6 ps at the slow corner (flat) | 006, flat timing |
| register-file read, one cycle | slack >= 0 | +39.6 ps (flat, slow) | 006, flat timing |
| early stop, at most 7 cycles | 7 registers, slack >= 0 | 7 registers, +87.9 ps (flat, slow); the collector's assertion holds in every run | 006, testbench |
| throughput | 48 core cycles a codeword | 48.00 | test=workload, 006 |
| results bit-exact against the model | every result | 11 of 11 runs pass in Verilator on the RTL and at gate level, and in the four-state simulator | 006 (bench, gatesim), tb/README.rst |
| SLVT share | at most 25% of cells | tile 0.5%, top 9.8% | 006 |
| tile utilization | 64% | 63.5% placed, 67.6% with tree and repair | check-tile, 006 |
| tile outline | near-square, pins on the spine edge, M1 to M6 | 57.456 x 57.240 um, every pin south, signals to M6 | check-tile |
| top outline | about 2:1, channels at most 10 um | 500.256 x 250.560 um (1.997), 14 channels of 4.32 um | check-top |
| static IR drop | tile 1%, top 2%, 3% together | sign-off: tile 0.27%, top 1.96%; split: at most 0.60% at a tile | 006, make ir-split |
| clock-pin slew at TT | 60 ps | tile 19.7 ps, top 31.9 ps | 006 |
| clock skew, slow and fast | tile 30 ps, top 60 ps, tiles within 30 ps of the top | tile 10.9 ps, top 43.7 ps, tiles -5.9 to +12.4 ps | 006, make clocks |
| clock insertion delay, slow | 400 ps | core_clk 388.3 ps, fabric_clk 231.3 ps | 006, make clocks |
| scan chains | at most 1,200 flops | tile 3 of 798, top 65 of at most 933; every chain shifts end to end | check, shift |
| placed cells | about 290,000 | 240,505 (top 64,089 and 16 tiles of 11,026) | 006 |
| mutants | 26 of 30, 14 of 20 control | tile 30 and 20, top 30 and 19 | 006 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 006 |
| equivalence | proved | RTL to synthesis to routed netlist at both levels, and by the sign-off command | make equiv-tile, equiv-top, 006 |
| DRC, LVS | no class of error beyond a stock block's | both levels pass | 006 |

The planned size of 290,000 is not reached even at the largest accepted `TILES` of 16, so the
specification corrects it (Sizing); nothing was padded or cut.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    bash scripts/ci.sh

It runs the sign-off command's function checks (lock, design, bench, mutants, coverage) at both levels, the
model's tests and the unit benches, the flow at full size through detailed routing at both levels, the
early sign-off on each placed design, the equivalence of each level's last netlist with its RTL, the
floorplan and scan check, the named-path report, the scan shift simulation, the four-state reset
check, the route check (router markers and slack that signoff/pending does not list) and flat timing,
and ends with a line `N passed, M failed`.

CI takes about 40 minutes (2,388 s on a clean clone of commit 078d46e), above the 30 minutes aimed at.
The top's function checks (lock, design, bench and mutants) set that time in a lane of their own, most
of it spent building the mutated bench of the whole top (about 410,000 lines with every tile). Beside
them the layout lane takes 649 s, of which the flow of both levels from an empty build to detailed
routing is 315 s (tile 63 s, top 252 s), and the other function checks, the top's coverage among them,
take 460 s.

`make tile` and `make top` build the layouts, and `make handoff` collects the hand-off package into
build/handoff: for each level the routed database and DEF, GDS, LEF, Liberty at three corners, netlist,
SPEF, the SDC of each mode and a pin table, the top's bump table, the reference model with a case, and
the sign-off record of both levels, which must be a PASS of the packaged layouts (doc/integration.rst).
`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command whole on
each, the tile first, and then every project check (`make clocks`, `ir-split`, `scan-paths`, `flat`,
`shift-*`, `check-*`, `paths-*`, `reset-xcheck`, `handoff` and the route check). build/ should be a
link to a folder outside the checkout.

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout,
Verilator, Python 3 and the machine's sign-off command, `signoff`, which is the project's
sign-off: only its verdict SIGNOFF PASS counts as signed off. The synthesis, layout, simulation
and equivalence tools, their versions and which of them runs each step are listed in
[tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| doc/ | the specification (plan.rst), the interface specification, the integration notes and the design-review table |
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/ | the top-level and tile testbenches, with tb/README.rst listing the runs |
| model/ | the bit-exact reference model, the vector generator and the generator sizing report |
| tests/ | vectors (tests/cases, generated), the model's tests and unit benches |
| constraints/ | the SDC of each level, by mode |
| flow/ | one OpenROAD script per stage, and the settings of each level |
| scripts/ | the project's own checks and CI |
| signoff/ | the sign-off configuration of each level, the locked limits and the pending list |
| runs/ | the run table and a record of each run that decided something |
| tools/ | everything that names the implementation tools |

## Open

- No item of the sign-off command or of the project's checks is open, and signoff/pending is empty.
- One of the top's 20 control mutants survives: one spine slot's reset synchronizer stuck released. It
  reaches no output, because the valid and hit bits that it clears are also cleared at their sources by
  synchronizers with the same inputs, so it stays listed here as a miss of the bench.
- The global route of the top left 2 gcell edges 1 track over the adjusted capacity (both with free
  tracks); detailed routing finished with no router markers.
- CI takes about 40 minutes, above the 30 aimed at, because of the top's mutants (see above).
- The SRAM has a typical-corner view only, so paths that touch it, and the top's power and drop, are
  estimates.
