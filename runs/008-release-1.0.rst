008: release 1.0
================

Release 1.0 is commit 196c00c, whose layouts are those of run 007 (the tile of run 006, the top of
layout 007g). Both levels were run whole with ``--release`` on those layouts, the tile first, and both
gave SIGNOFF PASS with every recorded figure compared and equal (runs/007-signoff-summary.txt)::

  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS orbg_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  PASS  faults       9 of 9 items passed, 137 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS orbg_top: 31 passed; not applicable: frozen, antenna, rebuilt

Clean checkout
--------------

``make signoff`` then ran on a fresh clone of 196c00c with an empty build folder, beside the shared
lock as CI has it. It took 78.5 minutes on the machine's 15 cores, while the top's release run used
six of them for its first 47 minutes. It rebuilt both levels from synthesis to GDS, and both GDS files
are byte for byte those of the release runs. Both sign-off runs passed and compared every recorded
figure with runs/signoff.csv::

  SIGNOFF PASS orbg_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  PASS  faults       8 of 8 items passed, 106 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS orbg_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's ninth fault, of the drop split, runs only with ``--release``. The report figures of both
runs equal runs/signoff.csv, which rounds to six digits. The project checks gave the figures that the
README carries, and one of them failed, as the README says::

  clocks: FAIL core_clk insertion delay 400.1 ps, limit 400 ps
  signoff: failed:
    project checks

================================== =============================================== ===============
check, clean checkout              result                                          README
================================== =============================================== ===============
flat timing                        func setup +33.9 ps slow, hold +3.6 ps fast     equal
named paths, flat                  register-file read +39.6 ps, early stop +86.2   equal
clock report                       core_clk 365.3 to 400.1 ps slow, skew 34.9 ps   equal, open
IR-drop split                      top 0.86% and 0.88%, tile 0.33%                 equal
scan shift                         3 and 65 chains shift end to end                equal
scan-port paths, reset check       pass                                            equal
floorplan and scan check           every item passes at both levels                equal
route check                        no marker, no negative slack                    equal
hand-off package                   records of both levels equal to the package     equal
================================== =============================================== ===============

Not run here: CI on this commit (its time is given in the README from the run of the commit that
carries this record), and a second seed of the rule check's windows.
