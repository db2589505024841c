Top: run T27, the ECO stage with setup on global-route parasitics
==================================================================

Run T27 starts from run T25's route (``build/tru/7_route.odb``, built in
``make signoff`` at commit 06bd38e) and runs the committed ECO stage and
local ECO round of commit 11c2221 with slice run 26's views, in the
checkout's build folder at seven threads: ``make -o build/tru/7_route.odb
-o build/tru/7_1_grt.odb -o build/tru/6_cts.odb`` (with the slice's
stages kept the same way) ``build/tru/7_eco_local.odb``, then
``build/tru/8_final.gds``. The ``-o`` options keep make from rebuilding
the top from its clock tree on the slice's newer views. Beside it, slice
ECO runs E27 and E28 used the other seven threads.

What changed against T26
------------------------

- ``flow/eco.tcl`` (the top only, ``ECO_GRT_REPAIR``): after the
  incremental global route and before the full reroute, setup is repaired
  on the global route's parasitics, since T25's worst path came from a
  net that the repair had judged short and that the global route then
  took around the crowded column.
- ``flow/eco_local.tcl`` (the top): hold margin 6 ps (T26 left -1.6 ps at
  FF with 3 ps), slew limit 300 ps for its repairs (T26: 5 pins over 320
  ps at sign-off), a clock buffer at the centre of a clock gate's
  registers when the gate stands more than 40 um from them (T26's
  ``_23083_`` drove two registers 80.7 um away, 68.9 ps of clock slew at
  TT), and bus-named pins found under their escaped names (T26 left four
  long nets unbuffered, "no place found").

The stages
----------

=============================== =========================================
Step                            T27
=============================== =========================================
route (T25's, extracted)        setup -46.6 ps, hold -26.6 ps (TNS -2,709)
ECO repairs                     1 long wire buffered, 18 cells resized,
                                944 hold buffers; 2,344 cells new,
                                resized or moved, 3,725 nets touched
setup on global-route           -7.3 ps at 1 endpoint; the repair removed
parasitics                      one buffer: +18.1 ps, hold -49.3 ps on the
                                same parasitics
ECO route                       every signal net again, 0 markers
after the ECO (extracted)       setup -117.6 ps (TNS -2,745), hold -10.2
                                ps (TNS -17.7); insertion 576.8 ps at SS
local round                     17 early register leaves delayed, 1 gated
                                clock buffered (``_23083_``), 27 long wires
                                buffered, slew resizing; setup repair
                                (estimate) -117.6 to +10.0 ps with 70
                                cells resized and 2 buffers; 281 hold
                                buffers; 386 cells new or resized, 2,199
                                nets routed again (1,465 of abutting
                                cells, 780 scan-enable nets)
local route                     attempt 1 stopped on DRT-1231 at
                                ``u_feedback_writer.hold_record[53]_reg/SI``,
                                attempt 2 at ``queue_record[53]_reg/D``,
                                attempt 3 routed with 0 markers (about 70
                                minutes in all)
after (flow, extracted)         setup -69.0 ps (TNS -504), hold -6.7 ps;
                                insertion 601.5 ps at SS
=============================== =========================================

The global route's parasitics read -7.3 ps where the route's extraction
then read -117.6 ps on the same worst path, so that step cannot be said
to have helped: it changed one cell. T27's ECO stage ends 62.6 ps better
than T25's (-117.6 against -180.2 ps) on the same route; the slice views
(run 26's against run 25's) and that one cell are the differences.

Sign-off
--------

``signoff run signoff/tru.toml --out build/signoff/tru -j 6``:

  SIGNOFF FAIL tru (not signed off): 27 passed; failed: slack,
  electrical, record; not applicable: frozen, antenna, rebuilt, faults

- slack: setup -69.0 ps at SS (21 endpoints, 0.465 ns in all; the
  writer's ``hold_mask`` cone as in T26), output setup -48.5 ps at SS at
  ``l1_valid`` (2 endpoints, from ``u_core_reset_sync.second_stage_reg``;
  new), hold -6.3 ps at FF in both modes (9 endpoints, scan shift paths
  ``rsq_data[*]_reg`` to ``u_return_router.pin_data[*]_reg/SI``).
- electrical: 15 pins over 320 ps at SS (``_13386_/B`` 371 ps), 6 at TT
  and FF (384 ps at FF).
- record: the figures moved from T26's recorded ones (setup -69.0 against
  -151.1 ps). A second run, ``signoff run signoff/tru.toml --record --out
  build/signoff/tru_rec -j 5``, gave the same verdict with record N/A (27
  passed; failed: slack, electrical) and renewed the top's rows of
  ``runs/signoff.csv``.
- clocks now pass: clock slew 34.1 ps at TT (T26: 68.9 ps at the far
  gate's registers), port skew 29.4 to 31.7 ps for ``clk`` at every corner.
- IR drop 0.90% (VDD) and 0.97% (VSS) against 1.0, 137.6 mW with the
  slices at their run's power; drc, lvs, routing and levels pass.

The worst path
--------------

Setup at SS on the local round's extraction (``7_eco_local_after.spef``,
which the final stage keeps), ``report_checks -format
full_clock_expanded``, excerpt with the cells' x from the database::

  u_feedback_writer.hold_mask[3]_reg/CLK   517.4
  hold_mask[3]_reg/QN  ->  wire6299        571.0   x = 245 um
  _13828_ (NOR2x2)                          719.4   x = 376 um
  _13829_ (AOI21x1)                         832.8   x = 226 um
  _13830_ (OAI21x1)                         965.4   x = 152 um
  _13831_ (AOI21x1)                        1055.1   x =  67 um
  wire3631, wire3630, wire3629             1163.8   x = 93 to 148 um
  _22136_ (OA211x2), _22137_ (AO21x2)      1361.1   x = 180 to 224 um
  rebuffer7127 -> _22148_ (AO21x1)         1485.3   x = 147 um
  hold_mask[0]_reg/D required              1416.5   slack -69.0 ps

The data path of about 970 ps runs along the strip at y = 42 um from x =
67 to 376 um and back: the writer's pick (``hold_mask``, ``hold_valid``
of the four slices' records, ``in_take`` from ``buffer_room``) is placed
across the width of the block, one cell near each slice's records. No
ECO move mends such a cone; the top's global placement does not run
timing-driven (``runs/top_first_placement.rst``: it stopped on
``RSZ-2008`` in earlier runs). A trial of timing-driven global placement on
T25's scan database in this session ended without that error (T28p
below).

Hold
----

The worst hold paths (-6.3 ps at FF, 9 endpoints) are scan shift paths
from ``rsq_data[*]_reg/QN`` straight into ``u_return_router.pin_data[*]_reg/SI``,
whose leaf ``clkbuf_leaf_30_clk_regs`` got a delay buffer in this round.
The hold repair judged them with the leaf's input net re-estimated
without its wire (EST-0027 on a net whose pins changed), about 9 ps of
clock wire delay short, so the 6 ps margin did not cover it.

T28p: timing-driven global placement, judged at global route
------------------------------------------------------------

To see whether placement gathers the pick, the committed top stages from
global placement to global route were run by their make recipes' commands
on a copy of T25's scan database (``build/tru/4_scan.odb``) in a scratch
folder, with ``GPL_ARGS`` = ``-timing_driven -routability_driven -density
0.3`` in place of the committed ``-routability_driven -density 0.3``, at
four and then five threads beside T27's sign-off. The timing-driven placer
ran to its end this time (no ``RSZ-2008``, which had stopped it in the
first top placements).

============================== ====================== ======================
Global route, SS               T25 (committed)        T28p (timing-driven)
============================== ====================== ======================
before its repairs             -55.3 ps, TNS -1.56 ns -81.5 ps, TNS -8.74 ns
after its repairs              -13.1 ps, TNS -0.03 ns -119.0 ps, TNS -4.27 ns
cell area                      4,778 um2              4,320 um2
============================== ====================== ======================

T28p's worst path at global route is the same pick:
``u_feedback_writer.hold_mask[0]_reg`` to ``in_valid_reg`` (-119.0 ps) and
``hold_mask[2]_reg`` (-118.2 ps), with 605 ps of launch clock latency.
Timing-driven placement does not gather the pick either, so its cure lies
in the writer's RTL (the pick's inputs come from the four slices' record
registers, one near each slice), which the RTL freeze puts behind a
review; it is not committed and the flow keeps its placement settings.
