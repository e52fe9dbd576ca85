# orbetello-orbg

An ordered-reliability guessing (ORBGRAND) decoder for 128-bit block codes, in ASAP7 at
1,474.56 MHz. Codewords of 128 six-bit LLRs arrive on a 64-bit AXI4-Stream, are sorted by
reliability, and noise patterns are tested in ascending logistic weight, sixteen a cycle, until
one satisfies the parity checks or the query cap is reached. The corrected word leaves on a second
AXI4-Stream with the pattern count, an abandon flag and the codeword's number. The block is built as
two levels: a hardened test tile (`orbg_tile`, a 128 x 16 register file with six read ports and the
hit logic) placed sixteen times, and the top (`orbg_top`) with the ingress, configuration, sorter,
four SRAMs, pattern generator, hit collector and egress.

![orbg_top, routed, 500.3 x 250.6 um, release 1.3.2, run 016](doc/images/orbg_top.png)

**Status: release 1.3.2, commit 2d76f22, is the signed-off release.** Both levels give SIGNOFF PASS in
`--release` runs at that commit, made in the working build (run 016): the tile's layout is release
1.3's, byte for byte, and the top is laid out again. Release 1.3.2 mends a fault of release 1.3.1's
top RTL: each fabric register took a reset's asynchronous assertion at an edge of its own, so a core
reset that fell close to a fabric edge could clear the result FIFO's pointers at different edges and
let the output stage send a result twice, or send one that the reset must lose. Each reset is now
taken in the fabric domain by the second flop of its synchronizer, at the first fabric edge after the
assertion or at the second when the assertion falls less than 678 ps before the first, and every
fabric register that it clears follows at the next edge (interface specification, Shared resources
and resets). Release 1.3 was a power recovery at the same clock: the top's sign-off counts each of
the 16 tiles at the power of a tile measured in the top's own workload, the base of 1.3 reads
80.44 mW on the workload at the typical corner, and the goal is 72.39 mW (specification, Power).
Release 1.3.2 reads 48.51 mW, with a tile in the top at 1.166 mW. Releases 1.3.1, 1.3, 1.2 and 1.2.1
(runs 015, 013 and 014, 010 and 011) and the way each release is rebuilt are in doc/release_notes.rst.

## Targets and results

Every figure comes from run 016 on the layouts of release 1.3.2, whose tile is release 1.3's, byte for
byte. The figures of the signed-off releases 1.3.1, 1.3, 1.2 and 1.2.1 are in the release notes and
runs 015, 013, 014, 010 and 011. Flat timing and the clock report use the sign-off command's parasitics.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 678 ps, slack >= 0, flow margins tile 10 ps, top 40 ps | tile +54.6 ps, top +58.5 ps (sign-off); flow tile +37.8 ps, top +47.2 ps; flat +52.5 ps (inside a tile) | 016 |
| hold at FF | slack >= 0, top at least +8 ps | tile +10.8 ps, top +12.0 ps (sign-off), flat +9.4 ps | 016 |
| fabric clock, 491.52 MHz | 2,034 ps | setup +305.3 ps (slow), hold +15.4 ps (fast), flat | 016, flat timing |
| shift mode, both clocks | 10 ns | setup +258.5 ps at the slow corner, hold +9.4 ps at the fast corner (flat) | 016, flat timing |
| register-file read, one cycle | slack >= 0 | +52.5 ps (flat, slow) | 016, flat timing |
| early stop, at most 7 cycles | 7 registers, slack >= 0 | 7 registers, +121.6 ps (flat, slow); the collector's assertion holds in every run | 016, testbench |
| throughput | 48 core cycles a codeword | 48.00 | test=workload, 016 |
| results bit-exact against the model | every result | every bench run passes on the RTL and at gate level, and in the four-state simulator | 016 (bench, gatesim), make reset-xcheck |
| each reset alone and together | minimum length, each cycle of both crossings, random start; the stream partner's and the block's handshake agree at a core reset | swept in test=core_reset, test=fabric_reset and test=both_resets; the ingress unit bench cuts at a tlast and a first beat inside partner delays of 250 to 880 ps; the reset-edge unit bench lets each fabric register take a core reset one edge late, and only the held result leaves | 016 |
| power, workload at TT | release 1.3: at most 72.39 mW, 90% of its base | 48.51 mW with each tile at 1.1659 mW as measured in the top (base 80.44 mW, run 012); 2.92 nJ a codeword over the workload's 5,680 core cycles | 016 |
| SLVT share | at most 25% of cells, not above release 1.2's | tile 2.7%, top 7.9% of the routed cells without fill and taps (release 1.2: 2.7% and 9.5%) | 013 (tile), 016 |
| tile utilization | 64% | 64.2% placed, spares included | check-tile, 016 |
| tile outline | near-square, pins on the spine edge, M1 to M6, at most 3,300 um2 | 57.456 x 57.240 um (3,288.78 um2), every pin south, signals to M6 | check-tile, 016 |
| top outline | about 2:1, channels at most 10 um, at most 125,500 um2 | 500.256 x 250.560 um (1.997, 125,344 um2), 14 channels of 4.32 um | check-top, 016 |
| static IR drop | tile 1%, top 2% (1.8% aimed at), 3% together | sign-off: tile 0.32%, top 1.08%; split: top 0.75% and 0.83%, tile 0.38% and 0.44%, at most 0.60% at a tile | 013 (tile), 016, make ir-split |
| clock-pin slew at TT | 60 ps | tile 27.4 ps, top 34.0 ps | 016 |
| clock insertion delay, slow | 400 ps, 360 ps aimed at | core_clk 356.7 ps, fabric_clk 239.8 ps; tile alone 139.0 ps | 016, make clocks |
| clock skew, slow and fast | tile 30 ps, top 60 ps, tiles within 30 ps of the top | tile 10.4 ps, top 39.0 ps, tiles -19.4 to +5.3 ps | 016, make clocks |
| clock structure stable | two placements within 10 ps | 350.8 and 352.4 ps at densities 0.50 and 0.55, 1.6 ps apart | make clocks-stability, 016 |
| SRAM clock pins | at the top's mean, within 10 ps | -7.2 to +6.0 ps at both corners, after the ECO stage sizes three SRAM clock gates again | 016, make clocks |
| scan chains | at most 1,200 flops | tile 3 of 798, top 17 of at most 935; every chain shifts end to end | check, shift, 016 |
| spare cells | about 1% of the cell area, every spine cell within 25 um of a group | top 1,008 in 72 groups (farthest cell 24.3 um), tile 168 in 12 (11.5 um); each in place after the repairs | 016, final stage |
| placed cells | about 290,000 | 239,674 (top 65,546 and 16 tiles of 10,883), spares included | 016 |
| mutants | 26 of 30, 14 of 20 control | tile 30 and 20, top 30 and 19 | 016 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 016 |
| equivalence | proved | RTL to synthesis to routed netlist after the ECO stage at both levels, and by the sign-off command | make equiv-tile, equiv-top, 016 |
| DRC, LVS | no class of error beyond a stock block's | both levels pass | 016 |
| metal-only flow | a patch maps onto spares and routes on M2 to M4 with M5 and up held | stand-in of 4 gates: frozen 18 of 18, equiv 6 of 6, 8 nets rerouted | make eco-standin, 016 (CI) |

The planned size of 290,000 is not reached even at the largest accepted `TILES` of 16, so the
specification corrects it (Sizing); nothing was padded or cut.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    bash scripts/ci.sh

It runs the sign-off command's function checks (lock, design, bench, mutants, coverage) at both levels, the
model's tests and the unit benches, the flow at full size to GDS at both levels (post-route ECO stage
included), the stand-in trial of the metal-only flow on the routed top (`make eco-standin`), the early
sign-off on each placed design, the equivalence of each level's last netlist with its RTL, the
floorplan and scan check, the named-path report, the scan shift simulation, the four-state reset
check, the route check (router markers and slack that signoff/pending does not list) of each level,
the check that the tile power counted by the top's sign-off was measured on these layouts
(`make tile-power-check`), and flat timing, and ends with a line `N passed, M failed`.

CI passed 28 of 28 steps in 3,071 s (51 minutes with the package step) on a clean clone of the
release commit 2d76f22, with an empty environment and HOME, while the top's release run ran beside it
(run 016); its clean build gave the same GDS as the release's for both levels. The lane of the top's
function checks took 3,068 s, nearly all of it in building and running the mutated bench of the top.
The new step `unit_reset_edge` took 122 s in another lane.

`make tile` and `make top` build the layouts from the RTL. The metal-only flow makes a late change on
a routed layout's spares from a patch file (`ECO_STAGE`, `ECO_PATCH`, doc/metal_changes.rst); `make
eco-standin` tries it on the routed top with a stand-in patch that keeps the function, and `make
eco-cap-patch` writes release 1.2.1's patch from release 1.2's base. `make handoff` builds the hand-off
package in build/handoff: for each level the routed database and DEF, GDS, LEF, Liberty at three
corners, netlist, SPEF, the SDC of each mode and the spare list, and for the block the reference model
with the command that runs it and the sign-off record, each folder with a manifest that `make
handoff-check` verifies (see doc/integration.rst). `make signoff` rebuilds both levels from a clean
checkout to GDS, runs the sign-off command whole on each (the tile's configuration, then the top's),
and then every project check (`make clocks`, `ir-split`, `scan-paths`, `flat`, `shift-*`, `check-*`,
`paths-*`, `reset-xcheck`, `handoff`, `tile-power-check`, `tile-power-report` and the route check).
`make clocks-stability` builds the top again at two placement densities and compares their largest
clock insertion. build/ should be a link to a folder outside the checkout.

The top's sign-off counts each of its 16 tiles at the power of one tile measured in the top's own
workload: `make tile-power` times every copy on the tile's final netlist and parasitics under its
activity in the top's gate-level workload, and writes the largest into
signoff/orbg_top.tile_power.toml, which the top's configuration includes, with the hashes of the files
that it was measured on. It must be run again whenever either layout changes, and `make
tile-power-check` fails until it is. `make tile-power-report` fails unless the top's last sign-off
report counts all 16 copies at that figure. `make power-breakdown` splits a sign-off run's power by
unit and by class of cell, and `make hold-study` lists the top's hold cells by the pin that they serve
and compares the flow's hold slack with sign-off's and flat timing's.

A release is signed off by `signoff run` with `--record` on the tile's configuration and then the
top's, and after the record is committed, with `--release` on both in the same order. `make signoff
SIGNOFF_ARGS=--release` on a clean checkout gives both release runs and every project check in one
build. The drop split
that a release run's faults check calls simulates its own workload activity, so nothing is run by
hand between them. The faults check plants each fault in a copy of the project, and when the project
with its build is over 3 GB the copy lacks the built files over 1 MB, so scratch builds belong outside
build/ during a release run (run 016).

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

- The clock structure's margin between two placements (1.6 ps, run 016) comes from the layout, not from
  a change to the tree: release 1.3's two placements were 10.3 ps apart and the first layout of release
  1.3.1 14.3 ps (run 015), against the 10 ps aimed at.
- Each reset is taken in the fabric domain by one flip-flop, the second of its synchronizer. An
  assertion within its setup window resolves at either of the two edges that the interface
  specification allows, and can leave it metastable for part of a fabric period before the registers
  that it clears follow at the next edge. No bench shows that window: `tests/unit/run_reset_edge.sh`
  copies late values into a second copy of the top instead, one edge late, and its other limits are
  listed in run 016.
- The top testbench's stream checks are off while `fabric_rst_n` is asserted, so no bench checks the
  edge at which `m_axis_tvalid` falls at a fabric reset, and only the ingress unit bench checks
  `s_axis_tready` there.
- A tile in the top counts at 1.1659 mW, 0.4% over release 1.3's 1.1610 mW for the same tile, because
  the new top's workload drives it a little differently; the specification's rule that this figure
  must not rise is missed against release 1.3, though it stays 38% under the base's 1.8916 mW.
- The release runs of 1.3.2 were made in the working build, not by `make signoff` on a clean
  checkout; CI's clean build of the release commit gave the same GDS (run 016).
- One of the top's 20 control mutants survives: one spine slot's reset synchronizer stuck released. It
  reaches no output, because every register that the slot reset clears is also cleared at its source
  (specification, Resets), so it stays listed as a miss of the bench.
- The top's static drop at sign-off is 1.08% against the 1.8% aimed at and the 2% limit, with the peak
  at an SRAM.
- One outcome of a configuration packet waiting at a fabric reset (the column packet in effect and the
  control packet behind it lost) needs the reset in a one-cycle window and was not reached by the
  bench (tb/README.rst).
- CI takes 41 to 55 minutes (runs 015 and 016), over the 30 aimed at, almost all of it in
  building the top's mutated bench, which the clock gates of release 1.3 made slower. The top's
  sign-off runs at a patience of 8 for the same reason.
- The hold cells of the top (5,186, 0.19 mW in release 1.3.2) mostly serve scan inputs between flip-flops whose capture
  clock arrives later, because the chains are stitched by place before the clock tree (run 012). The
  chains are not restitched by clock arrival.
- The SRAM has a typical-corner view only, so paths that touch it, and the top's power and drop, are
  estimates.
- The spare flip-flops are not scanned, so a patch that uses one adds a register that scan does not
  test.
- The top's locked cell count (56,000) is twice the requirements' estimate of 28,000 instances at the
  top; the lock is kept as given.
