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
     - ``TILES`` patterns a cycle from a constant table of the query order,
       cap, halt on a hit, replay of the hitting batch
   * - hit collector
     - top
     - first hit in query order, pattern count, ranks of the hitting pattern
       from the replayed batch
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

.. list-table:: First queries, with the batch and lane at 16 tiles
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
     - 0
     - 10 to 13
   * - 15 to 19
     - (6), (0, 5), (1, 4), (2, 3), (0, 1, 3)
     - 7
     - 1, 2, 2, 2, 3
     - 0, 0, 1, 1, 1
     - 14, 15, 0, 1, 2

The pattern count of a hit is its query number. Batch b (from 0) holds queries
b * ``TILES`` + 1 to (b + 1) * ``TILES``, and query b * ``TILES`` + t + 1 goes
to lane t, which is tile t. A pattern whose largest rank is at or above the
codeword's n is issued with its lane disabled, so it cannot hit but keeps its
query number. Lanes past the cap are disabled in the last batch, and every
earlier batch is full. When several lanes hit, the first hit in query order is
the lowest lane of the earliest batch that hits. With no hit within the cap, the
abandon flag is set, the count equals the cap and the word is the hard
decision.

Within a cap of 3,072 the largest rank read is 32. Within 192 queries it is
16, and with the six batches that can follow them it is 18 at 12 or 16 tiles.
Rank 32 lies in rank group 8, which is why the next codeword's load holds that
group (see Schedule).

Pattern generator
-----------------

The query order does not depend on the data, so the generator holds all of it
as a constant table. The package ``orbg_gen_sequence_pkg`` enumerates the order
at elaboration up to the largest cap of 3,072 queries, plus the ``TILES`` - 1
queries that the last batch can reach beyond it. An entry holds the six ranks,
the enable bits of the six read ports and the largest rank. ``orbg_gen_table``
turns every bit of a lane's entries into a column over the batch numbers, so
synthesis builds each output bit of each lane as a small function of the 9-bit
batch number. Lane t of batch b reads entry b x ``TILES`` + t, and the table
has ceil(3,072 / ``TILES``) rows (192 at 16 tiles). Ranks stay below 64, so the
generator drives the top bit of each 7-bit rank field (``pt_rank`` bit 7j+6)
to 0.

``orbg_generator`` contains a batch counter, the table and the generator's
output register. The counter addresses the table and the table drives the
output register directly, so the whole path from the counter to the output is
one register stage. A lane is enabled when its query lies within the cap and
its largest rank is below the codeword's n. To keep that comparison off the
table path, the largest ranks come from a second look-up, addressed by a
counter that runs one batch ahead, and are registered beside the batch
counter. Every batch up to the cap is one row of the table, so it is full by
construction. The cap can disable lanes only in the last batch, and any other
disabled lane has its largest rank at or above n.

.. list-table:: Generator timing, test start in cycle s
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Event
   * - s
     - ``test_start`` high, context, cap, n and syndrome taken
   * - s + 1
     - ``gen_busy`` high, ``gen_release`` low (code written)
   * - s + 2 + b
     - batch b in the output register
   * - last batch
     - ``gen_release`` high from the cycle in which the output register holds
       the cap's last batch
   * - result taken
     - ``gen_busy`` low from the cycle after the collector's result is taken

``gen_release`` stays high until the next test start. A codeword whose code is
not written issues no batch, keeps ``gen_release`` high and gets its result
(abandon 1, count 0) from the collector two cycles after the start.

The reset leaves the generator idle with ``gen_release`` high and ``gen_busy``
low, so the first load after a reset never waits at group 8. While the
generator is idle, after a reset, a cap end, a replay or a code that is not
written, the look-ahead counter addresses batch 0. The largest ranks are
loaded from it in the start cycle, so they are those of batch 0 when the first
batch is issued, whatever the previous codeword's last batch was.

Hit and replay
~~~~~~~~~~~~~~

The collector registers the hits of every lane, aligned with a six-deep delay
line of batch numbers, and takes the lowest hitting lane of the first batch
that hits. It keeps no copy of the patterns in flight, because a six-deep copy
of every lane would cost about 4,000 flip-flops at 16 tiles (6 x 16 x 42 bits).
It asks the generator instead to rebuild the hitting batch from the table with
every lane disabled, which takes two cycles for any batch.

.. list-table:: Hit and replay, halt in cycle h
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Event
   * - h
     - hit in the collector's hit register, ``halt`` stops the output
       register, batch number and lowest lane registered
   * - h + 1
     - output register empty, ``gen_release`` high, ``replay_request`` with the
       batch number
   * - h + 2
     - batch counter holds the hitting batch
   * - h + 3
     - hitting batch back in the output register with every lane disabled
       (``replay_capture``), ranks of the hitting lane and the pattern count
       captured
   * - h + 4
     - result handed to the egress

The count (batch x ``TILES`` + lane + 1) is formed at the capture, from the
registered batch and lane, so that it stays off the path from the hit
register. In simulation the generator asserts that every batch up to the cap
leaves, one a cycle from batch 0, until the last batch or a halt, and that in
every batch before the last each lane is enabled exactly when its largest rank
is below n. The collector asserts that at most six batches follow the first
hitting batch.

The generator's unit testbench (``tests/unit/run_generator.sh``) runs the
generator with the collector at any tile count it is given and compares every
lane of every batch, the release, the count and the captured ranks with its
own enumeration of the query order. It covers caps from 1 to 3,072, code
lengths from 1 to 128, codes not written, back-pressure on the result, and
hits in the first and last lane of a batch and anywhere up to the cap. It
passes at every even count from 6 to 16 tiles.

Structure not kept
~~~~~~~~~~~~~~~~~~

The plan proposed a structure built on runs. A run is a set of consecutive
patterns that share all but their two largest ranks, where the second largest
rises by one and the largest falls by one from each pattern to the next
(queries 16 to 18 form one run), and patterns with w of 0 or 1 are runs of
one. The first 192 queries hold 79 runs and the first 3,072 hold 812. The plan
took the runs of the first ceil(192 / ``TILES``) + 6 batches from a constant
run table, later runs from a weight stepper and a prefix stepper through a run
queue that absorbed the bursts, and filled each batch from up to ``TILES``
runs in an expander.

That structure was built and matched the query order lane by lane at 8 to 16
tiles, but its loops did not fit the clock. Synthesis of the top with that
generator counted 46,162 cells and missed 678 ps by 786 ps. After placement
(run 002a) the paths of the stepper, the run queue and the expander failed by
up to 739.9 ps, 515.9 ps and 323.7 ps, over 1,123 endpoints. With the table in
their place the top counted 38,201 cells and placed with 25.4 ps of setup
slack and no failing endpoint (run 002e).

The table reads a whole batch in one cycle, so it needs no run queue, and the
number of runs in a batch no longer matters. The generator sizing report in
runs/ (``generator_sizing.txt``), written by the reference model, stays as the
record of the run structure that the plan sized. At 12 and 16 tiles it gives
the runs that each batch needs (at most 11 and 14), the stepper rates that
starve no batch before the cap and the smallest run queue for each (17 and 22
entries at 5 runs a cycle).

Schedule
--------

Cycles are counted at the sources of the two tile buses, the load sequencer's
output register and the generator's output register. Each bus has exactly one
spine register, so a relation between the sources holds unchanged at the tile
pins. By the tile timing in the interface specification, a load at the pins in
cycle t is seen by every pattern at the pins from cycle t+1 on and by none up
to cycle t. The group 8 of the next codeword may therefore share its cycle with
the last pattern that reads the old group 8, and never come earlier.

The table below follows codeword s at 16 tiles through a decode that hits in
batch 11 (queries 177 to 192) under a cap above 192, which is the slowest
decode that stops within 192 patterns. Cycle 0 is the cycle in which group 31
of codeword s is in the load output register. Codewords arrive every 48 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Cycle
     - Load side
     - Test side
   * - -74
     - first beat of s taken by the parser
     -
   * - -29
     - last beat of s taken by the parser
     -
   * - -25
     - rank assignment of s starts
     -
   * - -6
     - rank assignment of s done
     -
   * - -4
     - group 31 of s read from the rank table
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
     - batch 0 of s in the output register
   * - 46
     -
     - batch 11
   * - 48
     - group 31 of s+1 in the output register
     - batch 13
   * - 52
     -
     - hit of batch 11 in the collector register, halt, batch 17 in the output
       register
   * - 53
     -
     - release raised, replay requested
   * - 54
     - group 8 of s+1 may be read from here on
     -
   * - 55
     -
     - batch 11 replayed, ranks of the hit captured
   * - 56
     -
     - result handed to the egress
   * - 57 to 62
     -
     - six ranks looked up in the rank table of s
   * - 66
     -
     - result pushed into the result FIFO
   * - 67
     - rank table s mod 2 and context s mod 4 released
     -
   * - 68
     - rank assignment of s+2 may start from here on
     -
   * - 71
     - group 8 of s+1 in the output register (read in cycle 67), latest start
       of rank assignment of s+2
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
   * - last beat taken to rank assignment start
     - 4
     - -29 to -25
   * - rank assignment, start to done
     - 19
     - -25 to -6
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
     - 46 to 52
   * - halt to release
     - 1
     - 52 to 53
   * - release to group 8 in the load output register, at least
     - 5
     - 53 to 58
   * - halt to result handed to the egress
     - 4
     - 52 to 56
   * - result handed over to rank table released
     - 11
     - 56 to 67
   * - rank table released to the next rank assignment start
     - 1
     - 67 to 68

The gap G, the empty cycles in the generator's output register between group 0
of a load and the first batch, is therefore 3 (cycles 32 to 34). Let
B = ceil(192 / ``TILES``). A decode that hits in batch B - 1, the last batch
within 192 patterns, puts that batch in the generator's output register in
cycle 34 + B and halts in cycle 40 + B. Two loops then bound the rate of one
codeword every 48 cycles.

* Group-8 hold. The release is raised in cycle 41 + B, and group 8 of codeword
  s+1 can reach the load output register from cycle 46 + B. It is due in cycle
  71, so the hold costs nothing while 46 + B <= 71, that is B <= 25. In the
  terms of the plan, the 39 cycles between group 0 of one load (cycle 31) and
  group 8 of the next (cycle 71) hold the gap, B batches, the six batches after
  a hit, the release and four cycles of load path, so G + B + 11 <= 39. The
  plan allowed two cycles there and stated G + B + 8 <= 39.
* Rank-table turn. The rank table of codeword s is released in cycle 55 + B,
  and rank assignment of codeword s+2 can start in the cycle after. It is due
  in cycle 71, so the turn costs nothing while 56 + B <= 71, that is B <= 15.
  Otherwise the rank assignments of codewords s and s+2 start 81 + B cycles
  apart, and the rate is (81 + B) / 2 cycles a codeword.

.. list-table:: Slack of the two loops
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - ``TILES``
     - B
     - Group-8 hold
     - Rank-table turn
     - Cycles a codeword
   * - 6
     - 32
     - -7
     - -17
     - 56.5
   * - 8
     - 24
     - 1
     - -9
     - 52.5
   * - 10
     - 20
     - 5
     - -5
     - 50.5
   * - 12
     - 16
     - 9
     - -1
     - 48.5
   * - 14
     - 14
     - 11
     - 1
     - 48
   * - 16
     - 12
     - 13
     - 3
     - 48

The rank-table turn is the tighter loop, and it holds from 14 tiles up. At 12
tiles a stream of decodes that each stop in the last batch within 192 patterns
runs at 48.5 cycles a codeword. A decode that runs past 192 patterns holds
group 8 of the next load and its rank table for longer, and the stream slows
for that codeword only. Groups 31 to 9 hold ranks 36 to 127, which no query
under any cap reads, so the next load writes them while the test runs. Group 8
holds ranks 32 to 35 and is the only group held.

The other buffers have slack at this rate. An LLR buffer is released 69 cycles
after its codeword's first beat is taken, well within the 96 cycles before
codeword s+2 needs it, and a context is held for 129 + B cycles (141 at 16
tiles) against 192.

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
specification. A control packet whose cap field is above 3,072 sets the cap to
3,072 and takes effect as a correct one does, where releases up to 1.2 dropped
it whole. Release 1.2.1 makes that change in the top's lower metal layers on
the spare cells of release 1.2 (Spare cells), and its RTL is kept as a patch to
the parser, so the frozen RTL still builds the base. The four SRAMs always
hold the same data. A column write of one
code is a read-modify-write of its 16-bit field, issued to all four SRAMs at
one address, and it takes four core cycles: the read, two cycles for the data
to return and be merged, and the write. The column writes of a packet wait
until every earlier codeword has finished its load, because the SRAMs are
single-port and those codewords must see the old columns. The load in turn
waits while a column write is in progress. The parser holds every header while
column writes are in progress, so packets and codewords take effect in arrival
order, and it takes the next column beat of a packet in the cycle of the last
write of the one before, so a column beat takes 16 core cycles.

The written bit of a code is cleared when the first column beat of its packet
reaches the configuration, and set when the last read-modify-write of a
correct packet completes. The configuration takes the flush of a fabric reset
one core cycle late, to keep the reset tree out of the decode. A control
packet or a column beat that it takes in the first cycle of the flush still
counts, and a read issued in that cycle still gets its write. From the next
cycle on no read-modify-write starts, the one in progress completes, and the
code of a cut packet stays not written with its old n. A code packet cut by
the flush before its first column beat reached the configuration leaves the
code as it was. A core reset clears the engine at once and can stop a
read-modify-write between its read and its write, which then writes nothing.
Every code is marked not written by that reset anyway.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer (``orbg_reset_sync``) in its own domain. Every
other flip-flop is reset synchronously from a synchronized reset. Each reset
also reaches the other domain through a second synchronizer, whose asynchronous
clear is the raw foreign reset and whose data input is the foreign domain's
synchronized reset. That copy is released only after the foreign domain has
released, so the two resets can be released in either order. ``test_mode``
holds every internal reset inactive.

In the core domain both synchronizers clear their output at once with the
assertion. In the fabric domain the second flop of both (the fabric reset and
the core reset copy) has no asynchronous clear and takes the assertion at a
fabric edge, the first after it or the second when it falls less than 678 ps
before the first. Every fabric register that a reset clears takes it from
these registers at the next edge, so the bits of a Gray pointer, the two ends
of a pointer's synchronizer and the output stage's view of the result FIFO all
clear together. Had each flip-flop taken the asynchronous assertion itself,
each could take it at its own edge, and the egress output stage could take a
stale entry in between. From the edge that takes the assertion,
``s_axis_tready`` is low and the output stage takes no entry from the result
FIFO, because the reset registers gate both, and a fabric reset also gates
``m_axis_tvalid`` low. The result held in the output register at a core reset
alone is therefore sent whole, and every queued result is lost.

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
specification.

Every reset must be asserted for at least (N + 2) periods of the slower clock,
where N = 2 is the synchronizer depth, with both clocks running. That is
4 x 2,034 ps = 8,136 ps for either reset. The bound comes from the core reset,
which must clear the fabric ends of both FIFOs before the core ends start to
sample them again.

* The fabric side takes the core reset at its first edge after the assertion,
  or at its second when the assertion falls less than 678 ps before the first.
  The constraints bound every path from ``core_rst_n`` through the clear of the
  core reset copy to its second flop by 678 ps, setup included, and the edges
  are those that the fabric registers see after the clock tree. The fabric ends
  clear at the next edge, within 3 x 2,034 ps of the assertion.
* The core's pointer synchronizers take their first sample at the (N + 1)-th
  core edge after the release, which can come N x 678 ps after it.
* The reset must therefore last at least 3 x 2,034 - 2 x 678 = 4,746 ps. A
  shorter one can leave a stale Gray pointer that the core reads as data.

The specified minimum covers this bound by 3,390 ps, more than a fabric
period. A fabric reset alone needs less, because the core side clears within
two core edges and the fabric side releases last, but the same minimum applies
to it. At a fabric reset alone the core ends of both FIFOs keep running until
the pipeline reset reaches them, while the fabric ends clear. The fabric ends
clear more than 2,034 ps after the assertion, and the pipeline reset's
synchronizers take it within 1,356 ps, so the core ends' pointer synchronizers
see a cleared pointer no earlier than the pipeline reset's synchronizers see the
request. Two edges later the pipeline reset holds the core ends, at the edge
at which they would first act on that pointer.
The core pipeline is held in reset for at least two core edges after either
reset, and every spine slot and tile takes the pipeline reset directly, without
a pipeline register, so no further length is needed.

Each spine column c has a synchronizer of its own (``gen_slot[c].u_reset_sync``)
for its slot and the tiles 2c and 2c+1. Its inputs are those of the test and
load synchronizers, so it is released in the same cycle as the generator's and
the column store's resets. It is asserted in the same cycle too, or a cycle
apart when a fabric reset's request reaches the synchronizers within a setup
time of an edge, since each samples the request itself. No register is cleared by a slot
reset alone. Every register that it clears is a valid or hit bit on a chain
that starts at the generator's ``gen_valid`` or the column store's
``ld_valid``, which their own synchronizers clear. While the pipeline reset is
asserted, the 0 of the source reaches each register within the cycles given
below, counted from the first edge at which the source is held in reset. That
is well within the 12 core periods of the shortest reset. The slot's and the
tiles' data registers have no reset.

.. list-table:: Registers cleared by the reset of spine column c
   :header-rows: 1
   :widths: 34 32 22 12

   * - Register
     - Input
     - Input cleared by
     - Cycles
   * - ``gen_slot[c].u_slot.pt_valid[1:0]``
     - ``u_generator.gen_valid[2c+1:2c]``
     - test reset
     - 1
   * - ``gen_slot[c].u_slot.ld_valid``
     - ``u_column_store.ld_valid``
     - load reset
     - 1
   * - ``gen_tile[t].u_tile.ld_valid_q``
     - the slot's ``ld_valid``
     - slot reset
     - 2
   * - ``gen_tile[t].u_tile.pt_valid_q``
     - the slot's ``pt_valid[t % 2]``
     - slot reset
     - 2
   * - ``gen_tile[t].u_tile.pt_valid_q2``
     - ``pt_valid_q``
     - slot reset
     - 3
   * - ``gen_tile[t].u_tile.hit``
     - ``pt_valid_q2`` and a zero residue
     - slot reset
     - 4
   * - ``gen_slot[c].u_slot.hit[1:0]``
     - ``hit`` of tiles 2c and 2c+1
     - slot reset
     - 5

A slot synchronizer stuck released therefore leaves every register of its
column at the same value at the release as a working one, and no input can make
the difference visible. This is the top's one surviving control mutant
(``gen_slot[5].u_reset_sync`` stuck released), which stays listed as a miss of
the testbench.

Sizing
------

``TILES`` is the sizing parameter, 12 planned and 6 to 16 accepted. It must be
even, because tile t sits in spine column t / 2 and each column holds two tiles.
With the latencies of the RTL the group-8 rule of the Schedule section,
G + ceil(192 / ``TILES``) + 11 <= 39, holds from 8 tiles up with the gap of
3 cycles. The rank-table turn is tighter, and one codeword every 48 cycles
holds from 14 tiles up. Two of the cycles in that loop are the replay of the
hitting batch. Below 14 tiles the rate falls as given in the Schedule table
(56.5 cycles a codeword at 6 tiles), while every result stays correct.

``TILES`` was set from the first synthesis of both levels (runs 001 and 002e),
to bring the placed total nearest 290,000 instances. Even at 16 tiles, the
largest accepted value, that total was about 223,000. ``TILES`` is therefore 16,
the default of the RTL, and nothing is padded or cut to reach the planned
figure. The planned estimates of 22,000 instances a tile and 28,000 at the top
are replaced by the sizes of the levels below, and the planned size of the
block by about 240,000 placed instances and four SRAMs. Placed cells include
the clock tree, the repair buffers and the tie cells, but no tap, fill or decap
cell.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level
     - Synthesized cells
     - Placed cells
     - Run
   * - ``orbg_tile``
     - 9,343
     - 11,026
     - 006, 007
   * - ``orbg_top``, tiles and SRAMs as macros
     - 37,914
     - 63,818
     - 007
   * - 16 tiles and the top
     - 187,402
     - 240,234
     - 007

The sign-off limits give the tile a cell limit of 20,000, about twice its
planned size, and both levels stay well below the 110,000 synthesized cells
that sign-off takes in one level. The limits also bound the outlines. The
tile's die area must be at most 3,300 um2. The side S of the Floorplan section
at 64% utilization, with A = 1,823.6 um2 in run 006, rounds to
57.456 x 57.240 um (3,288.78 um2), and one grid step more in either direction
(3,313.5 or 3,319.8 um2) exceeds the bound, so A can grow by only 8 um2 before
the tile fails it. The top's die area must be at most 125,500 um2. W and H for
two rows of eight tiles, seven channels and the 2:1 aspect give
500.256 x 250.560 um (125,344 um2), and one row pair more (125,614 um2) exceeds
the bound.

Floorplan
---------

Tile
~~~~

The tile is near-square and all its signal pins are on its south edge, which
faces the spine. Its side is derived from the synthesized cell area A, counted
with every flip-flop as its scan flip-flop, grown by 6% for the buffers that
placement adds, at 64% utilization, with a core margin of 1.08 um on each side:

   S = sqrt(1.06 x A / 0.64) + 2 x 1.08

The width is S rounded up to a multiple of 0.432 um and the height S rounded up
to a multiple of 0.54 um, so that the tile lands on the top's sites, M5 tracks
and row pairs in either orientation. The first synthesis (run 001) gives a
tile of 57.456 x 57.240 um. Signals route on M2 to M6, because M1 carries the
cell pins and rails, and the clock on M4 to M6. The 145 signal pins are on M5
tracks, spread at an even pitch over the middle 80% of the south edge in this
order: scan inputs, load bus, reset, clock, scan enable, ``pt_valid``, then the
enable bit and the seven rank bits of each read port, the syndrome, ``hit``
and the scan outputs. The pattern, load and hit registers sit along the south
edge, and the register file fills the rest of the tile with its read
multiplexers between the entries.

.. figure:: images/orbg_tile.png
   :alt: routed orbg_tile

   The routed tile of release 1.3, drawn by ``flow/image.tcl`` without the supply
   grid, fill and decap. The signal routing lies over the placed cells, with M4
   drawn yellow, M5 red and M6 blue, and the pins form a row on the south edge.

Top
~~~

The top holds two rows of ``TILES`` / 2 tiles around a central spine. Tile 2c
is placed R0 in the north row and tile 2c+1 MX below it in the south row, so
both pin edges face the spine, and column c shares spine slot c. The width
follows from the tile width w, channels of 4.32 um between tile columns and die
margins of 5.184 um at the west and east edges. The height follows from an
aspect ratio of 2:1, rounded up to the 0.54 um row pair, with margins of 5.4 um
at the north and south edges. Both margins are the nearest grid multiples to
5 um.

   W = 2 x 5.184 + (``TILES`` / 2) x w + (``TILES`` / 2 - 1) x 4.32

   H = ceil(W / 2 / 0.54) x 0.54

The spine is H - 2 x 5.4 - 2 x h high, for a tile height h. At 16 tiles the die
is 500.256 x 250.560 um and the spine 125.28 um high (run 002). Placement rows exist only in the spine,
2.16 um clear of the tile rows and of the die edge, so that no cell, tap or
endcap lands in a channel. The spine holds the units in data-flow order from
west to east: ingress and configuration, then the sorter and the context, then the four SRAMs
with the load sequencer, the generator and the hit collector at the centre,
then the egress. Each spine slot lies below the pin edges of its tile column.

The SRAMs (16.72 x 21.6 um, pins on one short edge) stand in two stacked pairs
at the centre of the spine, 10.8 um apart vertically, on either side of a
30.24 um gap that holds the load sequencer. The west pair is placed MY and the
east pair R0, so that the pins of all four face the gap. Each macro has a
2.16 um halo.

The spine spans the die between the tile rows, W x (H - 2 x 5.4 - 2 x h), which
at 16 tiles is 500.256 x 125.28 um (62,672 um2), half the die. Its rows take
(W - 2 x 2.16) x (H - 2 x 5.4 - 2 x h - 2 x 2.16), that is 495.936 x 120.96 um
(59,988 um2, the core area of the sign-off report), and the SRAMs with their
halos leave 57,782 um2 of rows. Run 007 places 9,007 um2 of standard cells
there, a utilization of 15.6%. That figure counts the logic and tie cells, with
the clock tree and the repair buffers, against the rows left beside the SRAMs,
and leaves out taps, fill and decap. The sign-off command's utilization of
105.5% also counts the tiles, the SRAMs and the taps against the core area, so
it does not describe the spine.

The outline is not smaller, because the spine does not set it. The tile
columns, the channels and the margins fix W, the 2:1 aspect ratio then fixes H,
and the spine is what the two tile rows leave of that height. A spine cut to
what its cells need would break the aspect ratio.

Top signals use M2 to M7 in the spine and only M7 over the tiles. The clock
uses M4 to M7. The stream, clock, reset and test inputs, with ``s_axis_tready``
and the scan inputs, are on M4 on the west edge, and the result stream and the
scan outputs on the east edge, each spread over the height of the spine. The
two clocks take the middle of the west edge, on the axis of the spine, so that
the trunk of each tree runs straight to its first branch at the die centre.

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
     - straps
   * - M5
     - top, over the SRAMs
     - 0.12 um
     - 2.16 um
     - straps onto the SRAMs' M4 supply rails, joined to the M6 straps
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
     - 7.2 um
     - mesh over the whole die, fed on M9 at the bumps

The top's M9 mesh is fed at the bump positions given in the integration notes.
Each SRAM draws its current through M4 rails of 0.096 um, which the core grid's
M5 straps cross only three times a net, so the SRAMs get M5 straps of their own
at 2.16 um, which cross every rail about eight times a net.
Because the drops of the two levels add, the static IR-drop limit of 3% per
rail is shared as 1% inside the tile and 2% at the top. Each SRAM counts as
2 mW.

The split is measured on the routed layouts at the typical corner and 0.70 V,
with the activity of the workload run on each level's final netlist. The tile
is fed at its M6 supply pins and the top only at the bump points, with every
tile instance drawing the tile's power and every SRAM 2 mW. At every tile
instance, the top's worst drop at the tile's pins plus the tile's own worst
drop must stay within 3% on each rail. The sign-off command's figure for the
top reads higher, because it counts each SRAM at its Liberty power and the
2 mW together.


Power
-----

Power is signed off on the workload run (``test=workload``) of the top's
final netlist at the typical corner, with the extracted parasitics, by the
sign-off command's power check. The run decodes 64 codewords in 3,871 ns, and
its activity covers configuration, the ramp up and the drain as well as the
decodes. Each SRAM counts at its Liberty power and a further 2 mW. Each of the
16 tiles counts at the largest power measured on any copy of the tile in the
same workload: every copy's own final netlist and parasitics, under the
activity that the top's gate-level workload gives it, at the typical corner
(``make tile-power``). A tile in the top loads on about 32 of every 48 cycles,
where the tile's own bench loads on about 2%, so the tile's own run
(1.303 mW) understates it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - one tile in the top, largest copy
     - 1.8916 mW
     - 16 copies from 1.849 to 1.892 mW, run 012
   * - top at sign-off, reference
     - 80.44 mW
     - release 1.3's base layout, run 012: 42.17 mW of cells and SRAMs by
       Liberty, 8.00 mW of SRAM allowance, 30.27 mW of tiles
   * - energy per codeword
     - 4.87 nJ
     - the reference over the workload's 64 codewords
   * - goal
     - at most 72.39 mW
     - 90% of the reference, on the same workload and corner
   * - one tile in the top, release 1.3
     - 1.1610 mW
     - 16 copies from 1.120 to 1.161 mW, run 013
   * - top at sign-off, release 1.3
     - 48.79 mW
     - run 013, 2.95 nJ a codeword
   * - one tile in the top, release 1.3.1
     - 1.1659 mW
     - 16 copies from 1.124 to 1.166 mW, run 015; the tile is release
       1.3's, and the top's workload drives it a little differently
   * - top at sign-off, release 1.3.1
     - 49.81 mW
     - run 015, 3.00 nJ a codeword over the workload's 5,680 core cycles
   * - one tile in the top, release 1.3.2
     - 1.1659 mW
     - 16 copies from 1.124 to 1.166 mW, run 016
   * - top at sign-off, release 1.3.2
     - 48.51 mW
     - run 016, 2.92 nJ a codeword over the workload's 5,680 core cycles

The goal is a ``[[goal]]`` of the top's sign-off configuration. The tile's
own figure, measured in the top, must not rise.

Registers that hold between uses are clocked through a clock gate
(``orbg_clock_gate``, with ``scan_en`` as its test enable) whose enable is the
valid or load condition of the data that they take. Between uses they keep
their last value, which nothing reads, so every value that reaches a port is
as it was. The SRAMs are clocked only in the cycles in which they are
accessed, because their Liberty charges the clock pin's energy at every edge.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Unit
     - Registers
     - Clocked in a cycle with
   * - tile
     - load group and column
     - ``ld_valid``
   * - tile
     - syndrome and the read ports' one-hot selects
     - ``pt_valid``
   * - tile
     - read data and the second syndrome register
     - the registered ``pt_valid``
   * - spine slot
     - pattern registers of the two tiles
     - a valid pattern for either tile
   * - spine slot
     - load registers
     - a valid column
   * - pattern generator
     - patterns, enables and largest ranks of the batch
     - a run, a start or the replay's load
   * - column store
     - each SRAM's clock
     - the registered SRAM enable that drives ``ce_in``
   * - column store
     - read data, load bus, syndrome, SRAM address and write data
     - the cycle after a read, a valid column, an access, a write
   * - sorter
     - ingest, count, head, place and write stage registers
     - the valid bit of the data that each stage takes
   * - egress
     - each result FIFO entry, the context fields, flip mask, result and
       output beats
     - the entry's write, the hand-over, the clear and flips, the rank reads,
       a take or a beat handshake
   * - hit collector
     - batch delay line, result, replay and test-start registers
     - a valid batch in or entering the line, and a test start, start, halt,
       abandon or capture
   * - configuration
     - column beat fields, control and code registers
     - the core reset, a control packet, a column beat or the end of a
       column write
   * - parser
     - header and context fields, beat registers to the sorter
     - a header, a codeword beat

Clocking
--------

``core_clk`` and ``fabric_clk`` enter at the middle of the west edge, on the
axis of the spine. The SoC carries two instances of the block, one per
carrier, and its clock tree reaches each at the west edge, where the stream
ports also face the baseband fabric. A pin at the middle of the edge stays in
place when an instance is mirrored top to bottom (MX), so the two instances can
stand one above the other, R0 and MX, with their clock pins at the same
distance from one vertical trunk of the SoC's tree. ``fabric_clk`` reaches both
ends of the spine, the framer and the ingress FIFO at the west and the egress
output register at the east. Every clock gate is an integrated clock-gating
cell behind the ``orbg_clock_gate`` wrapper, with its test enable driven by
``scan_en``. Inside the tile one clock gate for each group of four entries
drives the register file, and the load, pattern, read data and hit registers
take the ungated clock.

Every crossing between the clocks goes through a two-flop synchronizer. The
paths into a synchronizer's first flop and the reads of a FIFO entry in the
other domain are bounded by one core period, and hold is not checked on them,
because an entry is read only after its write pointer has passed the
synchronizer.

Each level's tree is built after placement and measured after routing, at the
slow and fast corners with extracted parasitics, as the arrival of the rising
edge at every flip-flop's clock pin from the clock port. The top is measured
flat, with every tile's own tree in place, because the top's tree is balanced
against the insertion delay inside the tiles. Clock gates and SRAM clock pins
are reported but not bounded.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Figure
     - Limit
     - Corners
   * - ``core_clk`` skew inside the tile
     - 30 ps
     - slow, fast
   * - ``core_clk`` skew over the top's and the tiles' flip-flops
     - 60 ps
     - slow, fast
   * - ``fabric_clk`` skew
     - 60 ps
     - slow, fast
   * - each tile's mean arrival against that of the top's own flip-flops
     - 30 ps
     - slow, fast
   * - largest insertion delay of each clock
     - 400 ps
     - slow

The insertion limit bounds what the SoC's tree has to match. The SoC balances
its other sinks of each clock against the block's insertion delay, which it
reads from the clock tree arcs of the block's timing views, so every picosecond
inside the block is a picosecond of matching delay ahead of the SoC's other
registers. The clock paths that the block and the SoC do not share also carry
the 5% derate, early on one side and late on the other, which at 400 ps takes
40 ps of the 678 ps core period. The layout aims 10% under the limit, at
360 ps.

The SRAM clock pins are aimed at the mean arrival of the top's flip-flops,
within 10 ps. The read path from
the SRAM to the column store's data register and the write path into the SRAM
each have about 200 ps of setup slack at the slow corner, so neither gains
from skew, and an SRAM clocked late needs delay cells on its inputs for the
hold time of its model.

Tile clock tree
~~~~~~~~~~~~~~~

The tile's tree is built by the tree builder from SLVT buffers, with clusters
of up to 40 registers over 40 um. Each clock gate's 64 registers are spread
over the register file, so smaller clusters add a level of buffers below every
gate. The tile's routed insertion delay is about 140 ps at the slow corner
from its clock pin, which its timing views give as the clock tree arc.

Top clock distribution
~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` runs from the port on a designed trunk and H-tree to one tap for
each tile column (``flow/top_clock.tcl``). The tree builder builds only the
local tree of each column below its tap. A tap net carries the column's two
tile clock pins and the spine registers and clock gates nearest to the column,
so that each local tree balances the tiles' own insertion delay against the
spine registers. The tree builder copies a clock gate where the gate's
registers lie apart, as the sorter's rank-table gates do, each driving seven
registers over about 65 um. Each SRAM is clocked through a clock gate of its
own. The gates' clock pins are taken off before the tree and each gate is hung
on a net of the paths from the four nearest leaf nets up to their taps. Only
the nets with a pin within 40 um of the gate are tried, because the placement
estimate of a longer wire puts the SRAM pin several picoseconds early. The gate
is tried on each such net and in several sizes and thresholds, the arrival at
the SRAM pin is estimated at each corner, and the pair nearest the registers'
mean arrival at both corners is kept. The choice is then made again for every
gate with the other gates in place, since a gate hung later on the same net
delays the earlier ones. A step of the local tree is 20 to 30 ps, and the
pin's 25 fF makes the driver's delay depend on its cell, so a fixed driver on
the nearest net missed the mean by up to 20 ps, and the path of the nearest
leaf alone left one pin 11 ps late. Routing still moves a pin by up to 8 ps
against the estimate, so the ECO stage reads each SRAM pin again on the
extracted wires, and where it misses the mean by more than 6 ps at either
corner it tries the same sizes of the gate in place and keeps the one that
misses least. The
H-tree gives every column the same cells and the same wire lengths, so the
columns are balanced by construction. ``fabric_clk`` keeps a tree of the tree
builder's own.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Stage
     - Cell
     - Wire
     - From, to
   * - trunk 0
     - BUFx16f
     - 124.5 um
     - beside the port, to trunk 1
   * - trunk 1
     - BUFx16f
     - 124.5 um
     - to the middle of the columns, x 250.1 um
   * - branch 1
     - 2 x BUFx16f
     - 123.6 um
     - to the middle of each group of four columns
   * - branch 2
     - 4 x BUFx16f
     - 61.8 um
     - to the middle of each pair of columns
   * - branch 3
     - 8 x BUFx16f
     - 30.9 um
     - to the column's tap net

All sixteen cells are SLVT and stand on the spine axis (y 125.28 um). The
wires are routed on M6 and M7 with twice the layer's spacing and its least
width, since the router writes wider wires as taper on every layer. Buffers
are used rather than inverters because their input capacitance (2.3 fF) is a
fifth of an inverter of the same drive, and the far end of each long wire
carries two inputs. No stage drives more than one 124.5 um segment, which is
about the length at which the wire's own delay equals the buffer's.

With the platform's M6 values (11.9 ohm/um and 0.176 fF/um) and the
BUFx16f table at a 20 ps input slew, the Elmore delay of each wire and the
cell delay at its load predict the tap nets' arrival at 197 ps for the rising
edge and 205 ps for the falling edge at the slow corner, without derate. One
buffer of the local tree and the 63 um to each tile's clock pin add about
35 ps, and the tile's tree about 119 ps without derate, which predicts a
largest insertion delay of about 351 ps.

Timing repair
-------------

Each level repairs setup and hold after the clock tree, at global route, and
in an ECO stage on the routed layout, which is extracted and timed at the slow
and fast corners and routed again only where cells changed. The tile keeps
10 ps of setup and of hold, because flat timing reads hold inside a tile 4 to
6 ps worse than the tile alone. The top keeps 11 ps of hold: on the
endpoints nearest the margin the flow reads at most 2.1 ps more hold slack
than the sign-off run and flat timing (``make hold-study``, run 012), and the
top's fast hold is aimed at +8 ps in both. It keeps 40 ps of
setup, because with 10 ps the generator's rank registers ended between +23
and +30 ps after routing.
The ECO stage repairs setup or hold only where the slack, read after its own
design repair, misses the margin at some corner, so that a buffer which that
repair puts on a critical net is repaired in the same stage. It fails when any
path still misses at either corner.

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

Every flip-flop is on a chain except the reset synchronizers' flops with an
asynchronous clear (both flops of each core-domain synchronizer and the first
flop of the two fabric-domain ones), which ``test_mode`` bypasses. Chains never
mix clocks and hold at most 1,200 flip-flops. A tile holds 2,393 flip-flops in
three chains (``TILE_CHAINS``), which are brought straight to top ports, chain j
of tile t on scan port 3t + j. The top adds 16 core chains and one fabric chain,
stitched by location after placement, with the fabric chain on the highest scan
port. A synchronizer's first stage is stitched right before its second stage, so
that no chain ends on one.

Spare cells
-----------

Both levels hold groups of spare cells in their base layers, so that a late
change of function can be made by wiring alone, with new masks for the lower
metal layers only. A group holds the cells that a small patch needs, in one row
5.454 um wide.

.. list-table::
   :header-rows: 1
   :widths: 22 26 8 44

   * - Function
     - Cell
     - Count
     - Use in a patch
   * - inverter
     - ``INVx1_ASAP7_75t_L``
     - 2
     - polarity, and the select's complement of a multiplexer
   * - buffer
     - ``BUFx2_ASAP7_75t_L``, ``BUFx4f_ASAP7_75t_L``
     - 1 each
     - a long spare net or a net of several loads
   * - NAND, NOR
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - any gate, with the inverters
   * - AOI22, OAI22
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - a two-input multiplexer with an inverter (the library has no
       multiplexer cell), or a NOR2 with two inputs tied high
   * - XOR
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - a compare or a parity bit
   * - flip-flop
     - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - a register without scan
   * - tie cells
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - the group's constant inputs

The gates and the flip-flop are LVT. A patch lengthens the nets of the paths
that it joins, which already meet the core clock with the base's cells, so the
spares are one threshold faster than the base's RVT logic. LVT counts against no
limit, and SLVT would add to the 25% share. The tie cells are RVT like the
base's.

The top holds 72 groups. A grid of 15 by 4 groups covers the spine between the
two tile rows, at a pitch of 33.1 by 31.3 um, which puts every cell of the
spine within 25 um of a group. The control modules get more: four groups at the
configuration (``u_config``) and two each at the parser, the generator, the hit
collector and the egress, each set at the median cell of its part of the
module. The tile holds 12 groups on a grid of 4 by 3 over its core, which
spreads them over the register file and the hit logic.

The groups are placed after the first global placement and the scan stitch, by
``flow/spares.tcl``, which finds the region and the free row spans by query and
places each group in the free span nearest its point. They are locked there.
Each gate's inputs are tied to the group's tie cells so that its output rests at
0, and every output stays open. The spare gates, the tie cells and the tie nets
are dont_touch, so that no repair removes, resizes or buffers them. The
flip-flops are not, because the tree builder stops on a dont_touch flip-flop.
Their clock and data are tied low, which keeps them outside the clock trees,
and they are no scan flip-flops, so no chain reaches them. The final stage
checks, after the clock tree and every repair, that each spare is still in
place with its cell and its tied pins, and fails otherwise. It writes the list
of spares by group, function and location that an ECO reads
(``9_final_spares.csv``), and the largest distance from a cell to the nearest
group's centre.

A patch that needs a register clocks a spare flip-flop from the nearest leaf net
of the local clock tree, and takes its data from the patch. That adds a sink to
the clock tree, so the ECO's sign-off configuration must list the flip-flop
under the ``frozen`` check's ``except``, with the reason. The spare flip-flop
stays outside the scan chains, so its stuck-at faults are not tested by scan.
