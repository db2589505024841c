Slice: run 24, each SRAM's clock pin behind a buffer of its own
===============================================================

Run 24 took run 23's placement (the same ``5_place.odb``, commit 0a750b3)
into a scratch copy of the tree and ran the clock tree, the global and
detailed route, the ECO stage, the final stage and the views there with
``make`` at six threads for the tree and routes and four for the ECO
stage and after. Two changes from run 23:

- ``flow/cts.tcl`` and ``flow/clock_tree.tcl``: each SRAM's clock pin
  goes behind a BUFx4f of its own, placed just outside the macro's edge
  nearest the pin, and ``hang_by_arrival`` then hangs the buffer's input
  on the tree net that brings the SRAM closest to the mean arrival. In
  runs 22 and 23 staging bank 0's clock pin (25 fF) hung straight on
  ``clkbuf_leaf_8_clk`` with 31 clock gates: 117 fF and 138 ps of slew at
  SS, and the gate copies on that leaf clocked their ``rf_data`` port
  registers up to 59 ps after the mean (``rf_data[378]_reg``, sign-off's
  port-skew miss) and bank 0 itself late (the hold miss of run 22).
- ``flow/eco.tcl``: the hold margin of 5 ps again (commit 46bd393).

From the tree to the route
--------------------------

=============================== ======================= =======================
Figure (SS)                     Runs 22 and 23          Run 24
=============================== ======================= =======================
tree, placement parasitics      insertion 287.4 ps,     278.5 ps, 46.4 ps;
                                skew 55.4 ps; SRAMs     SRAMs 264.2 to 274.1 ps
                                251.9 to 267.8 ps       (each behind its buffer)
global route, after repairs     setup -4.2 ps, hold     setup met, hold TNS
                                TNS -7.8 ps; insertion  -1.2 ps; insertion
                                355.4 ps, skew 97.2 ps  333.8 ps, skew 85.0 ps
detailed route                  34-35 minutes at 8      53.1 minutes at 6
                                threads, 4 markers      threads, 4 markers (the
                                                        same places: bank 1's
                                                        ``staging_data1`` pin,
                                                        ``clk`` beside
                                                        ``rsq_data[122:123]``)
ECO stage's extraction, before  setup -32.4 ps, hold    setup -10.7 ps, hold
                                -4.13 ps; insertion     -2.49 ps; insertion
                                345.8 ps (after)        309.7 ps, skew 82.2 ps
=============================== ======================= =======================

The ECO stage resized 15 cells and added 274 hold buffers (599 cells new,
resized or moved; 1,119 nets touched). The route of the touched nets
alone stopped in its first optimisation pass::

  [ERROR DRT-1231] Pin u_return.fifo_q\[3\]\[179\]_reg/SI does not have access point

and the fallback routed every signal net again.

The stage was stopped at its 25th pass, since its route had held at
3,042 violations from the 13th on (22,466 after the first pass): the
router's state after a stop inside a pass does not carry a second route.
The stage now routes every signal net again without the first attempt
(commit 8e5d044). The final stage then ran from the route
(``make gds-tru_slice FINAL_FROM_tru_slice=7_route THREADS=6`` in the
scratch copy), so run 24's final layout has neither the ECO's repairs nor
its scan-output buffers, and keeps the route's 4 markers.

Whole sign-off
--------------

``signoff run signoff/tru_slice.toml --out build/signoff/tru_slice -j 3``
in the scratch copy::

  SIGNOFF FAIL tru_slice (not signed off): 20 passed; failed: gatesim, size,
        equiv, routing, lvs, slack, electrical, record

size, equiv and gatesim stopped with ERROR because the scratch copy held
no synthesized netlist (``build/tru_slice/1_synth.v``, which only run 23's
folder has; the netlist is the same), and lock was not applicable there.
These are faults of the scratch set-up, not findings on the layout.

============= ==================================== ====================================
Check         Run 23 (ECO stage, 8 ps hold margin) Run 24 (from the route)
============= ==================================== ====================================
clocks        fail: port skew 58.0 ps at SS, 92    pass at every corner: port skew
              of 1,754 registers                   38.9 ps, clock skew 82.2 ps, mean
                                                   latency 262.5 ps, clock slew 38.8 ps
              (skew 97.3 ps, mean 282.0 ps)
slack, setup  -45.8 ps at SS                       -10.7 ps (``read_select_q[3]`` to
                                                   bank 0 ``wd_in[41]``, 1 endpoint)
slack, hold   pass                                 -2.5 ps at FF, 13 endpoints (scan
                                                   inputs)
electrical    9 slew pins at SS                    2 slew pins at SS (466.6 ps), 6 scan
                                                   outputs without a buffer
routing, lvs  pass                                 fail: the route's short at bank 1's
                                                   ``staging_data1[230]``
drc, ir,      pass                                 pass
power, bench,
mutants
============= ==================================== ====================================

Conclusion
----------

The SRAMs' own clock buffers remove the port-skew miss of runs 20 to 23
at its cause: with bank 0's 25 fF off the gates' leaf, the ``rf_data``
registers come within the limit, and the tree's skew falls from 97.3 to
82.2 ps. The change is in the committed flow (``flow/cts.tcl``,
``flow/clock_tree.tcl``). What run 24 lacks is the ECO stage's pass,
which in runs 21 to 23 took the route's markers, the scan-output buffers
and most of the setup and hold misses; the next run of the committed
flow gives it.
