002: first top placement
========================

The top was placed on the tile's abstract and slow timing view from run 001c, 16 tiles in two mirrored
rows on a 500.256 x 250.560 um die, the four SRAMs in two facing pairs at the centre of the spine, and
each spine slot held to a 21.6 um band under its tile column. Seventeen top chains were stitched after
global placement (16 on core_clk, one on fabric_clk).

Run 002a used the RTL with the first generator, which synthesis already reported as out of reach
(46,162 cells, 12,437 registers, clock missed by 786 ps, FLOW-042). After placement the failing
endpoints were, by unit::

  u_generator.u_stepper        174   -739.9   -71340.3
  u_generator.u_queue          184   -515.9   -33241.0
  u_generator.u_expander       765   -323.7   -75019.4
  u_column_store.d_hard_q[*]     4   -183.2
  u_sorter.u_table               7   -171.1
  gen_tile[*].u_tile/core_rst_n  3   -162.3
  scan_out[0..5]                 6   -146.2
  u_collector.result_rank[*]     8   -141.3

The generator paths were handed back to its RTL. The scan ports failed because the tile chains run from
the west edge across the die to the east edge, and scan_en holds every flop on D in functional mode, so
these ports were given three cycles there (multicycle, with its reason in the constraints) and keep the
full shift-mode budget. Runs 002b and 002c followed two reworks of the generator RTL, and 002d repeated
002c on the RTL of the first full design file list, with the top placement pinned to eight threads.
Run 002e is the same flow on the RTL of the next generator change (38,201 cells, 11,096 registers):
setup +25.4 ps with no failing endpoint, hold +33.4 ps, 56,095 placed cells, 3.7% SLVT.

=========================== ============== ========== ========== ==========
Figure                      002a           002b       002c       002d
=========================== ============== ========== ========== ==========
Synthesized cells           46,162         41,133     38,217     38,384
Setup WNS / TNS (ps)        -739.9 /       +19.7 / 0  +31.8 / 0  +22.9 / 0
                            -187,703.7
Hold WNS (ps, ideal clock)  +29.6          +32.4      +31.7      +35.2
Placed cells                65,971         57,480     55,311     56,845
Cell area (um2)             63,918         62,601     62,755     62,667
SLVT share                  9.2%           4.0%       4.6%       5.0%
=========================== ============== ========== ========== ==========

The named paths of run 002e (``make paths-top``)::

  generator to spine                 91.0  u_generator.gen_syndrome[8]$_DFFE_PP_/QN -> gen_slot[7].u_slot.pt_syndrome[8]$_DFF_P_/D
  spine to tile                      65.7  gen_slot[5].u_slot.pt_rank[42]$_DFF_P_/QN -> gen_tile[11].u_tile/pt_rank[0]
  load bus to tile                  211.0  gen_slot[5].u_slot.ld_valid$_DFF_P_/QN -> gen_tile[10].u_tile/ld_valid
  tile to spine return              289.6  gen_tile[14].u_tile/hit -> gen_slot[7].u_slot.hit[0]$_DFF_P_/D
  spine return to collector         241.1  gen_slot[7].u_slot.hit[1]$_DFF_P_/QN -> u_collector.hit_q[15]$_DFF_P_/D
  early stop                         82.2  u_collector.hit_q[1]$_DFF_P_/QN -> u_generator.gen_valid[1]$_DFF_P_/D

The generator rework before 002b renamed its output register, and the path report failed on the stale
names as it should (``generator to spine`` and ``early stop``: no timed path, exit 1) until its table
was updated.

The floorplan and scan check passed on 002d and 002e: aspect 1.997, 14 channels of 4.32 um, tiles
5.18 um from the die edge, every tile and SRAM in its orientation, no cell within 2 um of a macro, 17
chains of at most 933 flops, at most 5.0% SLVT. ``signoff run signoff/orbg_top.toml --early`` on 002d
gave SIGNOFF PARTIAL once the functional-mode port drivers were listed, with a note that the scan
multicycles need the project's own proof. The crossings, the equivalence of the final netlist and the
drop at the bump sources cannot be checked before routing and were not run.
