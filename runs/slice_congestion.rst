Slice: global routing congestion
================================

Run 10 stopped in global routing of a 101.952 x 155.52 um slice at 61.5%
utilization, without an overflow figure or a congestion map. These runs
found where the overflow lies and moved the staging banks out of its way.
Every overflow figure below is from a diagnostic global route of the run's
database with ``-allow_congestion`` and five congestion iterations, on
M2 to M5 with the flow's adjustments (0.35 on M2, 0.25 on M3 to M5), so
that the map is written in about two minutes. The flow's own global route
runs 50 iterations.

Outline and port budgets (run 11)
---------------------------------

The slice grew to 105.408 x 164.16 um, which keeps the top 2:1 on its grids
with 3.456 um west and east edges (449.28 x 224.64 um). The minimum port
delays were derived again from the top's stage registers, clocked within
15 ps of the slice's mean arrival, in place of a 30 ps offset: south inputs
+15 ps (was -10), south outputs -25 ps (was -40), north ports 0 ps (was
-15). The flow no longer times setup from ``scan_en``, which switches only
in shift mode.

=============================== ========== ==========
Figure                          Run 9      Run 11
=============================== ========== ==========
Utilization, placed             54.1%      47.3%
Utilization, after the tree     61.5%      52.9%
Hold buffers                    5,250      3,844
Clock insertion, SS (ps)        265.7      267.5
Skew, SS (ps)                   43.7       41.5
Setup after repair (ps)         -14.6      +1.2
=============================== ========== ==========

The flow's global route of run 11 was still in maze routing after 50
minutes on eight threads and was stopped. The diagnostic route gave::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              238872        104707           43.83%             3 /  2 / 452
  M3              407563        249259           61.16%             1 /  6 / 4226
  M4              317317        119841           37.77%             3 /  2 / 175
  M5              295499        127514           43.15%             1 /  4 / 776
  Total          1259251        601321           47.75%             8 / 14 / 5629

Binned in 10 um squares, nine tenths of the overflow lay between y = 100
and 130 um, in the 39 um channel between the two staging banks and over
the west bank. The nets named there were mostly ``staging_data0/1`` (the
banks' read data), the banks' write data and ``iss_desc``. Each bank has
521 pins on its inner edge: the read data runs north to the
register-write stage and south to the fallback logic, and the write data
comes up from the staging logic, all through that channel.

Placement density (run 12)
--------------------------

The placed cell area in 10 um squares showed the middle of the slice at
70 to 80% and the west and east edges nearly empty: global placement's
target density of 65% packed the cells well above the 47% average. With a
target of 52% and routability-driven placement the cells spread to 40 to
55% everywhere, but the overflow stayed where it was (4,226 at placement,
5,641 after the clock tree). The channel was the cause, not the density.
The even placement was kept.

SRAM column (run 13)
--------------------

On a scratch copy of the flow, the two staging banks moved to the west
edge above the fallback-coordinate SRAM, all three mirrored with their
pins facing east, so that their wiring spreads over the 70 um east of
them. At placement:

=============================== ========== ==========
Overflow at placement           Run 12     Run 13
=============================== ========== ==========
M2                              195        338
M3                              3,267      125
M4                              60         197
M5                              704        5
Total                           4,226      665
=============================== ========== ==========

What remained lay at the northwest corner, above the north bank, where
the north ports west of x = 35 um had to come down over the SRAM column.
The committed floorplan keeps the SRAM column and puts the north ports
east of it (run 14).

The committed flow (run 14)
---------------------------

``make route-tru_slice`` on the SRAM column, with the north ports east of
it, an even 52% placement density and the clock-tree changes of
``runs/top_clock_tree.rst`` applied to the slice (gates clustered like
flops, SRAMs hung by arrival):

=============================== ==========
Figure                          Run 14
=============================== ==========
Utilization, placed             47.4%
Utilization, after the tree     52.5%
Hold buffers                    4,333
Clock insertion, SS (ps)        292.2
Skew, SS (ps)                   61.0
Setup after repair (ps)         0 or better
Hold after repair (ps)          -0.16
=============================== ==========

Its global route, timing-driven with 50 congestion iterations and 0.35 on
M2, ended with 391 overflow, 246 gcells of it inside the north staging
bank's outline at its pins and the rest in the north band just east of
that bank's top corner. With the platform's 0.25 on M2 and 100 iterations
it ended with::

  Overflow gcells: 35 in the open, 7 on macro pins

The 35 open gcells, each over by one or two tracks, lie in a 7 x 13 um
corner (x = 30 to 37 um, y = 151 to 164 um). The flow now passes up to 64
such gcells, and overflow on macro pins, to the detailed router, whose own
count of shorts must then be zero.

Routing attempts after the global route
---------------------------------------

Three runs of ``make route-tru_slice`` on run 14 got past the global route
and stopped before detailed routing:

- Timing repair on global-route parasitics routed the nets of every hold
  buffer again as it went; its hold repair had not ended after 20 minutes
  and was stopped.
- With the repair on placement parasitics, the incremental route that
  followed it crashed in detailed placement::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::setOrient(odb::dbOrientType)
    5# dpl::Opendp::updateDbInstLocations()

  The repair had added nets before the incremental route started, so the
  router did not know them. The repair now runs inside the incremental
  route.
- The first global route itself took 13 minutes with the constraints
  read, because the router updated slack in every maze-routing pass; the
  flow now routes globally before it reads them.

The fourth run, with both changes, passed the global route (37 open gcells
and 10 on macro pins, within the flow's limit) and its repair, but the
hold repair after the global route found 2,443 endpoints and added 3,007
buffers. The constraints, read again after the global route, had put the
platform's clock-wire figure (51 ohm/um) back in place of the M5 figure
that the clock-tree stage used, so the placement estimate skewed the tree
by tens of ps more than the tree stage had seen. The repair now estimates
clock wires on the clock-tree stage's layer. That run went on into
detailed routing with the extra buffers.

At global route, after that repair (run 15), the figures were::

  Utilization 54.6% (cells 6108.6 um2 over rows 11193.1 um2)
  Clock insertion ss  max  354.1 ps, skew  106.1 ps
  wns max -199.78
  worst slack min -19.06

The worst setup path is the staging bank's read-modify-write: from
``rd_out[204]`` of the south bank through five gates back to its
``wd_in[204]``, where one INVx1 takes 548 ps on a 61.6 fF load. The clock
figures rest on global-route parasitics of the clock nets, which detour
on M2 to M5. Detailed routing of run 15 had started when this record was
written and was not finished, so no router DRC count exists yet.
