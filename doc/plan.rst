ORBGRAND decoder specification
==============================

The decoder corrects codewords of binary linear block codes with n up to 128
and n-k up to 16 by ordered-reliability guessing (ORBGRAND). It takes 128 soft
bits a codeword from a 64-bit AXI4-Stream, sorts the positions by reliability
and tests noise patterns in ascending logistic weight against the syndrome of
the hard decision, until one pattern satisfies every parity check or the query
cap is reached. The corrected word leaves on a second 64-bit AXI4-Stream with
the pattern count, an abandon flag, the code and a codeword number.

The block is built in ASAP7 as two levels. The test tile ``orbg_tile`` is
hardened once and placed ``TILES`` times. The top ``orbg_top`` holds the stream
interfaces, the control, four SRAMs and the tiles. Each tile tests one pattern a
cycle, so the pattern rate is ``TILES`` a core cycle. Ports, packet formats and
registers are specified in the interface specification. The SoC's view is in
the integration notes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Clock
     - Frequency
     - Period
     - Domain
   * - ``core_clk``
     - 1,474.56 MHz
     - 678 ps
     - decode pipeline, SRAMs, tiles
   * - ``fabric_clk``
     - 491.52 MHz
     - 2,034 ps
     - stream framing, both FIFO ends on the stream side

The core clock is twelve times the 122.88 MHz sample rate and the fabric clock
four times. The clocks are asynchronous, so every crossing goes through a
Gray-coded FIFO or a two-flop synchronizer. One fabric period spans three core
periods, and that ratio sets the ingress line rate of 48 core cycles a
codeword (16 beats).

There are two modes. In ``func`` both clocks run at the periods above with
``scan_en`` and ``test_mode`` at 0. In ``shift`` both clocks are timed at 10 ns
with ``scan_en`` and ``test_mode`` at 1. The SRAM has a typical view only, so
figures that rest on it are estimates, and its instances are timed with a 10%
derate against 5% for the rest of the design.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Level
     - Function
   * - ingress
     - top
     - packet framing on the fabric clock, 8-entry asynchronous FIFO into the
       core, packet parser, codeword number
   * - configuration
     - top
     - active code, query cap, n and written bit of each code, column writes
       into the SRAMs
   * - sorter
     - top
     - magnitude and hard decision, histogram, counting sort of eight
       positions a cycle, two LLR buffers, two rank tables
   * - context
     - top
     - four codeword contexts (number, code, n, cap, written bit, hard
       decisions, syndrome)
   * - column store
     - top
     - four SRAMs, load sequencer, code select, syndrome accumulator
   * - pattern generator
     - top
     - ``TILES`` patterns a cycle in query order, cap, halt on a hit
   * - hit collector
     - top
     - first hit in query order, pattern count, ranks of the hitting pattern
   * - egress
     - top
     - rank to position, flip of the hard decisions, result FIFO into the
       fabric domain, output register
   * - spine slot
     - top
     - one register stage of the load, pattern and hit buses for the two
       tiles of one column
   * - test tile
     - ``orbg_tile``
     - 128 x 16 register file, six read ports, XOR with the syndrome, zero
       detect, hit register

Pipeline and buffers
--------------------

A codeword passes five stages, and every stage works on one codeword at a time
in arrival order. Codeword sequence number s (counted in the core from the last
reset) uses context s mod 4, LLR buffer s mod 2 and rank table s mod 2.

#. Ingress and histogram. The parser takes a context and an LLR buffer at the
   first beat and waits while none is free. The sorter clamps each magnitude to
   0..31 (-32 reads as 31), takes the sign bit as the hard decision, writes the
   magnitudes into the LLR buffer and keeps, for each of the 32 magnitudes,
   the number of positions with a lower magnitude, eight positions a beat. Positions at or above the codeword's n get magnitude 31 and hard
   decision 0. The codeword is committed at a correct beat 15 and discarded
   otherwise.
#. Rank assignment. The count kept for a magnitude is the first rank of that
   magnitude. The positions are ranked eight a cycle in position order, each
   taking the count of its magnitude plus the positions of equal magnitude
   placed before it, so ties go to the lower position. The ranks are written
   into the rank table (rank to position, 128 x 7 bits) in 16 cycles. The stage
   waits for a free rank table.
#. Load. The load sequencer reads four positions a cycle from the rank table in
   rank order, one SRAM per position, selects the codeword's code field and
   drives the columns to every tile as one rank group. Groups are issued from 31
   down to 0. The syndrome accumulates the columns of positions whose hard
   decision is 1. The stage waits for rank assignment and for any column write
   in progress to finish.
#. Test. The generator issues one batch of ``TILES`` patterns a cycle with the
   codeword's syndrome. The hit collector takes the first hit in query order
   and halts the generator.
#. Egress. The egress reads the hitting pattern's positions from the rank
   table, one a cycle, flips those hard decisions and pushes the whole result
   into the result FIFO. It then frees the rank table and the context.

A buffer belongs to its codeword from the stage that takes it until the last
stage that reads it is done.

.. list-table::
   :header-rows: 1
   :widths: 18 8 37 37

   * - Buffer
     - Count
     - Taken
     - Freed
   * - context
     - 4
     - at the first beat, by the parser
     - when the result is pushed into the result FIFO
   * - LLR buffer
     - 2
     - at the first beat, by the parser
     - when rank assignment is done
   * - rank table
     - 2
     - at the start of rank assignment
     - when the result is pushed into the result FIFO

The rank table is held through the test because the egress needs it to turn
the hit's ranks into positions. Freeing it earlier lets a later codeword's
rank assignment overwrite it under a long decode or under egress back-pressure
(design review finding DR-3).

Query order
-----------

Ranks are numbered from 0, the least reliable position. A pattern is a set of
at most six distinct ranks. Its logistic weight W is the sum of rank + 1 over
the set and its Hamming weight w is its size. Query 1 is the empty pattern,
which tests the hard decision itself. After it, for W = 1, 2, 3 and so on, and
within each W for w = 1 to 6, every set with that W and w is taken in
lexicographic order of its increasing rank tuple. This is the order in which
the landslide procedure of the reference model enumerates the partitions of W
into w distinct parts. The sequence does not depend on the data.

.. list-table:: First queries, with the batch and lane at 12 tiles
   :header-rows: 1
   :widths: 12 28 10 10 20 20

   * - Query
     - Ranks
     - W
     - w
     - Batch
     - Lane
   * - 1
     - (empty)
     - 0
     - 0
     - 0
     - 0
   * - 2 to 4
     - (0), (1), (2)
     - 1 to 3
     - 1
     - 0
     - 1 to 3
   * - 5
     - (0, 1)
     - 3
     - 2
     - 0
     - 4
   * - 6, 7
     - (3), (0, 2)
     - 4
     - 1, 2
     - 0
     - 5, 6
   * - 8 to 10
     - (4), (0, 3), (1, 2)
     - 5
     - 1, 2, 2
     - 0
     - 7 to 9
   * - 11 to 14
     - (5), (0, 4), (1, 3), (0, 1, 2)
     - 6
     - 1, 2, 2, 3
     - 0, 0, 1, 1
     - 10, 11, 0, 1
   * - 15 to 19
     - (6), (0, 5), (1, 4), (2, 3), (0, 1, 3)
     - 7
     - 1, 2, 2, 2, 3
     - 1
     - 2 to 6

The pattern count of a hit is its query number. Batch b (from 0) holds queries
b * ``TILES`` + 1 to (b + 1) * ``TILES``, and query b * ``TILES`` + t + 1 goes
to lane t, which is tile t. A pattern whose largest rank is at or above the
codeword's n is issued with its lane disabled, so it cannot hit but keeps its
query number. Lanes past the cap are disabled in the last batch, and every
earlier batch is full. When several lanes hit, the first hit in query order is
the lowest lane of the earliest batch that hits. With no hit within the cap, the
abandon flag is set, the count equals the cap and the word is the hard
decision.

Within a cap of 3,072 the largest rank read is 32, and within 192 queries and
the six batches that can follow them it is 18. Rank 32 lies in rank group 8,
which is why the next codeword's load holds that group (see Schedule).

A run is a set of consecutive patterns that share all but their two largest
ranks, where the second largest rises by one and the largest falls by one from
each pattern to the next (queries 16 to 18 form one run). Patterns with w of 0
or 1 are runs of one. A run expands into lanes without stepping. The first 192
queries hold 79 runs and the first 3,072 hold 812. A batch of twelve spans at
most 11 runs and 3.9 on average. A batch of sixteen spans at most 14.

Pattern generator
-----------------

The generator has four parts. Together they issue one batch a cycle, with every
batch before the cap full.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Function
   * - run table
     - One frame for each of the first ceil(192 / ``TILES``) + 6 batches,
       built at elaboration from the query order. A frame holds the runs that
       start in its batch, each with its first lane, and the run that reaches
       lane 0 from the batch before.
   * - stepper
     - Walks the query order from the first run after the table and writes up
       to six runs a cycle into the run queue. It stops after the last weight
       that a cap of 3,072 reaches.
   * - run queue
     - 32 entries in eight banks, read as a window of ``SLOTS`` runs from the
       base of the next batch. It absorbs the bursts of runs that the stepper
       cannot supply in one cycle.
   * - expander
     - Gives each lane the last run that starts at or before it, or the run
       carried from the batch before, and adds the lane's offset to the run's
       two largest ranks. Its lane registers are the generator's output
       register. A lane is enabled when it lies within the cap and its largest
       rank is below n.

The generator takes the pattern of one rank at weight W as the first pattern
of the run of pairs of the same weight that follows it, so that its runs are
fewer than those of the definition above. Counted on the query order in this
form, the first 192 queries hold 64 runs and the first 3,072 hold 781.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ``TILES``
     - Table batches
     - Table runs
     - ``SLOTS``
     - Runs a batch after the table
   * - 12
     - 22
     - 87
     - 7
     - 3.0
   * - 16
     - 18
     - 92
     - 10
     - 4.0

``SLOTS`` is the largest number of runs that start in one batch up to the
largest cap, and the last column is the average number that start in a batch
after the table, which the stepper must supply. The generator sizing report in
runs/ models the queue in the run form defined above, which needs more runs.
With the stepper started 22 cycles before the first batch beyond the table,
a stepper that supplies a constant 5 or 6 runs a cycle starves no batch before
the cap at either tile count, with a queue of at least 17 entries at twelve
tiles and 22 at sixteen, and a peak occupancy of 31 or 32. A constant 4 runs a
cycle starves three batches at sixteen tiles. The stepper in the RTL writes up
to six runs a cycle into a queue of 32 entries, and the generator asserts in
simulation that every batch before the cap has all its runs. A single stepper started during the load cannot keep
the batches full, because the previous codeword's test can hold it until 26
cycles before the next test starts (design review finding DR-7). The table
removes the stepper from the first ceil(192 / ``TILES``) + 6 batches, and the
stepper fills the queue while they are issued.

The collector does not keep the ranks of the batches in flight. On a hit it
asks the generator to replay the hitting batch with every lane disabled, and
takes the ranks of the hitting lane from the output register. A batch of the
run table is reloaded at once, and the ranks reach the collector three cycles
after the halt. A later batch is reached by running again from batch 0, one
batch a cycle, with the stepper restarted, so a long decode pays for its replay
in cycles.

Schedule
--------

Cycles are counted at the sources of the two tile buses, the load sequencer's
output register and the generator's output register. Each bus has exactly one
spine register, so a relation between the sources holds unchanged at the tile
pins. By the tile timing in the interface specification, a load at the pins in
cycle t is seen by every pattern at the pins from cycle t+1 on and by none up
to cycle t. The group 8 of the next codeword may therefore share its cycle with
the last pattern that reads the old group 8, and never come earlier.

The table below follows codeword s at twelve tiles through a decode that hits
in batch 16 (queries 181 to 192) under a cap above 192, which is the slowest
decode that stops within 192 patterns. Cycle 0 is the cycle in which group 31
of codeword s is in the load output register. Codewords arrive every 48 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Cycle
     - Load side
     - Test side
   * - -23
     - rank assignment of s starts
     -
   * - -6
     - rank assignment of s done
     -
   * - -4
     - group 31 of s read from the SRAMs
     -
   * - 0 to 31
     - groups 31 to 0 of s in the output register
     - last batches of s-1
   * - 31
     - syndrome of s complete
     -
   * - 33
     -
     - test of s starts
   * - 35
     -
     - batch 1 of s in the output register
   * - 48
     - group 31 of s+1 in the output register
     - batch 14
   * - 50
     -
     - batch 16
   * - 56
     -
     - hit of batch 16 in the collector register, halt, batch 22 in the output
       register
   * - 57
     -
     - release raised, replay requested
   * - 58
     - group 8 of s+1 may be read from here on
     -
   * - 59
     -
     - batch 16 replayed, ranks of the hit captured
   * - 60
     -
     - result handed to the egress
   * - 61 to 66
     -
     - six positions read from the rank table of s
   * - 68
     -
     - result pushed into the result FIFO
   * - 69
     - rank table s mod 2 and context s mod 4 released
     -
   * - 71
     - group 8 of s+1 in the output register (read in cycle 67)
     -
   * - 73
     - latest start of rank assignment of s+2
     -
   * - 79
     - group 0 of s+1
     -
   * - 81
     -
     - test of s+1 starts

The latencies behind the table come from the RTL:

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Path
     - Cycles
     - Between cycles
   * - rank assignment, start to done
     - 17
     - -23 to -6
   * - rank done to group 31 read
     - 2
     - -6 to -4
   * - group read to load output register (load-path latency)
     - 4
     - -4 to 0
   * - group 0 in the output register to test start
     - 2
     - 31 to 33
   * - test start to first batch in the output register
     - 2
     - 33 to 35
   * - batch in the output register to halt in the collector
     - 6
     - 50 to 56
   * - halt to release seen by the load sequencer
     - 2
     - 56 to 58
   * - halt to result handed to the egress
     - 4
     - 56 to 60
   * - result handed over to rank table released
     - 9
     - 60 to 69

The gap G, the empty cycles in the generator's output register between group 0
of a load and the first batch, is therefore 3 (cycles 32 to 34). Let
B = ceil(192 / ``TILES``). A decode that hits in batch B puts its last batch in
the generator's output register in cycle 40 + B. Two loops then bound the
rate of one codeword every 48 cycles.

* Group-8 hold. Group 8 of codeword s+1 can be read from cycle 42 + B and
  reaches the output register four cycles later. It is due in cycle 71, so the
  hold costs nothing while 46 + B <= 71, that is B <= 25. In the terms of the
  plan, the 39 cycles between group 0 of one load (cycle 31) and group 8 of the
  next (cycle 71) hold the gap, B batches, the six batches after a hit and five
  cycles for the release and the load path, so G + B + 11 <= 39. The plan
  allowed two cycles there and stated G + B + 8 <= 39.
* Rank-table turn. The rank table of codeword s is released in cycle 53 + B,
  and rank assignment of codeword s+2 can start in the cycle after. It is due
  in cycle 73, so the turn costs nothing while 54 + B <= 73, that is B <= 19.
  Otherwise codewords s and s+2 are 77 + B cycles apart, and the rate is
  (77 + B) / 2 cycles a codeword.

.. list-table:: Slack of the two loops
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - ``TILES``
     - B
     - Group-8 hold
     - Rank-table turn
     - Cycles a codeword
   * - 8
     - 24
     - 1
     - -5
     - 50.5
   * - 10
     - 20
     - 5
     - -1
     - 48.5
   * - 12
     - 16
     - 9
     - 3
     - 48
   * - 14
     - 14
     - 11
     - 5
     - 48
   * - 16
     - 12
     - 13
     - 7
     - 48

The rank-table turn is the tighter loop, and it holds from 12 tiles up. A
decode that runs past 192 patterns holds group 8 of the next load and its rank
table for longer, and the stream slows for that codeword only. Groups 31 to 9
hold ranks 36 to 127, which no query under any cap reads, so the next load
writes them while the test runs. Group 8 holds ranks 32 to 35 and is the only
group held.

The other buffers have slack at this rate. An LLR buffer is released 65 cycles
after it is taken, well within the 96 cycles before codeword s+2 takes it, and
a context is released within 150 cycles against 192.

Early stop
----------

A hit stops the generator through seven registers. Cycle 0 is the cycle in
which a batch is in the generator's output register.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - Register
     - Level
   * - 0
     - generator output
     - top, centre of the spine
   * - 1
     - spine pattern register
     - top, spine slot
   * - 2
     - tile pattern register
     - tile
   * - 3
     - tile read data register
     - tile
   * - 4
     - tile hit register
     - tile
   * - 5
     - spine return register
     - top, spine slot
   * - 6
     - hit collector register
     - top, centre of the spine

The collector register's output stops the load of the generator's output
register in cycle 6, so in cycle 7 that register holds no batch, and at most six
batches follow a hitting batch. A spine register may be dropped only for every
tile at once and never added, so that every lane keeps the same hit latency
(design review finding DR-1).

Configuration
-------------

The configuration packet format and its rules are in the interface
specification. The four SRAMs always hold the same data. A column write of one
code is a read-modify-write of its 16-bit field, issued to all four SRAMs at
one address, and it takes four core cycles: the read, two cycles for the data
to return and be merged, and the write. Once the read is issued the write
always follows, and a fabric reset stops a code packet only between two
read-modify-writes. A core reset can stop one between its read and its write,
which writes nothing. The column writes of a packet wait until every earlier
codeword has finished its load, because the SRAMs are single-port and those
codewords must see the old columns. The load in turn waits while a column write
is in progress. The parser holds every header while column writes are in
progress, so packets and codewords take effect in arrival order.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer (``orbg_reset_sync``) in its own domain. Every
other flip-flop is reset synchronously from a synchronized reset. Each reset
also reaches the other domain through a second synchronizer, whose asynchronous
clear is the raw foreign reset and whose data input is the foreign domain's
synchronized reset. That copy is asserted at once and released only after the
foreign domain has released, so the two resets can be released in either order.
``test_mode`` holds every internal reset inactive.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Internal reset
     - Domain
     - Clears
   * - core reset
     - core
     - configuration registers and written bits, the column-write engine
   * - pipeline reset (core reset or fabric reset copy)
     - core
     - parser, sorter, column store load, generator, collector, egress core
       side, spine slots, tiles, core ends of both FIFOs
   * - fabric reset
     - fabric
     - framer, codeword number, egress output register, fabric ends of both
       FIFOs
   * - core reset copy
     - fabric
     - fabric ends of both FIFOs, and the framer drops the rest of a cut packet

The effect of each reset alone, as seen at the ports, is given in the interface
specification. ``s_axis_tready`` is low while either domain is in reset as seen
in the fabric domain, and it falls as soon as the synchronizer is cleared.

Every reset must be asserted for at least (N + 2) periods of the slower clock,
where N = 2 is the synchronizer depth, with both clocks running. That is
4 x 2,034 ps = 8,136 ps for either reset. The bound comes from the core reset,
which must clear the fabric ends of both FIFOs before the core ends start to
sample them again.

* The fabric side takes the core reset at its first edge after the assertion,
  or at its second when the first falls within the setup time of the path from
  the freshly cleared synchronizer. The fabric ends are clear within
  2 x 2,034 ps.
* The core's pointer synchronizers take their first sample at the (N + 1)-th
  core edge after the release, which can come N x 678 ps after it.
* The reset must therefore last at least 2 x 2,034 - 2 x 678 = 2,712 ps. A
  shorter one can leave a stale Gray pointer that the core reads as data.

The specified minimum covers this bound by more than two fabric periods. A
fabric reset alone needs less, because the core side clears within two core
edges and the fabric side releases last, but the same minimum applies to it.
The core pipeline is held in reset for at least two core edges after either
reset, and every spine slot and tile takes the pipeline reset directly, without
a pipeline register, so no further length is needed.

Sizing
------

``TILES`` is the sizing parameter, 12 planned and 6 to 16 accepted. It must be
even, because tile t sits in spine column t / 2 and each column holds two tiles.
The plan's sizing rule, G + ceil(192 / ``TILES``) + 8 <= 39, holds from 7 tiles
up with the gap of 3 cycles in the RTL. The two loops of the schedule are
tighter, and one codeword every 48 cycles holds from 12 tiles up. Below that
the rate falls as given in the Schedule table, while every result stays
correct.

``TILES`` is set from the first synthesis of both levels to bring the placed
total nearest 290,000 instances. The RTL default is 16 until then. The chosen
value and the cell counts behind it are not yet measured.

Floorplan
---------

Tile
~~~~

The tile is near-square and all its signal pins are on its south edge, which
faces the spine. Its width is derived from the synthesized cell area A, counted with
every flip-flop as its scan flip-flop, grown by 6% for the buffers that
placement adds, at 64% utilization, with a core margin of 1.08 um on each side:

   S = ceil((sqrt(1.06 x A / 0.64) + 2 x 1.08) / 2.16) x 2.16

The width is a multiple of 2.16 um, so that the tile lands on the top's rows,
sites and M5 tracks in either orientation, and the height is S rounded to whole
placement rows. Signals route on M1 to M6 and the
clock on M4 to M6. The 145 signal pins are on M5 tracks, spread at an even
pitch over the middle 80% of the south edge in this order: scan inputs, load
bus, reset, clock, scan enable, ``pt_valid``, then the enable bit and the seven
rank bits of each read port, the syndrome, ``hit`` and the scan outputs. The
pattern, load and hit registers sit along the south edge, and the register file
fills the rest of the tile with its read multiplexers between the entries. The
side follows from the first synthesis and is not yet measured.

Top
~~~

The top holds two rows of ``TILES`` / 2 tiles around a central spine. Tile 2c
is placed R0 in the north row and tile 2c+1 MX below it in the south row, so
both pin edges face the spine, and column c shares spine slot c. The width
follows from the tile side S, channels of 4.32 um between tile columns and die
margins of 5.184 um at the west and east edges. The height follows from an
aspect ratio of 2:1, rounded up to the 0.54 um row pair, with margins of 5.4 um
at the north and south edges. Both margins are the nearest grid multiples to
5 um.

   W = 2 x 5.184 + (``TILES`` / 2) x S + (``TILES`` / 2 - 1) x 4.32

   H = ceil(W / 2 / 0.54) x 0.54

The spine is H - 2 x 5.4 - 2 x S high. Placement rows exist only in the spine,
2.16 um clear of the tile rows and of the die edge, so that no cell, tap or
endcap lands in a channel. The spine holds the units in data-flow order from west to east:
ingress and configuration, then the sorter and the context, then the four SRAMs
with the load sequencer, the generator and the hit collector at the centre,
then the egress. Each spine slot lies below the pin edges of its tile column.

The SRAMs (16.72 x 21.6 um, pins on one short edge) stand in two stacked pairs
at the centre of the spine, 10.8 um apart vertically, on either side of a
30.24 um gap that holds the load sequencer. The west pair is placed MY and the
east pair R0, so that the pins of all four face the gap. Each macro has a
2.16 um halo.

Top signals use M2 to M7 in the spine and only M7 over the tiles. The clock
uses M4 to M7. The stream, clock, reset and test inputs, with ``s_axis_tready``
and the scan inputs, are on M4 on the west edge, and the result stream and the
scan outputs on the east edge, each spread over the height of the spine.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 20 36

   * - Layer
     - Level
     - Width
     - Pitch
     - Use
   * - M1, M2
     - both
     - 0.018 um
     - 0.54 um
     - rails on every row pair
   * - M5
     - both
     - 0.12 um
     - 5.4 um
     - straps, and the SRAMs' M4 supply pins
   * - M6
     - both
     - 0.288 um
     - 5.4 um
     - straps, the tile's supply pins
   * - M7
     - top
     - 0.544 um
     - 10.8 um
     - straps over the spine and the tiles, onto the tiles' M6 pins
   * - M8, M9
     - top
     - 1.6 um
     - 21.6 um
     - mesh over the whole die, fed on M9 at the bumps

The top's M9 mesh is fed at the bump positions given in the integration notes.
Because the drops of the two levels add, the static IR-drop limit of 3% per
rail is shared as 1% inside the tile and 2% at the top. Each SRAM counts as
2 mW.

Clocking
--------

``core_clk`` and ``fabric_clk`` enter on the west edge. ``core_clk`` runs along
the spine to every unit, spine slot and tile clock pin.
``fabric_clk`` reaches both ends of the spine, the framer and the ingress FIFO
at the west and the egress output register at the east. Every clock gate is an
integrated clock-gating cell behind the ``orbg_clock_gate`` wrapper, with its
test enable driven by ``scan_en``. Inside the tile one clock gate for each
group of four entries drives the register file, and the load, pattern, read
data and hit registers take the ungated clock.

Every crossing between the clocks goes through a two-flop synchronizer. The
paths into a synchronizer's first flop and the reads of a FIFO entry in the
other domain are bounded by one core period, and hold is not checked on them,
because an entry is read only after its write pointer has passed the
synchronizer.

Tile port budgets
-----------------

The tile's port budgets follow from the spine timing. A spine slot register
drives the tile pins and the tile's hit register drives the spine return
register, all on ``core_clk`` at 678 ps less 20 ps of setup uncertainty, and
every budget counts from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Tile pins
     - Outside, max
     - Inside
     - Outside, min
     - Inside use
   * - ``pt_*``, ``core_rst_n``
     - 250 ps
     - 408 ps
     - 25 ps
     - 224 ps
   * - ``ld_*``
     - 400 ps
     - 258 ps
     - 25 ps
     - about 60 ps
   * - ``hit``
     - 450 ps
     - 208 ps
     - 0 ps
     - 120 ps
   * - ``scan_in``, ``scan_out`` in ``func``
     - 250 ps in, 450 ps out
     - 408 ps, 208 ps
     - 25 ps, 0 ps
     -
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 3,400 ps
     -
     - 25 ps, 0 ps
     -

A slot register has a clock-to-output time of about 77 ps at the slow corner,
and the slot sits under the middle of its tile column, so the farthest pattern
pin is reached about 212 ps after the clock. The 408 ps left inside the tile
cover the input buffer, the rank predecode and the setup of the pattern
register. The load bus is registered once for both tiles of a column and
crosses the spine to reach them, which takes about 346 ps, so the load pins get
400 ps, and the tile needs only its input buffer and the load register behind
them. The hit output leaves the tile within 208 ps of the clock, which leaves
the top 330 ps for the wire to the spine return register and its setup. The
minimum input delay of 25 ps lies below the fastest clock-to-output time of a
slot register. In ``shift`` the scan ports take the top's shift budget of
3,000 ps plus 400 ps for the wire across the top. The inside use and the
spine figures come from the first tile placement and a trial placement of the
top, and are estimates until the top is placed with its real units.

Scan
----

Every flip-flop except those of the reset synchronizers is a scan flip-flop.
Chains never mix clocks and hold at most 1,200 flip-flops. A tile holds 2,393
flip-flops in three chains (``TILE_CHAINS``), which are brought straight to top
ports, chain j of tile t on scan port 3t + j. The top adds 16 core chains and
one fabric chain, stitched by location after placement, with the fabric chain on
the highest scan port. A synchronizer's first stage is stitched right before
its second stage, so that no chain ends on one.
