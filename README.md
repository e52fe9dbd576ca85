# orbetello-orbg

An ordered-reliability guessing (ORBGRAND) decoder for 128-bit block codes, in ASAP7 at
1,474.56 MHz. Codewords of 128 six-bit LLRs arrive on a 64-bit AXI4-Stream, are sorted by
reliability, and noise patterns are tested in ascending logistic weight, sixteen a cycle, until
one satisfies the parity checks or the query cap is reached. The corrected word leaves on a second
AXI4-Stream with the pattern count, an abandon flag and the codeword's number. The block is built as
two levels: a hardened test tile (`orbg_tile`, a 128 x 16 register file with six read ports and the
hit logic) placed sixteen times, and the top (`orbg_top`) with the ingress, configuration, sorter,
four SRAMs, pattern generator, hit collector and egress.

![orbg_top, routed, 500.3 x 250.6 um, run 010](doc/images/orbg_top.png)

**Status: release 1.2.1, commit 1e1b607, signed off; release 1.2, commit 2cd317f, signed off.**
Release 1.2 is release 1.1 with spare cells in the base layers of both levels:
72 groups of 14 cells over the top's spine, every cell of the spine within 24.1 um of one, and 12 in
each tile, about 1% of each level's cell area. Both of its levels give SIGNOFF PASS in `--release`
runs (run 010). Release 1.2.1 is release 1.2 with one change of function made in the top's metal on
those spares: a control packet with a cap above 3,072 sets the cap to 3,072 (interface specification,
Configuration packets), where release 1.2 drops it. Its RTL, model and bench changes are patches in
eco/, and the frozen RTL (commit cf082f0) still builds the base. The change uses 13 spares, adds,
removes and moves no cell, and changes the masks of V1, M2, V2, M3, V3 and M4 only: the sign-off
command's `frozen` check against the rebuilt base passes with M5 to M9 and V4 to V9 unchanged (run
011). At commit 1e1b607 the tile and the change's configuration give SIGNOFF PASS with `--release`
(29 and 32 passed, record 14 of 14 and 17 of 17), and `make signoff` on a clean checkout, with an
empty build folder, rebuilt the base to release 1.2's GDS, applied the change to the same GDS as
here, and ended with exit 0 in 80.9 minutes, `paths-tile` and `paths-top` among its checks (run 011).
The release notes are in doc/release_notes.rst.

## Targets and results

Every figure comes from run 010 on the layouts of release 1.2, unless a row names run 011 (release
1.2.1), which leaves the tile and every other figure as they are. Flat timing and the clock report use
the sign-off command's parasitics.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 678 ps, slack >= 0 | tile +37.0 ps, top +53.1 ps (sign-off), flat +36.6 ps (inside a tile); release 1.2.1: top +28.2 ps, flat +27.8 ps | 010, 011 |
| hold at FF | slack >= 0, top aimed at +8 ps | tile +11.7 ps, top +17.2 ps (sign-off), flat +11.7 ps | 010 |
| fabric clock, 491.52 MHz | 2,034 ps | setup +361.9 ps (slow), hold +17.7 ps (fast), flat | 010, flat timing |
| shift mode, both clocks | 10 ns | setup +299.4 ps at the slow corner, hold +11.7 ps at the fast corner (flat) | 010, flat timing |
| register-file read, one cycle | slack >= 0 | +36.6 ps (flat, slow) | 010, flat timing |
| early stop, at most 7 cycles | 7 registers, slack >= 0 | 7 registers, +132.6 ps (flat, slow); the collector's assertion holds in every run | 010, testbench |
| throughput | 48 core cycles a codeword | 48.00 | test=workload, 010 |
| results bit-exact against the model | every result | every bench run passes on the RTL and at gate level, and in the four-state simulator | 010 (bench, gatesim), tb/README.rst |
| each reset alone and together | minimum length, each cycle of both crossings, random start | swept in test=core_reset, test=fabric_reset and test=both_resets | 010 |
| SLVT share | at most 25% of cells | tile 2.7%, top 9.5% of the routed cells without fill and taps, spares included | 010 |
| tile utilization | 64% | 64.1% placed, spares included | check-tile, 010 |
| tile outline | near-square, pins on the spine edge, M1 to M6, at most 3,300 um2 | 57.456 x 57.240 um (3,288.78 um2), every pin south, signals to M6 | check-tile, 010 |
| top outline | about 2:1, channels at most 10 um, at most 125,500 um2 | 500.256 x 250.560 um (1.997, 125,344 um2), 14 channels of 4.32 um | check-top, 010 |
| static IR drop | tile 1%, top 2% (1.8% aimed at), 3% together | sign-off: tile 0.23%, top 1.74%; split: top 1.21% and 1.13%, tile 0.27%, at most 0.52% at a tile | 010, make ir-split |
| clock-pin slew at TT | 60 ps | tile 27.7 ps, top 29.7 ps | 010 |
| clock insertion delay, slow | 400 ps, 360 ps aimed at | core_clk 350.0 ps, fabric_clk 223.0 ps; tile alone 137.0 ps | 010, make clocks |
| clock skew, slow and fast | tile 30 ps, top 60 ps, tiles within 30 ps of the top | tile 12.9 ps, top 26.6 ps, tiles -12.6 to +0.7 ps | 010, make clocks |
| clock structure stable | two placements within 10 ps | 342.6 and 346.7 ps at densities 0.50 and 0.55 | make clocks-stability, 010 |
| SRAM clock pins | at the top's mean, within 10 ps | -5.3 to +7.3 ps at both corners | 010, make clocks |
| global route of the top | no overflow | 0 gcell edges over | 010 |
| scan chains | at most 1,200 flops | tile 3 of 798, top 65 of at most 933; every chain shifts end to end | check, shift |
| spare cells | about 1% of the cell area, every spine cell within 25 um of a group | top 1,008 in 72 groups (1.1%, farthest cell 24.1 um), tile 168 in 12 (0.9%, 11.5 um); each in place after the repairs | 010, final stage |
| placed cells | about 290,000 | 238,816 (top 67,776 and 16 tiles of 10,690), spares included | 010 |
| mutants | 26 of 30, 14 of 20 control | tile 30 and 20, top 30 and 19 | 010 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 010 |
| equivalence | proved | RTL to synthesis to routed netlist after the ECO stage at both levels, and by the sign-off command | make equiv-tile, equiv-top, 010 |
| DRC, LVS | no class of error beyond a stock block's | both levels pass | 010 |
| faults of the project's checks | each caught | tile 5 of 5, top 9 of 9; the ECO stage fails on a tightened clock, the spare check on a moved spare; release 1.2.1: the map fails with every NOR-capable spare used (1 of 1) | 010, 011 |
| metal-only change | no cell added, removed or moved, M5 to M9 and V4 to V9 unchanged, equivalent to the patched RTL | frozen 18 of 18, 43 nets rerouted on V1 to M4; equiv and rtl pass, and the project's proof of the patched netlist | 011 |
| changed paths, by name | slack >= 0, slew within 320 ps | slow setup +17.8 ps (`head_word_q[18]` to `u_config.cap_q[0]` through the limit test and spares), data pins at least +28.8 ps (`_47714_/A3`); fast hold +51.0 ps; largest slew 240.2 ps | 011, flow's extraction |
| cap cases | 3,073 and 4,095 fail on release 1.2's RTL and pass on the patch, the others pass on both | as stated (make eco-bench-base, eco-bench) | 011 |

The planned size of 290,000 is not reached even at the largest accepted `TILES` of 16, so the
specification corrects it (Sizing); nothing was padded or cut.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    bash scripts/ci.sh

It runs the sign-off command's function checks (lock, design, bench, mutants, coverage) at both levels, the
model's tests and the unit benches, the bench of the patched copy of release 1.2.1, the flow at full
size to GDS at both levels (post-route ECO stage and the metal-only change included), the early
sign-off on each placed design, the equivalence of each level's last netlist with its RTL (the top's
base and its patched layout each against their own RTL), the floorplan and scan check, the named-path
report, the scan shift simulation, the four-state reset check, the route check (router markers and
slack that signoff/pending does not list) of each level and of the patched top, and flat timing, and
ends with a line `N passed, M failed`.

CI passed 27 of 27 steps in 1,880 s (31 minutes; 31.4 minutes with the package step) on a clean
clone of commit 0287928 (release 1.2.1 with its sign-off notes), with an empty HOME on an otherwise
idle machine (run 011). The lane of the top's function checks (lock, design, bench and mutants of the whole top) took
all of that time, most of it in the mutants, while the other two lanes, the benches (424 s) and the
flow with its checks (580 s), ended long before. On release 1.2 (commit 2cd317f) CI passed 24 of 24
in 2,491 s while the machine also ran the release runs of both levels (run 010); release 1.2.1 adds
the copy's bench, the base top's equivalence and the base top's route check, 88 s of work.

`make tile` and `make top` build the layouts. With `ECO_STAGE` naming the top, as it does by default,
`make top` builds the base as release 1.2 built it, checks both levels' GDS against release 1.2's
checksums (eco/base.sha256), and then makes the metal-only change of release 1.2.1 in
build/eco/orbg_top: the patched copy of the RTL, model and bench (`make eco-src`, eco/README.rst), its
synthesis, the map of the patch onto the spares, the route of the changed nets on M2 to M4 and the
timing of the changed paths. `make ECO_STAGE= top` builds release 1.2 alone, and `make eco-trial`
maps the change onto the base's spares with placement parasitics. `make handoff` builds the hand-off
package in build/handoff: for each level the routed database and DEF, GDS, LEF, Liberty at three
corners, netlist, SPEF, the SDC of each mode and the spare list, and for the block the reference model
with the command that runs it and the sign-off record, each folder with a manifest that `make
handoff-check` verifies (see doc/integration.rst). `make signoff` rebuilds both levels from a clean
checkout to GDS, runs the sign-off command whole on each (the tile's configuration, then the top's
or, with `ECO_STAGE`, the change's), and then every project check (`make clocks`, `ir-split`,
`scan-paths`, `flat`, `shift-*`, `check-*`, `paths-*`, `reset-xcheck`, `handoff` and the route
check). `make clocks-stability` builds the top again at two placement densities and compares their
largest clock insertion. build/ should be a link to a folder outside the checkout.

A release is signed off by `signoff run` with `--record` on the tile's configuration and then the
top's, and after the record is committed, with `--release` on both in the same order. The drop split
that a release run's faults check calls simulates its own workload activity, so nothing is run by
hand between them.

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

- The change leaves the top's slow setup at +28.2 ps at sign-off (+17.8 ps in the flow), under the
  flow's 40 ps margin, which a metal-only change cannot apply.
- One of the top's 20 control mutants survives: one spine slot's reset synchronizer stuck released. It
  reaches no output, because every register that the slot reset clears is also cleared at its source
  (specification, Resets), so it stays listed as a miss of the bench.
- The top's static drop at sign-off is 1.74% against the 1.8% aimed at and the 2% limit, with the peak
  at the centre of an SRAM.
- One outcome of a configuration packet waiting at a fabric reset (the column packet in effect and the
  control packet behind it lost) needs the reset in a one-cycle window and was not reached by the
  bench (tb/README.rst).
- CI takes 31 minutes on an idle machine (release 1.2.1), just over the 30 aimed at, almost all of it
  in the top's mutants.
- The SRAM has a typical-corner view only, so paths that touch it, and the top's power and drop, are
  estimates.
- The spare flip-flops are not scanned, so a patch that uses one adds a register that scan does not
  test.
- The top's locked cell count (56,000) is twice the requirements' estimate of 28,000 instances at the
  top; the lock is kept as given.
