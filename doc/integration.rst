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
between them, although both are multiples of the sample rate. Both must run
while either reset is asserted. In scan shift both are driven at 100 MHz or
slower.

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
