Slice: run 23, the ECO stage with a hold margin of 8 ps
=======================================================

Run 23 is the committed flow at commit 0a750b3, from synthesis to the
slice's views, in the checkout's own build folder at eight threads
(``make build/tru_slice/5_place.odb``, ``make
build/tru_slice/7_route.odb``, then ``make gds-tru_slice
final-views-tru_slice``). The build folder was gone at the start of the
session. Up to the route its inputs and thread count equal run 22's,
and it repeated run 22 exactly: after the clock tree insertion 287.4 ps
and skew 55.4 ps on placement parasitics; after the global route's
repairs setup -4.2 ps; the detailed route left the same 4 markers (35.2
minutes, peak 16.2 GB); on the ECO stage's extraction setup -32.40 ps
(TNS -143.51 ps) and hold -4.13 ps, as in run 22.

The ECO stage
-------------

Changed from run 22 (``flow/eco.tcl`` at 0a750b3):

- the detailed route takes the touched nets only and keeps the wires of
  the others; if the router stops, every signal net's wire goes and the
  route runs again along the guides, as in run 22;
- hold repair with 8 ps of margin (run 22: 5 ps, after which the route
  took 6.8 ps and sign-off read -1.8 ps at FF).

What the stage did: setup repair resized the same 33 cells as in run 22
(+16.1 ps on the extraction); hold repair found 1,293 endpoints under the
margin, most of them scan inputs, and inserted 1,311 buffers (run 22:
315). 2,221 cells were new, resized or moved; 4,157 nets were touched
and 2,840 wires destroyed. The route of the touched nets stopped after
3.5 minutes, at the start of detailed routing::

  [ERROR DRT-1231] Pin u_tracker.codes_q\[23\]\[1\]_reg/SE does not have access point

The fallback destroyed all 34,709 signal wires and routed again: 32.3
minutes at a peak of 17.7 GB, 0 markers. The stage's own report on its
new extraction: setup -45.55 ps (TNS -63.1 ps), hold +1.12 ps, insertion
344.6 ps and skew 97.3 ps at SS, utilization 56.3% (run 22: met, -1.75
ps, 345.8 ps, 99.3 ps, 55.6%).

Whole sign-off
--------------

``signoff run signoff/tru_slice.toml --out build/signoff/tru_slice -j 3``::

  SIGNOFF FAIL tru_slice (not signed off): 25 passed; failed: slack, clocks,
        electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

============= ==================================== ====================================
Check         Run 22                               Run 23
============= ==================================== ====================================
slack, setup  +10.1 ps at SS (pass)                -45.8 ps at SS, 2 of 18,991
                                                   endpoints (``waiting_q[49]_reg``
                                                   to staging bank 0 ``addr_in[4]``)
slack, hold   -1.8 ps at FF, 7 endpoints           pass
clocks        port skew 59.2 ps at SS, 92 of       port skew 58.0 ps at SS, 55.5 ps at
              1,754 (``rf_data[378]_reg``)         TT, 54.8 ps at FF, 92 of 1,754
                                                   (``rf_data[378]_reg`` at 340.0 ps,
                                                   mean 282.0)
electrical    5 slew pins at SS (407 ps)           9 slew pins at SS (``_39028_/Y``
                                                   451.7 ps), 2 at TT, 1 at FF
record        pass                                 fail (setup against run 22's row)
others        drc, lvs, routing, equiv, gatesim,   the same pass
              bench, mutants, ir, goals pass
============= ==================================== ====================================

The worst setup path ends at bank 0's address: ``_27570_`` (AO32x1)
drives 23.7 fF at a 285 ps slew and ``_37113_`` (AO222x2) takes 235 ps
into ``addr_in[4]``. The route that ran around the 1,311 new buffers
made these wires longer; the path met setup in run 22.

Conclusion
----------

The 8 ps hold margin bought hold at a cost that sign-off sees in three
checks: 996 more buffers, setup -45.8 ps, 9 slew pins and 56.3%
utilization. The stage is back at 5 ps (commit 46bd393). The route of
the touched nets alone stopped on a pin without an access point on a
flop that the stage did not touch, as it did in run 19; the fallback
keeps the stage working, at 3.5 minutes. Run 23's views are those that
the top's run T24 reads.
