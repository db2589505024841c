Late change: lanes beyond the maximum LOD
=========================================

The late change (interface specification, section Change 1) is built as an
ECO on the frozen routed slice of run 20c. Its RTL, reference model and
testbench changes are the patches in ``eco/``; ``make eco-tree`` applies
them to a copy of the tree in ``build/eco/tree`` and regenerates the bench
cases there from the patched model. The frozen RTL and scripts are
unchanged, so ``make`` still rebuilds the frozen databases.

What changed
------------

The RTL patch changes ``rtl/tru_lod_decision.sv`` alone: a missing lane
whose rounded clamp lies above ``max_lod`` is taken out of the reissue and
ends with code 11, and the coarsest remaining lane is ranked without the
late ``max_lod``. No register and no port changes. The slot tracker and the
register write already zero the data and the predicate of every lane whose
code has bit 1 set.

=============================== ============ ============
Slice synthesis                 Frozen       Patched
=============================== ============ ============
``u_lod_decision`` cells        294          342
``u_lod_decision`` area         30.9 um2     37.9 um2
Registers of the slice          8,553        8,553
=============================== ============ ============

The ECO script
--------------

``eco/late_change.tcl`` (``make eco-slice``) reads the frozen
``build/tru_slice/8_final.odb`` and:

#. removes the fill and opens an incremental global route;
#. replaces the cells of ``u_pipe.u_lod_decision`` by the patched module's
   (``eco/module_patch.py`` writes them from the two synthesized netlists;
   ``eco/patch_module.tcl`` finds each port bit's net at a frozen cell pin
   that touched it) and sweeps the cells left without loads;
#. places the new cells in the LOD decision's fence, with every other cell
   locked, and closes the global route;
#. destroys every signal wire and routes the slice in detail along its
   guides;
#. hands the result to the frozen flow's final stage, GDS and views.

A first trial on run 19 kept the untouched wires. The router then stopped
with ``[ERROR DRT-1231] Pin u_tracker.lod_q\[31\]\[0\]_reg/SE does not have
access point`` on a net that the patch did not touch, and a diagnosis of the
timing ECO stage on the same database showed why: untouched pins that cross
the edge of one of the router's work tiles by under 36 nm get no access
point while the old wires stand, some 20,000 nets on run 19, and a stopped
route leaves no net with its wire. Destroying every wire and keeping the
guides is the remedy that both ECO stages now use.

Run E20 on run 20c
------------------

``make eco-slice eco-slice-views THREADS=6`` (route) and ``THREADS=8``
(final stage, GDS and views), in a scratch copy of the committed flow.

=========================================== ===============================
Item                                        Figure
=========================================== ===============================
Frozen cells besides fill                   37,826
Cells removed                               289 (288 of the module, and
                                            ``_38952_``, which fed only
                                            them)
Cells added                                 342
Untouched cells moved or resized            0 of 37,537
Nets touched by the patch                   398
Wires destroyed and routed again            36,882
Detailed route                              38.4 min, peak 16.0 GB, 2
                                            markers (run 20c: 4)
=========================================== ===============================

The two markers that are left lie between ``clk`` and the pins beside the
clock pin, held to the clock net's double spacing; the two at bank 1's pin
are gone in the new route.

=========================== ================= =================
Final stage's report        Frozen (run 20c)  ECO (run E20)
=========================== ================= =================
Setup at SS                 -57.4 ps          -61.5 ps
Setup TNS                   -0.128 ns         -0.167 ns
Hold at FF                  -3.7 ps           -8.7 ps
Insertion, skew at SS       319.4, 92.5 ps    316.1, 90.6 ps
=========================== ================= =================

The worst path of both is the frozen design's, into staging bank 0's
write data.

Run E21 on run 21
-----------------

The frozen slice is now run 21 (run 20c through the timing ECO stage), so
the late change was built again on it: ``make eco-slice eco-slice-views
THREADS=4`` in a scratch copy of the committed flow, with the patched
tree made afresh (``make eco-tree``). The frozen database has 39,213 cells
besides fill; the patch removed the module's 288 cells and added 342, and
38,925 untouched cells were locked. The detailed route of every signal
net along its guides took 54.3 minutes at four threads (peak 15.4 GB) and
left 2 markers. The final stage's report: setup -7.5 ps at SS, hold +1.2
ps, insertion 330.4 ps and skew 93.5 ps at SS.

Slice ECO, ``signoff run signoff/tru_slice_eco.toml --record -j 5``::

  SIGNOFF FAIL tru_slice_eco (not signed off): 24 passed; failed:
        routing, slack, clocks, electrical

frozen (0 changes to ports, clock tree, placement, pins, pin order and
outline), equiv, bench (12 items), lvs, drc and both goals (cells_moved 0
of at most 1,876) pass. routing fails on the 2 markers, one M4 spacing and
one end-of-line spacing between staging bank 1 and ``staging_data1[70]``
at (33.25, 73.40) um, the pin where run 20c's markers were; slack on setup
-5.3 ps at SS (3 endpoints, ``lookup_slot[1]`` into bank 0's address),
clocks on port skew 55.5 ps and electrical on 7 slew pins, as the frozen
run 21.

Top ECO (T22's layout with the ECO slice's GDS and views, ``make eco-top``
and ``signoff run signoff/tru_eco.toml --record -j 4``)::

  SIGNOFF FAIL tru_eco (not signed off): 24 passed; failed: frozen,
        slack, clocks, electrical, levels

Its frozen check errors because the top's layout is unchanged; slack
(setup -145.2 ps, hold -28.6 ps at FF), clocks, electrical (63 slew pins)
and levels fail as in run T22. ``make handoff HANDOFF_VARIANT=eco
HANDOFF_BUILD=build/eco`` built its 24 views. Flat timing of the ECO was
not run in this session.

Run E22 on run 22
-----------------

The frozen slice is now run 22, built in the checkout's own build
folder, and the late change was built again on it with the committed
targets (``make eco-slice eco-slice-views THREADS=4``, the patched tree
made afresh). The frozen database has 38,466 cells besides fill; the
patch removed the module's 288 cells and added 342, and 38,178 untouched
cells were locked. 398 nets were touched by the patch. The detailed route
of every signal net along its guides took 65.5 minutes at four threads
(peak 15.5 GB, beside the top's route) and left 0 markers (run E21: 2).
The final stage's report: setup met, hold -2.55 ps (TNS -11.8 ps),
insertion 342.7 ps and skew 99.4 ps at SS, utilization 55.7%.

Slice ECO, ``signoff run signoff/tru_slice_eco.toml --out
build/signoff/tru_slice_eco -j 3``::

  SIGNOFF FAIL tru_slice_eco (not signed off): 26 passed; failed: slack,
        clocks, electrical, record

frozen, equiv, bench, lvs, drc, routing (0 markers) and the goals pass.
Setup passes (+15.6 ps at SS). Hold fails at FF by 2.5 ps at 13 of 18,991
endpoints (``u_return.in_data_q[104]_reg`` to the next flop's scan input,
11.8 ps in all); clocks on port skew 58.4 ps at SS (92 of 1,754 port
registers, ``rf_data[378]_reg``), electrical on 13 slew pins at SS
(``_36350_/A`` 416 ps), as the frozen run 22. record fails because
``runs/signoff.csv`` still held run E21's setup slack (-5.3 ps); this run
was made without ``--record``.

The top with the ECO slice (``make eco-top``) and its sign-off, the ECO's
flat timing and the ECO's hand-off views were not run in this session.

Run E26 on run 26
-----------------

The frozen slice is now run 26, the first that signs off
(``runs/slice_run26.rst``). ``make eco-slice eco-slice-views
build/eco/tree/build/tru/1_synth.v THREADS=4`` built the patched tree
afresh and the ECO on run 26's final database, in the checkout's build
folder (run 26's own stages kept by ``make -o``). The frozen database has
37,759 cells besides fill; the patch removed the module's 288 cells and
added 342, and 37,471 untouched cells were locked. 398 nets were touched
by the patch and 36,814 wires destroyed for the route, whose detailed
route took 81.8 minutes at four threads (peak 15.5 GB, beside other runs)
and left 3 markers. The final stage's report: setup met, hold -1.76 ps
(TNS -2.4 ps).

Slice ECO, ``signoff run signoff/tru_slice_eco.toml --out
build/signoff/tru_slice_eco -j 4``::

  SIGNOFF FAIL tru_slice_eco (not signed off): 26 passed; failed:
        routing, lvs, slack, electrical; not applicable: antenna,
        rebuilt, levels, faults

frozen, equiv, clocks, drc and both goals (cells_moved 0 of at most
1,876) pass; setup +10.7 ps at SS. routing fails on the 3 markers: an M3
spacing between VDD and ``ret_data[4]`` at (43.41, 2.43) um and an M4 short
between ``net12059`` and ``staging_data1[230]`` beside staging bank 1 at
(33.29, 76.57) um, which lvs reports too (the place of run 24's short);
hold fails at FF by 1.8 ps at 2 endpoints (``u_return.fifo_q[4][13]_reg``
to ``fifo_q[7][13]_reg/SI``), electrical on 10 slew pins at SS
(``result_data[214]_reg/D`` 332 ps, ``u_pipe.u_lod_decision/eco__555_/B``
331 ps). These are the same kind of misses that the frozen flow's full
reroute left in run 25, and the ECO's route is such a full reroute: the
late change has no local second round yet.

The top with the ECO slice (``make eco-top``), its sign-off, the ECO's
flat timing and the hand-off views were not run on E26 in this session.

Run E27: a local second round on E26
------------------------------------

The late change's make rule gained the local ECO round
(``flow/eco_local.tcl``) after the change's route, run on E26's
``7_route.odb`` (``make -o build/eco/tru_slice/7_route.odb
build/eco/tru_slice/7_eco_local.odb THREADS=7``, checkout build folder).
Only the patched module's cells may change there: every other cell is held
(its size kept, no leaf delay buffer, setup repaired only below 0 ps), a
held driver over the slew limit gets a buffer on its net however short,
and the round's slew limit is 300 ps, since sign-off's extraction read 10
pins over 320 ps on E26 where the round's own read 2. Two trials stopped on
the script before the route and were fixed: holding the cells by
``dont_touch`` made the marker nets' release fail (``ODB-0370``) and then
``insert_buffer`` refuse a held load (``RSZ-3017``), so cells are held by
a list instead; and ``pin_xy`` did not find ``result_data[214]_reg`` under
its escaped name, which left its slew pin unbuffered ("no place found").

The round then buffered 5 long wires (``decide_data[214]``, 58.7 um from
its held ``INVx1`` driver, among them), inserted 27 hold buffers, touched
679 nets (521 of them scan-enable nets) and stopped once on DRT-1231
(``u_return.fifo_q[10][63]_reg/SI``); the second attempt's router came
down from 6,612 violations to 3 by its ninth pass and stayed at 3 to its
20th, when the run was stopped: two M4 shorts at ``staging_data1[230]``
beside staging bank 1 (with the macro and with ``net3806``, at y = 81.12 um)
and the M3 spacing between ``ret_data[4]`` and VDD at (43.40, 2.41) um. They
are E26's three markers again, on nets that the patch does not touch and
whose frozen wires in run 26 were clean: the change's full reroute had
made them, and a local round that routes those nets again finds them
again. The cause is the change's full reroute, so run E28 routes the
change locally.

Run E28: the change routed locally, then the local round
--------------------------------------------------------

``eco/late_change.tcl`` now routes only what the patch touches: the nets
of the new cells and the nets whose pins changed, the nets of the cells
that abut a new cell and the scan-enable nets lose their wires (521
destroyed; the 398 nets of the module's cells had none left), and every
other net keeps its frozen wire. Where the router stops on a pin without
an access point, the make rule names the pin and resumes from the
checkpoint before the route (``eco_route_attempts`` in ``flow/flow.mk``),
as the local ECO round does. The local round (run E27's settings) follows.
``make -o build/tru_slice/8_final.odb -o build/eco/tru_slice/patch.tcl
build/eco/tru_slice/7_eco_local.odb THREADS=7``, then ``make eco-slice``
(four threads) and ``make -j4 eco-slice-views THREADS=2``, on run 26's
final database in the checkout's build folder, at commit 11c2221's
scripts.

================================ =========================================
Step                             E28
================================ =========================================
patch                            288 cells removed, 342 added in the fence,
                                 37,471 untouched cells locked
change route                     attempt 1 stopped on DRT-1231 at the port
                                 ``rf_data[469]``; attempt 2 (its net
                                 routed again too) ended with 0 markers;
                                 about 40 minutes for both at seven
                                 threads
after the change (extracted)     setup +12.62 ps, hold +0.73 ps
local round                      3 long wires buffered (``_25782_``, 8
                                 pins 69.6 um from its driver, and
                                 ``_02609_``, 64.8 um), no pin over 300 ps
                                 after them, no setup repair, 11 hold
                                 buffers, no held cell resized; 14 cells
                                 new or moved, 594 nets routed again (521
                                 scan-enable nets), 0 markers at the first
                                 attempt
after the round (flow)           setup met, hold +1.58 ps; insertion 324.9
                                 ps, skew 87.3 ps at SS
================================ =========================================

Slice ECO, ``signoff run signoff/tru_slice_eco.toml --out
build/signoff/tru_slice_eco -j 4``::

  SIGNOFF PASS tru_slice_eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults

Setup +12.9 ps at SS (``lookup_slot[1]_reg`` into a clock gate's enable),
hold +1.6 ps at FF (``rf_last_reg`` to ``u_tracker.codes_q[25][3]_reg/SI``),
port skew 46.6 ps at FF (limit 47.15), clock skew 87.3 ps, no slew pin
over (worst 299 ps at SS), routing, drc and lvs clean, IR 0.28% and 0.31%,
28.3 mW. frozen passes every item (ports, clock tree, placement, pins, pin
order, outline), with 356 cells added, 288 removed, 0 resized, 0 moved
and 1,380 nets routed again; the cells_moved goal reads 0 of at most
1,876. The margins are those of run 26 and as thin.

The top with E28
----------------

``make eco-top`` (the top's frozen database, T27's, copied, and its GDS
drawn with E28's slice GDS), then ``signoff run signoff/tru_eco.toml
--out build/signoff/tru_eco -j 3``, started beside E28's own sign-off::

  SIGNOFF FAIL tru_eco (not signed off): 26 passed; failed: frozen,
  slack, electrical, levels, record; not applicable: antenna, rebuilt,
  faults

slack and electrical are T27's own misses, with the same figures (setup
-69.0 ps, output setup -48.5 ps at ``l1_valid``, hold -6.3 ps at FF, 15
slew pins); drc, lvs, routing, clocks and the goals pass. frozen stops
with "frozen.start is the final layout itself" (the ``tool:`` row
``tru_eco:frozen``; ``make eco-top-unchanged`` passes in its place:
153 cells, 513,937 shapes of the top cell and 1,247,327 instances equal
outside ``tru_slice``, and its self test finds a top-level shape moved by
one database unit). levels ("no run of its own has judged this GDS") and
the power figure (24.5 mW, the slices uncounted) come from starting the
run before E28's sign-off had finished, as ``scripts/signoff.sh`` already
orders it; a second run after it follows below.

The second run, after E28's sign-off had ended (``signoff run
signoff/tru_eco.toml --out build/signoff/tru_eco -j 8``), with the
``tool:`` row ``tru_eco:frozen`` in ``signoff/pending``::

  SIGNOFF FAIL tru_eco (not signed off): 27 passed; failed: slack,
  electrical, record; open: frozen; not applicable: antenna, rebuilt,
  faults

levels now passes, power counts each slice at E28's 28.29 mW (137.7 mW in
all) and IR drop reads 0.90% (VDD) and 0.97% (VSS) against 1.0. slack and
electrical are T27's misses as above. record failed on figures recorded
from an earlier top (setup -145.2 ps, hold -28.6 ps). A third run with
``--record`` (``--out build/signoff/tru_eco_rec -j 12``) gave 27 passed;
failed: slack, electrical; open: frozen; record N/A, and renewed the
top ECO's rows of ``runs/signoff.csv``.

Run E29: the late change on slice run 28
----------------------------------------

E29 is the late change on the new freeze (run 28, RTL of e3ca65e), made by
``make -o build/eco/tree/.patched -o build/eco/tru_slice/patch.tcl
eco-slice eco-slice-views THREADS=6`` in the checkout's build folder. Its
attempts so far, each on run 28's final database:

================================ =========================================
Attempt                          What happened
================================ =========================================
E29a (scripts of 3bb1b4b)        the patch step stopped with "no net for
                                 port bit active[0]": the flow had
                                 removed the buffer whose pins the
                                 frozen netlist names for that input
E29b (commit 982b178's patch     change route: 357 cells removed, 363
step; local round as before)     added, 38,376 untouched cells locked,
                                 419 nets and 542 wires; after it
                                 (extracted) setup -56.6 ps, hold
                                 +2.04 ps. The local round gave every
                                 resized held cell its master back and
                                 ended at -40.5 ps behind the held
                                 inverter ``_31483_`` (INVx1, 8 loads,
                                 207 ps of slew) into the patched module
E29b with the changed loads      -38.0 ps: ``forward_q_reg`` through the
buffered                         held ``_31479_`` (INVx1) and the held
                                 ``place5097`` (BUFx2, 24 loads) into the
                                 module
E29c (commit 982b178)            held cells keep threshold-voltage swaps
                                 in place (``_31479_`` to SL,
                                 ``place4173`` and ``place5097`` to
                                 BUFx2 SL), ``_31483_`` given back and its
                                 module loads behind ``eco_change_buf_0``;
                                 cut short in its local route by the
                                 machine's shutdown, not measured
================================ =========================================

The figures of E29b come from the stage logs of that session, whose build
folder did not survive; they are not reproduced here.

E29d is the same make on run 28 as rebuilt in the next session
(``runs/slice_run28.rst``), at commit 6fc81ee's scripts and 4 threads:
the patch found all 79 port bits (``active[0]`` behind the removed
buffer), removed 357 cells and added 363, locked 38,376 untouched cells
and destroyed 542 wires; the change route ended with 0 markers at its
first attempt. On the local round's extraction before its repairs the
change reads setup -206.2 ps (TNS -1.37 ns) and hold +2.06 ps, far below
E29b's -56.6 ps at 6 threads; the path was not read. The local round
(commit 982b178's change mode) was still running when the session
stopped, so E29 has no figure after it and no sign-off.

E29e to E29g
~~~~~~~~~~~~

In the session after, the build folder had kept E29d's change route, and
the local round ran again on it (``make -o build/eco/tree/.patched -o
build/eco/tru_slice/patch.tcl build/eco/tru_slice/8_final.gds``; the
patched tree's synthesis inputs were equal in content to the checkout's,
so its copy was not made again). Figures on the flow's extraction (SS
setup, FF hold):

================================ =========================================
Run                              Result
================================ =========================================
E29e (local round of 982b178, 4  the round's first setup repair, on the
threads)                         extraction with every new net at no wire
                                 (EST-0027), -201.8 to +0.9 ps by 47
                                 resizes; held ``_31483_`` given back and
                                 its six module loads behind
                                 ``eco_change_buf_0`` at their centre, 22
                                 um from the inverter; second repair
                                 -65.8 to +1.9 ps. Route 0 markers. After
                                 (extracted): setup -141.5 ps (TNS -0.96
                                 ns), hold +3.07 ps. Worst path: the
                                 descriptor SRAM through the held
                                 ``_31483_`` (INVx1, 13.6 fF, 214 ps of
                                 slew, 97 ps) and ``eco_change_buf_0``
                                 (101 ps) into ``result_lod[0]_reg``
E29f (the changed loads' buffer  repairs to +10.4 and +10.1 ps by their
at the held driver; the change's estimate; route 0 markers. After
round keeps 10 ps of setup      (extracted): setup -183.5 ps (TNS -1.04
margin; 4 threads)               ns), hold +3.08 ps. Worst path from
                                 ``u_pipe.decide_clamp_q[27]_reg``
                                 inside the module: ``eco__561_``
                                 (OR2x2, 34.6 fF, 289 ps of slew) and
                                 ``eco__562_`` (NAND2x2, 21.2 fF, 274 ps)
                                 on nets whose pins lie within 10 um
================================ =========================================

The module's cells explain E29f's path. In run 28 the LOD decision's 354
cells (40.3 um2) spread over its whole fence (21.6 by 4.3 um, 43% of its
area). The change step set every new cell at the fence's centre, and the
detailed placer packed the 363 new cells (40.4 um2) into x = 89.0 to
100.5 um, the middle 11.5 um (81% of that area), so the router detoured:
nets of a few um carried 21 to 35 fF. That is also the likely cause of
the change route's -206.2 ps before the local round (E29d), against
E29b's -56.6 ps, whose placement was not kept. E29g starts the new cells
at positions from their connections, spread over the whole fence
(``place_new_cells`` in ``eco/late_change.tcl``), and runs the change
route and local round at 6 threads.

Run E29g
~~~~~~~~

E29g is ``make -o build/eco/tree/.patched -o
build/eco/tru_slice/patch.tcl build/eco/tru_slice/8_final.gds THREADS=6``
at commit 100408e, from the patch data of E29d, 55 minutes in all:

================================ =========================================
Step                             E29g
================================ =========================================
change placement                 363 new cells (39.8 um2 after the round)
                                 over x = 83.8 to 105.3 um, the whole
                                 fence; 38,376 untouched cells locked
change route                     419 nets touched by the patch (424
                                 changed), 421 of abutting cells, 542
                                 scan-enable nets, 544 wires destroyed;
                                 0 markers at the first attempt (22
                                 minutes)
after it (extracted)             setup +11.6 ps, hold +2.20 ps
local round                      1 long wire buffered, 2 hold buffers; 3
                                 cells new, resized or moved, 564 nets
                                 routed again (542 scan-enable); 0
                                 markers at the first attempt
after it (extracted)             setup +11.8 ps, hold +3.02 ps
================================ =========================================

Its sign-off, ``signoff run signoff/tru_slice_eco.toml --out
build/signoff/tru_slice_eco -j 6 --record`` (signoff 1.6d, about 15
minutes beside the top's route)::

  SIGNOFF PASS tru_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=31030 cell_area_um2=6061.2 power_mw=28.387
  setup_slack_ns=0.011803 hold_slack_ns=0.003021 timed_endpoints=49432

Frozen: 357 cells removed, 0 untouched cells moved (goal at most 1,876);
IR drop 0.43%, clock skew 70.1 ps, port skew 38.1 ps, clock slew 42.0 ps
at TT. The --record run rewrote the late change's rows of
``runs/signoff.csv`` (E21's until then). Two mutants of each kind
survive, in ``tru_register_write.sv``, ``tru_fallback_issue.sv`` and
``tru_descriptor_store.sv`` (the check passes). E29g's slice views
(``make eco-slice-views``) were made after it; the top with the change
(``eco-top``) needs a final top layout of e3ca65e, which does not exist.
E29g ran at 6 threads; ``make signoff`` runs the late change at half its
thread count, so at its default of 8 it makes the change at 4 threads.

Run E29h
~~~~~~~~

E29h is the same make at 4 threads in a scratch worktree of commit
494fe80 (the scripts of 100408e), on copies of run 28's final database and
netlist and of the patched tree and patch data (``-o`` on each), 69
minutes in all: the change route ended with 0 markers at its first
attempt (32 minutes) at setup +11.65 ps and hold +2.22 ps; the local
round buffered 1 long wire and added 2 hold buffers (3 cells, 564 nets
routed again) and ended with 0 markers at hold +3.06 ps; the final
stage's report reads setup +11.71 ps. Its sign-off
(``signoff run signoff/tru_slice_eco.toml -j 8`` in the worktree, without
--record)::

  SIGNOFF PASS tru_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  figures: ... setup_slack_ns=0.011713 hold_slack_ns=0.003059 timed_endpoints=49432

with 0 untouched cells moved, IR drop 0.43%, and its figures within the
record check's tolerance of E29g's rows. The lock check had no specification
lock to compare at the worktree's place; the worktree's files are those of
494fe80. So the late change signs off at both thread counts with these
scripts; ``make signoff`` itself did not run.

E29g on the bench of ef2c690
----------------------------

The bench now switches the design's assertions on only once its
power-up resets have reached every register (ef2c690). The patched tree
was made again from the checkout (``make eco-tree``), its slice and top
synthesized again (the change's patch regenerated from them is equal to
the committed layout's, and the tree's top netlist equal to the
checkout's), and E29g's layout signed off again with ``signoff run
signoff/tru_slice_eco.toml -j 3 --record``::

  SIGNOFF PASS tru_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: ... setup_slack_ns=0.011803 hold_slack_ns=0.003021 timed_endpoints=49432

``runs/signoff.csv`` holds that run's rows.
