Integration notes
=================

The SoC carries two instances of ``orbg_top``, one for each carrier. Each is a
hard macro in ASAP7 with its signals on M2 to M7 and its power mesh on M8 and
M9, fed from bumps on M9. The ingress stream enters on the west edge and the
result stream leaves on the east edge. Ports, packet formats and the outcome
of every reset and collision are in the interface specification, and the
design itself in the specification.

Where the package holds a figure, these notes name the file instead of
repeating it.

Hand-off package
----------------

``make handoff`` writes the package into ``build/handoff``, one folder for each
level and two for the block. Every folder holds a ``MANIFEST`` with the SHA-256
hash of each of its files, and nothing in it is edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``orbg_top``
     - the views of the block
   * - ``orbg_tile``
     - the views of the tile, which the top's netlist, GDS and parasitics
       hold as a cell
   * - ``model``
     - the reference model, one case and ``RUN.txt``, which gives the command
       that runs the model on the case from this folder and what it prints
   * - ``signoff``
     - the sign-off record of each level: ``<level>_report.json`` and
       ``<level>_verdict.txt``, the last line of its last whole sign-off run

Each level's folder holds the files below, named after the level.

.. list-table::
   :header-rows: 1
   :widths: 26 16 12 46

   * - File
     - Corner
     - Mode
     - Contents
   * - ``<level>.odb``
     - all
     - all
     - the routed database, in the router's own format
   * - ``<level>.def``
     - all
     - all
     - the routed layout as DEF, written with the database, for every other
       tool
   * - ``<level>.gds``
     - all
     - all
     - the layout merged with the cells' GDS. The top's holds the tile's
       layout, and its SRAM cells are empty, because the SRAM abstract has no
       layout.
   * - ``<level>.lef``
     - all
     - all
     - the abstract, with every signal pin where the layout has it, the supply
       pins, and M1 to M9 and the implant layers blocked over the whole die
   * - ``<level>_slow.lib``
     - SS, 0.63 V, 100 C
     - ``func``
     - the timing model for setup
   * - ``<level>_typical.lib``
     - TT, 0.70 V, 25 C
     - ``func``
     - the timing model at the nominal corner
   * - ``<level>_fast.lib``
     - FF, 0.77 V, 0 C
     - ``func``
     - the timing model for hold
   * - ``<level>.v``
     - all
     - all
     - the routed netlist
   * - ``<level>_slow.spef``, ``<level>_fast.spef``
     - slow, fast
     - all
     - the parasitics of the routed layout, with the via resistances
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - all
     - ``func``, ``shift``
     - the constraints of each mode, as plain commands
   * - ``<level>_pins.csv``
     - all
     - all
     - every signal pin with its direction, layer, edge and centre, read from
       the abstract
   * - ``orbg_top_bumps.csv``
     - all
     - all
     - every bump of the top with its net and position, for both orientations
   * - ``<level>_checks.txt``
     - slow, typical, fast
     - ``func``, ``shift``
     - the result lines of the checks that the views passed as they were
       written
   * - ``<level>_spares.csv``
     - all
     - all
     - every spare cell with its group, function, cell, location and tied pins

The SoC's timing must use ``orbg_top_slow.lib`` for setup and
``orbg_top_fast.lib`` for hold, in functional mode, and needs no tile view for
that, because the top's timing model holds the tiles. The top's models time
every SRAM by its typical view (see Known limits). The typical model serves power and
nominal timing. The timing models are written without the port drivers and
without the derates for on-chip variation, which the SoC applies. Every
clock-to-output arc includes the block's clock tree, and every clock pin has a
clock tree arc with the block's insertion delay, so that the SoC's tree can be
balanced against it.

The timing models cover functional mode only. Timing in ``shift``, and any
timing of the block flat, takes the netlists of both levels with the
parasitics of each copy of the tile and the SDC of the mode, as the project's
flat timing does. The platform's extraction rules describe one process corner,
so the two SPEF files of a level are the same extraction and the corners differ
only in the libraries.

The SDC of a mode is written by the timer from ``constraints/<level>.sdc`` read
in that mode, so it needs no mode variable. Its port budgets are given against
a register clock pin at the mean clock arrival of the routed layout
(``-reference_pin``), and the clocks are propagated.

Package checks
~~~~~~~~~~~~~~

Every view is checked as it is written, and the lines of these checks are kept
in ``<level>_checks.txt``:

* the written SDC of each mode gives the same worst setup and hold slack as
  the project's SDC, over all paths, from the inputs and to the outputs.
* every port is a pin of each timing model in the same direction. Every output
  has a clock-to-output arc, every clock a clock tree arc and every input,
  except one held constant in functional mode, a setup check.
* at the slow corner every output's clock-to-output is within 2% of the routed
  layout's, and it falls from slow to typical to fast.
* every signal pin of the abstract has the shape of the layout's pin, on M4 at
  the top and M5 in the tile, on the edge that the floorplan gives it. The
  supply pins reach M9 at the top and M6 in the tile.
* every bump point of the top's sign-off configuration lies on an M9 supply
  pin of its own net in the abstract, and on none of the other net.

``make handoff`` fails if a file of a folder is missing or empty, differs from
its hash, or is not listed in the ``MANIFEST``. ``make handoff-check`` runs the
same checks on a package without building it, and takes another location as
``HANDOFF_ROOT``.

Sign-off record
~~~~~~~~~~~~~~~

The record is taken from each level's last whole sign-off run, which
``make signoff`` runs and whose output it keeps in ``build/signoff/<level>.out``.
A record is packaged only if it belongs to the packaged layout and passed, so
``make handoff`` fails and leaves no ``signoff`` folder when any of these does
not hold:

* the report is of its level, its verdict is PASS, it left no check out, and
  every check passed or had nothing to judge.
* the last line of the run is the verdict line ``SIGNOFF PASS <level>: ...``,
  and its count of passed checks and its list of checks that did not apply
  are those of the report.
* every input that the report lists with its hash is unchanged. The level's
  GDS and DEF, and at the top the tile's GDS, abstract and timing models, are
  compared in the package. The synthesized netlist is compared in the build,
  and the RTL, constraints, design file and testbench in the checkout.

A layout or source that has changed since the last whole run therefore needs
a new ``make signoff`` before it can be handed off. Note that the GDS merge
writes its own time into the GDS, so a GDS merged again from the same DEF has a
new hash and no longer matches its record.

Reference model
~~~~~~~~~~~~~~~

``model/orbg_model.py`` is the bit-exact model of the block at its stream
ports, and needs only Python 3. ``model_case.py`` plays one case file from the
reset state, prints every result and, given the expected file too, compares
every result beat. ``RUN.txt`` gives the command and its output, and the rule
runs that command as written from the package folder. ``cases.rst`` gives the
file formats and the start state of every case in ``tests/cases``.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Value
   * - outline
     - 500.256 x 250.560 um, the ``SIZE`` of ``orbg_top.lef``, derived in the
       specification under Floorplan from the tile and ``TILES``
   * - signal pins
     - on M4 at the west and east edges, spread over the height of the
       spine. ``orbg_top_pins.csv`` lists each one, and ``orbg_top_checks.txt``
       gives the count on each edge.
   * - west edge
     - clocks, resets, ``scan_en``, ``test_mode``, the ingress stream with
       ``s_axis_tready``, and ``scan_in``
   * - east edge
     - the result stream with ``m_axis_tready``, and ``scan_out``
   * - signal routing inside
     - M2 to M7 in the spine, M7 only over the tiles
   * - supply pins
     - ``VDD`` and ``VSS``, the M9 straps of the mesh, 1.6 um wide at a pitch
       of 7.2 um for each net, with each ``VSS`` strap 3.2 um west of a
       ``VDD`` strap
   * - blocked
     - M1 to M9 and every implant layer over the whole die, except the pins

Power
-----

The block's M8 and M9 mesh is fed on M9 from 60 bumps, 30 for ``VDD`` and 30
for ``VSS``, in 12 columns by 5 rows with the nets alternating in a
checkerboard. The columns are 43.2 um apart, six strap pitches, and the rows
50 um apart. Bump k, r (column k from 0 at the west, row r from 0 at the
south) is ``VDD`` where k + r is even and lands on the ``VDD`` strap at
x = 7.36 + 43.2k um, and it is ``VSS`` where k + r is odd and lands on the
``VSS`` strap at x = 4.16 + 43.2k um, with y = 25 + 50r um. These are the
positions of the sign-off configuration (``signoff/orbg_top.toml``, under
``[power]``), which feeds each bump as four points 4 um apart on its strap.
``orbg_top_bumps.csv`` lists every bump from that configuration, after checking
each point against the abstract.

The static IR drop inside the block is at most 3% per rail from these bumps
inward, shared as 1% in the tile and 2% at the top, with every SRAM counted as
2 mW. The measured drop of each level is the figure ``ir_drop_pct`` of its
record. The drop holds only for these positions. The columns move with the die
width if ``TILES`` changes.

Placement in the SoC
--------------------

Each instance is placed R0 or MX, so that its west edge faces the partition
that sends the codewords and its east edge faces the partition that takes the
results. An MX instance has its bumps mirrored with it, at y' = H - y for a die
height H, which ``orbg_top_bumps.csv`` gives as ``y_um_mx``. The checkerboard
is the same in both orientations, because row r becomes row 4 - r.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Rule
     - Value
   * - keep-out for SoC cells
     - 2.16 um around the outline, the halo that the top keeps around its own
       macros. The block's own cells stand at least 2.16 um inside its edges,
       and its tiles 5.184 um from the west and east edges and 5.4 um from the
       north and south edges.
   * - routing over the block
     - none on any layer, because M2 to M7 carry its signals and M8 and M9 its
       mesh
   * - routing at the edges
     - the SoC reaches the pins on M4 from outside the west and east edges
   * - two instances
     - stacked north to south, where no pins are, at least two keep-outs
       (4.32 um) apart
   * - bumps
     - each instance has its own 60 bumps, at the positions that
       ``orbg_top_bumps.csv`` gives for its orientation. The two instances
       never share a bump, because the drop of each was signed off with every
       bump feeding that instance alone, and the straps stop 2.151 um inside
       the outline.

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
between them, although both are multiples of the sample rate. Both clocks
must run while either reset is asserted. Outside reset, either clock may be
stopped and restarted at its rated period: the top's unit smoke bench holds
``core_clk`` for 600 cycles during column writes and ``fabric_clk`` for 200
cycles inside a codeword packet with results pending, and every result comes
out as without the stops. In ``shift`` both are driven at 100 MHz or slower.

Both clock pins stand at the middle of the west edge, on the axis of the
spine (``orbg_top_pins.csv`` gives their positions). A pin there keeps its
place when the instance is mirrored top to bottom, so two instances stacked
R0 and MX have their clock pins at the same height in their outlines and at
the same distance from a vertical trunk of the SoC's tree that runs along
their west edges. Inside the block, ``core_clk`` runs on a trunk and H-tree of
sixteen buffers to one tap for each tile column, which the specification
describes under Clocking, and ``fabric_clk`` on a tree of the tree builder's
own.

The insertion delay from each clock pin to the flip-flops, measured flat with
the tiles' flip-flops included (``make clocks``), is given below. The budgets
count from the mean arrival at the top's own flip-flops, which the record
gives as ``clock_arrival_<clock>_func_<corner>_ns``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Clock
     - Slow corner (ps)
     - Fast corner (ps)
   * - ``core_clk``
     - 317.7 to 356.7
     - 222.0 to 249.8
   * - ``fabric_clk``
     - 228.0 to 239.8
     - 149.8 to 159.2

The clock tree arcs of ``orbg_top_slow.lib`` give the SoC's tree builder
349 to 373 ps for ``core_clk`` and 227 to 251 ps for ``fabric_clk`` as their
latest insertion, over the input slews of their tables (0 to 319 ps). The SRAM
clock pins are clocked from 7.2 ps before to 6.0 ps after the mean of the
top's flip-flops, over both corners (release 1.3.2, run 016).

Port budgets
~~~~~~~~~~~~

The budgets below are the external delays that the block was closed with. The
SoC must keep its side of each boundary within them at the slow corner. The
SDC drives every input from a ``BUFx2_ASAP7_75t_L`` and loads every output
with 10 fF, and the minimum external delay is 0 ps on every port.

.. list-table::
   :header-rows: 1
   :widths: 38 16 16 30

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``m_axis_tready``
     - ``fabric_clk``
     - 900 ps in
     - 3,000 ps in
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tlast``,
       ``m_axis_tvalid``
     - ``fabric_clk``
     - 900 ps out
     - 3,000 ps out
   * - ``scan_in``, ``scan_out`` of the tile and core chains
     - ``core_clk``
     - 100 ps, three cycles
     - 3,000 ps
   * - ``scan_in``, ``scan_out`` of the fabric chain (highest bit)
     - ``fabric_clk``
     - 100 ps, three cycles
     - 3,000 ps
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - 678 ps to the synchronizers and on to the second flop of the fabric
       domain's, 1,356 ps on through the clears of the core domain's
     - 678 ps to the synchronizers

The streams get 900 ps because the partitions that drive and take them sit a
partition away. Every stream input except ``m_axis_tready`` goes straight into
a register. Every stream output comes from a register, and ``s_axis_tready``
and ``m_axis_tvalid`` are also gated by the fabric domain's reset registers.
The SDC times the assertion of each reset on through the synchronizers'
clear-to-output arcs (``sta_preset_clear_arcs_enabled``, which STA otherwise
leaves at 0, set in the SDC and at the head of each written one), so that every
path from a reset port to a register has a bound: 678 ps to the second flop of
the fabric domain's synchronizers, and 1,356 ps through the core domain's,
where nothing depends on the edge at which an assertion arrives. The span of clock-to-output over the
outputs of each clock at every corner, with a load of 10 fF, is given in
``orbg_top_checks.txt``, and each output's in the timing models.

Resets
------

``fabric_rst_n`` is the ARESETn of both streams and must be shared with the
stream partners, so that a packet boundary is the same on both sides after it.
``core_rst_n`` may come from any source in the SoC.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Domain
     - Rule
   * - ``core_rst_n``
     - core
     - active low, asserted asynchronously, for at least 8,136 ps (four fabric
       periods) with both clocks running
   * - ``fabric_rst_n``
     - fabric
     - active low, asserted asynchronously, for at least 8,136 ps with both
       clocks running

Either reset takes effect in the fabric domain at the first rising edge of
``fabric_clk`` after it is asserted, or at the second when the assertion falls
less than 678 ps before the first, with edges as the fabric registers see them
after the clock tree. ``s_axis_tready`` comes from registers, so it can still
be high at that edge, and a beat taken there belongs to the packet that the
reset cuts.

The two resets may be released in either order. ``s_axis_tready`` stays low
until both have been released and seen in the fabric domain. It rises on the
third or fourth rising edge of ``fabric_clk`` after the later release when
that is of the fabric reset or when both are released at once, and within
five fabric cycles when it is of the core reset. ``test_mode`` holds both internal resets inactive, so it must be 0
in functional operation.

A core reset alone loses the codewords in flight and returns the
configuration to its reset values, so the SoC must send every code and the
control packet again after it. A result already presented on ``m_axis`` is
still sent whole. A fabric reset alone keeps the configuration that took effect
before it, but a configuration packet still queued behind codewords is lost.
The SoC must send again every configuration packet for which it has not
received the result of a later codeword. Results are matched to codewords by
the codeword number in beat 2.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - The SoC must
   * - ``func``
     - 0
     - 0
     - run both clocks at their functional frequencies and ignore
       ``scan_out``. ``scan_in`` may take any value.
   * - ``shift``
     - 1
     - 1
     - run both clocks at 100 MHz or slower, and hold ``scan_en`` and
       ``test_mode`` at 1 for the whole shift

After a shift, both resets must be asserted for their minimum length, with
both clocks at their functional periods, before functional operation.

Every flip-flop is on a chain except the reset synchronizers' flops with an
asynchronous clear (both flops of each core-domain synchronizer and the first
flop of the two fabric-domain ones), which ``test_mode`` bypasses. Chains never
mix clocks and hold at most 1,200 flip-flops. At 16 tiles the block has 65
chains on ``scan_in[64:0]`` and ``scan_out[64:0]``. ``scan_in`` is on the west
edge and ``scan_out`` on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 20 36 16 28

   * - Scan ports
     - Chains
     - Clock
     - Flip-flops
   * - 0 to 47
     - chain j of tile t on port 3t + j
     - ``core_clk``
     - 797 or 798
   * - 48 to 63
     - the top's core chains
     - ``core_clk``
     - 626 or 627
   * - 64
     - the top's fabric chain
     - ``fabric_clk``
     - 935

The chain lengths are those that the floorplan and scan check reports on the
placed design of each level, and the scan shift simulation moves a pattern
through every chain end to end.

The SoC must ignore ``scan_out`` in functional operation, because its paths
are timed over three cycles of their clock in ``func`` and in full only in
``shift``.

Critical paths
--------------

Two loops inside the block set its frequency. They are timed flat with every
tile's netlist and parasitics (``make flat``), and the worst slack of each is
given below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 10 10 10 10

   * - Path
     - From, to
     - Setup, slow (ps)
     - Setup, fast (ps)
     - Hold, slow (ps)
     - Hold, fast (ps)
   * - register-file read, one cycle
     - ``gen_tile[*].u_tile/low_select_q`` and ``high_select_q`` to
       ``gen_tile[*].u_tile/column_q``
     - +36.6
     - +337.8
     - +158.7
     - +66.9
   * - early stop, collector to generator
     - ``u_collector.hit_q`` to the generator (``gen_valid``, and ``gen_rank`` for hold)
     - +132.6
     - +365.5
     - +89.0
     - +34.3

Spare cells
-----------

Both levels hold spare cells in their base layers, for a change of function
that is made in the lower metal layers only. A group is one row of 14 cells:
two inverters, a BUFx2 and a BUFx4f, two NAND2 and two NOR2 at x1, an AOI22 and
an OAI22 (with an inverter they make the multiplexer that the library lacks),
an XOR2, a flip-flop without scan, and a TIEHI and a TIELO for the inputs. The
gates and the flip-flop are LVT. The top holds 72 groups over its spine, more of
them at the control logic, and each tile 12, about 1% of each level's
standard-cell area. Every spare is locked in place and its inputs are tied, so
it has no timing and draws only leakage. ``<level>_spares.csv`` lists them. The
spare flip-flops are outside the clock trees and the scan chains, and their
outputs are open. A metal-only change that uses spares is delivered as a new
release of the block, with new masks for the layers that it names.

Release 1.2.1 is such a change of release 1.2, at the top only. It uses 13
spares of five groups at the configuration, and its wiring differs from release
1.2 on M2, M3 and M4 and the vias V1, V2 and V3 alone, so those six masks are
new. The base layers, M1 and everything from V4 up to M9 are release 1.2's, and
every cell, pin and port is where it was. The tile is unchanged. Only the
``orbg_top`` folder of the package differs, with its views written from the
patched layout: the timing models change only inside the block, where the
configuration's cap register takes the change.

Known limits
------------

* The SRAM (``fakeram7_128x64``) has a typical-corner view only and no layout.
  Its instances are timed by that view at every corner, with a 10% derate
  against 5% for the rest, so every path that touches an SRAM is an estimate
  at the slow and fast corners, and so are the top's power and drop. The SRAM
  cells of the top's GDS are empty.
* One of the top's 20 control mutants survives, the reset synchronizer of
  spine slot 5 stuck released (``gen_slot[5].u_reset_sync.rst_n`` stuck at 1).
  It reaches no output, because the valid and hit bits that it clears are also
  cleared at their sources by synchronizers with the same inputs.
* One codeword every 48 core cycles holds from 14 tiles up. Built with fewer
  tiles, the block decodes correctly at a lower rate (56.5 cycles a codeword at
  6 tiles). This release has 16 tiles.
* The timing models cover functional mode only, and both SPEF files of a level
  are one extraction.
* The constraints have no capture mode. A capture cycle, with ``scan_en`` at 0
  and ``test_mode`` at 1, is timed by neither ``func`` nor ``shift``.
* The figures of these notes are those of run 010, the layouts of release
  1.2, which release 1.2.1 leaves as they are on every path that these notes
  name.
* The 2.16 um keep-out and the stacked placement of two instances are rules of
  the block. No SoC floorplan was built here, so no rule check has run on them.
