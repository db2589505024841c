Slice: run 25, the committed flow end to end in make signoff
=============================================================

Run 25 is the slice part of ``make signoff THREADS=8`` at commit 06bd38e,
in the checkout's build folder. Synthesis, floorplan, power grid, scan and
placement are run 23's, since none of their inputs changed after commit
0a750b3; ``make`` ran the clock tree, the global and detailed route and
the ECO stage at eight threads, so this is the first run with all three of
the committed changes since run 23: each SRAM's clock pin behind its own
buffer (run 24), the ECO stage's full reroute at 5 ps of hold margin, and
nothing else. Up to the ECO stage's repairs it repeated run 24 (which ran
at six threads) figure for figure: the same tree, the same global-route
slack, the same 4 route markers (the short at bank 1's ``staging_data1[230]``
and ``clk`` beside ``rsq_data[122:123]``) and the same 599 cells changed by the ECO.

Stage by stage
--------------

=============================== =========================================
Stage (SS unless named)         Run 25
=============================== =========================================
clock tree, placement           insertion 278.5 ps, skew 46.4 ps; SRAMs
parasitics                      264.2 to 274.1 ps
global route, after repairs     setup met, hold -1.2 ps (TNS -1.2 ps)
detailed route                  37.9 minutes at 8 threads, 4 markers
ECO stage, before (extracted)   setup -10.7 ps, hold -2.49 ps (TNS -16.9)
ECO stage, repairs              6 scan outputs buffered, 1 cell resized
                                for 2 slew pins, 15 resized for setup,
                                274 hold buffers: 599 cells new, resized
                                or moved, 1,119 nets touched
ECO stage, full reroute         36,005 signal nets; 19,430 violations
                                after the first pass, 1 after the 26th
ECO stage, after (extracted)    setup met, hold -1.8 ps (TNS -5.3 ps);
                                insertion 323.9 ps, skew 86.2 ps
=============================== =========================================

The ECO stage stopped with its own error, as it is written to do when
markers remain::

  Router markers: 1
  The ECO's routing left 1 markers and 0 antenna nets

The marker is an M3 spacing between ``_25752__clone12`` and VDD at
(64.14, 2.43) um, on the bottom power rail's row. The stage had already
written ``7_eco.odb``; since ``make`` keeps a failed recipe's target, the
top's ``make gds-tru`` (the next step of ``make signoff``) took that
database into the slice's final stage and views without stopping. The
GDS was then made by ``make gds-tru_slice``, and the slice's sign-off was
run again on it, because ``make signoff``'s own slice sign-off had started
while the top's make was still writing the final stage (its verdict is
void). Both are weaknesses of the flow, not of the layout, and are listed
in ``signoff/pending``.

Whole sign-off
--------------

``signoff run signoff/tru_slice.toml --out build/signoff/tru_slice -j 3``
on the final layout::

  SIGNOFF FAIL tru_slice (not signed off): 26 passed; failed: routing,
        slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
        faults

=============== ==========================================================
Check           Run 25
=============== ==========================================================
slack, setup    +12.3 ps at SS (TT +245.9, FF +282.8)
slack, hold     -1.8 ps at FF, 6 of 18,991 endpoints, 5.3 ps in all
                (``u_return.fifo_q[8][254]_reg/QN`` to
                ``u_return.fifo_q[2][254]_reg/SI``); SS +18.0, TT +6.1
clocks          pass at every corner: port skew 45.7 ps (limit 47.15),
                clock skew 86.2 ps, mean latency 271.9 ps, clock slew
                35.3 ps
electrical      15 slew pins at SS (``_39020_/Y`` 571.3 ps), 4 at TT, 1 at
                FF (``_33254_/A``)
routing         1 rule: the M3 spacing above
drc, lvs        pass
equiv, gatesim  pass
size, bench,    pass (mutants 93.3%, control 85.0%; lines 97.8%, branches
mutants,        96.9%)
coverage
ir, power       pass: 0.31% static IR drop, 28.3 mW
record          pass
=============== ==========================================================

Conclusion
----------

The slice passes setup, clocks, drc and lvs for the first time in one
run. What fails comes from the ECO stage's full reroute, after the
stage's last look at the parasitics: the 15 slew pins were not there on
the route's extraction (the stage found 2 and resized one cell for them), the hold miss
grew from the repaired state to -1.8 ps, and the reroute left one marker.
The cause is known since run 22 (``signoff/pending``, ``eco_stage_route``):
a route of the touched nets alone stops on DRT-1231 on this design, so
the stage routes every net again and does not repair after that. The
next step is a repair pass after the reroute that resizes only (no cell
moves, so no new access points) and routes only the resized nets' pins,
and a second detailed-route pass on the marker nets.
