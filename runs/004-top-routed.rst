004: top routed to GDS
======================

The top was placed again on the views of the routed tile (run 003) and taken through clock tree,
global and detailed routing and fill to a GDS with the 16 tiles' own GDS merged in. Both clocks were
built in LVT buffers with a skew bound of 25 ps. The tree builder reads the tiles' clock tree delay
from their views (156 to 169 ps at the slow corner), and the four SRAM clock pins were taken off before
the tree and hung on the register tree after it. Setup and hold were repaired at the slow and fast
corners with propagated clocks, after the SDC had been read again.

The first global route of run 004a used the stock rule for clock nets, which spaces half the levels
of the tree at double width. It left one gcell edge at a tile's clock pin a track short, and 3 tracks
over in all. With the rule on the trunk only, 53 edges were still 57 tracks over the adjusted capacity,
although all had free tracks. Trials on the same tree gave 1, 12 and 1 edges over at adjustments of
0.10, 0.15 and 0.08, and none at 0.05, which the top now uses. Run 004a was then routed and filled
with no overflow and no router markers, at +36.8 ps of setup (slow) and +10.5 ps of hold (fast)
after extraction.

The first whole sign-off run of 004a passed lvs, equiv, slack, electrical and routing, and failed on
the clock slew at the typical corner, on the static drop and on the RTL comparison::

  FAIL  clocks  fail slew/func/TT: 69.237 ps (at most 60), u_column_store.rdata_q[0][42]$_DFF_P_/CLK;
                10 of 10986 pins over
  FAIL  ir      fail drop/VDD: 3.5993 % (at most 2), 25.2 mV at u_column_store.g_sram[1].u_sram.u_ram
                fail drop/VSS: 3.3213 % (at most 2), 23.2 mV at u_column_store.g_sram[2].u_sram.u_ram
  FAIL  rtl     fail registers: 660 of 11369 registers' next states differ from the RTL:
                u_sorter.g_buffer[0].g_bin[10].bin_q[0], ... and 655 more

The slow registers shared a leaf with an SRAM clock pin, whose load slowed their edge to 104 ps at the
slow corner. Each SRAM now gets a BUFx4 of its own, driven from the net that feeds the nearest leaf
buffer, which brought the worst register clock slew at the slow corner to 66 ps (an ICG pin). The drop
was measured mostly in the upper mesh: cells next to the SRAMs sat at 678.5 mV and the SRAM pins at
674.8 mV, while cells in the west of the spine sat at 696.2 mV. The M8 and M9 straps were tightened
from a pitch of 21.6 um to 7.2 um, which still divides the 43.2 um between bumps of one net, so every
source point stays on a strap of its net. That run was stopped once these items were known, to leave
room for the tile's run.

Run 004b is the same flow with both changes, on the netlist of the current RTL:

=========================== ========== ========== ========== ============
Figure                      Tree       Global     Final      Sign-off
                                       route      (extracted)
=========================== ========== ========== ========== ============
Setup WNS slow (ps)         +28.1      +13.1      +20.7      met
Setup WNS fast (ps)         +307.9     +293.4     +303.6     met
Hold WNS slow (ps)          +30.6      +31.1      +31.3      met
Hold WNS fast (ps)          +9.7       +10.0      +9.2       met
TNS, setup and hold (ps)    0          0          0          0
Overflow (tracks)                      0
Router and rule markers                           0          0
Cell area (um2)             62,875     63,391     63,391
Placed cells                                      65,039
=========================== ========== ========== ========== ============

The tree holds 1,661 buffers on core_clk (10,065 sinks) and 211 on fabric_clk (937 sinks). Fill
placed 202,069 decap and filler cells, and 7.3% of the placed cells are SLVT. The whole sign-off run
of 004b (``--record``) passed clocks with 24.6 ps of clock-pin slew at the typical corner, 50 ps of skew
and 17 ps between the registers on port paths, and ir with a drop of 1.99% (13.9 mV), which leaves
almost no margin against the limit of 2%. Slack, lvs, equiv, routing, macros, grid and gatesim passed
too. The RTL comparison still fails on the sorter's registers, which the layout does not touch::

  PASS  ir           2 of 2 items passed, 1380 s
  PASS  routing      6 of 6 items passed, 1421 s
  FAIL  rtl          5 of 6 items passed, 1468 s
          fail registers: 660 of 11369 registers' next states differ from the RTL:
          u_sorter.g_buffer[0].g_bin[10].bin_q[0], ... and 655 more
          note: 12 registers of the final netlist have no partner: u_sorter.below_q[31][0], ...

Synthesis merges those registers of the sorter, which the equivalence checker proves (RTL against
the synthesized netlist with registers matched freely, then that netlist against the routed one
register by register, ``make equiv-top``). With the sorter listed under ``[[retimed]]`` a run of the
rtl check alone on 004b passed::

  PASS  rtl          6 of 6 items passed, 249 s

The whole run of 004b ended before its mutants, drc and levels checks had finished, so the top has no
verdict of a whole run yet. A separate run of drc, levels and rtl was started on the same layout;
its drc and levels checks had not ended when this record was written, after more than 30 minutes.
