Integration notes
=================

The SoC carries two instances of ``orbg_top``, one for each carrier. Each is a
hard macro with its signals on M2 to M7 and its power mesh on M8 and M9. The
ingress stream enters on the west edge and the result stream leaves on the
east edge. Ports, packet formats and the outcome of every reset and collision
are in the interface specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 1,474.56 MHz
     - twelve times the 122.88 MHz sample rate
   * - ``fabric_clk``
     - 491.52 MHz
     - the clock of both stream partners

The block treats the two clocks as asynchronous and needs no phase relation
between them, although both are multiples of the sample rate. The insertion
delay from each clock pin to the registers, measured on the layout of run 006
with the tiles' registers included, is given below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Clock
     - Slow corner (ps)
     - Fast corner (ps)
   * - ``core_clk``
     - 344.6 to 388.3
     - 222.1 to 262.5
   * - ``fabric_clk``
     - 222.9 to 231.3
     - 149.4 to 160.9

Both clocks must run while either reset is asserted. In scan shift both are
driven at 100 MHz or slower.

Resets
------

``fabric_rst_n`` is the ARESETn of both streams and must be shared with the
stream partners, so that a packet boundary is the same on both sides after it.
``core_rst_n`` may come from any source in the SoC. Both are active low and may
be asserted asynchronously and released in either order. Each must be asserted
for at least 8,136 ps (four fabric periods) with both clocks running.
``s_axis_tready`` stays low until both have been released and seen in the
fabric domain. ``test_mode`` holds both internal resets inactive, so it must be
0 in functional operation.

A core reset alone loses the codewords in flight and returns the configuration
to its reset values, so the SoC must send every code and the control packet
again after it. A result already presented on ``m_axis`` is still sent whole.
A fabric reset alone keeps the configuration that took effect before it, but
a configuration packet still queued behind codewords is lost. The SoC must
send again every configuration packet for which it has not received the result
of a later codeword. Results are matched to codewords by the codeword number in
beat 2.

Port timing
-----------

Both streams are timed against ``fabric_clk`` at the block's clock pin, with
900 ps of input delay and 900 ps of output delay, because the partitions that
drive and take them sit a partition away. Every stream input except
``m_axis_tready`` goes straight into a register. Every stream output comes
from a register, and ``s_axis_tready`` is also gated low by either reset. The
SoC must meet its 900 ps on its side of the boundary at the slow corner.

Power
-----

The block's M8 and M9 mesh is fed on M9 from an array of 12 columns by 5 rows
of bumps, with VDD and VSS alternating in a checkerboard, 30 bumps each. The
positions below hold at 16 tiles, for a die of 500.256 x 250.560 um, and are
measured from the die's lower left corner. Column k (0 to 11) is at
x = 5.76 + 43.2k um, two M9 strap pairs apart, and row r (0 to 4) at
y = 25 + 50r um. A bump is VDD where k + r is even and VSS where it is odd.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - y (um)
     - VDD at x (um)
     - VSS at x (um)
   * - 25, 125, 225
     - 5.76, 92.16, 178.56, 264.96, 351.36, 437.76
     - 48.96, 135.36, 221.76, 308.16, 394.56, 480.96
   * - 75, 175
     - 48.96, 135.36, 221.76, 308.16, 394.56, 480.96
     - 5.76, 92.16, 178.56, 264.96, 351.36, 437.76

Each bump is a 16 um pad centred on a pair of M9 straps, 1.6 um wide, with the
VSS strap 3.2 um west of the VDD strap and a pair every 7.2 um. The columns
move with the die width if ``TILES`` changes. The static IR drop inside the
block is at most 3% per rail from these bumps inward (1% in the tile and 2% at
the top).

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - both at their functional frequencies
   * - ``shift``
     - 1
     - 1
     - both at 100 MHz

Every flip-flop is on a chain except those of the reset synchronizers, which
``test_mode`` bypasses. Chains never mix clocks and hold at most 1,200
flip-flops. The block has ``TILES`` x 3 tile chains, 16 core chains and one
fabric chain, 65 in all at 16 tiles. Chain j of tile t is on scan port 3t + j,
the top's core chains follow, and the fabric chain is on the highest port,
timed on ``fabric_clk``. A tile holds 2,393 flip-flops, so a tile chain is
about 798 long. The lengths of the top chains follow from synthesis.
``scan_in`` is on the west edge and ``scan_out`` on the east edge.

The SoC must ignore ``scan_out`` in functional operation, because its paths
are timed over three cycles of their clock in ``func`` and in full only in
``shift``.

Placement
---------

Each instance is placed R0 or MX, so that its west edge faces the partition
that sends the codewords and its east edge faces the partition that takes the
results. Its pins are on M4 at the west and east die edges, spread over the
height of its spine. The outline is derived in the specification under
Floorplan, from the tile side and ``TILES``. No standard cell of the block lies
within 2.16 um of its edges, and the tiles stand 5.184 um from the west and east
edges and 5.4 um from the north and south edges. The
SoC routes no signal over the block on any layer, because M2 to M7 carry its
signals and M8 and M9 its mesh, and an instance placed MX has its bumps
mirrored with it.

Hand-off views
--------------

``make handoff`` collects the views of both levels from the routed layouts into
``build/handoff/orbg_tile`` and ``build/handoff/orbg_top``. Each folder holds
the files below, named after its level, and a ``MANIFEST`` with the SHA-256
hash of each. The top's views time each tile by the tile's Liberty view of
the same corner and each SRAM by the platform's Liberty, which has a typical
corner only. The views of both levels are needed, because the top's netlist,
GDS and parasitics hold the tiles as cells.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``<level>.gds``
     - the layout merged with the cells' GDS. The top's holds the tile
       layout, and its SRAM cells are empty, because the SRAM abstract has
       no layout.
   * - ``<level>.lef``
     - the abstract, with every signal pin where the layout has it, the
       supply pins and the used layers blocked over the whole die
   * - ``<level>_slow.lib``
     - the timing model at SS, 0.63 V, 100 C
   * - ``<level>_typical.lib``
     - the timing model at TT, 0.70 V, 25 C
   * - ``<level>_fast.lib``
     - the timing model at FF, 0.77 V, 0 C
   * - ``<level>.v``
     - the routed netlist
   * - ``<level>_slow.spef``, ``<level>_fast.spef``
     - the parasitics of the routed layout, with the via resistances
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the constraints of each mode, as plain commands

The timing models are written in functional mode, without the port drivers
and without the derates for on-chip variation, which the SoC applies. Every
clock-to-output arc includes the block's clock tree. The platform's
extraction rules describe one process corner, so the two SPEF files are the
same extraction and the corners differ only in the Liberty views.

The SDC of a mode is written by the timer from ``constraints/<level>.sdc``
read in that mode, so it needs no mode variable. The port budgets in it are
given against a register clock pin at the mean clock arrival of the routed
layout (``-reference_pin``), and the clocks are propagated.

Each view is checked as it is written:

* the written SDC of each mode gives the same worst setup and hold slack as
  the project's SDC, over all paths, from the inputs and to the outputs.
* every port is a pin of each timing model in the same direction. Every output
  has a clock-to-output arc, every clock a clock tree arc and every input,
  except one held constant in functional mode, a setup check.
* at the slow corner every output's clock-to-output is within 2% of the routed
  layout's, and it falls from slow to typical to fast.
* every signal pin of the abstract has the shape of the layout's pin, on M4
  at the top and M5 in the tile, on the edge that the floorplan gives it. The
  supply pins reach M9 at the top and M6 in the tile.

The supply pins of the top's abstract are its M9 straps, which the SoC
connects at the bumps.

The clock-to-output of the top's outputs, with a load of 10 fF, is given
below for the layout of run 006. The core chains' scan outputs have three core cycles in functional
mode.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Outputs
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - stream outputs and the fabric chain's ``scan_out``, on ``fabric_clk``
     - 507.2 to 782.5
     - 368.1 to 551.4
     - 291.6 to 423.4
   * - the core chains' ``scan_out``, on ``core_clk``
     - 531.5 to 1,802.7
     - 397.6 to 1,228.6
     - 324.1 to 911.8
