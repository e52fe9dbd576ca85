Interface specification
=======================

The decoder is seen through two AXI4-Stream ports on ``fabric_clk``, a
configuration that is written in-band on the ingress stream, two resets and the
scan ports. The test tile has its own ports, seen only inside the top. Every
stream transfer takes place in a cycle in which both ``tvalid`` and ``tready``
are high at a rising edge of ``fabric_clk``. There are no ``tkeep`` or
``tstrb`` signals, so every byte of every beat is valid.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 20 12 8 14 8 38

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - 1
     - in
     -
     - west
     - core clock
   * - ``core_rst_n``
     - 1
     - in
     - async
     - west
     - core reset, active low
   * - ``fabric_clk``
     - 1
     - in
     -
     - west
     - stream clock
   * - ``fabric_rst_n``
     - 1
     - in
     - async
     - west
     - stream reset, active low, the ARESETn of both streams
   * - ``s_axis_tdata``
     - 64
     - in
     - fabric
     - west
     - ingress data
   * - ``s_axis_tuser``
     - 1
     - in
     - fabric
     - west
     - packet kind, read on the first beat only (0 codeword, 1 configuration)
   * - ``s_axis_tlast``
     - 1
     - in
     - fabric
     - west
     - last beat of a packet
   * - ``s_axis_tvalid``
     - 1
     - in
     - fabric
     - west
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - fabric
     - west
     - beat accepted
   * - ``m_axis_tdata``
     - 64
     - out
     - fabric
     - east
     - result data
   * - ``m_axis_tlast``
     - 1
     - out
     - fabric
     - east
     - last beat of a result (beat 2)
   * - ``m_axis_tvalid``
     - 1
     - out
     - fabric
     - east
     - beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - fabric
     - east
     - beat accepted
   * - ``scan_en``
     - 1
     - in
     -
     - west
     - scan shift enable and clock-gate test enable
   * - ``test_mode``
     - 1
     - in
     -
     - west
     - holds the internal resets inactive
   * - ``scan_in``
     - ``SCAN_CHAINS``
     - in
     -
     - west
     - scan chain inputs
   * - ``scan_out``
     - ``SCAN_CHAINS``
     - out
     -
     - east
     - scan chain outputs

``SCAN_CHAINS`` is ``TILES`` x 3 plus the top's own core and fabric chains.
Chain k below ``TILES`` x 3 runs through tile k / 3, chain k mod 3. Both streams
are timed with 900 ps of input and output delay against ``fabric_clk``. In
``func`` mode ``scan_en`` and ``test_mode`` must be 0.

Ingress packets
---------------

Every packet starts with the first beat accepted after a fabric reset or after
a beat with ``s_axis_tlast`` high. ``s_axis_tuser`` on that beat selects the
kind, and it is ignored on every other beat.

Codeword packet
~~~~~~~~~~~~~~~

A codeword packet has exactly 16 beats, with ``s_axis_tlast`` on beat 15 only.
Byte j of beat i (``s_axis_tdata[8j+7:8j]``) carries the LLR of position
p = 8i + j as a 6-bit two's complement value in bits 5 to 0. Bits 7 and 6 are
ignored. The hard decision of position p is bit 5 (the sign) and its magnitude
is the absolute value clamped to 31, so -32 reads as 31. Positions at or above
the codeword's n take magnitude 31 and hard decision 0.

A codeword packet with ``s_axis_tlast`` before beat 15, or without it on beat
15, is discarded whole and returns no result. In the second case the beats are
dropped up to the next ``s_axis_tlast``. A discarded codeword still uses up its
codeword number.

A codeword is decoded with the active code, that code's n and written bit, and
the cap, as they stand when its first beat is parsed.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Beat 0 of a configuration packet is a header. Its bits 3 to 0 give the kind,
and header bits not listed below are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - Kind
     - Beats
     - Header fields
     - Effect when correct
   * - 0, control
     - 1
     - active code in bits 9:8, cap in bits 27:16
     - the active code and the cap change at the end of the packet, and a
       cap above 3,072 sets the cap to 3,072
   * - 1, code columns
     - 33
     - code c in bits 9:8, n in bits 23:16
     - the columns of code c are written, then n of code c changes and code c
       is marked written at the end of the packet
   * - 2 to 15
     - any
     -
     - none, the packet is ignored whole

Column beat i, for i = 1 to 32, carries the 16-bit columns of positions
4(i-1) + j at ``s_axis_tdata[16j+15:16j]``, for j = 0 to 3. Bit r of a column is
parity check r. Checks that the code does not use must be given as 0.

.. list-table:: Incorrect configuration packets
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - control packet with more than one beat
     - nothing changes, beats dropped up to ``s_axis_tlast``
   * - control packet with a cap of 0
     - nothing changes
   * - code packet with n of 0 or above 128
     - nothing is written, the packet is ignored whole
   * - code packet with ``s_axis_tlast`` on beat 0
     - nothing changes, code c keeps its columns, its n and its written bit
   * - code packet with ``s_axis_tlast`` on beats 1 to 31
     - code c is left not written, its n is unchanged, the columns already
       written stay in the SRAMs
   * - code packet without ``s_axis_tlast`` on beat 32
     - as above, with the beats dropped up to ``s_axis_tlast``

A cap field of all ones is how a driver asks for the largest cap, so a control
packet whose cap is above 3,072 is taken with the cap at 3,072, and its active
code takes effect. Releases up to 1.2 dropped such a packet whole, its active
code with it, with nothing on the result stream to show it. Release 1.2.1 made
the change in the metal layers of the top, and from release 1.3 the RTL holds
it.

The written bit of code c is cleared at the first column write of the packet.
A code packet cut after that leaves the code not written until a correct
packet for it arrives, and one cut before it leaves the code as it was.

Each column is written by a read-modify-write of four core cycles, so a column
beat takes 16 core cycles against three at the line rate, and the ingress
applies back-pressure through a code packet. A code packet also waits until
every earlier codeword has finished its load before its first column is
written. Every header, of either kind, waits until the column writes of the
packets before it are done.

Configuration registers
-----------------------

The configuration registers are written only by configuration packets, and
they cannot be read back.

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 50

   * - Register
     - Width
     - Reset value
     - Function
   * - active code
     - 2
     - 0
     - code of the codewords that follow
   * - cap
     - 12
     - 3,072
     - query cap, 1 to 3,072
   * - n[c], c = 0 to 3
     - 8
     - 128
     - code length of code c, 1 to 128
   * - written[c], c = 0 to 3
     - 1
     - 0
     - code c has a complete set of columns

A core reset returns every register to its reset value. A fabric reset leaves
them as they are.

Results
-------

Every codeword packet that ends correctly returns one result of exactly three
beats on ``m_axis``, with ``m_axis_tlast`` on beat 2. Results leave in the order
in which their codewords arrived.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Beat
     - Bits
     - Content
   * - 0
     - 63:0
     - decoded bits of positions 63 to 0 (bit p is position p)
   * - 1
     - 63:0
     - decoded bits of positions 127 to 64
   * - 2
     - 11:0
     - pattern count
   * - 2
     - 16
     - abandon flag
   * - 2
     - 21:20
     - code
   * - 2
     - 47:32
     - codeword number
   * - 2
     - all others
     - 0

The decoded word is the hard decision with the positions of the first hitting
pattern flipped. The pattern count is that pattern's query number, as defined
in the specification under Query order, so a count of 1 means that the hard
decision already satisfied every parity check. Positions at or above n are 0.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Decode
     - Word
     - Abandon
     - Count
   * - hit within the cap
     - hard decision, flipped
     - 0
     - query number of the hit
   * - no hit within the cap
     - hard decision
     - 1
     - the cap
   * - code not written
     - hard decision
     - 1
     - 0

Codeword number
~~~~~~~~~~~~~~~

The codeword number is a 16-bit counter in the fabric domain. It counts every
codeword packet whose first beat is accepted, whether or not the packet ends
correctly, and it wraps from 65,535 to 0. Only the fabric reset clears it, so
the first codeword after a fabric reset has number 0. The SoC matches results
to its codewords by this number, which stays correct across a core reset that
loses codewords in flight.

Shared resources and resets
---------------------------

The outcome wherever two requests meet on one resource:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - control packet behind codewords in flight
     - the earlier codewords keep the code and cap they were parsed with, and
       every later codeword uses the new ones
   * - code packet behind codewords in flight
     - its column writes wait until every earlier codeword has finished its
       load, so those codewords use the old columns and the old n, and every
       later codeword uses the new ones
   * - codeword behind a code packet
     - waits in the ingress until the packet has ended, then is decoded with
       the new columns. If the packet was cut and the codeword is on its code,
       the result is the hard decision with abandon 1 and count 0.
   * - ``s_axis_tready`` low
     - the ingress is full, a codeword waits for a context or an LLR buffer, or
       a code packet waits for earlier loads, and no beat is lost
   * - ``m_axis_tready`` low
     - the result waits in the output register, then results queue in the
       result FIFO and the pipeline stalls back to ``s_axis_tready``. No result
       is lost or reordered.
   * - codeword on a code that is not written
     - hard decision, abandon 1, count 0
   * - first codeword after a core reset with no configuration
     - code 0 is not written, so hard decision, abandon 1, count 0
   * - core reset alone in mid ingress packet
     - the packet is lost, and after the reset the rest of it is accepted and
       dropped up to ``s_axis_tlast``
   * - fabric reset alone in mid ingress packet
     - the packet is lost. The sender shares the reset, so the first beat
       after it starts a packet. A code packet cut this way after its first
       column write leaves its code not written, and a read-modify-write in
       progress completes. Cut before its first column write, it leaves the
       code as it was.
   * - core reset with several codewords in flight
     - every codeword whose result has not reached the output register is
       lost, and later codewords are decoded normally. Their numbers show which
       codewords were lost.
   * - core reset while a result is held on ``m_axis`` and another is queued
     - the held result is sent whole and the queued result is lost. Codewords
       after the reset return their results intact after the held one.
   * - complete configuration packet accepted before a fabric reset
     - it takes effect whole or is lost whole, as given below the table, and
       a code packet can also be left cut
   * - fabric reset alone in mid result
     - ``m_axis_tvalid`` falls at the first rising edge of ``fabric_clk`` after
       ``fabric_rst_n`` is asserted, or at the second when the assertion falls
       less than 678 ps before the first, and the result and every result
       behind it are lost
   * - both resets together
     - everything in flight is lost and the configuration returns to its reset
       values
   * - release order of the two resets
     - free, and ``s_axis_tready`` rises only after both have been released
   * - beat offered in the first cycle after a reset ends
     - not accepted until ``s_axis_tready`` is high, and then it starts a packet
       (after a core reset alone, unless the rest of a cut packet is being
       dropped)

A fabric reset can find configuration packets that were accepted whole still
waiting in the ingress, which holds up to 10 beats that the parser has not
taken (the input register, the 8-entry FIFO and the FIFO's head register). The
outcome for such packets depends on timing inside the design, and is one of
these:

* A packet of at most 11 beats takes effect whole or not at all, so a control
  packet changes the active code and the cap together, or changes neither.
* A longer packet has always had its second beat taken by the time its last
  beat is accepted, because the ingress holds only 10 beats, so it is never
  lost whole. A correct code packet is then in effect whole, with the new
  columns, n and written bit of its code, or it leaves its code not written
  with its n unchanged. A codeword on a code left not written returns the hard
  decision with abandon 1 and count 0, so no codeword is decoded with some of
  the old columns and some of the new.
* Packets take effect in the order in which they were sent, so a packet that
  took effect means that every packet before it did.

A packet has taken effect for certain once 11 more beats have been accepted
after its last beat, or once a result has arrived for a codeword sent after
it. Otherwise the outcome is known only when such a result arrives, and a
packet that must be in effect should be sent again after the reset.

No port accepts a transfer while the logic behind it is in reset. Either reset
takes effect in the fabric domain at the first rising edge of ``fabric_clk``
after it is asserted, or at the second when the assertion falls less than
678 ps before the first, with edges as the fabric registers see them after the
clock tree. ``s_axis_tready`` comes from registers, so it can still be high at
that edge, and a beat taken there belongs to the cut packet. After a core reset
alone, a first beat there uses up a codeword number, and the rest of its packet
is dropped up to ``s_axis_tlast``. ``s_axis_tready`` rises on the third or fourth rising edge
of ``fabric_clk`` after the later of the two releases when that is of the
fabric reset or when both are released at once, and within five fabric cycles
when it is of the core reset. Each reset must last at
least the minimum length derived in the specification under Resets, with both
clocks running.

``m_axis_tvalid`` rises in the cycle in which the output register takes a
result, so a result is never held there unseen. A core reset reaches the
output side at the fabric edge at which it takes effect, as given above. A
result whose ``m_axis_tvalid`` is high after that edge is sent whole, and every
earlier result that has not been presented by then is lost.

Tile ports
----------

Every tile port is on the south edge of the tile and is timed on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Width
     - Dir
     - Function
   * - ``core_clk``
     - 1
     - in
     - core clock
   * - ``core_rst_n``
     - 1
     - in
     - synchronous reset, active low, already synchronized at the top
   * - ``ld_valid``
     - 1
     - in
     - load valid
   * - ``ld_group``
     - 5
     - in
     - rank group g, written into entries 4g to 4g+3
   * - ``ld_column``
     - 64
     - in
     - entry 4g+i gets bits 16i+15:16i
   * - ``pt_valid``
     - 1
     - in
     - lane enabled, 0 for a disabled or idle lane
   * - ``pt_enable``
     - 6
     - in
     - bit j set when read port j is used, ports 0 to w-1 for a pattern of w
       ranks
   * - ``pt_rank``
     - 42
     - in
     - rank j in bits 7j+6:7j, ascending in j, 0 on unused ports. The top
       drives bit 7j+6 to 0, since no query reads a rank above 32.
   * - ``pt_syndrome``
     - 16
     - in
     - syndrome of the codeword
   * - ``hit``
     - 1
     - out
     - the pattern satisfies every parity check
   * - ``scan_en``
     - 1
     - in
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - 3
     - in
     - scan chain inputs
   * - ``scan_out``
     - 3
     - out
     - scan chain outputs

Tile timing
~~~~~~~~~~~

A load at the pins in cycle t is registered at the end of cycle t and written
into its four entries at the end of cycle t+1. A pattern at the pins in cycle u
is registered at the end of cycle u, its six columns are read into the read
data register at the end of cycle u+1, and ``hit`` is high in cycle u+3 when
``pt_valid`` was high and the syndrome XOR the used columns is 0. A pattern at
the pins in cycle u therefore sees every load at the pins up to cycle u-1 and
none from cycle u on. The empty pattern (``pt_enable`` = 0) hits when the
syndrome is 0. ``hit`` is 0 in the cycles after a reset and three cycles after
a cycle with ``pt_valid`` low.
