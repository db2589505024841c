Top: run T30, the freeze on slice run 28's views
================================================

Run T30 is ``make build/tru/8_final.gds THREADS=6`` in the checkout's build
folder at commit 3fb5202, from run T28's placement (the stages before the
clock tree unchanged in content) and slice run 28's final views (mean
arrival behind the slice pin 283.5 ps at SS and 179.9 ps at FF).

=============================== =========================================
Stage (SS unless named)         T30
=============================== =========================================
clock tree                      insertion 605.9 ps; setup -3.5 ps and
                                hold -2.0 ps by estimate; stage registers
                                -64.7 to +85.9 ps at SS and -57.7 to
                                +58.1 ps at FF, 2,444 of 3,974 beyond 20
                                ps
global route                    setup -163.5 ps before repair, -53.1 ps
                                after (TNS -1.47 ns), hold -31.2 ps at FF
                                (TNS -1.13 ns); insertion 680.2 ps at SS
                                and 470.6 ps at FF
detailed route                  0 markers, 40.2 minutes at 6 threads,
                                peak 17.7 GB
ECO stage, before (extracted)   setup -87.4 ps (TNS -3.89 ns), hold
                                -33.6 ps (TNS -2.77 ns)
ECO stage, repairs              3,169 cells new, resized or moved, 5,190
                                nets touched, 4,002 wires destroyed
ECO stage, setup on the global  -3,255.3 ps at 1,266 endpoints (T27:
route's parasitics              -7.3 ps); stopped
=============================== =========================================

The worst path at global route is again the feedback writer's pick,
``u_feedback_writer.hold_mask[3]_reg`` into ``in_record[8]_reg`` (-53.1
ps), as in T27 and T29g.

After its repairs and the incremental global route, the ECO stage's
estimate on the global route's parasitics (``ECO_GRT_REPAIR``, the top
only) read -3,255.3 ps, worst at
``u_reissue_arbiter.g_input[1].u_input.head_data[144]_reg/D``, and
``repair_timing`` then worked on it with ``RSZ-0075`` (makeBufferedNet
failed) at the reissue arbiter's input registers. The same estimate on the
routed database before the stage's edits reads -53.1 ps on the writer's
path, so the figure comes from the stage's own edits and its incremental
global route, not from the route. The run was stopped there.
``build/tru/7_route.odb`` did not survive the machine's shutdown.

The estimate, studied on the slice
----------------------------------

Scratch runs in the next session, on slice run 28's route as ``make``
rebuilt it (``7_route.odb``, the ECO stage's own script with
``ECO_GRT_REPAIR=1`` and cut-down copies of it, 2 to 6 threads), found the
mechanism:

=============================================== ========= ======== =========
Sequence after loading ``7_route``              Setup     Hold     Insertion
                                                (SS)      (FF)     SS
=============================================== ========= ======== =========
global route estimate at once                   -17.0 ps  -3.4 ps  322.8 ps
the same after extraction, after 1,000 wires    -17.0 ps  -3.4 ps  322.8 ps
destroyed, after 300 resizes, or after
``repair_design`` without extraction
extraction, then ``repair_design`` inside the   +150.1 ps -43.6 ps 180.7 ps
incremental route, then the estimate
the same with a full global route before the    +150.1 ps -39.0 ps 180.7 ps
estimate
the ECO stage itself, its edits, then the       +71.6 ps  -43.6 ps ..
estimate (``ECO_GRT_REPAIR`` on the slice)
=============================================== ========= ======== =========

After ``repair_design`` has run on the extracted parasitics inside the
incremental route, every later global route estimate in that process
leaves the nets with their pin capacitance only (``clk``: wire 0.0 fF
against 5.9 fF); resetting the estimator's source did not help, and an
estimate made before the extraction stops ``repair_design`` with
EST-0104. On the slice that reads optimistic; on the top, whose slices
hang on long clock wires, T30's -3,255 ps most likely came from the same
state, which was not shown on the top itself. Commit 6fc81ee removes the
stage's setup repair on the global route's parasitics; the local round
judges the new nets on the route's extraction.

Stage registers at global route
-------------------------------

A scratch study on T30's global route (``estimate_parasitics
-global_routing``, against the slices' mean register arrival of 542.7 ps
at SS and 363.0 ps at FF) found the spread wider than the tree stage's
estimate:

========================== ============================================
Figure                     T30, global route
========================== ============================================
stage registers            3,974, of which 3,919 behind clock gates
offset at SS               -61.4 to +137.5 ps
offset at FF               -61.4 to +107.6 ps
beyond 20 ps               2,377
SS less FF, per register   -7.9 to +29.9 ps, 9.9 ps on average
gate copies and leaves     429 nets; within one net the registers lie
                           within 4.5 ps (median 0.8 ps)
nets early beyond 20 ps    153 (1,477 registers)
nets late beyond 20 ps     96 (884 registers), the latest 142 registers
                           at +135 ps (copies of ``_12983_``)
========================== ============================================

So the offset is set by each clock gate copy's input, not by its
registers, and the knob is the gate's clock pin: a delay chain where the
gate is early, an earlier tree net where it is late. A scratch trial of
that on the same database (chains of ``BUFx2`` at the gate's clock pin
while the estimate improves, or the gate's clock pin moved to the tree
net within 40 um that brings its registers nearest the mean) treated 243
gate groups, of which 195 lay within 20 ps afterwards by the same
estimate (135 of 151 early groups, 60 of 92 late ones). The trial's final
spread over all registers was not read: the machine was shut down before
its summary line was looked at, and its scratch files went with it.
Delay cells move SS about 1.6 times as far as FF, while many early gates
lie as early at FF as at SS, so the 20 ps window holds them only narrowly
at both corners. The trial is not part of the flow.
