Slice: run 22, the whole slice flow again with a lighter ECO stage
==================================================================

Run 22 is the committed flow from synthesis to the slice's views, run in
the checkout's own build folder (``make place-tru_slice THREADS=8``, then
``make route-tru_slice``, ``make eco-tru_slice`` and ``make gds-tru_slice
final-views-tru_slice``, all at eight threads). The build folder of run
21 was gone at the start of the session, so nothing was reused. Run 20c
took its clock tree and global route at four threads, this run at eight:
the tree and the route came out differently, so run 22 is a run of its
own and not a copy of run 20c.

From placement to the route
---------------------------

The netlist, floorplan, grid, scan chains and placement took 6 minutes.
After the clock tree, on placement parasitics: insertion 287.4 ps and
skew 55.4 ps at SS. After the global route's repairs: setup -4.2 ps, hold
-5.9 ps, insertion 355.4 ps and skew 97.2 ps at SS (run 20c: -43.2 ps,
-3.45 ps, 344.0 ps, 94.5 ps). The detailed route took 34.3 minutes at a
peak of 16.1 GB and left 4 markers: 2 at staging bank 1's
``staging_data1[220]`` pin on M4 and 2 between ``clk`` and
``rsq_data[122]``, ``rsq_data[123]`` at the south edge on M5.

The ECO stage
-------------

Changed from run 21 (``flow/eco.tcl``):

- setup repair with 15 ps of margin (run 21: 5 ps; its route and
  extraction took 10 ps of what the margin left) and hold repair with 5
  ps (run 21: 8 ps, whose 1,379 hold buffers brought utilization to
  56.12%);
- after ``repair_design``, each group of pins over the slew limit on the
  extracted parasitics gets a buffer halfway to its driver when it lies
  30 um or more away, or just inside its input port; then up to five
  rounds of upsizing of the drivers that still drive such a pin.

On the extracted route: setup -32.4 ps (TNS -143.5 ps) and hold -4.13
ps. No pin was over the slew limit, so neither slew step acted. Setup
repair resized 33 cells (31 to a faster threshold voltage; +16.1 ps),
hold repair added 315 buffers. 667 cells were new, resized or moved; the
detailed route of every signal net took 28.9 minutes at a peak of 17.4
GB and ended with 0 markers. The stage's own report on its new
extraction: setup met, hold -1.75 ps (TNS -5.8 ps), insertion 345.8 ps
and skew 99.3 ps at SS, utilization 55.6%.

Tried and taken out again: a split of clock leaves whose sinks lie more
than 25 ps apart at SS (the late half onto a copy of the leaf buffer at
its centre), with the changed nets estimated from placement and the
rest of the SPEF read again (commit 10f9bae). On run 22's route it split
three leaves (``clkbuf_leaf_8_clk``: 14 sinks from 244.7 to 277.5 ps;
``clkbuf_leaf_7_clk``, ``clkbuf_leaf_1_clk``), and the setup repair then
stopped::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Three by-hand runs of the stage's first steps on run 22's route: with
the marker nets and without them, and with the incremental global route
ended and begun again after the split; all three stopped the same way,
and a run without the split went through its setup repair (+16.1 ps).
The split is not in the stage (commit 9019c93).

Whole sign-off
--------------

``signoff run signoff/tru_slice.toml --out build/signoff/tru_slice -j 3``
on run 22's final layout::

  SIGNOFF FAIL tru_slice (not signed off): 26 passed; failed: slack, clocks,
        electrical; not applicable: frozen, antenna, rebuilt, levels, faults

============= ================================ ====================================
Check         Run 21                           Run 22
============= ================================ ====================================
routing       pass, 0 markers                  pass, 0 markers
drc, lvs      pass                             pass
slack, setup  -4.8 ps at SS, 1 endpoint        +10.1 ps at SS (pass)
slack, hold   +4.0 ps at FF                    -1.8 ps at FF, 7 of 18,991
                                               endpoints (-5.8 ps in all),
                                               ``decide_data[29]_reg`` to
                                               staging bank 0 ``wd_in[29]``
clocks        port skew 54.4 ps at SS          port skew 59.2 ps at SS (92 of
                                               1,754 port registers;
                                               ``rf_data[378]_reg`` at 341.3
                                               ps, mean 282.1)
electrical    6 slew pins at SS (521 ps)       5 slew pins at SS (``_36350_/A``
                                               407 ps), 1 at TT and FF
utilization   56.12% (fails 56)                55.63% (passes)
============= ================================ ====================================

Own checks on run 22: ``make check-utilization`` passes (55.63%, 6,066.6
um2 over 10,906.2 um2 of rows); ``make scan-shift-tru_slice`` passes
(46 s) and ``make four-state-tru_slice`` passes.

Causes of what is left
----------------------

- Hold: the seven endpoints are staging bank 0's write data. Its clock
  pin hangs on ``clkbuf_leaf_8_clk``, which drives 31 pins and 117 fF and
  reaches the SRAM at 240 ps with a 138 ps slew, against 172 ps at the
  launching flop; the SRAM's typical view asks 50 ps of hold. The ECO's
  route took 6.75 ps of the 5 ps margin.
- Slew: none of the five pins was over the limit on the route before the
  ECO stage; they appear on the stage's own route of every signal net, so
  the stage cannot see them. A stage that kept the untouched nets' wires
  would not move them (the router stops on pins without an access point
  around kept wires, ``runs/slice_run21.rst``).
- Port skew: ``rf_data`` registers behind gate copies on the same heavy
  leaf as bank 0's clock. The leaf split above is the fix that was tried
  for it; it needs a split that the setup repair accepts, or a split
  made in the clock-tree stage before the route.
