Release notes
=============

Release 1.0
-----------

Release 1.0 is commit 196c00c. It delivers ``orbg_top``, the ORBGRAND decoder block with sixteen
hardened ``orbg_tile`` instances and four ``fakeram7_128x64`` SRAMs, at 1,474.56 MHz on ``core_clk``
and 491.52 MHz on ``fabric_clk``, in the functional and scan-shift modes.

Both levels give SIGNOFF PASS in ``--release`` runs on the layouts of this commit (run 007), and
``make signoff`` on a clean checkout of it rebuilt both levels to byte-identical GDS and the same
figures in 78.5 minutes (run 008). ``make signoff`` ends with one failure, the clock report's
insertion delay given under Known limits.

``make handoff`` builds the package that chip integration takes, from the layouts of this commit.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Folder
     - Contents
   * - ``orbg_tile/``, ``orbg_top/``
     - routed database and DEF, GDS, abstract LEF, Liberty at the slow, typical and fast corners,
       netlist, SPEF at the slow and fast corners, the SDC of each mode, the pin table (and at the
       top the bump table), the lines of the package's own checks, and a manifest
   * - ``model/``
     - the reference model, the command that runs it on a case file and what it prints
   * - ``signoff/``
     - each level's sign-off report and verdict line from the release runs

The integration notes (doc/integration.rst) say how the package is used.

Figures at a glance
-------------------

All figures are from run 007 (runs/007-closure.rst) on the layouts of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``orbg_tile``
     - ``orbg_top``
   * - sign-off verdict, ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, slow corner
     - +39.5 ps
     - +33.9 ps (flat +33.9 ps)
   * - hold slack, fast corner
     - +12.6 ps
     - +3.7 ps (flat +3.6 ps)
   * - register-file read and early stop, flat, slow
     -
     - +39.6 ps and +86.2 ps
   * - static IR drop at sign-off
     - 0.27%
     - 1.72%
   * - clock insertion delay, slow (``core_clk``)
     - 175.8 ps
     - 400.1 ps, over the specification's 400 ps
   * - placed cells
     - 11,026
     - 63,818 (240,234 with the tiles)
   * - die area
     - 3,288.78 um2
     - 125,344 um2
   * - power, workload at the typical corner
     - 1.52 mW
     - 73.4 mW with the tiles and SRAMs
   * - throughput
     -
     - one codeword every 48 core cycles

Known limits
------------

* The project's clock report finds ``core_clk``'s latest flip-flops 400.1 ps after the pin at the
  slow corner, 0.1 ps over the specification's 400 ps, so ``make signoff`` ends with that failure.
  The item stands in signoff/pending.
* The SRAM has a typical-corner view and no layout. Paths that touch it, and the top's power and
  drop, are estimates, and its cells are empty in the top's GDS.
* One of the top's 20 control mutants survives (a spine slot's reset synchronizer stuck released),
  because no input can make it visible.
* One codeword every 48 core cycles holds from 14 tiles up. This release has 16.
* The timing views cover the functional mode only, and the constraints have no capture mode.
* No SoC floorplan was built, so the keep-out and the placement of two instances are rules that
  no check has run on.
