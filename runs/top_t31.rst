Top: run T31, the stage-register balance
========================================

Run T31 is ``make build/tru/7_route.odb THREADS=6`` (synthesis and
placement at 6 threads too) from an empty build folder, on slice run 28 as
``make`` rebuilt it in the same session (``runs/slice_run28.rst``), with
commit 1293093's balance of the south stage registers in the global route
stage (``flow/stage_balance.tcl``, ``STAGE_BALANCE_tru``).

Up to the clock tree it gave T28's and T30's figures again: placement at
17.4%, clock insertion 605.9 ps and skew 426.4 ps at SS over every clock
pin, the stage registers at -64.7 to +85.9 ps at SS and -57.7 to +58.1 ps
at FF by the tree stage's estimate, 2,444 beyond 20 ps.

The balance
-----------

After the first global route (10 gcells over in the open, limit 160) the
stage found the 3,974 stage registers behind 429 knobs (clock gate copies
and leaf buffers) and treated them for six rounds::

  Stage balance, before: 3974 stage registers, SS -103.0 to +80.4 ps, FF -91.3 to +55.2 ps, 3589 beyond 20 ps
  Stage balance, round 1: 388 changes, 0 taken back
  Stage balance, round 2: 200 changes, 67 taken back
  Stage balance, round 3: 48 changes, 101 taken back
  Stage balance, round 4: 20 changes, 31 taken back
  Stage balance, round 5: 14 changes, 13 taken back
  Stage balance, round 6: 1 changes, 12 taken back
  Stage balance: 422 delay buffers and 24 clock inputs moved
  Stage balance, after: 3974 stage registers, SS -24.8 to +123.3 ps, FF -26.6 to +50.6 ps, 1641 beyond 20 ps

The early side mends (-103.0 to -24.8 ps at SS); the late side does not,
and its worst got later (+80.4 to +123.3 ps): a move hangs a late gate on
an earlier net and so adds load to that net, which the stage judges only
for the moved gate's own registers. Setup on the same estimate went from
-144.9 ps (TNS -13.7 ns) to -176.3 ps (TNS -16.0 ns) before any repair.

The stage then stopped in the global route stage's first repair::

  [ERROR EST-0104] inconsistent parasitics state
  Error: global_route.tcl, 83 EST-0104

``repair_design`` refuses to run after the balance's last incremental
route and estimate. The balance was exercised in scratch on the slice
without a repair after it, so this was not seen there. A scratch copy of
the stage with a full global route and a fresh estimate after the balance
(``-threads 6``, on T31's clock tree database) gave the same balance to
the figure, setup -200.0 ps after the full route, and the same stop in
``repair_design``. So the state that the balance's edits leave is not the
route's; its cause was not found. The balance is switched off in the flow
(``STAGE_BALANCE_tru := 0``), so ``make`` builds the top as in T30, and
the script stays for the next attempt. T31 reached no further stage.

The stop, narrowed
------------------

Three scratch copies of the global route stage in the next session, on
T31's clock tree database (byte for byte the ``6_cts.odb`` that ``make``
builds at e3ca65e), 3 threads, each replacing the balance by one test
after the stage's first global route and estimate:

=============================================== ==========================
Test                                            ``repair_design`` after it
=============================================== ==========================
A: one delay buffer made as the balance makes   stops with EST-0104; again
it (``odb::dbInst_create``, ``dbNet_create``,   after the buffer is taken
connects, detailed placement inside an          back the same way
incremental route, then its estimate), at
``clkbuf_leaf_5_clk_regs``
B: an incremental route with no edit, then the  runs
estimate
C: the same buffer by ``insert_buffer`` inside  not reached: OpenROAD
the incremental route                           stopped on a floating
                                                point exception in
                                                ``insert_buffer``
=============================================== ==========================

So one buffer that the database gets directly, inside an incremental
route, is enough for the stop; the incremental route alone is not, and
taking the buffer back does not mend it. The balance's moves (a clock
input connected to another net) were not tested alone. Not tried: the
balance written to a database and the stage's repairs in a new process.
