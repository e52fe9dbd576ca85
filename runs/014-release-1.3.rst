014: release 1.3
================

Run 013 left release 1.3 laid out and recorded, with the top's ``--record`` run failing one planted
fault that was then strengthened. This run rebuilds both levels from a clean checkout on a new machine,
adds a bench case for the one surviving mutant, and gives both levels their ``--release`` runs.

Rebuilt layouts
---------------

The build folder was empty at the start of this run, since the machine had been replaced. ``make top``
(11.8 minutes) rebuilt both levels to the same files as run 013. The SHA-256 of each GDS is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - SHA-256 of final.gds
   * - ``orbg_tile``
     - ``948e91299e549f102a7d742b7838a7bfbeddefe7aa73662e2d2593884d0c470b``
   * - ``orbg_top``
     - ``95d141a9629a1f7d2f47498fa88ca2d756df90e394f2e4bac771cc99b95f6cbf``

The tile's netlist, database and DEF, its extracted parasitics, the top's netlist and the top's
gate-level workload activity all have the hashes that signoff/orbg_top.tile_power.toml was measured on,
so ``make tile-power-check`` passed without a new measurement and every tile still counts at 1.1610 mW.
The power tables of run 013 therefore stand for release 1.3.

The surviving mutant
--------------------

Run 013's survivor was ``gen_tile[10].u_tile.column_q[83]`` stuck at 0, bit 3 of read port 5 in tile
10. Every tile holds all 16 parity rows, and tile t tests queries 16b + t + 1, so port 5 of a tile is
read only by six-flip patterns in that tile's lane. Replayed through the model, the earlier cases made
976 of the 1,536 tile, port and bit combinations decide a hit, and tile 10 had no six-flip hit at all.

The ``lanes`` case, which only the ``hits`` run plays, now ends with 32 hits on codes 0 and 1 at n =
128: two in every lane, at that lane's first six-flip query (447 to 1,474), whose two columns on each
read port are complements. Each bit of each port's column in every tile then decides a hit once at 1
and once at 0, which the generator asserts. The earlier packets of the case are unchanged, and the
``hits`` run grows from 38,402 to 42,141 core cycles.

With the bit forced to 0 in a scratch copy of the RTL for tile 10 alone, the ``hits`` run passes on the
old vectors and fails on the new ones (result 223, count 3,072 and abandoned where 1,067 is expected).
The same stuck-at at nine other tiles, ports and bits fails too. The sign-off command's own mutation
check is given below.

Sign-off
--------

In the working build, ``signoff run signoff/orbg_tile.toml --record -j 4`` at commit b24f9a5 passed in
27 minutes and wrote the same twelve figures as run 013, and the ``--release`` run that followed
passed in 24 minutes::

    figures: ... power_mw=1.2076 period_ns=0.678 setup_slack_ns=0.054607 hold_slack_ns=0.010754 ...
    SIGNOFF PASS orbg_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

No later commit of this run changes a file that the tile's configuration reads.

The top's first ``--release`` run, at commit 2a7307d, took 135 minutes and failed two checks::

    ERROR mutants      0 of 1 items passed, 4623 s
            error run: verilator had not finished after 60 minutes (patience = 3 triples every time-out)
    ERROR faults       10 of 11 items passed, 474 s
            error stale_tile_power: the command fails without the fault: make: *** [Makefile:547: tile-power-check] Error 1
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL orbg_top (not signed off): 29 passed; failed: mutants, faults; not applicable: frozen, antenna, rebuilt

Every other check passed, the record among them, with the figures of run 013 (48.712 mW, setup
+62.0 ps, hold +10.5 ps).

The mutated top has been slower to build since release 1.3 put clock gates into most of its registers.
At run 013 the check finished 68 minutes into the run, and at release 1.2.1 CI's whole mutants lane took
31 minutes. Here the simulator's front end alone ran for over 58 minutes on the mutated bench, beside the
other runs on the machine. The top's configuration now has a patience of 8, and CI's lane of
the top's function checks a limit of 170 minutes.

The ``stale_tile_power`` fault runs ``make tile-power-check`` on a clean copy first, and that check
failed because the workload activity in the build had been simulated before the new ``lanes`` vectors,
which the activity's key lists among the bench's inputs. On a clean checkout the activity would not
exist at all when the top's sign-off runs, since ``make signoff`` simulated it only after both runs.
``make signoff`` now simulates it first.

Release runs and the clean build
--------------------------------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 5cb66da, with an empty build folder,
rebuilt both levels to the GDS above, simulated the tile power inputs, ran both release runs, the tile
first, and then every project check. The top's run took 147 minutes, 131 of them before the mutants
check ended::

    SIGNOFF PASS orbg_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  mutants      2 of 2 items passed, 7884 s
    PASS  drc          3 of 3 items passed, 8533 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       11 of 11 items passed, 261 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=48.712 period_ns=0.678 setup_slack_ns=0.062046 hold_slack_ns=0.010471 ...
    SIGNOFF PASS orbg_top: 31 passed; not applicable: frozen, antenna, rebuilt

``make signoff`` then ran the project checks and exited 0 after 192 minutes in all. Each figure that
the README gives from them equals this run's: flat setup +52.5 ps on ``core_clk`` and +413.4 ps on
``fabric_clk`` at the slow corner, flat hold +10.5 and +15.7 ps at the fast corner, the largest
insertion 365.4 ps with 42.7 ps of skew, tiles -19.1 to +7.7 ps from the top's mean, SRAM clock pins
-1.1 to +8.5 ps, and the drop split of 0.95% and 0.84% at the top and 0.38% and 0.44% in the tile. The
README's largest drop at a tile, top and tile together, was 0.55%, where the split gives 0.60%
(``gen_tile[6]`` and ``gen_tile[8]``, VSS) on the same layout and activity, so the README now gives
0.60%, against the 3% limit. Both sign-off runs' figures are those of runs/signoff.csv, unchanged since
run 013, and the record check passed 14 of 14 and 17 of 17 items::

    check_tile_power: PASS the power check counts all 16 orbg_tile at 1.161 mW
    scan shift: 65 of 65 chains shift 997 bits end to end
    route check: all passed
    handoff: record of orbg_top: SIGNOFF PASS orbg_top: 31 passed; not applicable: frozen, antenna, rebuilt; ...

The hand-off package in that build holds both levels' views, the model and the record of these two
release runs, each folder with its manifest.

Not run
-------

The top was not given a ``--record`` run at the release commit. Its record at commit b39203f (run 013)
holds the same figures, the layouts are the same files, and the release run's record check compared
all 17 of them.

CI
--

``bash .ci/run`` on a clean clone of commit 5cb66da, with an empty environment and HOME, passed 26 of
26 steps in 5,286 s (88 minutes wall with the package step), while the clean build below ran beside
it. The lane of the top's function checks took all of that time, nearly all of it in the mutants,
whose check passed 5,280 s into the lane. The benches' lane took 936 s and the flow with its checks
1,926 s::

    PASS  top_function      5286 s
    PASS  flow_top           535 s
    PASS  eco_standin        295 s
    PASS  tile_power         120 s
    PASS  flat               165 s
    ci: 5286 s in all
    26 passed, 0 failed

In that lane's mutants check, mutant 27, run 013's survivor, was caught by ``test=hits``::

    27,all,caught,test=hits,"rtl/orbg_tile.sv:142: gen_tile[10].u_tile.column_q[83] stuck at 0 ..."

and the check reads::

    100 % (at least 85), 30 of 30 caught (7 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The surviving control mutant is the spine slot's reset synchronizer stuck released, as since release
1.1.


Clock structure
---------------

``make clocks-stability`` was run again on the rebuilt top and gave the same 354.9 and 365.2 ps at
densities 0.50 and 0.55, 10.3 ps apart. The spread is not one late branch. The top's own flip-flops
move as a whole and grow a longer tail at the denser placement:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Density
     - median
     - 90th percentile
     - 99th percentile
     - largest
   * - 0.50
     - 336.8 ps
     - 344.1 ps
     - 349.2 ps
     - 354.9 ps
   * - 0.55
     - 340.3 ps
     - 346.6 ps
     - 358.6 ps
     - 365.2 ps

At 0.55 the latest are four of the column store's registers, on an ungated branch eight buffers below
the trunk's tap, and then the sorter's table entries behind their clock gates. At 0.50 the latest are
sorter entries alone. A fix needs the late leaves balanced after the tree is built, which would change
the released layout, so the miss stays listed.
