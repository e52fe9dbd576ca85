Release notes
=============

Release 1.3.2
-------------

Release 1.3.2 is commit 2d76f22. It mends a fault of release 1.3.1's top RTL in the way the fabric
domain takes a reset, and lays the top out again; the tile is release 1.3's, byte for byte. Both levels
give SIGNOFF PASS in ``--release`` runs made in the working build (run 016): the top's at that commit,
and the tile's at 83116de, after which no commit changes a file that the tile's configuration reads.
The SHA-256 of the GDS is ``948e9129...`` for the tile, as in release 1.3, and ``a1183c72...`` for the
top, in full in run 016.

What changed and why:

* The fabric reset synchronizer and the core reset copy cleared their outputs as soon as a reset was
  asserted, and every fabric register that they clear took that asynchronous level as a synchronous
  reset, each flip-flop at an edge of its own. A core reset that fell shortly before a fabric edge
  could clear the result FIFO's read pointer and its write-pointer synchronizer at different edges, and
  the output stage, which a core reset does not clear, then took an entry in between and sent a result
  that must not leave: one already sent, one that was queued and so lost, or an entry never written.
  The second flop of both synchronizers now takes the assertion at a fabric edge, the first after it or
  the second when it falls less than 678 ps before the first, and every fabric register that a reset
  clears takes it from there at the next edge, so they all clear together. ``s_axis_tready`` and the
  output stage's take are gated from the edge that takes the assertion, and so is ``m_axis_tvalid`` at
  a fabric reset. The same change keeps the core ends of both FIFOs from reading a partly cleared Gray
  pointer at a fabric reset alone.
* ``s_axis_tready`` is no longer gated low at once by ``fabric_rst_n``; it falls at the edge at which
  the fabric domain takes the reset, as for a core reset. The false path from ``fabric_rst_n`` to
  ``s_axis_tready`` went with that gating.
* The interface specification now gives the edge at which ``m_axis_tvalid`` falls at a fabric reset:
  the first after the assertion, or the second when the assertion falls less than 678 ps before the
  first.
* The flow's ECO stage sizes each SRAM's clock gate again on the extracted wires where its pin misses
  the mean of the top's flip-flops by more than 6 ps. Routing had left one SRAM's clock pin 11.5 ps
  early at the fast corner.

Figures at a glance
~~~~~~~~~~~~~~~~~~~

All figures are from run 016 on the layouts of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``orbg_tile``
     - ``orbg_top``
   * - sign-off verdict
     - SIGNOFF PASS, ``--release``
     - SIGNOFF PASS, ``--release``
   * - setup slack, slow corner
     - +54.6 ps
     - +58.5 ps (flat +52.5 ps, the register-file read)
   * - hold slack, fast corner
     - +10.8 ps
     - +12.0 ps (flat +9.4 ps)
   * - power, workload at the typical corner
     - 1.208 mW in its own run, 1.166 mW in the top
     - 48.51 mW with 16 tiles at 1.166 mW (base 80.44 mW, goal 72.39 mW)
   * - energy per codeword
     -
     - 2.92 nJ
   * - static IR drop at sign-off
     - 0.32%
     - 1.08%
   * - SLVT share of the routed cells
     - 2.7%
     - 7.9%
   * - largest clock insertion, slow
     - 139.0 ps
     - 356.7 ps
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - SHA-256 of the GDS
     - ``948e9129...``
     - ``a1183c72...``

Known limits
~~~~~~~~~~~~

* A tile in the top counts at 1.1659 mW, where release 1.3 counted the same tile at 1.1610 mW: the
  top's workload drives it a little differently, and the specification's rule that this figure must
  not rise is missed by 0.4% against release 1.3, though it stays 38% under the base's 1.8916 mW.
* Each reset is taken in the fabric domain by one flip-flop, the second of its synchronizer. An
  assertion within that flip-flop's setup window can resolve at either of the two edges that the
  interface specification allows, and can leave it metastable for part of a fabric period before the
  registers that it clears take it at the next edge. No bench shows that window: the unit bench of
  the reset edge copies late values into a second copy of the top instead.
* The top testbench's stream checks are off while ``fabric_rst_n`` is asserted, so no bench checks
  the edge at which ``m_axis_tvalid`` falls at a fabric reset, and only the ingress unit bench checks
  ``s_axis_tready`` there.
* The release runs were made in the working build, not by ``make signoff`` on a clean checkout. CI's
  clean build of the release commit gave the same GDS for both levels.
* The clock structure's margin between two placements (1.6 ps) comes from this layout, not from a
  change to the tree.
* Those of release 1.3, apart from the largest clock insertion, which is under the 360 ps aimed at.

Release 1.3.1
-------------

Release 1.3.1 is commit 13a9513. It mends two faults of release 1.3's top RTL and lays the top out
again; the tile is release 1.3's, byte for byte. Both levels give SIGNOFF PASS in ``--release`` runs at
that commit, made in the working build (run 015). The SHA-256 of the GDS is ``948e9129...`` for the
tile, as in release 1.3, and ``496fd766...`` for the top, in full in run 015.

What changed and why:

* ``s_axis_tready`` was gated low by the core reset copy as soon as it was cleared, between fabric
  edges, while the framer decided on a transfer from its own register of the port. A stream partner
  that sees the port through its wire delay could count a beat that the block did not take, so a
  packet was lost or misframed and every later codeword number stood one below the partner's count
  until a fabric reset. The port is now the framer's ready register for the core reset, cleared at the
  first fabric edge at which the reset is seen, and a beat taken at that edge belongs to the cut
  packet. The fabric reset, which the partner shares as ARESETn, still gates it low at once.
* A column beat of a code packet took 17 core cycles, because the parser waited for the cycle after
  the fourth write. It now takes the next beat in the cycle of the last write, so a beat takes 16
  core cycles, as the interface specification gives.
* The SDC times each reset's assertion through the reset synchronizers' clears, which STA leaves
  untimed by default: 678 ps to every synchronizer and on through the fabric domain's synchronizers,
  and 1,356 ps on through the core domain's. A core reset takes effect in the fabric domain at the first edge
  after its assertion, or at the second when the assertion falls less than 678 ps before the first.
  The hand-off's written SDCs carry the setting.
* The documents state five rules that a reader had to guess at: when ``m_axis_tvalid`` falls at a
  fabric reset, when ``s_axis_tready`` rises after both resets are released at once, that a codeword
  takes its code's written bit with its n, what must follow a scan shift, and that either clock may
  stop outside reset.

Figures at a glance
~~~~~~~~~~~~~~~~~~~

All figures are from run 015 on the layouts of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``orbg_tile``
     - ``orbg_top``
   * - sign-off verdict
     - SIGNOFF PASS, ``--release``
     - SIGNOFF PASS, ``--release``
   * - setup slack, slow corner
     - +54.6 ps
     - +68.6 ps (flat +52.5 ps, the register-file read)
   * - hold slack, fast corner
     - +10.8 ps
     - +13.8 ps (flat +10.7 ps)
   * - power, workload at the typical corner
     - 1.208 mW in its own run, 1.166 mW in the top
     - 49.81 mW with 16 tiles at 1.166 mW (base 80.44 mW, goal 72.39 mW)
   * - energy per codeword
     -
     - 3.00 nJ
   * - static IR drop at sign-off
     - 0.32%
     - 1.06%
   * - SLVT share of the routed cells
     - 2.7%
     - 8.9%
   * - largest clock insertion, slow
     - 139.0 ps
     - 352.2 ps
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - SHA-256 of the GDS
     - ``948e9129...``
     - ``496fd766...``

Known limits
~~~~~~~~~~~~

* A tile in the top counts at 1.1659 mW, where release 1.3 counted the same tile at 1.1610 mW: the
  top's workload drives it a little differently, and the specification's rule that this figure must
  not rise is missed by 0.4% against release 1.3, though it stays 38% under the base's 1.8916 mW.
* The flip-flops that take a core reset's asynchronous assertion in the fabric domain can each resolve
  it at either of two edges when it falls within a setup time of one; the bench cannot show this.
* The release runs were made in the working build, not by ``make signoff`` on a clean checkout. CI's
  clean build of the same layout files gave the same GDS.
* The clock structure's margin between two placements (1.1 ps) comes from this layout, not from a
  change to the tree.
* Those of release 1.3, apart from the largest clock insertion, which is now under the 360 ps aimed
  at.

Release 1.3
-----------

Release 1.3 is commit 5cb66da. It is a power recovery at the same clock, on a base that holds release
1.2.1's change of function in the RTL. Both levels give SIGNOFF PASS in ``--release`` runs, made by
``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of the release commit (run 014). The
SHA-256 of the GDS is ``948e9129...`` for the tile and ``95d141a9...`` for the top, in full in run 014.

What changed and why:

* Base: the cap change of release 1.2.1 is in the RTL, model, vectors and testbench, and the patches
  and the patched copy have left the build. The top's slow setup returns to +69.2 ps at sign-off
  (run 012), where release 1.2.1 left +28.2 ps.
* Power is now judged with each tile counted at its power in the top's own workload (1.892 mW on the
  base), where the tile's own run (1.303 mW) loads it on about 2% of its cycles. The base's 80.44 mW
  is the reference and 72.39 mW the goal (specification, Power).
* Every register that holds between uses is clocked through a gate enabled by the condition under
  which it takes data: in the tile the load, pattern and read data registers, at the top the spine
  slots' buses, the generator's outputs, the column store, sorter, egress, collector, configuration
  and parser. Each SRAM is clocked only in the cycles in which it is accessed, because its Liberty
  charges the clock pin's energy at every edge. Nothing changes at the ports.
* The top's hold margin is 11 ps instead of 14, from the measured difference between the flow's hold
  slack and sign-off's and flat timing's on the same endpoints (run 012).
* The metal-only flow takes a change as a patch file, tried on the new top with a stand-in patch.
* The ``lanes`` case makes every bit of every read port's column decide a hit in every tile, which
  catches a stuck read data bit that no earlier case reached (run 014).

Figures at a glance
~~~~~~~~~~~~~~~~~~~

All figures are from runs 013 and 014 on the layouts of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``orbg_tile``
     - ``orbg_top``
   * - sign-off verdict
     - SIGNOFF PASS, ``--release``
     - SIGNOFF PASS, ``--release``
   * - setup slack, slow corner
     - +54.6 ps
     - +62.0 ps (flat +52.5 ps, the register-file read)
   * - hold slack, fast corner
     - +10.8 ps
     - +10.5 ps (flat +10.5 ps)
   * - power, workload at the typical corner
     - 1.208 mW in its own run, 1.161 mW in the top
     - 48.71 mW with 16 tiles at 1.161 mW (base 80.44 mW, goal 72.39 mW)
   * - energy per codeword
     -
     - 2.95 nJ (base 4.87 nJ)
   * - static IR drop at sign-off
     - 0.32%
     - 1.08%
   * - SLVT share of the routed cells
     - 2.7%
     - 7.3%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - SHA-256 of the GDS
     - ``948e9129...``
     - ``95d141a9...``

Known limits
~~~~~~~~~~~~

* The top's largest clock insertion is 365.4 ps, over the 360 ps aimed at, and two placements differ
  by 10.3 ps, over the 10 ps aimed at (run 014 shows where).
* The mutated bench of the top takes over an hour to build, so the top's sign-off runs at a patience of
  8 and CI's lane of the top's function checks takes most of CI's time.
* Those of release 1.2, apart from the setup margin of release 1.2.1's change.

Release 1.2.1
-------------

Release 1.2.1 is commit 1e1b607. It is release 1.2 with one change of function made in the top's
lower metal layers on release 1.2's spare cells: a control packet whose cap field is above 3,072 now
sets the cap to 3,072 and its active code takes effect, where release 1.2 dropped it whole, active
code and all, with nothing on the result stream to show it. A cap field of all ones is how a driver
asks for the largest cap. A cap of 0 still changes nothing, and every other incorrect configuration
packet keeps its outcome (interface specification, Configuration packets).

What changed and why:

* Function: the parser's change, the model's and five new bench cases were patches in eco/, which make
  applied to a copy, since the RTL, model and bench of release 1.2 were frozen. The cases of caps 3,073
  and 4,095 fail on release 1.2's RTL and pass on the patched copy, and the other three pass on both.
* Layout: 13 spares of five groups at the configuration (an inverter, a BUFx4f, ten NOR2 and a tie
  cell) carry the change, found and mapped by query on the routed base. Only 43 nets changed, routed
  on M2 to M4 with every other wire held. No cell was added, removed, resized or moved.
* Masks: V1, M2, V2, M3, V3 and M4 of the top are new. The base layers, M1, and V4 to M9 are
  release 1.2's, and the tile is unchanged, its GDS byte for byte.
* The hand-off package's ``orbg_top`` folder and model come from the patched layout and the patched
  copy.

Figures at a glance
~~~~~~~~~~~~~~~~~~~

All figures are from run 011 (runs/011-release-1.2.1.rst) on the layouts of the release commit. The
tile's are release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``orbg_tile``
     - ``orbg_top``
   * - sign-off verdict
     - SIGNOFF PASS, ``--release``
     - SIGNOFF PASS, ``--release`` (``orbg_top_eco``), and in ``make signoff`` on a clean checkout
   * - frozen against release 1.2
     - GDS byte-identical
     - no cell added, removed, resized or moved; M5 to M9 and V4 to V9 unchanged; 43 nets rerouted
   * - setup slack, slow corner
     - +37.0 ps
     - +28.2 ps (flat +27.8 ps, the change's own path)
   * - hold slack, fast corner
     - +11.7 ps
     - +17.2 ps (flat +11.7 ps)
   * - changed paths, slow setup and fast hold
     -
     - +17.8 ps and +51.0 ps (flow's extraction), largest slew 240 ps
   * - register-file read and early stop, flat, slow
     -
     - +36.6 ps and +132.6 ps
   * - static IR drop at sign-off
     - 0.23%
     - 1.74%
   * - spares used
     -
     - 13 of 1,008
   * - power, workload at the typical corner
     - 1.30 mW
     - 72.3 mW with the tiles and SRAMs

Known limits
~~~~~~~~~~~~

* Those of release 1.2.
* The change takes the top's slow setup slack from +40.5 ps to +17.8 ps in the flow, on the change's
  own path through the limit test and the spare buffer, against a repair margin of 40 ps that the
  metal-only change cannot apply.
* The released netlist keeps the gates that the change cut off (their outputs open), as a metal-only
  change must.

Rebuilding
~~~~~~~~~~

``make`` at commit 1e1b607 rebuilds the release from its own files and reproduces its GDS: the tile
``5d8ee004...``, release 1.2's base top ``e2a8b29b...`` and the patched top ``cd853657...``. Its
sign-off record stands as run in run 011. A sign-off run at that commit beside a later lock fails the
lock check, because the locked testbench has since moved on: from release 1.3 the change is in the
RTL, the model, the vectors and the bench themselves, so the patches in eco/ and the configuration
``orbg_top_eco`` have left the build.

Release 1.2
-----------

Release 1.2 is commit 2cd317f. It delivers the same ``orbg_top`` as release 1.1, from the same RTL and
testbench, with spare cells in the base layers of both levels, so that a later change of function can
be made in the lower metal layers alone. Both levels give SIGNOFF PASS in ``--release`` runs on the
layouts of this commit (run 010). The SHA-256 of the GDS is ``5d8ee004...`` for the tile and
``e2a8b29b...`` for the top, in full in eco/base.sha256 at commit 1e1b607, against which make checked
the rebuilt base of release 1.2.1.

What changed and why:

* Spare cells: 72 groups of 14 cells over the top's spine (a grid that leaves every cell within
  24.1 um of a group, and more groups at the control modules) and 12 in each tile, about 1% of each
  level's cell area. Their inputs are tied, their outputs open, and they are locked. The final stage
  checks that every spare is still there with its cell, place and tied pins, and writes the list that
  an ECO reads, which the hand-off package carries as ``<level>_spares.csv``.
* The cap change of release 1.2.1 was mapped onto these spares as a trial before release. It needed
  four spare groups at the configuration instead of two, and a buffered select, to reach +32.6 ps of
  setup with a largest slew of 199 ps.
* The SRAM clock pins are aimed at the registers' mean arrival at the pin itself, over the nets of the
  local tree and ten buffer cells. They come -5.3 to +7.3 ps from the mean, where release 1.1's aim by
  net alone gave 14 to 20 ps late on the new placement.
* The ECO stage decides on setup repair from the slack after its own design repair.
* The drop split simulates each level's workload itself and refuses an activity of another layout, so
  the release needs no manual step between the record and the release runs.

Figures at a glance
~~~~~~~~~~~~~~~~~~~

All figures are from run 010 (runs/010-release-1.2.rst) on the layouts of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``orbg_tile``
     - ``orbg_top``
   * - sign-off verdict, ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, slow corner
     - +37.0 ps
     - +53.1 ps (flat +36.6 ps, inside a tile)
   * - hold slack, fast corner
     - +11.7 ps
     - +17.2 ps (flat +11.7 ps)
   * - register-file read and early stop, flat, slow
     -
     - +36.6 ps and +132.6 ps
   * - static IR drop at sign-off
     - 0.23%
     - 1.74%
   * - clock insertion delay, slow (``core_clk``)
     - 137.0 ps
     - 350.0 ps, skew 26.6 ps
   * - spare cells
     - 168 in 12 groups
     - 1,008 in 72 groups
   * - placed cells
     - 10,690
     - 67,776 (238,816 with the tiles)
   * - power, workload at the typical corner
     - 1.30 mW
     - 72.3 mW with the tiles and SRAMs

Known limits
~~~~~~~~~~~~

* Those of release 1.1 below, except the stale activity of the drop split.
* The spare flip-flops are not scanned, so a patch that uses one adds a register that scan does not
  test.

Release 1.1
-----------

Release 1.1 is commit cf2e3f8. It delivers the same ``orbg_top`` as release 1.0, from the same RTL
and testbench, with a new clock distribution at the top, a faster clock tree in the tile and a
post-route ECO stage in the flow. ``make signoff`` on a clean checkout of this commit rebuilt both
levels to byte-identical GDS and ended with exit 0 in 93.2 minutes, with SIGNOFF PASS at both levels
and every recorded figure equal (run 009). Both levels give SIGNOFF PASS in ``--release`` runs, the top's
on its second run, after the first failed its faults check on a stale copy of the workload activity.

What changed and why:

* ``core_clk`` at the top runs from the port on two trunk buffers and a three-level H-tree of sixteen
  SLVT buffers, on M6 and M7 with double spacing, to one tap for each tile column. The tree builder
  builds only the local tree below each tap, with the column's tile clock pins among its sinks, and
  copies clock gates whose registers lie apart. In release 1.0 the tree was the tree builder's own,
  with every register behind one chain to the die centre, and its latest registers were 400.1 ps
  from the port, over the specification's 400 ps. The largest insertion delay is now 348.2 ps, and a
  second placement of the top gives a figure within 5.4 ps of it.
* The tile's tree uses SLVT buffers and clusters of up to 40 registers over 40 um, which takes its
  insertion delay from 175.8 to 139.8 ps and leaves one level fewer below each clock gate.
* The SRAM clock pins are aimed at the mean arrival of the top's flip-flops, and come 3 to 9 ps before
  it, where release 1.0 clocked them 39 to 45 ps after it with no stated aim.
* The flow repairs setup and hold on the routed, extracted layout in an ECO stage between detailed
  routing and the final stage, and routes again only the nets that it touched. The top keeps a hold
  margin of 14 ps and a setup margin of 40 ps. Its fast-corner hold at sign-off is +14.6 ps, where
  release 1.0 had +3.7 ps.
* The proof of the routed top's netlist pairs each copy of a clock gate with its gate.

Figures at a glance
-------------------

All figures are from run 009 (runs/009-release-1.1.rst) on the layouts of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``orbg_tile``
     - ``orbg_top``
   * - sign-off verdict, ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, slow corner
     - +39.6 ps
     - +66.1 ps (flat +39.7 ps, inside a tile)
   * - hold slack, fast corner
     - +13.0 ps
     - +14.6 ps (flat +13.0 ps)
   * - register-file read and early stop, flat, slow
     -
     - +39.7 ps and +100.1 ps
   * - static IR drop at sign-off
     - 0.22%
     - 1.73%
   * - clock insertion delay, slow (``core_clk``)
     - 139.8 ps
     - 348.2 ps, skew 26.8 ps
   * - placed cells
     - 10,637
     - 65,478 (235,670 with the tiles)
   * - die area
     - 3,288.78 um2
     - 125,344 um2
   * - power, workload at the typical corner
     - 1.31 mW
     - 71.6 mW with the tiles and SRAMs
   * - throughput
     -
     - one codeword every 48 core cycles

Known limits
------------

* The SRAM has a typical-corner view and no layout. Paths that touch it, and the top's power and
  drop, are estimates, and its cells are empty in the top's GDS.
* One of the top's 20 control mutants survives (a spine slot's reset synchronizer stuck released),
  because no input can make it visible.
* One codeword every 48 core cycles holds from 14 tiles up. This release has 16.
* The timing views cover the functional mode only, and the constraints have no capture mode.
* No SoC floorplan was built, so the keep-out and the placement of two instances are rules that
  no check has run on.
* The H-tree needs a power of two of tile columns, which ``TILES`` of 16 gives. Another count stops
  the clock tree step with a message.

Release 1.0
-----------

Release 1.0 is commit 196c00c. It delivers ``orbg_top``, the ORBGRAND decoder block with sixteen
hardened ``orbg_tile`` instances and four ``fakeram7_128x64`` SRAMs, at 1,474.56 MHz on ``core_clk``
and 491.52 MHz on ``fabric_clk``, in the functional and scan-shift modes.

Both levels give SIGNOFF PASS in ``--release`` runs on the layouts of this commit (run 007), and
``make signoff`` on a clean checkout of it rebuilt both levels to byte-identical GDS and the same
figures in 78.5 minutes (run 008). ``make signoff`` ends with one failure, the clock report's
insertion delay given under Known limits.

``make handoff`` builds the package that chip integration takes, from the layouts of this commit.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Folder
     - Contents
   * - ``orbg_tile/``, ``orbg_top/``
     - routed database and DEF, GDS, abstract LEF, Liberty at the slow, typical and fast corners,
       netlist, SPEF at the slow and fast corners, the SDC of each mode, the pin table (and at the
       top the bump table), the lines of the package's own checks, and a manifest
   * - ``model/``
     - the reference model, the command that runs it on a case file and what it prints
   * - ``signoff/``
     - each level's sign-off report and verdict line from the release runs

The integration notes (doc/integration.rst) say how the package is used.

Figures at a glance
-------------------

All figures are from run 007 (runs/007-closure.rst) on the layouts of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``orbg_tile``
     - ``orbg_top``
   * - sign-off verdict, ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, slow corner
     - +39.5 ps
     - +33.9 ps (flat +33.9 ps)
   * - hold slack, fast corner
     - +12.6 ps
     - +3.7 ps (flat +3.6 ps)
   * - register-file read and early stop, flat, slow
     -
     - +39.6 ps and +86.2 ps
   * - static IR drop at sign-off
     - 0.27%
     - 1.72%
   * - clock insertion delay, slow (``core_clk``)
     - 175.8 ps
     - 400.1 ps, over the specification's 400 ps
   * - placed cells
     - 11,026
     - 63,818 (240,234 with the tiles)
   * - die area
     - 3,288.78 um2
     - 125,344 um2
   * - power, workload at the typical corner
     - 1.52 mW
     - 73.4 mW with the tiles and SRAMs
   * - throughput
     -
     - one codeword every 48 core cycles

Known limits
------------

* The project's clock report finds ``core_clk``'s latest flip-flops 400.1 ps after the pin at the
  slow corner, 0.1 ps over the specification's 400 ps, so ``make signoff`` ends with that failure.
  The item stands in signoff/pending.
* The SRAM has a typical-corner view and no layout. Paths that touch it, and the top's power and
  drop, are estimates, and its cells are empty in the top's GDS.
* One of the top's 20 control mutants survives (a spine slot's reset synchronizer stuck released),
  because no input can make it visible.
* One codeword every 48 core cycles holds from 14 tiles up. This release has 16.
* The timing views cover the functional mode only, and the constraints have no capture mode.
* No SoC floorplan was built, so the keep-out and the placement of two instances are rules that
  no check has run on.
