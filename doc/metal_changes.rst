Metal-only changes
==================

Both levels hold groups of spare cells in their base layers (specification,
Spare cells), so that a late change of function can be made by wiring alone. A
change is written as a patch file, a short list of gates with their inputs and
the pins that they drive. The map reads it on a routed layout, puts each gate on
the nearest free spare that can make its function, and moves the pins. The
changed nets are then routed on M2 to M4 with every other wire held, and their
wiring is spliced into the patched layout, so that the base layers, M1 and
everything from V4 up stay as they were.

Spares of release 1.3
---------------------

The groups are placed as in release 1.2. A group is one row of 14 cells,
5.454 um wide. The final stage of each level checks every spare and writes
``9_final_spares.csv``, and its spare check gives the farthest cell of the
region from a group's centre.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``orbg_top``
     - ``orbg_tile``
   * - groups
     - 72, a grid of 15 by 4 over the spine, four at ``u_config`` and two
       each at the parser, generator, hit collector and egress
     - 12, on a grid of 4 by 3 over the core
   * - spare cells
     - 1,008
     - 168
   * - spare area
     - 106.0 um2, 1.12% of the standard cells' area without fill
     - 17.7 um2, 0.88%
   * - cells in the region
     - 64,702 (the spine)
     - 10,522 (the core)
   * - farthest cell from a group
     - 24.0 um (``clkbuf_leaf_0_clock_branch_3_219_net``)
     - 11.5 um (``_15866_``)
   * - spare check
     - PASS, every spare in place, with its cell and tied pins
     - PASS

Release 1.2's top had 24.1 um and 1.10% on the same groups. The tile is
release 1.2's.

Patch files
-----------

A patch file is plain text with one gate a line. Everything after ``#`` is a
comment, and blank lines are skipped. A line reads::

    NAME FUNCTION INPUT... [drives PIN...] [near PIN...]

``NAME`` is a letter followed by letters, digits and ``_``, unique in the file.
The gate's output net is named ``eco_NAME``, which must not be in the layout
yet. The gates are mapped in the order of the file, so a gate that should get
the nearest spare comes first.

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - Function
     - Inputs
     - Output
     - Spare kinds, in order of preference
   * - ``inv``
     - a
     - not a
     - inv, nand2 (B high), nor2 (B low)
   * - ``buf``
     - a
     - a
     - buf, buf4
   * - ``buf4``
     - a
     - a
     - buf4, buf
   * - ``nand2``
     - a b
     - not (a and b)
     - nand2, aoi22 (B1 and B2 low), oai22 (A2 and B2 low)
   * - ``nor2``
     - a b
     - not (a or b)
     - nor2, aoi22 (A2 and B2 high), oai22 (B1 and B2 high)
   * - ``xor2``
     - a b
     - a xor b
     - xor2
   * - ``aoi22``
     - a b c d
     - not (a and b or c and d)
     - aoi22
   * - ``oai22``
     - a b c d
     - not ((a or b) and (c or d))
     - oai22
   * - ``tiehigh``, ``tielow``
     - none
     - 1, 0
     - the tie net of the nearest group

A spare kind is taken only if no spare of the kinds before it lies within
reach. Before a spare is wired, the recipe is checked against the cell's
Liberty function for every input value. The spare flip-flop is not mapped,
since it must be clocked from a leaf of the clock tree.

Each input is one of these:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Input
     - Net
   * - ``net:NAME``
     - the net of that name
   * - ``pin:INST/PIN``
     - the net on that pin, such as a register's ``QN``
   * - ``gate:NAME``
     - the output of a gate given earlier in the file
   * - ``high``, ``low``
     - the tie net of the spare's own group

The pins after ``drives`` are moved onto the gate's output. Each must be a
signal input, and no pin may be driven by two gates. A gate must drive a pin
or another gate. The pins after ``near`` set where the gate is placed.

Names are given as the layout has them, and found by query in the routed
database. Backslashes are ignored on both sides, so a bit select can be written
``u_config.cap_q[3]`` where the layout escapes its brackets. ``*`` and ``?``
are wildcards, and every other character stands for itself. A pattern under
``drives`` may match many pins. A ``net:`` or ``pin:`` input must match
exactly one.

Every name is looked up and every rule above is checked before the layout is
touched, and the map fails on any problem, naming the first ten. Input nets
are read before any pin moves, so a gate may take the net of a pin that the
patch then re-drives, as the stand-in below does.

Each gate aims at the mean place of its loads, the pins that it drives and the
gates that take its output, or at the mean of its ``near`` pins. The map takes
the nearest free spare of the right kind, by Manhattan distance from the
spare's corner to the target, within ``ECO_REACH`` (30 um at the top). A spare
is free unless ``ECO_USED`` names it or its output already drives a net.

This stand-in patch re-drives two configuration registers through four spares
and keeps the function, because nor2 of a net and a low input, followed by an
inverter, is the net again::

    standin_nor_a nor2 pin:u_config.target_q[0]*/D low
    standin_inv_a inv  gate:standin_nor_a drives u_config.target_q[0]*/D
    standin_nor_b nor2 pin:u_config.group_q[0]*/D pin:u_config.group_q[0]*/D
    standin_inv_b inv  gate:standin_nor_b drives u_config.group_q[0]*/D

Flow
----

``flow/metal_eco.tcl`` is the map. In trial mode it times the changed paths
with placement parasitics, and in patch mode it writes the patched DEF. The
rest is the flow of release 1.2.1, unchanged. ``flow/eco_route.tcl`` routes
the changed nets on M2 to M4 in a session of its own, with every other net held
as special wiring and the changed nets' shapes above M4 kept.
``scripts/splice_def.py`` takes their wiring into the patched DEF and checks
that no other net changed. ``flow/eco_final.tcl`` writes the database and the
netlist, and ``flow/eco_check.tcl`` checks wiring, antennas and the router's
rules, extracts the layout and times the changed paths at both corners.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - What it does
   * - ``make LEVEL=orbg_top eco-trial ECO_PATCH=FILE``
     - the map alone on the routed layout as it stands, in trial mode, into
       ``build/orbg_top/eco_trial``, which fails when a gate finds no spare
       within reach or a changed path misses
   * - ``make top ECO_STAGE=orbg_top ECO_PATCH=FILE``
     - the base, then the whole change in ``build/eco/orbg_top``, whose
       layout then stands for the top in sign-off and hand-off
   * - ``make LEVEL=orbg_top eco-cap-patch``
     - writes the patch of release 1.2.1's cap change from the routed top
   * - ``make eco-standin ECO_TRIAL_BUILD=DIR``
     - the stand-in patch as a whole change of a copy of the routed top in
       ``DIR``, then the sign-off command's ``frozen`` and ``equiv`` checks

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Setting
     - Use
   * - ``ECO_PATCH``
     - the patch file, needed by the map
   * - ``ECO_REACH``
     - the largest distance from a gate's target to its spare, in um
   * - ``ECO_USED``
     - spares taken by an earlier change, as patterns, by default the lines
       of ``spares_used.txt`` in the level's build folder
   * - ``ECO_BASE_SUMS``
     - a checksum file of the signed-off base, with paths from the build
       folder, which a rebuilt base must match before the patch runs (empty
       by default, which skips the comparison)
   * - ``ECO_ROUTE_LAYER``
     - the highest layer that the changed nets are routed on, M4

The change writes these files into its folder.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``eco_map.txt``
     - the patch read, each spare used with its cell, function, distance and
       output net, and the number of nets changed
   * - ``changed_nets.txt``
     - every net whose pins changed, which the router takes
   * - ``eco_pins.txt``
     - each pin driven, with its new net, ``data`` from a gate or ``tie``
   * - ``patched.def``
     - the layout with the new connections and the old wiring
   * - ``routed.def``, ``9_final.def``
     - the router's output and the spliced layout
   * - ``eco_timing.txt``
     - slack through each driven pin and each changed net, and the largest
       slew on them, at each corner

The sign-off configuration of a change is ``signoff/<level>_eco.toml``, written
for the change, with its ``[frozen]`` check started from the base's
``final.def``, M5 and V4 up held.

Cap change of release 1.2.1
---------------------------

``flow/eco_cap_patch.tcl`` writes the cap change's patch from a routed top of
release 1.2, by the queries that found it there: the header's cap field and the
cap registers by name (``ECO_CAP_*`` in ``flow/orbg_top.mk``), each register's
next-state cone, the net of the shared cone that reads cap <= 3,072 alone (the
limit test), and the one pin where each header bit enters its own register's
cone. The patch makes the complement of the limit test beside it, buffers it at
the middle of the data pins, clears each header bit above the limit with a
nor2 of the bit's ``QN`` at its data pin, and ties the limit test high where it
enters the accept term. Release 1.3 holds the change in its RTL, where the limit
test no longer exists, so the writer fails there.

On release 1.2's routed top the writer gave 13 gates, headed by the four notes
of its queries that began release 1.2.1's ``eco_map.txt``, word for word. The
map, fed that patch, gave release 1.2.1's mapping exactly.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Output
     - Release 1.2.1
     - Patch file through the map
   * - spares
     - 12 gates in groups g61 to g65, and the tie net of g62
     - the same, in the same order, each at the same distance
   * - ``changed_nets.txt``
     - 43 nets
     - identical
   * - ``eco_pins.txt``
     - 11 pins
     - identical
   * - ``patched.def``
     - 95,549,214 bytes
     - identical
   * - ``9_final.def`` after route and splice
     - 95,564,656 bytes
     - identical, with 4 and with 8 route threads
   * - ``eco_timing.txt``
     - worst slew 240.2 ps (slow)
     - identical

The trial of the patch on that layout also equals the earlier trial of the cap
change there, line for line, in ``eco_map.txt`` from the spares on,
``changed_nets.txt``, ``eco_pins.txt`` and ``eco_timing.txt``.

Stand-in trial on release 1.3
-----------------------------

``make eco-standin`` copies the routed top (``9_final.odb``, ``final.def``,
``9_final_spares.csv``, ``1_synth.v``) and the tile's views into
its own build folder, makes the stand-in patch as a whole change there, and
runs the sign-off command's ``frozen`` and ``equiv`` checks with the trial
configuration ``tests/cases/eco_standin.toml``. That configuration is the top's
own with the copy's files and a ``[frozen]`` start at the copy's ``final.def``.
It is never released.

The four gates went to group g65, 2.9 to 4.6 um from their loads, and changed
8 nets. The router routed all 8 in one round, with 65,879 other nets held, and
the splice changed wiring on V1 to V3 and M2 to M4 only. The checks of the change found
no open, no antenna and no rule violation. The ``frozen`` check passed 18 of
18 items, with M5 to M9 and V4 to V9 unchanged, no cell added, moved or resized
and 8 nets rerouted. The ``equiv`` check passed 6 of 6 items, so the patched
layout's netlist equals the copy's synthesized netlist in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path, extracted
     - Setup, slow, before
     - after
     - Hold, fast, before
     - after
   * - to ``u_config.target_q[0]``
     - 197.8 ps
     - 150.3 ps
     - 54.5 ps
     - 70.3 ps
   * - to ``u_config.group_q[0]``
     - 218.2 ps
     - 164.4 ps
     - 38.3 ps
     - 53.6 ps

The largest slew on a changed net rose from 35.3 to 62.2 ps at the slow
corner. The top's worst slack is unchanged (setup 58.3 ps, hold 14.1 ps).
With 4 threads the target took 2 min 33 s and 2 min 39 s in two runs, in at
most 3.3 GB. The change itself took about 25 s, and the two checks, which run
side by side, 125 to 127 s (``frozen``) and 83 to 86 s (``equiv``).

The ``spares_taken`` fault of the top's sign-off configuration runs the
stand-in's trial with every nor2, aoi22 and oai22 spare listed as taken, and
the map stops with ``no free spare for nor2 (nor2, aoi22, oai22) within 30 um``.
Without the list the same command passes.
