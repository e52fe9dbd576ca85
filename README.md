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

**Status: not signed off.** The tile gave SIGNOFF PASS in a whole run of the sign-off command (run 003).
The top is routed to GDS with no router markers and meets setup and hold at both corners, and its
whole run (run 004b) passed every check that ended, but the run did not reach its end, so the top has
no verdict yet and the design is not signed off. Issues that stay open are listed under "Open" below.
Every figure here comes from the runs recorded in runs/ on the RTL of commit cf082f0, which later
commits have not changed.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 678 ps, slack >= 0 | tile +39.5 ps (sign-off), top +20.7 ps (extracted), flat +20.7 ps | 003, 004b, flat timing |
| hold at FF | slack >= 0 | tile +12.6 ps (sign-off), top +9.2 ps, flat +10.2 ps | 003, 004b, flat timing |
| fabric clock | 2,034 ps | met (the flat worst path is on core_clk) | flat timing |
| shift mode, both clocks | 10 ns | setup +235.9 ps, hold +31.3 ps at the slow corner (flat) | flat timing |
| register-file read, one cycle | slack >= 0 | +39.6 ps | flat timing (make paths-tile: +33.8 ps, 003c) |
| early stop, at most 7 cycles | 7 registers, slack >= 0 | 7 registers, +70.9 ps; the collector's assertion holds in every run | flat timing, testbench |
| throughput | 48 core cycles a codeword | 48.00 | test=workload |
| results bit-exact against the model | every result | 11 of 11 runs pass in Verilator and the four-state simulator | testbench |
| SLVT share | at most 25% of cells | tile 0.5%, top 7.3% | 003c, 004b |
| tile utilization | 64% | 63.5% placed, 67.6% with tree and repair | 001c, 003c |
| tile outline | near-square, pins on the spine edge, M1 to M6 | 57.456 x 57.240 um, every pin south, signals to M6 | check-tile |
| top outline | about 2:1, channels at most 10 um | 500.256 x 250.560 um (1.997), 14 channels of 4.32 um | check-top |
| static IR drop | tile 1%, top 2% | tile 0.27%, top 1.99% | 003, 004b |
| clock-pin slew at TT | 60 ps | tile 19.7 ps, top 24.6 ps | 003, 004b |
| scan chains | at most 1,200 flops | tile 3 of 798, top 65 of at most 933; every chain shifts end to end | check, shift |
| placed cells | about 290,000 | 241,455 (top 65,039 and 16 tiles of 11,026) | 003c, 004b |
| mutants | 26 of 30, 14 of 20 control | tile 30 and 20; top 28 and 19 | tile bench; top bench before the lanes case |
| coverage | 90% of lines and branches | top 100% of 775 lines and 273 branches | top bench, before the lanes case |
| equivalence | proved | RTL to synthesis to routed netlist at both levels | make equiv-tile, equiv-top |

The planned size of 290,000 is not reached even at the largest accepted `TILES` of 16, so the
specification corrects it (Sizing); nothing was padded or cut.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    bash scripts/ci.sh

It runs the sign-off command's function checks (lock, design, bench, mutants, coverage) at both levels, the
model's tests and the unit benches, the flow at full size through detailed routing at both levels, the
early sign-off on each placed design, the equivalence of each level's last netlist with its RTL, the
floorplan and scan check, the named-path report, the scan shift simulation and the four-state reset
check, and ends with a line `N passed, M failed`.

`make tile` and `make top` build the layouts; `make signoff` rebuilds both levels from a clean
checkout to GDS and runs the sign-off command whole on each, the tile first. build/ should be a link
to a folder outside the checkout.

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

- The top's whole sign-off run has not ended once; its drc, levels and mutants checks are still to
  be seen on the routed top. The register comparison of the top (rtl) failed on registers that
  synthesis merges in the sorter and now passes with those registers listed as retimed, because the
  equivalence checker proves them.
- The static drop at the top, 1.99% against 2%, leaves almost no margin.
- Coverage is measured but does not yet join CI; RTL freeze is not declared.
- Of the top's three surviving mutants, the two in the generator's largest-rank look-ahead are now
  caught by the lanes case of the hits run (checked on copies of the RTL with each mutation made by
  hand, not yet by a new draw of the sign-off command). The third, one spine slot's reset
  synchronizer stuck released, reaches no output and stays listed as a miss: the valid and hit bits
  that it clears are also cleared at their sources by synchronizers with the same inputs.
- The project's own scripts for clock skew and insertion delay and for the IR-drop split are covered
  only by the sign-off command's own figures so far.
- signoff/pending lists what fails in the last runs of the sign-off command.
