006: whole sign-off of both levels, clock tree of the top, RTL freeze
======================================================================

Run 006a is the first whole run of ``signoff run signoff/orbg_top.toml`` that reached its end, on the
layout of run 004b. It gave SIGNOFF PASS after 2,961 s on eight cores. The rule check over 266 windows
ended at 2,284 s and the mutants last, most of their time spent building the mutated bench of the
whole top::

  PASS  drc          3 of 3 items passed, 2284 s
          note: 227306 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2961 s
          note: survivor 106 (control): rtl/orbg_reset_sync.sv:23: gen_slot[5].u_reset_sync.rst_n stuck at 1
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS orbg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

All 30 mutants of the first draw were caught, and 19 of the 20 in control logic. The survivor is the
spine slot's reset synchronizer stuck released, which no input can make visible (see the README).
Coverage was 100% of lines and branches.

The project's clock-tree report (``make clocks``) then read the top flat across the tiles, and found
the largest ``core_clk`` insertion delay at 461.1 ps at the slow corner, against the 400 ps that the
specification gives. The tree was an H-tree rooted at the die centre, reached from the west clock port
by three buffers, and every top register was balanced to the far tiles' pins plus the 170 ps of tree
inside a tile. The path to ``gen_tile[14]`` held eight buffers, two of them driving a single buffer
12 um away, because the tree builder aims at the libraries' 37.5 ps slew at every level. Larger LVT
buffers or other buffer distances changed little, and SLVT buffers or a slew aim of 60 ps at the slow
corner (``CTS_MAX_SLEW``) alone helped little. Together they spaced the trunk buffers 116 to 170 um
apart, so run 006b builds the top's tree that way. The tile's tree is unchanged, and its layout rebuilt from
the tree stage came out the same.

==================================== ============= =============
core_clk at the slow corner (ps)     006a (004b)   006b
==================================== ============= =============
largest insertion, flat              461.1         388.3
mean insertion, flat                 438.2         365.2
skew over 48,337 flip-flops          51.6          43.7
tile mean against the top's own      -6.3 to 26.5  -5.9 to 12.4
clock buffers (both clocks, SRAMs)   1,876         1,759
hold buffers after the tree          2,337         1,323
setup / hold slow, routed flow       20.7 / 31.3   24.0 / 15.3
setup / hold fast, routed flow       303.6 / 9.2   306.5 / 9.0
placed cells                         65,039        64,089
SLVT share of placed cells           7.3%          9.8%
==================================== ============= =============

The flat figures of 006b come from the sign-off command's parasitics of that layout. The global route
of 006b ended with 2 gcell edges 1 track over the adjusted capacity, both with free tracks (``GRT-9010``),
where 004b had none, and detailed routing finished with no router markers. The flat timing of 006b met
every mode and corner: setup +34.8 ps (slow), hold +8.0 ps (fast), register-file read +39.6 ps and
early stop +87.9 ps at the slow corner.

Both levels were then run whole on layout 006b at commit cf7afbb, the tile first, each with
``--record``::

  SIGNOFF PASS orbg_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
  faults, record

  PASS  drc          3 of 3 items passed, 1577 s
          note: 227361 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2109 s
          note: survivor 106 (control): rtl/orbg_reset_sync.sv:23: gen_slot[5].u_reset_sync.rst_n stuck at 1
  SIGNOFF PASS orbg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The hand-off abstract of 006b carried the top's whole supply grid as pins, from M1 to M9, because the
grid named no pin layer (9.9 MB of LEF). Run 006c makes the M9 mesh the supply pins. Its netlist and
timing came out the same as 006b's, and only the supply pins and the order of the M9 stripes changed
in the DEF. The top was run whole again on 006c at commit 6de2b2f, with the same figures except the
static drop (1.96%), and its abstract is 49 KB::

  PASS  mutants      2 of 2 items passed, 2527 s
          note: survivor 106 (control): rtl/orbg_reset_sync.sv:23: gen_slot[5].u_reset_sync.rst_n stuck at 1
  SIGNOFF PASS orbg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The check lines of the tile's run and of the top's run on 006c are kept in runs/006-signoff-summary.txt, copied from the sign-off
command's output. The top's run recorded setup +34.7 ps at the slow corner and hold +8.0 ps at the
fast corner, 31.9 ps of clock-pin slew at the typical corner, 43.6 ps of skew, 19.5 ps between the registers on port paths
and a static drop of 1.98% (1.96% on 006c), with 64,089 placed cells. The tile's figures are those of run 003.

The project's own checks, run on 006c, gave the same figures as on 006b: clock tree (tile skew 10.9 ps, top 43.7 ps slow and 40.3 ps fast,
fabric_clk 8.4 ps), IR-drop split (tile 0.33%, top 0.88% at the workload's 56 mW with 2 mW an SRAM,
at most 0.60% at a tile with the tile's own), the scan-port paths of the functional-mode multicycles
(65 inputs, 65 outputs, every chain followed end to end), the scan shift of every chain (3 in the tile,
65 at the top), the four-state reset check, the floorplan and scan check, the named paths, equivalence of the routed netlists with the RTL and the hand-off
views all passed.

Finally ``make signoff`` ran on a clean checkout of commit 1dc30ff, with an empty build folder. It
rebuilt both levels to GDS with the same netlists, ran the sign-off command whole on each (four cores),
with the figures recorded here compared and equal, and then every project check, in 74 minutes with
no failure::

  SIGNOFF PASS orbg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS orbg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

RTL freeze
----------

The RTL has not changed since commit cf082f0, and these runs ask for no change: every check of the
sign-off command passed at both levels, and the one surviving mutant reaches no output. The RTL is
frozen at cf082f0. From here on an RTL change needs a reason from a report, a review finding or a
failing test, and coverage (at least 90% of lines and branches) runs in CI.
