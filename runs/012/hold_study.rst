.. written by scripts/hold_study.py (make hold-study)

Hold study of the top
=====================

The flow lists 7292 endpoints within 30 ps of zero hold slack at the fast corner, and the final layout holds 5498 hold cells.

.. table:: Hold-cell chains by the pin that they end at

   ==========================================  ======  =====
   pin                                         chains  cells
   ==========================================  ======  =====
   scan input of a flip-flop (SI)                3244   4750
   data input of a flip-flop (D)                  282    337
   SRAM input                                     161    225
   cell input (chain ends at another cell)         93    177
   tile input                                       6      9
   ==========================================  ======  =====

.. table:: Clock skew on the endpoints within the window (capture minus launch arrival, negative when the capture clock is later)

   ===============  =========  ==========  ==========  ==========
   endpoints        count      least ps    median ps   largest ps
   ===============  =========  ==========  ==========  ==========
   other                  876      -183.9        -8.7        -7.0
   scan input (SI)       6416      -253.3        -8.5        -4.7
   ===============  =========  ==========  ==========  ==========

.. table:: Flow's hold slack minus the other timers' on the same endpoints, fast corner

   =========================  =========  ==========  ==========  ==========
   against                    endpoints  least ps    median ps   largest ps
   =========================  =========  ==========  ==========  ==========
   sign-off                        7292        -8.7        +0.4        +7.0
   flat timing                     7244        -1.9        +0.4        +8.2
   sign-off, 71 nearest              71        -0.4        +0.3        +2.1
   flat, 71 nearest                  71        -0.4        +0.3        +2.1
   =========================  =========  ==========  ==========  ==========

On these endpoints the least hold slack is 13.5 ps at sign-off and 13.5 ps in flat timing.
