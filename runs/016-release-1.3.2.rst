016: release 1.3.2
==================

Release 1.3.1 took each reset into the fabric domain through a synchronizer whose output was cleared at
once by the assertion, and every fabric register that the reset clears used that level as a
synchronous reset. Each flip-flop therefore took an assertion that fell close to a fabric edge at that
edge or at the next, independently of the others. This run makes the fabric domain take each reset at
one edge, tests it with a new unit bench that fails on release 1.3.1, lays the top out once, and signs
it off. The tile is unchanged.

The fault
---------

The result FIFO's fabric end (``read_pointer``, ``read_gray`` and the write-pointer synchronizer
``u_write_gray_sync``) was cleared by ``fabric_rst_n & fabric_core_rst_n``, and the egress output
stage, which only the fabric reset clears, took an entry whenever the FIFO was not empty and its
register was free. With the FIFO empty after three results had left, a core reset taken by the
synchronizer at E1 and by the read pointer only at E2 made the FIFO look non-empty between the two
edges, and the output stage took storage entry 3 at E2 and sent it whole: a never-written entry, or
an old result. With the split the other way, it sent result 0 again. With results queued, the same
split let a queued result leave where the interface specification says it is lost. Zero-delay
simulation of the top cannot show this, because every register takes the reset at the same edge.

The ingress had the same cause. The framer and the ingress FIFO's write side took the same copy and
the fabric reset synchronizer's output. At a fabric reset alone, the core end of that FIFO keeps
reading the Gray write pointer until the pipeline reset reaches it, so a pointer cleared bit by bit
at two edges could point ahead of what was written.

The mend
--------

``orbg_reset_sync`` has a parameter ``ASYNC_ASSERT``. The two fabric-domain synchronizers
(``u_fabric_reset_sync`` and ``u_core_reset_copy``) set it to 0: the first flop keeps its
asynchronous clear, and the second has none and takes the assertion at a fabric edge, the first
after the assertion or the second when it falls less than 678 ps before the first. Every fabric
register that either reset clears now takes it from these registers at the next edge, together. From
the edge that takes the assertion:

* ``s_axis_tready`` is ``ready_q`` gated by both reset registers, so it falls at that edge for either
  reset and moves only at fabric edges. The asynchronous gating by ``fabric_rst_n`` and its false path
  are gone.
* The output stage's ``entry_valid`` is gated by the read side's reset, so it takes no entry while
  the fabric end still holds its old state, and the fabric end clears at the next edge.
* ``m_axis_tvalid`` is ``valid_q`` gated by the fabric reset register, so at a fabric reset it falls
  at that edge, and ``valid_q`` clears at the next.

A core reset therefore reaches the output side at one edge: the result held in the output register
is sent whole and every queued result is lost. The fabric ends now clear one fabric period after
the edge that takes the reset, so the minimum reset length covers 3 x 2,034 - 2 x 678 = 4,746 ps, and
the specified 8,136 ps still holds. At a fabric reset alone the fabric ends clear more than 2,034 ps
after the assertion, later than the pipeline reset's synchronizers take the request (1,356 ps), so the
core ends are held in reset by the edge at which they would first act on a cleared pointer. The
documents say this in the specification (Resets), the interface specification (Shared resources and
resets) and the integration notes (Port budgets, Resets).

The crossing check of the sign-off command passes with the new synchronizers (7 of 7), whose second
flops are now scan flops on the fabric chain, with ``test_mode`` still holding both resets released.

Tests
-----

``tests/unit/run_reset_edge.sh`` builds two copies of the top. Copy B's core reset falls 2 ps after
the fabric edge E1, and copy A's x ps before it. 1 ps after E1, a random bit mask of each fabric
register that takes the reset (the two synchronizers' second flops, the result FIFO's fabric end, the
output stage, the framer and the ingress FIFO's write side) is copied from B into A, which gives A the
spread between clears that a reset arriving late in the edge can leave. A register that the
assertion cleared at once is left alone. x is random below 678 ps, and above it for a few resets
with no copies. No configuration is written, so every result is the hard decision with abandon 1
and count 0, checked against the model. Each seed has 16 resets of two cases: the FIFO empty after
its results have left, and results queued behind one held on the port at beat 0, 1 or 2. After
each reset only the held result may leave before the two codewords sent after it, every result must
be the model's in order, and nothing more may leave after the drain.

On this release's RTL it passes seeds 1 to 3 (16 resets, 12 to 15 copied values and 130 to 133
results each, 122 s with the build in CI). On release 1.3.1's RTL (``RTL_DIR=``) it fails all
three seeds, in copy A only::

    ERROR 257551 ps, reset 0: copy A: result 0 (6a66a80ba05ee333 28381a412118fb1c 0000000000010000) left after result 2, so it was sent again
    ERROR 10077703 ps, reset 15: copy A: result 77 (d8327256a63e7939 dec6dfdfdf3fc169 0000004d00010000) left, but it was queued at core reset 15 and is lost

What it cannot show: a late register is always exactly one edge late, with B's value, so a
metastable flip-flop is not modelled. Verilator has two states, so a never-written entry shows as
random data that fails the comparison. The stream is quiet around each reset, so a late framer
register does not reach the ports, and the fabric reset is not asserted after the start. The
fabric edges sit 250 ps after a core edge, so the core end of the result FIFO clears before E1 only
when x is above 250 ps. With ``m_axis_tready`` low through the reset, the held result at beats 0
and 1 gives the output stage nothing to take, so those resets did not fail on release 1.3.1; the
held result at beat 2 leaves at E2, where a queued result may follow only when the reset took
effect at E2, which the bench allows.

The locked top bench passes all 12 runs, the top smoke bench both runs (21 result beats each), the
ingress bench seeds 1 to 6 and the front bench seeds 1 to 3, with the synchronizers as in the top.
The ingress bench now checks that ``s_axis_tready`` moves only at fabric edges for both resets, and
the front bench that it is low at every fabric edge at which either reset register is low.
``make reset-xcheck`` passes.

Layouts
-------

``make top`` laid the top out from the mended RTL; the tile was not rebuilt and its GDS is release
1.3's (SHA-256 ``948e9129...``). The first layout met the flow's margins (slow setup +47.2 ps, fast
hold +12.0 ps) with 5,179 SLVT cells (7.9%), and its sign-off record passed, but ``make clocks`` put
SRAM 0's clock pin 11.5 ps before the mean of the top's flip-flops at the fast corner, over the 10 ps
of the README. The tree step had sized that SRAM's clock gate on placement estimates at +1.9 and
-3.3 ps from the mean, and routing moved the pin by 7 to 8 ps.

The ECO stage now reads each SRAM's clock pin on the extracted wires and, where it misses the mean by
more than 6 ps at either corner, tries every size of ``CTS_MACRO_BUFFER`` for its gate and keeps the
one that misses least. On this layout::

    eco: macro clock u_column_store.g_sram[0].u_sram.u_ram/clk at -3.7 -10.4 ps from the aim with ICGx3_ASAP7_75t_L, 2.0 -5.9 ps with ICGx2_ASAP7_75t_SL
    eco: macro clock u_column_store.g_sram[1].u_sram.u_ram/clk at 6.3 -4.3 ps from the aim with ICGx4_ASAP7_75t_SL, 3.8 -4.9 ps with ICGx5_ASAP7_75t_SL
    eco: macro clock u_column_store.g_sram[2].u_sram.u_ram/clk at 3.1 0.2 ps from the aim, within 6 ps, ICGx3_ASAP7_75t_SL kept
    eco: macro clock u_column_store.g_sram[3].u_sram.u_ram/clk at 7.6 -3.0 ps from the aim with ICGx4_ASAP7_75t_SL, 5.1 -3.7 ps with ICGx5_ASAP7_75t_SL

``make clocks`` then gave the SRAM pins -6.4 to +4.9 ps over both corners. The tile has no such
macro, so its ECO stage ran again with the same result (0 cells changed) and its GDS is unchanged.
The layout after the ECO stage has, in the flow, +47.2 ps of slow setup and +12.0 ps of fast hold,
5,180 SLVT cells (7.9%) and 65,546 placed cells. Its GDS has the SHA-256
``a1183c7292293fc7c3252ce77638b0b3bb400f455ae70b2e14551b457d7d176e``. The tile is counted in the top at
1.1659 mW a copy, measured again in the new top's workload (16 copies from 1.124 to 1.166 mW), as in
release 1.3.1.

Sign-off
--------

The tile's ``--release`` run was made at commit 83116de, on a layout whose files are release 1.3's::

    figures: ... power_mw=1.2076 period_ns=0.678 setup_slack_ns=0.054607 hold_slack_ns=0.010754 ...
    SIGNOFF PASS orbg_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

A first tile run failed its faults check: the project had grown over 3 GB with scratch builds under
build/, so the copy that a fault is planted in lacked the hand-off files over 1 MB, and ``make
handoff`` failed without the fault. The scratch builds were moved out and the run passed. No later
commit of this run changes a file that the tile's configuration reads.

``signoff run signoff/orbg_top.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,sdc`` renewed the top's figures for each
of the two top layouts; every one of those checks passed both times. The record of the second is
commit 2d76f22, the release commit, and the top's ``--release`` run at it took 86 minutes, 82 of them
before the mutants check ended::

    PASS  mutants      2 of 2 items passed, 4910 s
            note: survivor 107 (control): rtl/orbg_reset_sync.sv:41: gen_slot[5].u_reset_sync.rst_n stuck at 1
    PASS  faults       11 of 11 items passed, 133 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=48.507 period_ns=0.678 setup_slack_ns=0.058542 hold_slack_ns=0.01196 ...
      exceptions=19 excepted_endpoints=2483 max_delays_ns=2.034 multicycles=5
    SIGNOFF PASS orbg_top: 31 passed; not applicable: frozen, antenna, rebuilt

Mutants: 30 of 30 and 19 of 20 control, the survivor the same as before. Coverage: 785 of 785 lines
and 267 of 267 branches. Drop: 1.08% on VDD and 1.01% on VSS, at the SRAMs. Clock-pin slew at the
typical corner: 34 ps. Crossings: 7 of 7. The exceptions are 19, one fewer than release 1.3.1's, on
2,483 endpoints.

Project checks
--------------

After the release runs, the project checks that ``make signoff`` runs after its sign-off runs all
passed (``check-tile check-top paths-tile paths-top shift-tile shift-top reset-xcheck flat clocks
ir-split scan-paths handoff``, ``tile-power-check tile-power-report`` and the route check of each
level), ``make handoff-check`` passed on the package rebuilt from the two release runs, and ``make
power-breakdown`` read the top's release run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3.1 (run 015)
     - Release 1.3.2 (this run)
   * - flat setup, slow: ``core_clk``, ``fabric_clk``
     - +52.5, +254.1 ps
     - +52.5, +305.3 ps
   * - flat hold, fast: ``core_clk``, ``fabric_clk``
     - +10.7, +16.0 ps
     - +9.4, +15.4 ps
   * - flat shift setup, slow
     - +217.9 ps
     - +258.5 ps
   * - early stop, flat, slow
     - +110.0 ps
     - +121.6 ps
   * - largest insertion, ``core_clk``, slow; skew
     - 352.2 ps; 34.7 ps
     - 356.7 ps; 39.0 ps
   * - tiles from the top's mean; SRAM clock pins
     - -17.1 to +2.6 ps; -5.3 to +8.2 ps
     - -19.4 to +5.3 ps; -7.2 to +6.0 ps
   * - drop split: top VDD and VSS, tile, largest sum at a tile
     - 0.82% and 0.82%, 0.38% and 0.44%, 0.62%
     - 0.75% and 0.83%, 0.38% and 0.44%, 0.60%
   * - SLVT cells of the top
     - 5,708 (8.9%)
     - 5,180 (7.9%)
   * - hold cells of the top
     - 4,312, 0.14 mW
     - 5,186, 0.19 mW
   * - clock network of the top
     - 8.46 mW
     - 7.14 mW
   * - power of the top
     - 49.81 mW
     - 48.51 mW

The top's power fell by 1.30 mW, 1.32 mW of it in the clock network; which of its buffers changed was
not traced. ``make clocks-stability`` gave 350.8 and 352.4 ps at densities 0.50 and 0.55, 1.6 ps
apart. The tree was not changed, so this margin again comes from the layout. The energy per codeword
is 2.92 nJ (186.8 nJ over the workload's 64 codewords and 5,680 core cycles).

CI
--

``bash .ci/run`` on a clean clone of commit 2d76f22, with an empty environment and HOME, passed 28 of 28
steps in 3,071 s, beside the top's release run. The new step ``unit_reset_edge`` took 122 s, and the
lane of the top's function checks 3,068 s. The clean build gave the release's GDS for both levels, byte
for byte.

Not run
-------

``make signoff`` on a clean checkout of the release commit was not run; the release runs were made in
the working build.
