Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who worked concrete cases through it. Every finding DR-1 to DR-13 was
fixed in the plan before the RTL was written. A second review of the plan
worked cases C1 and C2, which changed the codeword numbering and the egress.
The change of the pattern generator from steppers and a run queue to a table of
the whole query order was reviewed in the same way, from the requirements and
the specification alone, and gave findings G1 to G4, all minor.
The closure review of the signed-off layouts of run 006 gave findings S1 to S8,
the review of release 1.0 gave findings R1 to R4, and the review of release 1.1
gave findings R5 to R8. The plan of the metal-only change of release 1.2.1 was
reviewed in the same way and gave findings E1 to E5. The review of release
1.2.1 gave findings P1 to P3, and the plan of release 1.3 was reviewed in the
same way and gave findings Q1 to Q5.
The rules that came out of each fix are stated in the specification and the
interface specification. Testbench runs are named as ``test=NAME`` runs of the
top-level testbench (tb/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the spine registers dropped for the centre tiles only, a hit in
       lane 10 of batch b (query 12b-1) and a hit in lane 5 of batch b+2 (query
       12b+18) reach the collector together. The lower lane wins, so the later
       query is flipped. A lone hit is also paired with the wrong batch.
     - serious
     - A spine register is dropped for every tile or for none, so every lane
       has the same hit latency.
     - ``test=hits`` (two hits in adjacent batches, high lane first), and the
       collector's assertion that at most six batches follow a hit
   * - DR-2
     - The load window was counted at the sequencer and left out the load-path
       latency. With a 3-cycle path and a gap of 8, the next load reaches the
       held group two cycles before the last read, and back-to-back
       192-pattern decodes settle at 50 cycles a codeword.
     - moderate
     - The window is counted at the tile pins, and the sequencer releases the
       held group from the generator's last batch and the fixed latencies.
     - ``test=workload``, which reports the core cycles a codeword
   * - DR-3
     - A rank table could be reused before its codeword's egress had read it.
       At a cap of 3,072, codeword 0 hits at query 3,000 while codeword 2
       rewrites its table, so the wrong bits are flipped under a normal count.
       Egress back-pressure at a cap of 192 does the same.
     - serious
     - A rank table belongs to its codeword until the egress has read the
       hit's positions, and the rank stage waits for a free table.
     - ``test=long``, freely and with ``m_axis_tready`` held low
   * - DR-4
     - A fabric reset after beat 12 of a column packet leaves the active code
       half new and half old, and every later decode is silently wrong. An
       abort inside a read-modify-write also corrupts the other codes' fields.
     - serious
     - Each code has a written bit, cleared at the first column write of a
       packet and by a core reset, and set when the packet ends correctly.
       Registers change only at the end of a correct packet. A read-modify-write
       always completes. A codeword on a code that is not written returns its
       hard decision with the abandon flag set and a count of 0.
     - ``test=config``, ``test=core_reset`` and ``test=fabric_reset``
   * - DR-5
     - A core reset while beat 1 of a result waits on ``m_axis_tready`` drops
       ``m_axis_tvalid`` before its handshake, and the receiver merges two
       results.
     - serious
     - The egress FIFO carries whole results, and the fabric-side output stage
       finishes a result it has started. Only the fabric reset clears it.
     - ``test=core_reset``, with the stream checks on both ports
   * - DR-6
     - A fabric reset alone at beat 6 of a configuration packet, with the
       sender not reset, makes beat 7 parse as a header that overwrites the
       configuration.
     - serious
     - ``fabric_rst_n`` is the ARESETn shared by both stream partners, so the
       first beat after it starts a packet. After a core reset alone the fabric
       side drops the rest of the packet that the reset cut.
     - ``test=core_reset`` and ``test=fabric_reset``, each with a transfer in
       the first cycle after the reset
   * - DR-7
     - A single run stepper is held by the previous test until 26 cycles before
       the next test starts. At one run a cycle batch 5 starves and a codeword
       takes about 86 cycles instead of 48.
     - serious
     - The plan's fix (a table of the early runs, then steppers through a
       queue sized from the model) was built but missed the clock (run 002a).
       The generator now holds the whole query order up to the largest cap as
       a constant table read by the batch number, so no stepper is left and
       every batch up to the cap is full by construction.
     - The generator's assertions that every batch up to the cap follows the
       one before in the next cycle and that every lane of a batch before the
       last is enabled unless its largest rank is n or above, the generator
       unit testbench (tests/unit/run_generator.sh) at every even count from 6 to 16 tiles,
       and ``test=workload``
   * - DR-8
     - A tile with a predecoded read address holds about 2,405 flip-flops, so
       two chains exceed 1,200 flip-flops each.
     - moderate
     - A tile has as many chains as the limit needs (three).
     - scripts/check_floorplan.tcl (chain count and lengths: 797, 798 and 798
       in the tile), and the scan shift simulation through every chain of
       both levels (make shift-tile, shift-top)
   * - DR-9
     - At 16 tiles the first batch (queries 1 to 16) spans 14 runs, more than
       an expander sized for twelve can take.
     - moderate
     - The expander was replaced by the table, which holds every lane of
       every batch, so the number of runs in a batch no longer matters.
     - The generator unit testbench at every even count from 6 to 16 tiles, which checks
       every lane against its own enumeration of the query order, and the
       model's run report at 12 and 16 tiles (runs/generator_sizing.txt,
       widest batch 14 runs at 16)
   * - DR-10
     - Configuration registers cleared to 0 by a core reset give n = 0 and a
       cap of 0, so the generator has nothing to issue and the decode never
       closes.
     - moderate
     - The registers reset to in-range values and every code is marked not
       written.
     - ``test=core_reset`` and ``test=both_resets``
   * - DR-11
     - Six 67 um tiles take 402 um of a 430 um top width, leaving 28 um for
       five channels and two margins.
     - moderate
     - The top outline is derived from the tile width, the channels and the
       margins.
     - scripts/check_floorplan.tcl (outline, aspect, channels, margins)
   * - DR-12
     - With the load held before group 15, a 37,000-cell tile gives 7 tiles and
       every codeword stalls at least 4 cycles.
     - moderate
     - The hold moves to group 8, the highest group that any query reads. This
       widens the window to 39 cycles. With the latencies of the RTL the rate
       of 48 cycles holds from 14 tiles up, set by the turn of the rank tables
       (the specification, Schedule).
     - The Schedule section of the specification, and ``test=workload`` at
       the chosen ``TILES``
   * - DR-13
     - A bottom-up count of about 12,300 cells a tile takes ``TILES`` to 16 and
       the total to about 252,000, 13% short, in a two-rows-of-eight floorplan
       that the plan did not cover.
     - moderate
     - ``TILES`` is a parameter of the RTL, testbench, floorplan and pin
       placement. Synthesis counted 9,344 cells a tile (run 001) and 38,201
       at the top with the generator as built (run 002e), about 223,000
       placed at 16 tiles. ``TILES`` is 16, the largest accepted, and the
       planned size is corrected in the specification (Sizing).
     - Runs 001 and 002 (cell counts, and the top placed at 16 tiles)
   * - C1
     - A core reset lost several codewords in flight. The results that
       followed could no longer be matched to the codewords that the SoC had
       sent, because nothing in a result named its codeword.
     - serious
     - A 16-bit codeword number, counted in the fabric domain and cleared only
       by the fabric reset, is returned in beat 2 of every result.
     - ``test=core_reset``, which matches every result by its number, and
       tests/unit/run_top_smoke.sh
   * - C2
     - A result was held on ``m_axis`` with ``m_axis_tready`` low when a core
       reset came. The output stage read the held result from the egress FIFO
       in place, so the read end could be cleared only after that result had
       left, and that late clear dropped a result that the core had produced
       after the reset.
     - serious
     - The fabric-side output register holds a whole result and only the
       fabric reset clears it. Either reset clears both ends of the egress
       FIFO.
     - ``test=core_reset`` (result 10 held while 11 to 13 are in flight, then
       results 10 and 14 only) and tests/unit/run_top_smoke.sh
   * - G1
     - The specification gave no idle or reset state for the generator. A
       codeword with n = 8 started right after a codeword that hit in batch
       100 would take its lane enables from row 101 and disable query 1, and
       a ``gen_release`` that reset low would hold the first load at group 8
       for ever.
     - minor
     - The specification now states that the reset leaves ``gen_release`` high
       and ``gen_busy`` low, and that the look-ahead counter addresses batch 0
       whenever the generator is idle. The RTL already did both.
     - tests/unit/run_generator.sh (back-to-back codewords, most started in
       the first idle cycle) and ``test=random`` (active codes of different n
       between codewords)
   * - G2
     - The replay of the hitting batch adds two cycles to the rank-table turn,
       so at 12 tiles a stream of decodes that stop in the last batch within
       192 patterns runs at 48.5 cycles a codeword.
     - minor
     - Kept, because ``TILES`` is 16, where the turn has 3 cycles of slack.
       The specification names the replay as part of that loop. A third rank
       table is not a fix, because it would let a load reach group 8 before
       the previous test has started.
     - ``test=workload`` at 16 tiles (48.00 cycles a codeword)
   * - G3
     - The schedule's slack table had no row for 6 tiles, and the sizing
       section still quoted the plan's rule, holding from 7 tiles.
     - minor
     - The table gives 6 tiles (hold -7, turn -17, 56.5 cycles a codeword),
       and the sizing section states the rule of the RTL, holding from 8
       tiles.
     - The Schedule and Sizing sections of the specification
   * - G4
     - The generator's unit bench ran at 8, 12, 13 and 16 tiles, which leaves
       out the table's edges at 6 tiles (512 rows, the whole batch counter)
       and at 10 and 14 tiles (a last row past query 3,072).
     - minor
     - The unit bench runs every even count from 6 to 16.
     - tests/unit/run_generator.sh
   * - S1
     - The README gives no figure for ``fabric_clk``, only that the worst
       flat path is on ``core_clk``.
     - minor
     - Flat timing gives the worst setup and hold slack of each capturing
       clock in each mode and corner, and fails when a clock has no timed
       path.
     - ``make flat`` (build/flat/flat_slow.txt and flat_fast.txt)
   * - S2
     - The specification derives the top's outline but not the spine's area
       and utilization, so it does not show why the outline is not smaller.
     - minor
     - The Floorplan section derives the spine's area and rows from W and H,
       gives its standard-cell utilization in run 006 and what it counts, and
       states that the 2:1 aspect with eight tile columns fixes the height.
     - The Floorplan section of the specification
   * - S3
     - The tile's picture shows the M5 and M6 straps and little else, so its
       placement and signal routing cannot be read.
     - minor
     - The picture hides the supply grid, fill and decap, cell pins and vias,
       and shows the cells and the signal routing. The specification shows it
       in the Floorplan section.
     - ``make image-tile``, doc/images/orbg_tile.png
   * - S4
     - The top's one surviving control mutant, ``gen_slot[5].u_reset_sync``
       stuck released, is explained in the README only, and the specification
       does not say which registers that slot reset alone clears.
     - minor
     - The Resets section lists every register that a slot reset clears and
       the source that clears its input. None is cleared by the slot reset
       alone. The mutant stays listed as a miss of the testbench.
     - The Resets section of the specification, and the sign-off command's
       mutant run (run 006, survivor 106)
   * - S5
     - The top's global route ended with 2 gcell edges 1 track over the
       adjusted capacity.
     - minor
     - The edges lay in the rows above the SRAM gap, where the placer packed
       the sorter's rank-table registers and their gated clocks to its 0.60
       target while the spine is 16% used. The top's placement density is
       0.50, and the global route ends with no overflow.
     - run 007 (global route of the top)
   * - S6
     - The top's static IR drop at sign-off is 1.96% against its 2% share.
     - moderate
     - The peak was at the centre of SRAM 0, whose current enters through M4
       rails that the core grid's M5 straps cross only three times a net. A
       macro grid of M5 straps at 2.16 um over each SRAM crosses them about
       eight times a net.
     - run 007 (the sign-off command's ir check and ``make ir-split``)
   * - S7
     - Each reset alone is swept across a waiting codeword at three offsets
       only.
     - moderate
     - Each reset alone is swept at the minimum length over every cycle of
       both crossings, with a beat offered in the first cycle after the
       release, and the reset runs start from random register values.
     - ``test=core_reset``, ``test=fabric_reset`` and ``test=both_resets``
   * - S8
     - The project's own checks have no configured faults, and the sign-off
       command's faults item is not applicable at either level (run 006).
     - moderate
     - Every own check has a planted fault in the sign-off configuration of
       its level (tests/faults), which the check must catch.
     - the sign-off command's faults check, run 007
   * - R1
     - The top's clock tree is the tree builder's own. Every register shares a
       chain of four buffers from the port to a root at the die centre, and
       the tree's topology moved by tens of picoseconds with small placement
       changes. ``core_clk`` reached its latest flip-flops 400.1 ps after the
       port against the limit of 400 ps (run 007).
     - moderate
     - A designed trunk and H-tree take ``core_clk`` to one tap a tile column,
       and the tree builder builds only the local trees. The tile's tree uses
       SLVT buffers and larger clusters. The largest insertion delay is
       344.1 ps, and a second placement at another density gives 349.8 ps.
     - ``make clocks`` and the placement at density 0.55, run 009
   * - R2
     - The flow's last timing repair is at global route. The top's hold slack
       of +10 ps at repair ended at +3.7 ps after detailed routing (run 007).
     - moderate
     - An ECO stage on the routed database times it with extracted parasitics
       at both corners, repairs setup and hold with the flow's margins, and
       routes again only the nets that it touched. It fails when a violation
       remains.
     - the ECO stage's report at both levels, ``make -f Makefile -f
       tests/faults/faults.mk LEVEL=orbg_tile eco-tight-clock``, run 009
   * - R3
     - The insertion-delay limit of 400 ps is given without what it protects.
     - minor
     - The specification's Clocking section says what the SoC's tree has to
       match and what the derate takes at that delay.
     - specification, Clocking
   * - R4
     - The SRAM clock pins are clocked 39 to 45 ps after the mean of the
       top's flip-flops at the slow corner (419 to 425 ps from the port),
       where the tree builder happened to hang them, with no stated aim
       (clock report of the clean-checkout build of release 1.0).
     - minor
     - The SRAM pins aim at the registers' mean, since their read and write
       paths have about 200 ps of setup slack, and a late SRAM clock needs
       delay cells for hold. Each is hung on the local tree by arrival.
     - ``make clocks`` (SRAM clock pins), run 009
   * - R5
     - The drop split took its workload activity from a copy of the last
       sign-off run's, because every sign-off run empties its folder. The
       top's first ``--release`` run of release 1.1 failed its faults check
       on release 1.0's copy, and the release needed a manual ``make
       ir-split`` between the record and the release run (run 009).
     - moderate
     - The split simulates each level's workload on its final netlist itself,
       keeps the hashes of every file that the run read as the activity's key,
       and refuses an activity whose key does not match. The top's
       ``missing_strap`` fault runs in every whole run.
     - ``make ir-split``, the faults check's ``missing_strap``, run 010
   * - R6
     - ``make signoff`` at the release commits of 1.0 and 1.1 skipped
       ``paths-tile`` and ``paths-top``, because both shorthands shared one
       pattern rule (commit c39f6bf fixed the rule).
     - minor
     - One rule a shorthand. The clean-checkout run of ``make signoff`` shows
       both reports run and pass.
     - ``make signoff`` on a clean checkout, run 010
   * - R7
     - ``fabric_clk``'s largest insertion delay rose from 233.5 to 279.2 ps
       between runs 007 and 009, with the cause not studied.
     - minor
     - The tree builder copies the clock gates of every clock or of none, and
       copied the ingress FIFO's eight gates, which it hung 175 to 210 ps down
       the tree and balanced the rest to them. Holding those gates at ICGx4
       took release 1.1's layout to 216.2 ps, but release 1.2's layout to
       263.5 ps, where the copies give 220.6 ps, so the copies stay. The
       figure follows the placement of the FIFO's gates, far inside the 400 ps
       limit.
     - ``make clocks``, run 010
   * - R8
     - CI has not been timed since release 1.0 (1,851 s).
     - minor
     - Timed with the time of each lane: 2,491 s on release 1.2 on a loaded
       machine, and 1,880 s on release 1.2.1 on an idle one, where the top's
       mutants lane takes all of it and the other lanes 424 s and 580 s.
     - ``bash .ci/run`` on a clean clone, runs 010 and 011
   * - E1
     - Routing the patch with the flow's ECO stage lets the router move
       neighbours and the clock trunk, and destroying a changed net's wire
       takes its upper segments with it, so wires on M5 to M7 change and the
       masks of the upper layers are no longer those of the base.
     - major
     - The changed nets are routed on M2 to M4 in a session of their own, from
       the DEF, with every other net held as special wiring and the changed
       nets' shapes above M4 kept, and their wiring is spliced into the
       patched DEF (``flow/eco_route.tcl``, ``scripts/splice_def.py``).
     - the sign-off command's ``frozen`` check with M5 to M9 and V4 to V9,
       run 011
   * - E2
     - A change made in ``rtl/`` rebuilds a base that already holds it, so
       nothing is made in metal and the release is no longer the signed-off
       base.
     - major
     - The RTL, model and tests stay frozen, the change is a set of patches in
       ``eco/`` that make applies to a copy, and make checks the rebuilt
       base's GDS against release 1.2's checksums before the patch runs. The
       ECO has a sign-off configuration of its own.
     - ``eco/base.sha256``, ``signoff/orbg_top_eco.toml``, run 011 (at
       commit 1e1b607; from release 1.3 the change is in the RTL)
   * - E3
     - A structural comparison of the new synthesis with the routed base marks
       whole cones as changed, far more logic than the spares hold, and a patch
       mapped onto far spares misses slew and setup.
     - moderate
     - The patch is written against the base's nets found by query and maps
       onto the nearest free spares within 30 um. A trial on release 1.2's
       spares times it before release, and the ECO reports the slack and slew
       of the changed paths after routing.
     - ``make eco-trial`` (run 010), the ECO's timing report (run 011)
   * - E4
     - A dont_touch spare flip-flop stops the tree builder, and a patch that
       clocks a spare flip-flop changes the clock tree.
     - moderate
     - The spare flip-flops are left free of dont_touch, with their clock
       tied, and the final stage checks every spare after the tree and the
       repairs. The specification says that a patch clocking one lists it
       under the ``frozen`` check's ``except`` with its reason.
     - the spare check of the final stage, runs 010 and 011
   * - E5
     - A fixed band around run 009's setup slack would force margins that no
       limit asks for.
     - minor
     - Each level's figures are compared with run 009 in the run record, and
       each change is given with its cause, against the limits and the flow's
       margins only.
     - runs 010 and 011
   * - P1
     - The top counts each tile at its own run's power, on ``test=walk``,
       which loads the tile on about 2% of its cycles, where a tile in the
       top loads on 32 of every 48, and the two were never compared.
     - major
     - Each copy is timed under its activity in the top's gate-level
       workload, and the top counts every tile at the largest copy,
       1.8916 mW against 1.303 mW (``make tile-power``).
     - run 012
   * - P2
     - The top's hold repair took 1,963 cells for 3.6 ps of fast hold, with a
       margin set from one flat reading.
     - moderate
     - The hold study follows each chain of hold cells to its pin: 86% serve
       scan inputs whose capture clock arrives later. On the endpoints nearest
       the margin the flow reads at most 2.1 ps more than sign-off and flat
       timing, from which the margin is set. The hold cells draw 0.20 mW.
     - ``make hold-study``, run 012
   * - P3
     - Release 1.2.1 left the top's slow setup at +28.2 ps, under the flow's
       40 ps repair margin.
     - moderate
     - The change is in the RTL from release 1.3, and its base's top gives
       +58.3 ps in the flow and +69.2 ps at sign-off.
     - run 012
   * - Q1
     - A goal set from the figure with tiles at their own run would be judged
       on an understated block, would not see savings inside the tiles, and
       passes on a run that counts no tile at all.
     - major
     - The reference counts every tile at its measured figure, a project
       check fails when that figure is older than the layouts, and another
       fails unless the top's report counts all 16 copies at it.
     - ``make tile-power-check``, ``make tile-power-report``, the
       ``stale_tile_power`` fault, run 012
   * - Q2
     - A goal missed after three attempts cannot pass a ``--release`` run, so
       a release that went on would go out unsigned under the next release's
       name.
     - major
     - A goal still missed after three attempts stays in signoff/pending with
       the best figure, the ``--record`` run ends open, and the README and the
       release notes say that release 1.3 is not signed off. The goal was met
       at the first recovery layout (48.71 mW against 72.39 mW), so the
       fallback was not needed and both levels passed ``--release``.
     - runs 013 and 014
   * - Q3
     - The tile's outline follows its synthesized area in steps, with 8 um2
       of headroom under the locked 3,300 um2, so a tile change for power can
       move the outline or break the goal.
     - moderate
     - A change of the tile's RTL keeps its synthesized area within the
       outline's step, checked by the floorplan check.
     - ``make check-tile`` on each layout of release 1.3, and in ``make
       signoff`` on a clean checkout of release 1.3 (run 014)
   * - Q4
     - The metal-only patch finder looks for the cap limit that release 1.3 no
       longer has, so the next late change could not use it and its fault
       would fail on a clean copy.
     - moderate
     - The map reads the change as a patch file, the cap change's queries
       write release 1.2.1's patch, and a stand-in patch is tried on the new
       top, where the ``spares_taken`` fault now runs.
     - ``make eco-standin`` (CI), run 012
   * - Q5
     - Release 1.2.1's sign-off cannot be rerun at its commit beside the new
       locked testbench, so a note saying that it rebuilds with its own
       ``make signoff`` would mislead.
     - minor
     - The release notes say that ``make`` at its commit reproduces its GDS,
       that its record stands as run, and that a sign-off run there fails the
       lock check.
     - release notes, release 1.2.1
