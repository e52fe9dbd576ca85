005: flat timing of the routed top
==================================

The sign-off command times the top by the tiles' Liberty views, so paths inside a tile are not seen at
the top. ``make flat`` links the final netlists of both levels, reads each tile copy's parasitics under
its instance path and the top's own, and times both modes at the slow and fast corners, one session a
corner. It ran on the top of run 004b and the tile of run 003, in 87 s and 3.6 GB.

========= ======== ================ ========== =============== ==========
Mode      Corner   Setup WNS (ps)   Setup TNS  Hold WNS (ps)   Hold TNS
========= ======== ================ ========== =============== ==========
func      slow     +20.7            0          +31.3           0
shift     slow     +235.9           0          +31.3           0
func      fast     +303.6           0          +10.2           0
shift     fast     +427.6           0          +10.2           0
========= ======== ================ ========== =============== ==========

The worst setup path at the slow corner lies in the top, from ``u_sorter.u_table.egress_table_q`` to
the egress position register, and the worst hold path at the fast corner in the sorter's LLR buffer.
Paths that cross a tile boundary meet with room: +76.8 ps setup into a tile (spine slot 5 to tile 10's
pattern register) and +271.8 ps out of one (tile 10's hit to the spine return register). The named
paths gave::

  register-file read   +39.6 ps  gen_tile[14].u_tile/low_select_q[51] -> column_q[52]
  early stop           +70.9 ps  u_collector.hit_q[11] -> u_generator.gen_valid[15]

On the earlier top of run 004a the worst setup path at the slow corner lay inside a tile (+39.6 ps),
where the sign-off run of the top, reading the views, gave +139.3 ps. The top's own extraction read
about 4 ps more pessimistic than the sign-off command's on that layout (+35.7 against +39.6 ps).

The script failed as it should on a missing tile SPEF, on the top's SPEF given for the tile (17 read
problems) and on a copy of the SDC with the core clock at 600 ps (setup -57.3 ps). A comparison with
a second timer was not run.
