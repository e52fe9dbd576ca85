012: release 1.3's base and where its power goes
=================================================

Release 1.3 recovers power at the same clock. Its base is release 1.2.1's change of function (a
control packet with a cap above 3,072 sets the cap to 3,072) made in the RTL itself, laid out with the
flow unchanged. This run records that base, measures the tiles' power in the top's workload, takes the
reference and the goal from it, and breaks the reference down by unit and by class of cell.

Function
--------

The parser, model, model tests, vector generator, front-end unit bench and top testbench take the
change as release 1.2.1's patches had it, and tb/ equals the locked testbench (``signoff lock``: LOCK
PASS). The vectors were written again by the generator: ``config`` loses the caps of 3,073 and 4,095
from the packets that change nothing (22 codewords and 20 results), and the five cap cases are added.
``test=caps`` is the design description's twelfth run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - sign-off ``lock``, ``design``, ``bench`` of the top
     - 3, 14 and 16 items passed, twelve runs
   * - model tests
     - 18 passed, 0 failed
   * - unit benches
     - front end 3 seeds, generator at 6 to 16 tiles, tile 3 seeds and the top smoke run pass

Layout
------

``make ECO_STAGE= top`` laid out the top from the new RTL in 3 minutes 56 seconds. The tile's RTL is
unchanged and its stages were not redone; its GDS is release 1.2's (``5d8ee004``). The top's GDS is
``12e07916``. The flow's ECO stage reads::

    eco: slow setup 58.5 ps, hold 39.2 ps
    eco: fast setup 321.6 ps, hold 14.0 ps
    eco: 2053 cells inserted, 577 resized, 0 moved, 5000 nets rerouted

With the change in the RTL the top's slow setup returns above its 40 ps repair margin: +58.3 ps in the
flow's final timing and +69.2 ps at sign-off, where release 1.2.1 left +17.8 and +28.2 ps. The spares
are placed as in release 1.2: 72 groups and 1,008 cells at the top (1.12% of its cell area, farthest
spine cell 24.0 um from a group) and 12 groups in each tile (0.88%, 11.5 um), each in place after the
repairs.

The metal-only flow now reads its change as a patch file. The cap change's queries write release
1.2.1's patch, which maps onto release 1.2's base exactly as 1.2.1 did (the same 13 spares, 43 nets and
routed DEF, byte for byte). A four-gate stand-in that keeps the function maps onto four spares of one
group of the new top, routes 8 nets on M2 to M4 with 65,879 nets held, and passes the sign-off
command's ``frozen`` check (18 of 18) and ``equiv`` (6 of 6) (doc/metal_changes.rst).

Sign-off
--------

``signoff run signoff/orbg_tile.toml -j 4`` took 13 minutes::

    PASS  slack        30 of 30 items passed, 254 s
    PASS  power        3 of 3 items passed, 523 s
    PASS  mutants      2 of 2 items passed, 696 s
    SIGNOFF PASS orbg_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

``signoff run signoff/orbg_top.toml -j 4``, with the tiles counted as below, took 77 minutes::

    PASS  slack        42 of 42 items passed, 540 s
    PASS  power        4 of 4 items passed, 1901 s
    PASS  ir           2 of 2 items passed, 2450 s
    PASS  mutants      2 of 2 items passed, 4187 s
    PASS  faults       10 of 10 items passed, 101 s
    FAIL  record       14 of 17 items passed, 0 s
    figures: ... power_mw=80.436 period_ns=0.678 setup_slack_ns=0.069223 hold_slack_ns=0.013466 ...
    SIGNOFF FAIL orbg_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

The record check compares with release 1.2's figures in runs/signoff.csv, and power (now counting the
tiles at their measured figure), setup and wire length moved by more than 2%, as expected of a new
layout. This run was not a ``--record`` run. The mutants caught 30 of 30 and 19 of 20 control mutants
(the survivor is release 1.2's, a spine slot's reset synchronizer stuck released), coverage is 100% of
lines and branches, the static drop 1.74%, and the fast hold +13.5 ps at sign-off and +11.7 ps in flat
timing (inside a tile; +13.5 ps on the top's own endpoints).

The tiles in the top
--------------------

The top's sign-off counted each tile at its own run's power, 1.303 mW on the tile bench's
``test=walk``, which loads the tile on about 2% of its cycles. In the top a tile loads on about 32 of
every 48. ``make tile-power`` times each copy on the tile's final netlist and parasitics under that
copy's activity in the top's gate-level workload (runs/012/tile_power.txt)::

    copies: 16, from 1.8492 to 1.8915 mW, mean 1.8667 mW, largest gen_tile[6].u_tile
    the same method on the tile's own workload: 1.3189 mW (+1.2% against the sign-off's)
    counted: 1.8916 mW a copy, 1.45 times the own run's, +9.42 mW on the top's 16 copies

The figure is written to signoff/orbg_top.tile_power.toml, which the top's configuration includes
as ``power.macro_mw``. The project's extraction gives the tile 18.30 pF of wire against the sign-off's
16.66 pF, so the counted figure is about 1% high (1.8706 mW with the sign-off's parasitics).

Reference and goal
------------------

The reference is this run's sign-off power, 80.436 mW on ``test=workload`` at the typical corner:
42.170 mW of cells and SRAMs by Liberty, 8.000 mW of SRAM allowance and 30.266 mW of tiles. Over the
workload's 64 codewords it is 311.4 nJ, 4.87 nJ a codeword. The goal, 90% of it, is 72.39 mW, written
into the specification (Power) and as a ``[[goal]]`` of signoff/orbg_top.toml.

Where the power goes
--------------------

``make power-breakdown`` splits the run's power (runs/012/power_orbg_top.rst, power_orbg_tile.rst):

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Part
     - mW
     - Note
   * - tiles
     - 30.27
     - 16 x 1.8916
   * - column store and SRAMs
     - 25.75
     - the SRAMs 16.40 by Liberty, most of it their clock pins' energy at every edge whatever ``ce``
       is, and 8.00 of allowance
   * - clock network
     - 10.43
     - 805 tree buffers 9.13, trunk and H-tree 0.45, 700 gates and gate copies 0.51
   * - flip-flops clocked in every cycle
     - 10.09
     - 5,505 core flip-flops (within the units below), against 1.01 for 4,544 behind gates
   * - spine slots, sorter, generator, egress
     - 4.99, 3.57, 2.12, 1.89
     - mostly registers clocked in every cycle that change in a few percent of cycles
   * - hold cells
     - 0.20
     - 5,498 cells: 2,214 from the clock tree stage, 1,231 from global route, 2,053 from the ECO stage
   * - leakage
     - 0.65
     - 80% in the SRAMs, 17% in SLVT cells

The registers clocked in every cycle with the most power are the spine slots' tile buses
(``pt_rank`` 672 bits, ``ld_column`` 512 bits, ``pt_syndrome`` 256 bits), the generator's output
(``gen_rank`` 576 bits), the egress FIFO's storage (636 bits, changing in under 0.3% of cycles), the
column store's read data and the sorter's pipeline, each bit of which changes in at most 20% of cycles.

The hold cells
--------------

``make hold-study`` (runs/012/hold_study.rst) follows each chain of hold cells to the pin that it
serves. 3,244 of the 3,786 chains, with 4,750 of the 5,498 cells, end at a flip-flop's scan input:
the scan chains are stitched by place before the clock tree, and on the endpoints within 30 ps of the
margin the capture clock arrives later than the launch clock by a median 8.5 ps. The rest serve data
inputs (337 cells), the SRAMs' inputs (225) and the tiles' scan inputs (9). On the 71 endpoints within
5 ps of the flow's least hold slack, the flow reads at most 2.1 ps more than the sign-off run and flat
timing, and on all 7,292 endpoints within 30 ps at most 7.0 and 8.2 ps more. The hold cells draw
0.20 mW, 0.25% of the block, so restitching the chains by clock arrival is not worth its risk here.

Not run
-------

CI was not timed on this commit. The sign-off runs here are plain runs, neither ``--record`` nor
``--release``.
