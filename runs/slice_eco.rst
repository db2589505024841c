Slice: run 18 and the timing ECO on its routed layout
=====================================================

Run 18 is ``make route-tru_slice THREADS=8`` with the committed scripts
of commit 2050691 (30 detailed-routing passes). The ECO runs below are
``make eco-tru_slice THREADS=8`` (``flow/eco.tcl``) on run 18's routed
database; their figures come from their logs,
``build/tru_slice/logs/7_eco.log``.

Run 18
------

Global route and repairs as in run 17 (159 hold buffers). Detailed
routing took 1 h 44 min for 30 passes and wrote ``7_route.odb`` with
the same three markers as run 17 (``reports/7_route_drc.rpt``)::

  violation type: Metal Spacing
      srcs: inst:u_staging.u_staging_bank0.u_macro net:staging_data1\[216\]
      bbox = (31.4640, 152.6400) - (31.4820, 152.6530) on Layer M3
  violation type: Metal Spacing
      srcs: net:clk net:rsq_data[123]
      bbox = (52.7280, 0.0000) - (52.7520, 0.6000) on Layer M5
  violation type: Metal Spacing
      srcs: net:clk net:rsq_data[122]
      bbox = (52.6800, 0.0000) - (52.7040, 0.6000) on Layer M5

No antenna violations; 394,176 um of wire, 494,423 vias.

Extracted (OpenRCX, ``rcx_patterns.rules``), SS for setup and SS and FF
for hold, as the ECO read it before any change::

  Clock insertion ff  max  220.3 ps, skew   77.6 ps
  Clock insertion ss  max  320.9 ps, skew   91.0 ps
  worst slack max -45.23
  tns max -442.30
  worst slack min -16.21
  tns min -610.54

The 856 hold misses are all at scan-in pins (shift paths); the 58 setup
misses are clock-gate enables behind fanout buffers and the staging
banks' read-modify-write. The worst, -45.2 ps, runs from staging bank
1's ``rd_out[204]``: its net crosses 122 um to three loads at the
slice's north-west corner with 271 vias, 466.8 ps of wire at SS
(``build/diag/slice_rmw``, a by-hand timing of the routed database with
the ECO's SPEF).

ECO runs
--------

E1 (first ECO script): hold repair on extracted parasitics inserted 430
buffers (-16.2 -> +5.0 ps, 5 ps margin), setup repair left one endpoint
at -47.1 ps (``RSZ-0075 makeBufferedNet failed for driver
u_staging.u_staging_bank1.u_macro/rd_out[204]``); 1,754 cells new,
resized or moved, 1,352 wires destroyed. Its detailed route ran 25
minutes at 20.8 GB and was stopped for the script change below.

E2 (``flow/eco.tcl`` of commit 483fa9b): the same, plus a BUFx12f just
outside bank 1's east edge on ``rd_out[204]`` (placement parasitics: the
path at +117.4 ps). The process stopped with a segmentation fault in
detailed routing (``make: *** [...7_eco.odb] Error 139``), as did a
repeat (E3) from the script that writes ``7_eco_grt.odb`` before the
detailed route, about 20 minutes into the route. The same detailed route
started by hand in a fresh process from ``7_eco_grt.odb``
(``build/diag/eco_drt``) reported 860,077 violations at 30% of its first
pass and was stopped: the router does not take the routed nets as they
stand there.

Outcome: ``make`` takes the final stage from the route
(``FINAL_FROM = 7_route``), so the slice's final layout is run 18's, with
its three markers, setup at -45.2 ps and hold at -16.2 ps on extracted
parasitics. ``make eco-tru_slice`` stays as a target outside the chain.

Final layout and whole sign-off
-------------------------------

``make gds-tru_slice final-views-tru_slice THREADS=8`` from run 18's
route (after the filler fix of commit cf78e18): 8_final at SS insertion
320.9 ps and skew 91.0 ps, FF 220.3 and 77.6 ps; mean register arrival
269.6 ps at SS and 172.3 ps at FF (``reports/8_final_clock.txt``);
utilization 52.72% (``make check-utilization``).

``signoff run signoff/tru_slice.toml -j 4`` on that layout ended
``SIGNOFF FAIL`` with 19 checks passed, among them bench, coverage,
mutants, power, ir, crossings, exceptions, sdc, constrained, corners,
parasitics, macros and placement. Failed: slack and electrical (figures
in signoff/pending), clocks (clock slew 85.9 ps at TT against 60),
routing (one M3 spacing marker), structure (evt_parked constant, since
listed under [[allow]]), rtl (1,982 registers and 538 macro inputs not
matched to the RTL), gatesim (the feedback writer's assertion fired
before reset, since removed), drc (no GDS at the time) and record. The
run started before the GDS was rebuilt, so drc and lvs did not judge the
layout.

Top on the routed slice's views (run T15)
-----------------------------------------

``make gds-tru THREADS=8`` with the slice's final views: the clock tree
balanced slice pins at 233.2 ps, top registers at 509.3 ps and slice
registers at 502.8 ps (SS); after repair setup -10.1 ps (TNS -0.089 ns,
clock-gate enables fed from rsq_ready) and hold +6.4 ps with 4,156 hold
buffers. Its global route with 10 congestion iterations left 396 gcells
over in the open and 45 on macro pins, and the route script stopped at
its limit of 64 (``build/tru/7_1_grt_overflow.odb``). A first development
tree on views written without the slice's parasitics (since fixed in
``flow/timing_model.tcl``) had found 6,471 hold misses.
