015: release 1.3.1
==================

Release 1.3 had two faults in the top's RTL. A core reset asserted shortly before a fabric edge could
make the block and the ingress stream partner disagree on whether a beat was transferred, so that a
packet was lost or misframed and every later codeword number stood one below the partner's count
until a fabric reset. And a column beat of a code packet took 17 core cycles where the interface
specification gives 16. This run mends both in the RTL, times the reset's assertion in the SDC, lays
the top out once for both, and signs it off. The tile is unchanged.

The handshake at a core reset
-----------------------------

``s_axis_tready`` was ``ready_q & ~in_reset``, and ``in_reset`` followed the core reset copy, which
``core_rst_n`` clears asynchronously. The port could therefore fall at any time within a fabric cycle,
while the framer decided on a transfer from its own register of the same wire, sampled at the edge with
no external delay. A partner that sees the port through some of its 900 ps of output budget still saw
it high at that edge and counted the beat; the framer did not. The port was not a register output on
this path, and the output budget could not hold for it.

``s_axis_tready`` is now ``ready_q`` gated only by the fabric reset, which the partner shares as
ARESETn. ``ready_q`` clears at the first fabric edge at which the core reset copy is low, and a beat
taken at that edge belongs to the cut packet, as the interface specification already said: a first
beat there uses up a codeword number and the rest of its packet is dropped up to ``s_axis_tlast``.
The egress needed no change, since every ``m_axis`` output comes from a register that only the fabric
reset clears.

The SDC bounded the reset ports by 678 ps only up to the synchronizers' clear pins, because STA leaves
the clear-to-output arcs untimed by default, so nothing bounded the edge at which a core reset takes
effect in the fabric domain. The SDC now sets ``sta_preset_clear_arcs_enabled``, and its 678 ps bound
covers every path from a reset port through a synchronizer's clear to a register, setup included. A
core reset therefore takes effect at the first fabric edge after its assertion, or at the second when
the assertion falls less than 678 ps before the first, which is how the documents now define it. The
path from ``fabric_rst_n`` to ``s_axis_tready`` is a false path, with its reason: the partners are in
reset from the same assertion and take no transfer. The hand-off writes the setting back at the head of
each written SDC, since ``write_sdc`` leaves it out.

Release 1.3's routed top, timed with the new SDC in OpenSTA without parasitics and with ideal clocks,
showed what the old SDC hid: ``s_axis_tready`` 892 ps short of its output budget from ``fabric_rst_n``
and 828 ps from ``core_rst_n``, and the enables of the ingress FIFO's entry clock gates up to 79 ps
short of the 678 ps bound.

The column beat period
----------------------

The parser took a column beat when ``~config_busy``, and ``busy_q`` stays high through the cycle of
the engine's fourth write, so each column beat took 4 x 4 + 1 core cycles. The configuration now
gives ``column_ready``, high when the engine is idle or in the cycle of its last write
(``last_write_q``, registered a cycle ahead from phase 2 of column index 3), and the parser takes
column beats on it. The engine already let ``column_take`` restart it ahead of ``done``. Headers still
wait until the engine is idle, because they read the settled n and written bit.

Tests
-----

``tests/unit/run_ingress.sh`` is a new unit bench of the ingress and configuration, with the units
connected as in ``orbg_top``. Its partner samples ``s_axis_tready`` through a wire delay and counts a
transfer where its delayed copy and its ``tvalid`` are high at an edge. ``core_rst_n`` is asserted
inside that delay before the edge that offers a ``tlast`` beat and before one that offers a first beat,
at delays of 250, 400, 800 and 880 ps, and once outside it. The bench checks that only the cut packet
is lost, that every other codeword reaches the parser whole with the partner's count of first beats as
its number, and that ``s_axis_tready`` moves only at fabric edges unless the fabric reset moves it.
Then four code packets go back to back at the line rate, and the bench checks that the parser takes a
column beat every 16 core cycles, that each packet's writes take 512 core cycles, and that the
columns, n and written bits are the packets'.

It passes on seeds 1 to 6 with the mended RTL (2,150 checks each). Built on release 1.3's RTL
(``RTL_DIR=``), it fails on seeds 1 to 3: every cut case inside the delay loses or renumbers a packet
(after the cut at packet 2's ``tlast`` beat, packet 3 is lost too and packets 4 and 5 carry numbers
3 and 4; after the cut at packet 2's first beat, packets 3 to 5 carry numbers 2 to 4), the port moves
between fabric edges at every cut, and column beats come 17 core cycles apart, 543 cycles of writes a
packet. The case outside the delay passes on both.

The front unit bench's reset check now allows ``s_axis_tready`` high at the first fabric edge after a
core reset's assertion, as the locked top bench does since its copy in this run; it passes on seeds 1
to 3. The locked top bench passes all 12 runs on the mended RTL.

The integration notes now let either clock stop outside reset. The top's unit smoke bench runs its
vectors a second time with ``core_clk`` held for 600 of its cycles while a code packet's column writes
are in progress, and ``fabric_clk`` for 200 of its cycles inside a codeword packet with six results
still to come; both runs check all 21 result beats and pass.

Layouts
-------

``make top`` rebuilt the tile to the same GDS as release 1.3 (SHA-256 ``948e9129...``), so the tile's
layout, views and release run stand unchanged, and laid out the top from the mended RTL.

The first layout had every path from a reset port through a synchronizer's clear held to 678 ps. The
flow met it (the flow's slow setup +59.5 ps, fast hold +12.0 ps, the reset paths at least +119 ps), and
the top's sign-off ``--release`` run on it passed 31 checks. Its power breakdown, however, counted
8,594 SLVT cells, 13.3% of the top's cells, where the README's target allows no more than release
1.2's 9.5% (release 1.3: 7.3%). The SLVT count rose at the clock tree stage, from 1,760 after placement
to 12,181, and global route left 8,595. Two more layouts in scratch folders showed the cause: release
1.3's commit rebuilt to 5,598 SLVT cells at global route, and the mended RTL with the clear arcs left
untimed to 6,111. The repair after the clock tree held the paths through the slot synchronizers'
clears, which run the length of the spine into the tiles, at its 40 ps setup margin (+45.8 ps on
``gen_slot[7]`` after that repair), and the sizing that comes with it moved cells across the top to
SLVT. That layout was not released.

In the core domain nothing depends on the edge at which an assertion arrives, so the paths through the
core domain's synchronizers now get 1,356 ps, and those through the fabric domain's keep 678 ps. The second
layout has 5,708 SLVT cells after global route and after the ECO stage, and in the flow +60.5 ps of slow
setup and +13.9 ps of fast hold after the ECO stage's hold repair. Its GDS has the SHA-256
``496fd766fe431d70aee62eae0331ea3c9d30b02b17f608a17fc9d4481e5d9ac7``.

The tile is counted in the top at 1.1659 mW a copy, measured again in the new top's workload (release
1.3: 1.1610 mW).

Sign-off
--------

The tile's ``--release`` run, at the start of this run, passed with the figures of release 1.3::

    figures: ... power_mw=1.2076 period_ns=0.678 setup_slack_ns=0.054607 hold_slack_ns=0.010754 ...
    SIGNOFF PASS orbg_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

No commit of this run changes a file that the tile's configuration reads.

For each top layout, ``signoff run signoff/orbg_top.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,sdc`` renewed the top's figures in
runs/signoff.csv (every one of those checks passed), and the ``--release`` run followed at the
commit of that record. For the second layout, the record is commit 13a9513 and its release run took 98
minutes, 86 of them before the mutants check ended::

    PASS  mutants      2 of 2 items passed, 5139 s
            note: survivor 107 (control): rtl/orbg_reset_sync.sv:23: gen_slot[5].u_reset_sync.rst_n stuck at 1
    PASS  drc          3 of 3 items passed, 5539 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       11 of 11 items passed, 189 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=49.812 period_ns=0.678 setup_slack_ns=0.068619 hold_slack_ns=0.013811 ...
      exceptions=20 excepted_endpoints=2761 max_delays_ns=2.034 multicycles=5
    SIGNOFF PASS orbg_top: 31 passed; not applicable: frozen, antenna, rebuilt

Mutants: 30 of 30 and 19 of 20 control, the survivor the same as release 1.3's. Coverage: 778 of 778
lines and 265 of 265 branches. Drop: 1.06% on VDD and 1.02% on VSS, at the SRAMs. Clock-pin slew at
the typical corner: 36.7 ps. The first layout's release run had passed 31 checks too, with +67.5 ps of
setup, +12.9 ps of hold and 49.36 mW; it was not released, for the SLVT share above.

Project checks
--------------

After the release run, the project checks that ``make signoff`` runs after its sign-off runs all
passed on the second layout (``check-tile check-top paths-tile paths-top shift-tile shift-top
reset-xcheck flat clocks ir-split scan-paths handoff``, ``tile-power-check tile-power-report`` and
the route check of each level), and ``make power-breakdown`` read the release run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (run 014)
     - Release 1.3.1 (this run)
   * - flat setup, slow: ``core_clk``, ``fabric_clk``
     - +52.5, +413.4 ps
     - +52.5, +254.1 ps
   * - flat hold, fast: ``core_clk``, ``fabric_clk``
     - +10.5, +15.7 ps
     - +10.7, +16.0 ps
   * - flat shift setup, slow
     - +216.1 ps
     - +217.9 ps
   * - early stop, flat, slow
     - +98.5 ps
     - +110.0 ps
   * - largest insertion, ``core_clk``, slow; skew
     - 365.4 ps; 42.7 ps
     - 352.2 ps; 34.7 ps
   * - tiles from the top's mean; SRAM clock pins
     - -19.1 to +7.7 ps; -1.1 to +8.5 ps
     - -17.1 to +2.6 ps; -5.3 to +8.2 ps
   * - drop split: top VDD and VSS, tile, largest sum at a tile
     - 0.95% and 0.84%, 0.38% and 0.44%, 0.60%
     - 0.82% and 0.82%, 0.38% and 0.44%, 0.62%
   * - SLVT cells of the top
     - 4,792 (7.3%)
     - 5,708 (8.9%)
   * - hold cells of the top
     - 4,751, 0.18 mW
     - 4,312, 0.14 mW
   * - clock network of the top
     -
     - 8.46 mW

The flat slow setup of ``fabric_clk`` reads +254.1 ps where release 1.3 read +413.4 ps; which path
sets it was not traced in this run. ``make clocks-stability`` on the
second layout's constraints gave 347.3 and 348.4 ps at densities 0.50 and 0.55, 1.1 ps apart; on the
first layout's it gave 355.5 and 341.2 ps, 14.3 ps apart. The tree was not changed, so this margin
comes from the layout.

The hand-off package was built from the two release runs, and ``make handoff-check`` passed. Its
written SDCs begin with the setting that times reset assertions through the clears.

CI
--

``bash .ci/run`` on a clean clone, with an empty environment and HOME, passed 27 of 27 steps on commit
25353ea (the first layout) in 2,444 s, and on commit 3b7164d, whose layout files are those of the
release, in 3,308 s, beside the record and release runs. The new step ``unit_ingress`` took 24 and
29 s. The clean build of 3b7164d gave the release's GDS for both levels, byte for byte.

Not run
-------

``make signoff`` on a clean checkout of the release commit was not run; the release runs were made in
the working build, whose layouts CI's clean build reproduced. ``make tile-power``'s measurement and the
drop split use the workload of the mended RTL, which takes 5,680 core cycles.
