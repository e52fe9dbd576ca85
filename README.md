# orbetello-orbg

An ordered-reliability guessing (ORBGRAND) decoder for 128-bit block codes, in ASAP7 at
1,474.56 MHz. Codewords of 128 six-bit LLRs arrive on a 64-bit AXI4-Stream, are sorted by
reliability, and noise patterns are tested in ascending logistic weight, sixteen a cycle, until
one satisfies the parity checks or the query cap is reached. The corrected word leaves on a second
AXI4-Stream with the pattern count, an abandon flag and the codeword's number. The block is built as
two levels: a hardened test tile (`orbg_tile`, a 128 x 16 register file with six read ports and the
hit logic) placed sixteen times, and the top (`orbg_top`) with the ingress, configuration, sorter,
four SRAMs, pattern generator, hit collector and egress.

![orbg_top, routed, 500.3 x 250.6 um, run 009](doc/images/orbg_top.png)

**Status: release 1.1, commit cf2e3f8, signed off.** Both levels give SIGNOFF PASS in `--release`
runs on the layouts of that commit, with every recorded figure compared and equal; the top's passed on
its second run, after its first failed the faults check on a stale copy of the workload activity.
`make signoff` on a clean checkout of the commit, with an empty build folder, rebuilt both levels to
byte-identical GDS and ended with exit 0 in 93.2 minutes, and every project check that it ran passes
(run 009). `core_clk` now runs on a designed trunk and H-tree to one tap a tile column, with the tree builder's local trees below, and reaches its latest flip-flops
348.2 ps after the pin at the slow corner, 13% under the specification's 400 ps and inside the 360 ps
aimed at. A post-route ECO stage repairs the routed layout of both levels. signoff/pending is empty.
The RTL is frozen at commit cf082f0 (run 006). The release notes are in doc/release_notes.rst.

## Targets and results

Every figure comes from run 009 on the layouts of the release commit, unless a row names another run.
Flat timing and the clock report use the sign-off command's parasitics.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 678 ps, slack >= 0 | tile +39.6 ps, top +66.1 ps (sign-off), flat +39.7 ps (inside a tile) | 009 |
| hold at FF | slack >= 0, top aimed at +8 ps | tile +13.0 ps, top +14.6 ps (sign-off), flat +13.0 ps | 009 |
| fabric clock, 491.52 MHz | 2,034 ps | setup +399.3 ps (slow), hold +19.1 ps (fast), flat | 009, flat timing |
| shift mode, both clocks | 10 ns | setup +373.3 ps at the slow corner, hold +13.0 ps at the fast corner (flat) | 009, flat timing |
| register-file read, one cycle | slack >= 0 | +39.7 ps (flat, slow) | 009, flat timing |
| early stop, at most 7 cycles | 7 registers, slack >= 0 | 7 registers, +100.1 ps (flat, slow); the collector's assertion holds in every run | 009, testbench |
| throughput | 48 core cycles a codeword | 48.00 | test=workload, 009 |
| results bit-exact against the model | every result | every bench run passes on the RTL and at gate level, and in the four-state simulator | 009 (bench, gatesim), tb/README.rst |
| each reset alone and together | minimum length, each cycle of both crossings, random start | swept in test=core_reset, test=fabric_reset and test=both_resets | 009 |
| SLVT share | at most 25% of cells | tile 2.8%, top 10.4% of the routed cells without fill and taps | 009 |
| tile utilization | 64% | 63.5% placed | check-tile, 009 |
| tile outline | near-square, pins on the spine edge, M1 to M6, at most 3,300 um2 | 57.456 x 57.240 um (3,288.78 um2), every pin south, signals to M6 | check-tile, 009 |
| top outline | about 2:1, channels at most 10 um, at most 125,500 um2 | 500.256 x 250.560 um (1.997, 125,344 um2), 14 channels of 4.32 um | check-top, 009 |
| static IR drop | tile 1%, top 2% (1.8% aimed at), 3% together | sign-off: tile 0.22%, top 1.73%; split: top 0.98% and 0.93%, tile 0.29%, at most 0.53% at a tile | 009, make ir-split |
| clock-pin slew at TT | 60 ps | tile 24.8 ps, top 31.1 ps | 009 |
| clock insertion delay, slow | 400 ps, 360 ps aimed at | core_clk 348.2 ps, fabric_clk 279.2 ps; tile alone 139.8 ps | 009, make clocks |
| clock skew, slow and fast | tile 30 ps, top 60 ps, tiles within 30 ps of the top | tile 10.9 ps, top 26.8 ps, tiles -9.0 to +8.3 ps | 009, make clocks |
| clock structure stable | two placements within 10 ps | 343.6 and 349.0 ps at densities 0.50 and 0.55 | make clocks-stability, 009 |
| SRAM clock pins | at the top's mean, within 10 ps | 3.1 to 8.6 ps early at both corners | 009, make clocks |
| global route of the top | no overflow | 0 gcell edges over | 009 |
| scan chains | at most 1,200 flops | tile 3 of 798, top 65 of at most 933; every chain shifts end to end | check, shift |
| placed cells | about 290,000 | 235,670 (top 65,478 and 16 tiles of 10,637) | 009 |
| mutants | 26 of 30, 14 of 20 control | tile 30 and 20, top 30 and 19 | 009 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 009 |
| equivalence | proved | RTL to synthesis to routed netlist after the ECO stage at both levels, and by the sign-off command | make equiv-tile, equiv-top, 009 |
| DRC, LVS | no class of error beyond a stock block's | both levels pass | 009 |
| faults of the project's checks | each caught | tile 5 of 5, top 9 of 9 (one of them in release runs only); the ECO stage fails on a tightened clock | 009 |

The planned size of 290,000 is not reached even at the largest accepted `TILES` of 16, so the
specification corrects it (Sizing); nothing was padded or cut.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    bash scripts/ci.sh

It runs the sign-off command's function checks (lock, design, bench, mutants, coverage) at both levels, the
model's tests and the unit benches, the flow at full size to GDS at both levels, post-route ECO stage included, the
early sign-off on each placed design, the equivalence of each level's last netlist with its RTL, the
floorplan and scan check, the named-path report, the scan shift simulation, the four-state reset
check, the route check (router markers and slack that signoff/pending does not list) and flat timing,
and ends with a line `N passed, M failed`.

CI passed 24 of 24 steps in 1,851 s (31 minutes) on a clean clone of commit 7106e30, which has the
layouts and bench of release 1.0, just above the 30 minutes aimed at. The top's function checks (lock,
design, bench and mutants) set that time in a lane of their own, most of it spent on the mutated bench
of the whole top. Release 1.1 changed neither the RTL nor the bench, and its layouts build in under
five minutes, but CI has not been timed on it here.

`make tile` and `make top` build the layouts, and `make handoff` builds the hand-off package in
build/handoff: for each level the routed database and DEF, GDS, LEF, Liberty at three corners, netlist,
SPEF and the SDC of each mode, and for the block the reference model with the command that runs it and
the sign-off record, each folder with a manifest that `make handoff-check` verifies (see
doc/integration.rst). `make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command whole on each, the tile first, and then every project check (`make clocks`,
`ir-split`, `scan-paths`, `flat`, `shift-*`, `check-*`, `paths-*`, `reset-xcheck`, `handoff` and the
route check). `make clocks-stability` builds the top again at two placement densities and compares
their largest clock insertion. build/ should be a link to a folder outside the checkout.

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout,
Verilator, Python 3 and the machine's sign-off command, `signoff`, which is the project's
sign-off: only its verdict SIGNOFF PASS counts as signed off. The synthesis, layout, simulation
and equivalence tools, their versions and which of them runs each step are listed in
[tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| doc/ | the specification (plan.rst), the interface specification, the integration notes, the release notes and the design-review table |
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/ | the top-level and tile testbenches, with tb/README.rst listing the runs |
| model/ | the bit-exact reference model, the vector generator and the generator sizing report |
| tests/ | vectors (tests/cases, generated), the model's tests, unit benches and the planted faults (tests/faults) |
| constraints/ | the SDC of each level, by mode |
| flow/ | one OpenROAD script per stage, and the settings of each level |
| scripts/ | the project's own checks and CI |
| signoff/ | the sign-off configuration of each level, the locked limits and the pending list |
| runs/ | the run table and a record of each run that decided something |
| tools/ | everything that names the implementation tools |

## Open

- `make signoff` at the release commit skips the named-path reports (`paths-tile`, `paths-top`), as it
  did in release 1.0, because their shorthands shared one pattern rule. Commit c39f6bf fixes the rule,
  and both reports pass when run by hand on the release layouts (run 009).
- One of the top's 20 control mutants survives: one spine slot's reset synchronizer stuck released. It
  reaches no output, because every register that the slot reset clears is also cleared at its source
  (specification, Resets), so it stays listed as a miss of the bench.
- The top's static drop at sign-off is 1.73% against the 1.8% aimed at and the 2% limit, with the peak
  at the centre of an SRAM.
- One outcome of a configuration packet waiting at a fabric reset (the column packet in effect and the
  control packet behind it lost) needs the reset in a one-cycle window and was not reached by the
  bench (tb/README.rst).
- CI takes 31 minutes on release 1.0, just above the 30 aimed at, because of the top's mutants, and was
  not timed on release 1.1 here.
- The SRAM has a typical-corner view only, so paths that touch it, and the top's power and drop, are
  estimates.
- The SRAM clock pins are placed on the local trees by the placement estimate at the tree step, which
  reads those trees about 50 ps late, so their aim is given there as 50 ps early (run 009).
