Runs
====

Each row is one run of the slice flow (``make place-tru_slice`` or the same
scripts on a scratch outline). Slack and TNS are at SS with the 5% derates
and 30 ps of setup uncertainty, before the clock tree, with ideal clocks.
Utilization is the flow's figure (cells with taps and buffers over the
rows). Hold is the ideal-clock figure before the tree, where it is given.
Global routing and DRC have not been run on any of these runs. Run 8 is
``make place-tru_slice`` at commit 4013d48, timed afresh on
``build/tru_slice/5_place.odb`` with placement parasitics.

==== ====================== ============== ================ ========= ========= ========= ======== ===== ====== ======================
Run  Netlist                Outline (um)   Stage reached    WNS (ps)  TNS (ns)  Hold (ps) Overflow DRC   Util.  Record
==== ====================== ============== ================ ========= ========= ========= ======== ===== ====== ======================
1    16 slots, 52,085 cells 93.3 x 142.6   floorplan, fail  ..        ..        ..        ..       ..    120%   slice_outline_fit
2    16 slots, 52,085 cells 93.3 x 194.4   global place     -1,876    -6,202    ..        ..       ..    75%    slice_scan_enable_tree
3    16 slots, 52,085 cells 93.3 x 194.4   repair_design    -380      -700      ..        ..       ..    ..     slice_scan_enable_tree
4    16 slots, 52,085 cells 93.3 x 194.4   placed           -2.1      -0.003    ..        ..       ..    70.2%  slice_scan_enable_tree
5    8 slots, 41,710 cells  93.3 x 142.6   scan, fail       ..        ..        ..        ..       ..    104%   slice_outline_fit
6    8 slots, 30,338 cells  127.9 x 211.7  placed           +6.6      0         ..        ..       ..    26.3%  slice_first_placement
7    8 slots, 30,338 cells  105.4 x 164.2  placed           +24.7     0         ..        ..       ..    47.3%  slice_first_placement
8    8 slots, 30,338 cells  102.0 x 155.5  placed           +34.2     0         -20.6     ..       ..    54.1%  slice_first_placement
9    8 slots, 30,338 cells  102.0 x 155.5  clock tree       -14.6     -0.379    +1.3      ..       ..    61.5%  slice_route
10   8 slots, 30,338 cells  102.0 x 155.5  routing, fail    ..        ..        ..        yes      ..    61.5%  slice_route
11   new port minimums      105.4 x 164.2  routing, stopped +1.2      0         +8.0      5,629    ..    52.9%  slice_congestion
12   even density 52%       105.4 x 164.2  clock tree       ..        ..        ..        5,641    ..    53.7%  slice_congestion
13   SRAM column, scratch   105.4 x 164.2  placed           0         0         ..        665      ..    47.4%  slice_congestion
14   run 13 by make         105.4 x 164.2  clock tree       0         0         -0.2      35       ..    52.5%  slice_congestion
15   run 14, fourth route   105.4 x 164.2  detailed route,  -199.8    -3.11     -19.1     37       ..    54.6%  slice_congestion
                                           not finished
16   run 14, fifth route    105.4 x 164.2  global route,    ..        ..        ..        37       ..    ..     slice_first_route
                                           fail (EST-0005)
17   run 14, sixth route    105.4 x 164.2  detailed route,  -107.9    -0.19     -30.8     37       3     52.7%  slice_first_route
                                           stopped, pass 53
18   run 17, 30 passes      105.4 x 164.2  routed, final,   -45.2     -0.44     -16.2     37       3     52.7%  slice_eco
                                           GDS
18b  run 18, empty build    105.4 x 164.2  routed, final,   -45.2     -0.44     -16.2     37       3     52.7%  slice_signoff
                                           GDS, sign-off
19a  rtl, ports, GRT hold   105.4 x 164.2  global route,    ..        ..        ..        128      ..    53.9%  slice_run19
                                           fail (overflow)
19b  19a, no repeaters      105.4 x 164.2  global route,    ..        ..        ..        91       ..    52.6%  slice_run19
                                           fail (overflow)
19   19b, limit 128         105.4 x 164.2  routed, final,   -122.1    -1.66     -15.1     91       303   54.3%  slice_run19
                                           GDS, sign-off
20a  19, bank blockages     105.4 x 164.2  scan, fail       ..        ..        ..        ..       ..    ..     slice_run20
                                           (GPL-0305)
20b  own-bank merge, pins   105.4 x 164.2  global route     -9.0      -0.025    +3.0      10       ..    ..     slice_run20
     13 um east
20c  20b, rows cut, clock   105.4 x 164.2  routed, final,   -57.4     -0.128    -3.7      0        4     55.2%  slice_run20
     balance                               GDS, sign-off
E20  late change on 20c     105.4 x 164.2  ECO, routed,     ..        ..        ..        ..       ..    ..     eco
                                           final, GDS
21   20c, timing ECO stage  105.4 x 164.2  ECO, routed,     -4.8      -0.005    +4.0      ..       0     56.1%  slice_run21
                                           final, GDS,
                                           sign-off
E21  late change on 21      105.4 x 164.2  ECO, routed,     -5.3      -0.008    +1.2      ..       2     ..     eco
                                           final, GDS,
                                           sign-off
22   full rebuild, ECO      105.4 x 164.2  ECO, routed,     +10.1     0         -1.8      0        0     55.6%  slice_run22
     margins 15 and 5 ps                   final, GDS,
                                           sign-off
E22  late change on 22      105.4 x 164.2  ECO, routed,     +15.6     0         -2.5      ..       0     55.7%  eco
                                           final, GDS,
                                           sign-off
23   22's flow, ECO hold    105.4 x 164.2  ECO, routed,     -45.8     -0.064    pass      0        0     56.3%  slice_run23
     margin 8 ps                           final, GDS,
                                           sign-off
24   23, SRAM clocks on     105.4 x 164.2  routed, final    -10.7     -0.011    -2.5      0        4     ..     slice_run24
     own buffers                           from the route,
                                           sign-off
25   committed flow at      105.4 x 164.2  ECO, routed,     +12.3     0         -1.8      0        1     55.1%  slice_run25
     06bd38e (make                         final, GDS,
     signoff)                              sign-off
26   25, local ECO round    105.4 x 164.2  ECO, local       +12.8     0         +0.7      0        0     55.2%  slice_run26
                                           route, final,
                                           GDS, sign-off
                                           (PASS)
E26  late change on 26      105.4 x 164.2  ECO, routed,     +10.7     0         -1.8      ..       3     ..     eco
                                           final, GDS,
                                           sign-off
E27  E26, local round       105.4 x 164.2  ECO, local       ..        ..        ..        ..       3     ..     eco
                                           route, stopped
E28  late change on 26,     105.4 x 164.2  ECO, local       +12.9     0         +1.6      ..       0     ..     eco
     routed locally, local                 route, final,
     round                                 GDS, sign-off
                                           (PASS)
27a  new freeze e3ca65e,    105.4 x 164.2  global route,    ..        ..        ..        627      ..    ..     slice_run27
     south minimums at 50                  fail (overflow)
     ps bound
27   27a, stage at 20 ps    105.4 x 164.2  local round,     met       0         -1.5      0        0     ..     slice_run27
     (b40e90d)                             final, views,
                                           sign-off (FAIL)
27b  27, local round at 6   105.4 x 164.2  local round,     -1.7      ..        -7.2      0        0     ..     slice_run27
     ps (d6fee36)                          final, views
27c  27, 3 ps, 18 gated     105.4 x 164.2  local round,     +12.6     0         -12.0     0        1     ..     slice_run27
     registers rehung                      fail (1 marker)
     (248395d)
28   27, last repairs       105.4 x 164.2  last repairs,    +12.0     0         +2.1      0        0     56.1%  slice_run28
     stage (3fb5202)                       final, views,
                                           sign-off (PASS)
28r  run 28 rebuilt from an  105.4 x 164.2  sign-off (PASS)  +12.0     0         +2.1      0        0     56.1%  slice_run28
     empty build (7379aa0)
E29d late change on 28r     105.4 x 164.2  change route     -206.2    -1.37     +2.06     ..       0     ..     eco
     (6fc81ee), 4 threads
E29e E29d, local round      105.4 x 164.2  local round,     -141.5    -0.96     +3.07     ..       0     56.1%  eco
     (982b178)                             final, GDS
E29f E29d, local round      105.4 x 164.2  local round,     -183.5    -1.04     +3.08     ..       0     ..     eco
     with the buffer at the                final, GDS
     held driver
E29g late change on 28r,    105.4 x 164.2  ECO, local       +11.8     0         +3.0      ..       0     ..     eco
     new cells spread over                 round, final,
     the fence (100408e), 6                GDS, sign-off
     threads                               (PASS)
E29h E29g at 4 threads,     105.4 x 164.2  ECO, local       +11.7     0         +3.1      ..       0     ..     eco
     scratch worktree                      round, final,
     (494fe80)                             GDS, sign-off
                                           (PASS)
==== ====================== ============== ================ ========= ========= ========= ======== ===== ====== ======================

Run 28's figures are sign-off's on its extracted final layout (SIGNOFF
PASS). The late change's runs E29d to E29f give the flow's extraction
(E29d's before the local round), E29g's and E29h's sign-off's (SIGNOFF
PASS; ``runs/eco.rst``). Run 27's figures are sign-off's on its extracted final layout (setup at
SS met, hold -1.5 ps at FF on one scan input); run 27b's are the flow's
extraction timed in a session of its own, and run 27c's the local round's
own report (``runs/slice_run27.rst``). Run T28's are its clock tree
stage's estimate; T29g's are after the global route's repairs on its
parasitics, where it also read hold -29.5 ps at FF (``runs/top_t28.rst``).

Run 23's figures are sign-off's on its extracted final layout (setup at
SS, hold at FF), built in the checkout's own build folder at eight
threads. Run 24 ran in a scratch copy from run 23's placement; its
figures are sign-off's on a final layout made from the route, since its
ECO stage's route stalled (``runs/slice_run24.rst``): its DRC column is
the route's markers. Run 25 is the slice part of ``make signoff`` at
commit 06bd38e in the checkout's build folder (synthesis and placement
are run 23's, whose inputs had not changed); its figures are sign-off's
on its extracted final layout, and its DRC column is the ECO stage's
router markers.
Run 26 continues run 25 in the checkout's build folder from its ECO
stage's database, with the second, locally routed ECO round
(``runs/slice_run26.rst``); its figures are sign-off's on its extracted
final layout (SIGNOFF PASS), its DRC column the local round's router
markers.

Run 22's figures are sign-off's on its extracted final layout (setup at
SS, hold at FF); it was built in the checkout's own build folder by the
committed flow's make targets, at eight threads from synthesis on.

Run 21's figures are sign-off's on its extracted final layout (setup at
SS, hold at FF), its DRC column the router's markers after the ECO
stage's route, and its utilization the flow's (56.12% by ``make
check-utilization``, which fails it).

Run 19's figures are the flow's final report on its extracted layout
(setup at SS, hold at SS and FF), its DRC column the router's markers
after 30 passes and its overflow the first global route's, in the open
(``runs/slice_run19.rst``).

Run 18b is run 18 rebuilt from an empty build folder with ``make
route-tru_slice THREADS=8`` and ``make final-tru_slice gds-tru_slice``
at commit 50988c9: every figure above, the clock means (269.6 ps at SS,
172.3 ps at FF) and the three router markers came out the same. Its
whole ``signoff run`` is in ``runs/slice_signoff.rst``.

Runs 1 to 5 used clock gating on coarse flops, runs 6 and 7 on
fine-grained flops. Run 2 was timing-driven global placement without a
fanout limit, runs 3 and 4 wirelength-driven placement with the limit, and
runs 6 and 7 the committed flow. Runs 9 and 10 continue run 8 with
``make route-tru_slice``. From run 11 on, the overflow column gives the
diagnostic global route of ``runs/slice_congestion.rst`` (five congestion
iterations) unless the row says otherwise. Run 14's overflow is its own
global route with 100 iterations, and run 15's figures are at global
route, with the router's parasitics, after its repair, as are run 17's
slack and hold; run 17's DRC column is the router's markers at its 50th
pass. Run 18's figures are sign-off's on its extracted final layout
(setup at SS, hold at FF) and its DRC column the router's markers. Run 14's slack is with the built tree, propagated
clocks and placement parasitics, hold over SS and FF, and run 9's setup
misses are all at clock-gate SE pins from ``scan_en``, which the flow leaves
free.

Top
---

Each row is one run of the top's flow with the slice abstract and SS
Liberty model of the slice run that the notes below name (run 8 for T1
and T2). Slack is at SS with the 5% derates and 30 ps of setup
uncertainty, with ideal clocks and placement parasitics before the clock
tree; paths into the slices rest on the slice's model.

==== ========================== ============= ================ ========= ========= ====== ===============================
Run  Netlist                    Outline (um)  Stage reached    WNS (ps)  TNS (ns)  Util.  Record
==== ========================== ============= ================ ========= ========= ====== ===============================
T1   14,852 cells               432 x 216     placed           -477      -5.69     14.6%  top_first_placement
T2   writer record registered   432 x 216     placed           -45.5     -0.048    16.1%  top_first_placement
T3   outline of run 11          449.3 x 224.6 placed           -80.6     -0.115    15.7%  ..
T4   slice of run 14            449.3 x 224.6 placed           -44.4     -0.169    15.8%  ..
T5   T4, own trunk              449.3 x 224.6 clock tree       -146.5    -4.43     18.0%  top_clock_tree
T6   T5                         449.3 x 224.6 routing, stopped ..        ..        18.0%  top_clock_tree
T7   T5, diagnostic route       449.3 x 224.6 global route     ..        ..        18.0%  top_congestion
T8   SRAMs beside one slice     449.3 x 224.6 placed           -37.0     -0.037    15.6%  top_congestion
T9   ports above slice pins     449.3 x 224.6 placed           -38.8     -0.061    15.7%  top_congestion
T10  T9, own trunk              449.3 x 224.6 clock tree       -85.5     -0.76     17.6%  ..
T11  SRAMs at the strip ends    449.3 x 224.6 placed           -70.7     -0.071    16.0%  top_congestion
T12  reset synchronizer middle  449.3 x 224.6 placed           -56.5     -0.057    16.0%  top_clock_tree
T12  T12, own trunk             449.3 x 224.6 clock tree       -98.8     -1.04     ..     top_clock_tree
T13  writer buffer_room flop    449.3 x 224.6 placed           +1.0      0         ..     ..
T14  input ports buffered       449.3 x 224.6 placed           +1.7      0         ..     ..
T15  T14, routed slice views    449.3 x 224.6 global route,    -10.1     -0.089    ..     ..
                                              fail (overflow)
T16  T15 from empty build       449.3 x 224.6 global route,    -36.4     -1.09     ..     top_route
                                              fail (overflow)
T17  reissue spare entry        449.3 x 224.6 detailed route,  -159.4    -5.59     18.3%  top_route
                                              stopped
T18  T17, ports spread          449.3 x 224.6 global route,    ..        ..        ..     top_route
                                              fail (overflow)
T19  T17, density 30%           449.3 x 224.6 routed, final,   -58.7     -0.327    19.0%  top_route
                                              GDS, sign-off
T20a T19, ports, ties, leaves   449.3 x 224.6 clock tree       -49.4     ..        19.3%  top_route
T20b T20a, stage regions        449.3 x 224.6 global route     -37.3     -0.296    ..     top_route
T20  T20b, grid and taps        449.3 x 224.6 routed, final,   -38.2     -0.148    20.3%  top_route
                                              GDS, sign-off
T21  band buffers, regions      449.3 x 224.6 routed, final,   -117.3    -1.42     ..     top_t21
                                              GDS, sign-off
T22p gates of 8, SRAMs again    449.3 x 224.6 global route     -88.8     -1.36     20.3%  top_t22
T22  T22p on run 21's views     449.3 x 224.6 routed, final,   -145.2    -2.35     20.5%  top_t22
                                              GDS, sign-off
T23  T22's flow, run 22's       449.3 x 224.6 routed, final,   -196.3    -2.11     20.4%  top_t23
     views                                    GDS, sign-off
T23b T23, no inferred gates     449.3 x 224.6 global route,    -125.1    ..        ..     top_t23
                                              fail (GRT-0013)
T24  in_record enable, run 23's 449.3 x 224.6 routed, final    -168.4    -3.83     ..     top_t24
     views                                    from the route,
                                              sign-off
T24b T24, writer out of the     449.3 x 224.6 global route     -26.0     -0.12     17.4%  top_t24
     stage regions
T25  committed flow at          449.3 x 224.6 ECO, routed,     -180.2    -1.85     ..     top_t25
     06bd38e, run 25's views                  final, GDS,
     (make signoff)                           sign-off
T26  T25, local ECO round,      449.3 x 224.6 ECO, local       -151.1    -0.56     20.3%  top_t26
     run 26's views                           route, final,
                                              GDS, sign-off
T27  T25's route, ECO with      449.3 x 224.6 ECO, local       -69.0     -0.46     20.4%  top_t27
     global-route setup, local                route, final,
     round, run 26's views                    GDS, sign-off
T28p T25's scan database,       449.3 x 224.6 global route     -119.0    -4.27     18.1%  top_t27
     timing-driven placement
T28  new freeze e3ca65e, run    449.3 x 224.6 clock tree,      -22.5     ..        ..     top_t28
     27's views (e44c748)                     stopped in
                                              global route
T29g T28's placement, the trim  449.3 x 224.6 global route     -37.4     -1.30     ..     top_t28
     of 54fab79, scratch
T30  T28's placement, run 28's  449.3 x 224.6 route, ECO        -87.4     -3.89     20.5%  top_t30
     views (3fb5202)                          stage stopped
T31  empty build, rebuilt run   449.3 x 224.6 global route,    -176.3    -16.05    19.8%  top_t31
     28's views, balance                      stopped
     (1293093)
T32  T31's clock tree, no       449.3 x 224.6 global route;    -130.7    -5.28     21.0%  top_t32
     balance, 8 threads                       detailed route
     (d8f1ba2)                                not converged
T32x T32's placement, split     449.3 x 224.6 global route,    -86.0     -5.28     ..     top_t32
     leaves kept on their                     before repair
     branch, scratch
T33  T31's placement, split      449.3 x 224.6 route, ECO,      +4.5      0         20.3%  top_t33
     leaves kept (e857040 and                 local round,
     the stages after it)                     ports, Vt swaps,
                                              GDS, sign-off
==== ========================== ============= ================ ========= ========= ====== ===============================

Run T30's figures are the ECO stage's on the route's extraction, before its
edits (``runs/top_t30.rst``); run T31's are the first global route's
estimate after the stage-register balance, before any repair, where the
stage stopped (``runs/top_t31.rst``). Run T32's are its global route's
after the stage's repairs, T32x's that trial's global route before any
repair (``runs/top_t32.rst``). Run T33's are sign-off's on its final
layout (``runs/top_t33.rst``). Run T27 runs the ECO stage and the local round of commit 11c2221 on T25's
route with run 26's views (``runs/top_t27.rst``); T28p is a scratch trial
of timing-driven global placement on T25's scan database, judged at global
route (the same record). Runs E26 to E28 are the late change
(``runs/eco.rst``).

Run T26 continues T25 from its ECO stage's database with the local ECO
round and slice run 26's views (``runs/top_t26.rst``); its figures are
sign-off's on its extracted final layout.

Run T16 gives WNS and TNS at SS after the clock tree, T17 on global-route
parasitics, and T19 from the top's whole sign-off on extracted parasitics
(``runs/top_route.rst``). T18 was a scratch run. Runs T20a, T20b and T20
were scratch copies of the committed flow on the slice views of run 18b,
whose pins and outline equal run 19's (the routed LEFs are identical):
T20a gives its figures after the tree, T20b on global-route parasitics,
and T20 from the flow's final report on extracted parasitics.

Runs T3 and T4 are ``make place-tru`` on the slice abstracts of runs 11
and 14. Runs T5 and T6 ran ``flow/cts_tru.tcl`` and ``flow/route.tcl`` by
hand on T4 with timing views of the slice's clock-tree database, before
the slice was routed. Run T1 and a first T2 ran the flow's scripts by hand. Run T2 was then
repeated with ``make place-tru`` at commit f42d80f and gave the same
figures (-45.53 ps, -47.74 ps of TNS). The floorplan check passes all 54
items on that database.

Runs T8 and T9 are ``make place-tru THREADS=4`` at the floorplan of commit
76f03d0 (T8 with the SRAM move alone); their diagnostic global routes
(five congestion iterations) left 18,183 and 363 gcells of overflow, T7's
37,667. Run T10 ran ``flow/cts_tru.tcl`` by hand on T9 with six threads
and the slice's clock-tree views of run 14 (``build/diag/top14``): slice
pins 233.0 ps, top registers 482.9 ps and slice registers 492.3 ps at SS
after balancing, 3,591 hold buffers, hold +1.5 ps. Its setup misses start
at the core reset synchronizer, whose clock pin sees 575 ps and a 134 ps
slew, and end at the feedback writer's registers and ``l1_valid``, then
the writer's entry select (-66.4 ps). Its global route with
``flow/route.tcl`` (100 congestion iterations) had printed no overflow
figure after 47 minutes and was stopped: the diagnostic route of T9 had
left 172 gcells over in two columns, at feedback bank 0 and east of bank
1 (``runs/top_congestion.rst``).

Run T11 is ``make place-tru THREADS=4`` at the floorplan of the commit
that records it, with the feedback SRAMs at the strip's ends; its
diagnostic global route left 203 tracks of overflow in 10 gcells, and its
worst path is the feedback writer's entry select (-70.7 ps, -38.8 ps in
T9).

Run T12 is ``make place-tru THREADS=4`` with the core reset synchronizer
kept at the strip's middle, then ``flow/cts_tru.tcl`` by hand on it as for
T10; its reset release, -85.5 ps in T10, has +44.2 ps.
