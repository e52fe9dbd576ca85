013: power recovery of release 1.3
===================================

Run 012 put release 1.3's base at 80.44 mW on the workload at the typical corner, with each tile
counted at 1.8916 mW as measured in the top, and set the goal at 72.39 mW. Its breakdown put 30.3 mW
in the tiles, 16.4 mW in the SRAMs by Liberty, 10.4 mW in the clock network and 10.1 mW in 5,505 core
flip-flops clocked in every cycle, most of which change in a few percent of the cycles. Every change
below clocks a register or an SRAM only in the cycles in which it takes data that is used, and holds
its last value otherwise, so nothing changes at the ports.

Changes and their savings
-------------------------

Each change was laid out on its own from the base and its power measured by the sign-off command's
power check on that layout (``--only power``), with the tiles counted at run 012's 1.8916 mW except
where the tile itself changed. The prediction is the breakdown's own power of the registers times the
share of cycles in which their gate is shut, plus a share of the clock tree for the top's changes.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Change
     - Cause in run 012's breakdown
     - Predicted mW
     - Measured mW
   * - SRAM clocks gated by the SRAM's own enable (enabled in 40.45% of cycles)
     - 4 SRAMs, 16.40 mW, clock pin energy at every edge
     - -9.46
     - -9.46
   * - tile's load, pattern and read data registers gated by ``ld_valid``, ``pt_valid`` and its
       register
     - 345 of the tile's 2,393 flip-flops clocked in every cycle, 0.65 mW of the tile's own run and
       most of its 0.46 mW tree
     - about -0.8 a tile, -12.8 in all
     - -0.730 a tile (1.8916 to 1.1619), -11.68
   * - spine slots' pattern and load registers, the generator's outputs and the column store's
       registers loaded only with valid data
     - 2,805 bits, 4.30 mW, enabled in 2% to 40% of cycles, and their tree
     - -4.17 and about -3.6 of tree
     - -3.83 and -1.85 of tree
   * - sorter, egress, collector, configuration and parser registers gated by their load condition
     - 2,491 bits, 4.21 mW, enabled in 0.3% to 18% of cycles
     - -3.81 and up to -3.6 of tree
     - -3.52, the tree +0.22 (new gates and 143 copies)
   * - the top's hold margin from 14 to 11 ps (hold study of run 012)
     - 5,498 hold cells, 0.20 mW
     - small
     - 4,751 cells, 0.18 mW in the combined layout

The SRAM and tile changes gave what was predicted. The top's clock tree gave about half of what was
predicted where the slots and generator were gated, and nothing where the sorter and egress were,
because the tree's reach, not its count of sinks, sets most of its power, and the new gates were
copied by the tree builder.

All the changes together
------------------------

The combined layout at the pinned thread counts gave, in the flow, +59.6 ps of slow setup and
+12.2 ps of fast hold, and its power check read 48.79 mW. ``make clocks`` then put one SRAM clock pin
11.1 ps after the registers' mean at the slow corner, against the 10 ps aimed at. The tree stage chose
each SRAM's gate from the path of the nearest leaf net alone, one gate at a time, and a later gate on
the same net moved the earlier one by 3.4 ps. It now chooses from the paths of the four nearest leaf
nets within 40 um, in two rounds with every gate in place, and logs every candidate. The SRAM pins then
lie -1.1 to +8.5 ps from the mean at both corners with the sign-off run's parasitics (``make clocks``).
The final layout (commit b39203f) gives, in the flow::

    eco: slow setup 53.2 ps, hold 35.8 ps
    eco: fast setup 323.1 ps, hold 12.0 ps
    eco: 1663 cells inserted, 224 resized, 0 moved, 3727 nets rerouted

A tile in the top's workload draws 1.1197 to 1.1609 mW over its 16 copies (``make tile-power``),
below its own run's 1.208 mW, and the top counts each at 1.1610 mW. The sign-off power check of the
layout before the SRAM gate change read 48.79 mW, 39.3% under the reference and 23.6 mW under the goal: 188.9 nJ over the workload's 64
codewords, 2.95 nJ a codeword against 4.87 nJ.

The tables below come from that power check (``make power-breakdown``). The final layout reads
48.71 mW in the record run below, whose breakdown is runs/013/power_orbg_top.rst.

.. list-table:: Power by part, mW, sign-off power check
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Run 012
     - Run 013
     - Change
   * - tiles (16 copies)
     - 30.27
     - 18.58
     - -11.69
   * - SRAMs by Liberty
     - 16.40
     - 6.94
     - -9.46
   * - SRAM allowance
     - 8.00
     - 8.00
     -
   * - clock network
     - 10.43
     - 7.57
     - -2.86
   * - flip-flops
     - 11.36
     - 3.84
     - -7.52
   * - other cells
     - 3.98
     - 3.87
     - -0.11
   * - total
     - 80.44
     - 48.79
     - -31.64

.. list-table:: Power by unit, mW
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Run 012
     - Run 013
   * - tiles
     - 30.27
     - 18.58
   * - column store and SRAMs (with the allowance)
     - 25.75
     - 15.76
   * - clock network
     - 10.43
     - 7.57
   * - spine slots
     - 4.99
     - 2.84
   * - sorter
     - 3.57
     - 2.13
   * - generator
     - 2.12
     - 0.96
   * - egress
     - 1.89
     - 0.17
   * - configuration and parser
     - 0.54
     - 0.13
   * - ingress, context, collector, reset synchronizers
     - 0.88
     - 0.65

.. list-table:: Power by class of cell, mW
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Run 012
     - Run 013
   * - core flip-flops clocked in every cycle
     - 5,505 cells, 10.09
     - 369 cells, 0.68
   * - core flip-flops behind a gate
     - 4,544 cells, 1.01
     - 9,681 cells, 2.99
   * - tree builder's core buffers
     - 805 cells, 9.13
     - 1,101 cells, 5.91
   * - clock gates and their copies
     - 708 cells, 0.51
     - 871 cells, 0.88
   * - hold cells
     - 5,498 cells, 0.20
     - 4,751 cells, 0.18
   * - SLVT cells, leakage
     - 5,884 cells, 0.110
     - 4,792 cells, 0.105

Targets against release 1.2
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Release 1.2 (run 010)
     - Release 1.3 (this run)
   * - setup at sign-off, tile and top
     - +37.0 and +53.1 ps
     - +54.6 and +62.0 ps
   * - fast hold at sign-off, top, and flat
     - +17.2 and +11.7 ps
     - +10.5 and +10.5 ps
   * - register-file read and early stop, flat, slow
     - +36.6 and +132.6 ps
     - +52.5 and +98.5 ps
   * - SLVT share, tile and top
     - 2.7% and 9.5%
     - 2.7% and 7.3%
   * - tile utilization and outline
     - 64.1%, 57.456 x 57.240 um
     - 64.2%, 57.456 x 57.240 um
   * - static drop at sign-off, top
     - 1.74%
     - 1.08%
   * - clock insertion, slow, and skew of the top
     - 350.0 and 26.6 ps
     - 365.4 and 42.7 ps
   * - SRAM clock pins from the mean
     - -5.3 to +7.3 ps
     - -1.1 to +8.5 ps
   * - clock structure, two placements
     - 4.1 ps apart
     - 10.3 ps apart, over the 10 ps aimed at
   * - spares, farthest spine cell
     - 24.1 um
     - 24.2 um
   * - throughput
     - 48 cycles a codeword
     - 48 cycles a codeword

The largest insertion and the spread between placements grew because the SRAM clock gates now hang
on the paths of the nearest leaf nets and load them. Both stay within the 400 ps limit, and the spread
misses the 10 ps aimed at by 0.3 ps.

Sign-off
--------

``signoff run signoff/orbg_tile.toml --record -j 4`` at commit 1240cff (the tile is the same at
b39203f, its clock-tree stage giving the same database) took 12 minutes::

    figures: ... power_mw=1.2076 period_ns=0.678 setup_slack_ns=0.054607 hold_slack_ns=0.010754 ...
    SIGNOFF PASS orbg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

``signoff run signoff/orbg_top.toml --record -j 4`` at commit b39203f took 80 minutes::

    PASS  mutants      2 of 2 items passed, 4085 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  faults       10 of 11 items passed, 164 s
    figures: ... power_mw=48.712 period_ns=0.678 setup_slack_ns=0.062046 hold_slack_ns=0.010471 ...
    SIGNOFF FAIL orbg_top (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, record

The goal on ``power_mw`` passes at 48.71 mW. The failed fault is ``slow_tile_output``, which scales the
resistance and capacitance of the tile's ``hit`` net in the tile's parasitics so that flat timing must
fail at the slow corner. On this layout the path out of the tile has 230 ps of setup slack and the
scaled net no longer uses it up, so ``make flat`` passed with the fault planted. The fault now scales
the net's resistance by 1,000 and its capacitance by 100 (tests/faults/faults.mk), and the faults
check run on its own (``--only faults``) then passed 11 of 11, ``stale_tile_power`` and ``spares_taken``
among them. The top's ``--record`` run must be
repeated before release.

The mutants caught 29 of 30 and 19 of 20 control mutants. The new survivor is a bit of one tile's read
data register stuck at 0 (``gen_tile[10].u_tile.column_q[83]``, port 5), which no bench run reaches at
that tile and port. Coverage is 100% of lines and branches at both levels, the static drop 1.08% at the
top and 0.32% in the tile, and the top's fast hold +10.5 ps at sign-off and in flat timing.

Not run
-------

The ``--release`` runs, ``make signoff`` on a clean checkout and a timed CI run of these layouts were
not run. ``make clocks-stability`` ran once and missed its 10 ps by 0.3 ps.
