001: first tile placement
=========================

The tile was taken from synthesis to placement at the slow corner (SS, 0.63 V, 100 C), with scan flops
swapped in after the floorplan, three chains stitched by location, the 5% derates and 20 ps of setup
uncertainty. Clocks are ideal at this stage, so the hold figures include no tree.

Synthesis gave 9,344 cells, 2,393 of them registers (1,649 um2), and missed the clock by 6 ps by its own
estimate, on the hit output. The first floorplan rounded the side of the tile up to a multiple of
2.16 um, which gave a 58.32 um square and 61% utilization against the 64% target. The outline was then
rounded separately in x (0.432 um, sites and M5 tracks) and y (0.54 um, row pairs), which gave
57.456 x 57.240 um and 64%. The last run moved signal routing to M2-M6 and gave the load pins 400 ps
instead of 250 ps, because a trial placement of the top put them 346 ps after the clock.

=========================== ========= ========= =========
Figure                      001a      001b      001c
=========================== ========= ========= =========
Die (um)                    58.32 sq. 57.456 x  57.456 x
                                      57.240    57.240
Utilization                 61%       64%       63.5%
Setup WNS / TNS (ps)        +36.8 / 0 +49.9 / 0 +37.2 / 0
Hold WNS (ps, ideal clock)  +28.6     +28.2     +35.7
Placed cells                          10,497    10,450
SLVT share                            3.0%      0.4%
=========================== ========= ========= =========

The named paths of run 001c (``make paths-tile``)::

  register-file read                 37.2  low_select_q[8]$_DFF_P_/QN -> column_q[11]$_DFF_P_/D
  syndrome check                    101.4  column_q[60]$_DFF_P_/QN -> hit$_SDFF_PP0_/D
  pattern pins                      135.1  pt_rank[38] -> low_select_q[87]$_DFF_P_/D
  hit pin                            55.5  hit$_SDFF_PP0_/QN -> hit

The floorplan and scan check passed on 001c (three chains of 797, 798 and 798 flops). Given the
unplaced and unstitched power-grid database instead, it failed as it should::

  FAIL utilization            60.5% of the core, target 62.0 to 66.0%
  FAIL scan_chains            3 chains of 0 0 0 flops, 0 of 2393 scan flops, longest 0, ...
  floorplan check: 2 failed

``signoff run signoff/orbg_tile.toml --early build/orbg_tile/5_place.def`` gave SIGNOFF PARTIAL with
lock, placement, constrained, exceptions and sdc passing in both modes, after the tile's own port budgets
were added to its configuration (the first early run failed sdc on ports with no ``[[timing.port]]``).
The first early runs used a stand-in design file with the tile's file list; the last one used
``designs/orbg_tile.json``. Clock tree, routing and hold repair were not run.
