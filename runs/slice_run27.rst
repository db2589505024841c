Slice: run 27, the new freeze
=============================

Run 27 is the slice at commit e3ca65e and its successors (the return-drop
and register-port repairs, the slice input ``rsq_sent``, scan_en timed in
shift) with the constraints of commit b40e90d, built by ``make
final-views-tru_slice build/tru_slice/8_final.gds THREADS=8`` in the
checkout's build folder from an empty build, synthesis included.

Run 27a: south minimums from a 50 ps bound
------------------------------------------

The first attempt used the constraints of commit b16c652, whose south
minimums follow from a 50 ps bound on the top's stage registers: -20 ps on
the inputs and -60 ps on the outputs, against +15 and -25 before. The
netlist grew from 29,289 to 31,032 cells (the sent list, the quad states
and the look-ahead verdict), and placement ended at +32.4 ps. The clock
tree stage's hold repair then found 2,853 endpoints and inserted 5,303
buffers, most of them at the south pins, and the first global route
stopped on its own check::

  Overflow gcells: 627 in the open, 1351 on macro pins (limit 128 in the open)
  Error: global_route.tcl, 64 Global routing overflows

The congestion report put 1,978 overflowing gcells at y = 0 to 45 um, most
of them at x = 20 to 60 um among the ``ret_data`` and ``rsq_data`` pins.
Commit b40e90d bounds the stage at the plan's 20 ps instead, which gives
+10 ps in and -30 ps out, and run 27 started again from the floorplan.

Run 27
------

=============================== =========================================
Stage (SS unless named)         Run 27
=============================== =========================================
synthesis                       31,032 cells without macros
placement                       setup +38.7 ps
clock tree                      mean arrival 259.1 ps at SS, 158.3 ps at
                                FF; setup +4.0 ps after repair; 2,631
                                hold endpoints, 3,590 hold buffers
global route                    no overflow in the first route
=============================== =========================================
