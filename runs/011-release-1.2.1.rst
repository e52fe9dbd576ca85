011: the cap change in metal, release 1.2.1
=============================================

Release 1.2 drops a control packet whose cap field is above 3,072, its active code with it. Release
1.2.1 takes such a packet with the cap at 3,072, and makes the change in the top's lower metal layers
on release 1.2's spares. The RTL, testbench, model and flow of release 1.2 are frozen. The change of
RTL, model and bench is a set of patches in eco/ that make applies to a copy in build/eco/src.

Function
--------

The parser's accept term drops ``header_cap <= 3072`` and keeps ``header_cap != 0``, and the cap
register takes ``min(header_cap, 3072)``. Five bench cases send a control packet with a cap of 0,
3,071, 3,072, 3,073 and 4,095, each between codewords that show the code and the cap in force (an
abandoned decode reports the cap as its count). ``make eco-bench-base`` runs them on release 1.2's RTL
and passes only when exactly the cases of 3,073 and 4,095 fail; there they fail at their first result
(count 192 on code 0 where 3,072 on code 1 is expected). With the patched RTL given in their place,
nothing fails and the target fails. ``make eco-bench`` runs the copy's twelve runs, all passing.

The patch
---------

A structural comparison of the new synthesis with the routed base would mark whole cones as changed,
so ``flow/metal_eco.tcl`` finds the logic by query on the routed base. It takes the header's cap bits
(the ingress FIFO's ``head_word_q[27:16]``, whose QN gives each bit's complement), the next-state
cones of the cap register ``u_config.cap_q``, and the part of them that every bit shares (the accept
term). In the shared part, a net that depends on the cap field alone and reads ``cap <= 3072`` over all
4,096 values is the limit test (``_19160_``, into ``_46730_/A``). Outside it, the one pin of each cap
bit's own cone that reads that bit alone is its data pin. Cap bits 10 and 11 need no change, since
every cap above the limit has them set. The patch ties the limit test's pin high, and feeds each data
pin of bits 0 to 9 with ``NOR2(bit complement, above)``, where ``above`` is the limit test inverted and
buffered. The proof of the patched netlist against the new synthesis, and of that against the patched
RTL, both passed before any routing (``make equiv-top`` in ECO mode); the same proof against the
unpatched base fails on ``u_config.code_q[0]``.

The map takes, for each gate, the nearest free spare of its function within 30 um of its load, or of
a function that makes it (an AOI22 or OAI22 with two inputs tied for a NOR2)::

    spare_g64_inv_3              INVx1_ASAP7_75t_L      inv     6.9 um from its load, drives eco_cap_above_local
    spare_g62_buf4_5             BUFx4f_ASAP7_75t_L     buf4    1.8 um from its load, drives eco_cap_above
    spare_g62_nor2_8             NOR2x1_ASAP7_75t_L     nor2    2.3 um from its load, drives eco_cap_bit0
    ...
    spare_g61_nor2_8             NOR2x1_ASAP7_75t_L     nor2   17.3 um from its load, drives eco_cap_bit9
    spare_g62_tie                1                      tie     6.2 um from its load, drives spare_g62_high
    nets changed: 43

Routing with the upper masks held
---------------------------------

``flow/eco_route.tcl`` reads the patched DEF in a session of its own. It keeps each changed net's
shapes on M5 and up and on V4 and up, drops its lower wiring that touches a pin that left the net and
the dead ends that this leaves, holds every other net as special wiring, and routes what is missing
on M2 to M4. On release 1.2 the first route left two rule violations, both from the pruning: a 1,536
nm2 piece of M4 under a kept V4 of ``_20142_`` (below M4's minimum area of 2,000 nm2), and a bare
corner of a kept V2 pad of ``net9516``, 19.7 nm from another net's. The script now drops a flagged kept
lower piece and routes again, and the second route is clean::

    eco_route: 43 nets listed, 36 routed, 33 islands joined, 67923 other nets held
    eco_route: router report 6 marks in the changed area, check with the pins restored none
    eco_route: 2 rounds, route 18.4 s, total 25.1 s
    splice_def: wiring added on V1, M2, V2, M3, V3, M4, taken off V1, M2, V2, M3, V3, M4

``scripts/splice_def.py`` copies the 43 nets' entries into the patched DEF and checks that no other
net's wiring differs. The sign-off command's ``frozen`` check against the rebuilt base passes 18 of 18
items: no cell added, removed, resized or moved, ports, pins, outline and clock tree unchanged, and
M5 to M9 and V4 to V9 without a change (``nets_rerouted=43``).

Changed paths
-------------

``flow/eco_check.tcl`` times the patched layout with its own extraction. The worst path through each
changed net and each data pin, at each corner:

=============================================== ============ ============
changed paths                                   slow         fast
=============================================== ============ ============
setup, data pins (``_47714_/A3``, cap bit 8)    +28.8 ps     +346.9 ps
setup, any changed net (``_03693_``)            +17.8 ps     +346.7 ps
hold, data pins (``_47699_/A3``, cap bit 0)     +170.6 ps    +74.4 ps
hold, any changed net (``_03698_``)             +121.4 ps    +51.0 ps
largest slew on a changed net                   240.2 ps     107.7 ps
=============================================== ============ ============

The worst setup path runs from ``u_ingress.u_fifo.head_word_q[18]`` through the limit test, the spare
inverter and buffer and a data bit's NOR2 into ``u_config.cap_q[0]``. It is the change's own path, and
it leaves the top's slow setup at +17.8 ps in the flow against +40.5 ps on release 1.2. The largest slew
is on the QN net of ``head_word_q[22]``, whose route to ``spare_g65_nor2_8`` the second route took on
M2; the library's limit is 320 ps.

Sign-off
--------

At commit 1e1b607 the tile gave SIGNOFF PASS with ``--record`` (28 passed, its figures those of release
1.2) and with ``--release`` (29 passed). The change's configuration, ``signoff/orbg_top_eco.toml``,
gave SIGNOFF PASS with ``--record`` (31 passed)::

    PASS  frozen       18 of 18 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=43
    figures: ... setup_slack_ns=0.0282 hold_slack_ns=0.017229 power_mw=72.289 ...
    SIGNOFF PASS orbg_top_eco: 31 passed; not applicable: antenna, rebuilt, record

Its first ``--release`` run was killed by the kernel's out-of-memory killer (exit 137, 48 GB in use)
while ``make signoff`` ran on a clean checkout beside it. Started again alone on the same build of
commit 1e1b607, it gave SIGNOFF PASS in 58 minutes, with the record compared::

    PASS  frozen       18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS orbg_top_eco: 32 passed; not applicable: antenna, rebuilt

On the patched copy, the mutants check caught 30 of 30 and 19 of 20 control mutants, and coverage
was 776 of 776 lines and 275 of 275 branches. The one survivor is release 1.2's: one spine slot's
reset synchronizer stuck released, listed under Open in the README.

``make signoff`` on a clean clone of commit 1e1b607, with an empty build folder, ended with exit 0 in
80.9 minutes. It rebuilt the base to release 1.2's GDS (tile ``5d8ee004``, top ``e2a8b29b``, checked
against eco/base.sha256 before the patch ran) and the patched top to the same GDS as this build
(``cd853657``). The tile gave SIGNOFF PASS (29 passed, record 14 of 14) and the change's
configuration SIGNOFF PASS (32 passed, frozen 18 of 18, faults 1 of 1, record 17 of 17, every
figure within the record's bound), and every project check passed, ``paths-tile`` and ``paths-top``
among them (R6), with the hand-off package built from the patched layout and its record verified.

CI
--

``bash .ci/run`` on a clean clone of commit 0287928 (this release with its sign-off notes), with an
empty HOME and nothing else running, passed 27 of 27 steps in 1,880 s (31 minutes 22 seconds with the
package step)::

    PASS  eco_bench           73 s
    PASS  top_function      1880 s
    PASS  flow_top           239 s
    PASS  equiv_top_base      14 s
    PASS  route_top_base       1 s
    ci: 1880 s in all
    27 passed, 0 failed

The lane of the top's function checks (lock, design, bench and mutants) took all of that time. The
bench lane (the tile's function checks, the top's coverage, the model, the unit benches, the reset
check and the copy's bench) took 424 s, and the layout lane (both levels to GDS, the change, and
every check of their results) 580 s.
