003: tile routed to GDS
=======================

The placed tile of run 001c was taken through clock tree, global and detailed routing and fill to a
merged GDS, with setup and hold repaired at the slow (SS) and fast (FF) corners together. The tree was
built in LVT buffers with a skew bound of 20 ps, clock wires estimated on M5 and the SDC read again
once the tree stood, so that the port budgets count from the mean clock arrival. The views that the top
reads were then written from the routed tile, one session a corner.

The tree has 617 buffers over 2,393 flops, a latency of 179 to 185 ps at the slow corner and at most
29 ps of slew at a register. Repair after the tree and after global routing kept the 10 ps hold margin
at both corners, and global routing ended with no overflow::

  CTS-0901  Latency 179.4 - 184.8 ps, skew 5.4 ps, largest slew at a register 29.2 ps, wire 12218 um
  Total     398926   169305   42.44%   0 /  0 /  0
  DRT-0199  Number of violations = 0.
  DRT-9903  check_drc: 0 violations.

=========================== ========== ========== ========== ============
Figure                      Tree       Global     Final      Sign-off
                                       route      (extracted)
=========================== ========== ========== ========== ============
Setup WNS slow (ps)         +32.4      +31.3      +33.8      +39.5
Setup WNS fast (ps)         +122.0     +121.7     +124.5     +135.1
Hold WNS slow (ps)          +10.0      +13.7      +16.7      +16.8
Hold WNS fast (ps)          +10.1      +13.0      +13.0      +12.6
TNS, setup and hold (ps)    0          0          0          0
Overflow (tracks)                      0
Router and rule markers                           0          0
Cell area (um2)             2,037      2,059      2,059      2,041
Placed cells                                      11,026     11,026
=========================== ========== ========== ========== ============

Fill placed 12,031 decap and filler cells in every row. Of the placed cells 0.5% are SLVT. The
sign-off runs measured 19.7 ps of clock-pin slew at the typical corner, 11 ps of skew, 4.7 ps between
the registers on port paths and a static drop of 0.27%. The slow view gives the tile's clock pin a
tree delay of 156 to 169 ps.

The first whole run of ``signoff run signoff/orbg_tile.toml`` could not build the bench, which reaches
the tile through the top and its SRAM model, so bench, coverage, power, ir, gatesim and mutants failed
at once. The tile's configuration now names the SRAM's model, and the second run gave::

  FAIL  mutants      0 of 2 items passed, 1435 s
          fail all: 50 % (at least 85), 15 of 30 caught (0 others proved equivalent)
  FAIL  gatesim      0 of 22 items passed, 1001 s
          fail synth/test=workload: fails from seed3: %Error: orbg_generator.sv:224: Assertion failed
          in orbg_tb.dut.u_generator: codeword begins at batch 122

Every layout, timing, equivalence and rule check passed in that run. The gate-level runs passed from all
ones and from seeds 1 and 2, and stopped at time 0 from seed 3 on an assertion of the generator RTL,
which is simulated as RTL around the tile. Both items passed on the same layout once the bench and the
generator had changed, and the third run failed only on ``record``, because the bench's new workload
gave 1.52 mW against the 2.08 mW recorded. The fourth run recorded the figures again::

  PASS  drc          3 of 3 items passed, 598 s
          note: 22727 markers lie in 10 rules that stock blocks break too, and are not judged
  SIGNOFF PASS orbg_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
  faults, record

The tile has no open items.
