Cap change, function side
=========================

A control packet whose cap field (header bits 27:16) is above 3,072 sets the cap to 3,072, and its
active code takes effect as in a correct control packet. A cap field of 0 still leaves the
configuration as it is, and every other incorrect configuration packet keeps its outcome (interface
specification, Configuration packets). The frozen design drops a control packet with a cap above
3,072 whole, its active code with it.

The RTL, testbench, model, vectors and flow scripts of the release are frozen, and the change is
made in the metal layers of the top. Its RTL, model and tests are therefore kept in this folder as
unified diffs against the frozen files, which make applies to a copy in the build folder. No frozen
file is changed.

Patches
-------

The patches are applied in the order of their names, each with ``patch -p1`` in the copy's root.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Patch
     - File
     - Change
   * - ``01-parser.patch``
     - ``rtl/orbg_parser.sv``
     - ``cap_ok`` is ``header_cap != 0``, and ``control_cap`` saturates at ``12'd3072``. No other
       RTL changes.
   * - ``02-model.patch``
     - ``model/orbg_model.py``
     - ``_control_beat`` takes any cap but 0 and keeps at most ``MAX_CAP``.
   * - ``03-model-tests.patch``
     - ``tests/model/test_model.py``
     - Cap 3,073 leaves the list of control packets that change nothing. A new test sends caps of
       3,071, 3,072, 3,073 and 4,095 and checks the code, the cap and the count of an abandoned
       decode after each.
   * - ``04-cases.patch``
     - ``model/make_cases.py``
     - The generator's stimulus follows a control packet as the model does, ``config`` no longer
       sends caps of 3,073 and 4,095 among the packets that change nothing, and the five cases
       below are added.
   * - ``05-bench.patch``
     - ``tb/orbg_tb.sv``
     - The bench's copy of the configuration saturates the cap in the same way. The runs
       ``test=caps`` and ``test=cap_0`` to ``test=cap_4095`` are added.
   * - ``06-front-bench.patch``
     - ``tests/unit/orbg_front_tb.sv``
     - The front-end unit bench models the new rule, and sends caps of 3,073, 4,095 and 3,071 after
       the packets that change nothing, each followed by a codeword.
   * - ``07-bench-script.patch``
     - ``tests/run_bench.sh``
     - ``DESIGN_JSON`` names another design description, whose paths are read from the project's
       root, and a slash in a run's name becomes ``_`` in its log name, since the plusargs of the
       copy hold a path.

The patch to ``config`` changes its vectors in the copy to 22 codeword packets and 20 results, where
the frozen set has 26 and 24. Every other frozen case is written again unchanged.

The copy
--------

``make eco-src`` builds the copy in ``build/eco/src``. It copies ``rtl``, ``tb``, ``model``,
``tests`` and ``designs``, and the specification, and applies every patch. A hunk that is rejected,
or that applies only with fuzz or at an offset, fails the target and removes the copy, because every
patch must fit the frozen files exactly. The copied vectors are then removed and written again by the
patched generator, which writes the copy's ``tests/cases``. Last, ``eco/design.py`` writes the copy's
design description, ``build/eco/src/designs/orbg_top.json``.

The copy is made again only when the content of an input changes: a frozen file that it copies, a
patch, ``eco/design.py``, the copy's path or the added runs. ``build/eco/src.inputs`` holds their
hashes.

The sign-off command reads the description from the project's root, so every path in it (RTL files,
bench files, vectors, specification and model) is given from there and starts with
``build/eco/src/`` when ``BUILD`` is ``build``. The flow settings and constraints are the project's
own. The testbench reads ``tests/cases`` unless ``+cases=`` names another folder, so every run of
the description carries ``+cases=build/eco/src/tests/cases``. The runs are the frozen eleven and
``test=caps``, which plays the five cap cases with a core reset after each. The sign-off command
allows twelve runs of a bench, so the five cases share that run. Each also has a run of its own
(``test=cap_0`` and so on), which the check on the frozen RTL uses.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - What it does
   * - ``eco-src``
     - builds the copy and its description
   * - ``eco-bench``
     - runs the copy's ``tests/run_bench.sh`` on the patched RTL with every run of the copy's
       description, and passes when every run passes
   * - ``eco-bench-base``
     - runs ``test=cap_0`` to ``test=cap_4095`` one at a time on the frozen RTL, with the copy's
       bench and vectors, and passes only when ``test=cap_3073`` and ``test=cap_4095`` fail and
       the other three pass (``eco/check_runs.py``). ``ECO_BASE_DESIGN`` names another
       description whose RTL files are run instead of the frozen ones.
   * - ``eco-synth``
     - runs the project's synthesis step on the copy's RTL into ``build/eco/orbg_top/1_synth.v``,
       with ``build/eco/orbg_tile`` linked to the tile's views of the build folder

Each target takes ``BUILD`` as the rest of the Makefile does, and writes below ``$(BUILD)/eco``.
``signoff/orbg_top_eco.toml`` is the sign-off configuration of the change. It is the top's own with
the copy's description, the synthesized netlist of ``eco-synth`` and the layout files that the
metal-only layout change writes to ``build/eco/orbg_top``, and it has no planted faults.

Cap cases
---------

Each case starts from the reset state. Codes 0 and 1 are written at n = 128, and code 0 is made
active at cap 192. Result 0 is a codeword that abandons on code 0 (count 192). Then comes a control
packet for code 1 with the case's cap field, two codewords that abandon, a codeword that first hits
code 1 at query 3,072 and one that first hits code 1 at a query between 193 and 3,000. An abandoned
decode returns the cap as its count and the active code in beat 2, so results 1 and 2 show the
configuration in force.

.. list-table::
   :header-rows: 1
   :widths: 14 10 44 32

   * - Case
     - Cap field
     - Patched RTL
     - Frozen RTL
   * - ``cap_0``
     - 0
     - Nothing changes, and all five results abandon on code 0 with count 192.
     - as patched, passes
   * - ``cap_3071``
     - 3,071
     - Code 1 at cap 3,071. Results 1 to 3 abandon with count 3,071, and result 4 hits at query
       1,654.
     - as patched, passes
   * - ``cap_3072``
     - 3,072
     - Code 1 at cap 3,072. Results 1 and 2 abandon with count 3,072, result 3 hits at query 3,072
       and result 4 at query 1,821.
     - as patched, passes
   * - ``cap_3073``
     - 3,073
     - As ``cap_3072``, with result 4 at query 1,789.
     - The packet is dropped, and result 1 returns count 192 on code 0 where count 3,072 on code 1
       is expected, so the run fails.
   * - ``cap_4095``
     - 4,095
     - As ``cap_3072``, with result 4 at query 1,247.
     - as for ``cap_3073``, fails

Results
-------

The targets were run with ``BUILD`` at ``build`` and again with a build folder outside the
checkout, with the same outcomes and the same synthesized netlist. The model tests and the unit
bench were run in the copy.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make eco-src``
     - 7 patches applied exactly, 20 cases written
   * - ``make eco-bench``
     - 12 passed, 0 failed, 32.1 s for all runs
   * - ``make eco-bench-base``
     - ``test=cap_3073`` and ``test=cap_4095`` fail at result 1, the other three pass, and the
       target passes
   * - ``make eco-bench-base ECO_BASE_DESIGN=build/eco/src/designs/orbg_top.json``
     - on the patched RTL all five runs pass, and the target fails on ``test=cap_3073`` and
       ``test=cap_4095`` (pass where FAIL was expected)
   * - ``make eco-src`` on a copy of the project with the parser moved down one line, then with
       a context line of the first hunk changed
     - fails at ``01-parser.patch`` with an offset of one line, then with a rejected hunk
   * - ``make eco-synth``
     - 37,849 cells, where the frozen top gives 38,289 with the same tile views, and ``core_clk``
       met with 2 ps to spare by the synthesis estimate
   * - the copy's model tests
     - 18 passed, 0 failed, and the new test fails on the frozen model
   * - the copy's front-end unit bench, seeds 1 to 3
     - 3 passed, and seed 1 fails with the frozen parser just after the packets that change nothing
   * - ``signoff run signoff/orbg_top_eco.toml --only bench``
     - bench PASS, 16 of 16 items, SIGNOFF PARTIAL
   * - ``signoff run signoff/orbg_top_eco.toml --only design``
     - design PASS, 14 of 14 items, SIGNOFF PARTIAL

Layout
------

The change is made on the routed top of release 1.2 by ``make top``, which builds the base as it
was released and then, since ``ECO_STAGE`` names the top, the metal-only change in
``build/eco/orbg_top``. ``make`` first checks the base's GDS of both levels against
``eco/base.sha256``, the checksums of release 1.2. ``flow/metal_eco.tcl`` finds the header's cap
bits, the cap register's next-state cones, the accept term's cap limit and the data pins by query,
maps the patch onto the nearest free spares of ``9_final_spares.csv``, and writes the patched DEF
with the changed nets. ``flow/eco_route.tcl`` routes only those nets on M2 to M4, with every other
wire held and their shapes on M5 and above kept, ``scripts/splice_def.py`` takes their wiring into
the patched DEF, and ``flow/eco_check.tcl`` reports the slack and slew of the changed paths on the
extracted result. ``make eco-trial`` runs the map alone on the base with placement parasitics, and
fails when a needed spare is missing within reach.
