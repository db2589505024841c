Top: run T32, the freeze without the stage balance
==================================================

Run T32 is ``make build/tru/8_final.gds THREADS=8`` in the checkout's build
folder, on T31's clock tree database (the stages before it unchanged in
content; ``make`` rebuilt from the global route stage on) and rebuilt slice
run 28's final views, with the stage-register balance off
(``STAGE_BALANCE_tru := 0``) and without the ECO stage's setup repair on
the global route's estimate (6fc81ee).

=============================== =========================================
Stage (SS unless named)         T32
=============================== =========================================
global route                    10 gcells over in the open (limit 160);
                                setup -144.9 ps before repair (TNS -13.7
                                ns); after the stage's repairs -130.7 ps
                                (TNS -5.28 ns), hold -19.7 ps at FF (TNS
                                -0.05 ns); insertion 697.3 ps at SS
                                (skew 519.1 ps over every clock pin) and
                                487.3 ps at FF; about 90 minutes at 8
                                threads, most of it in the hold repair
                                on the global route's parasitics
detailed route                  not converged: 17,504 violations after
                                its first pass, 944 after the 10th
                                iteration, 2,400 after the 17th, 365
                                after the 24th, 2,590 and 962 after the
                                next two, about three hours in at 8
                                threads
                                (T30: 0 markers in 40 minutes at 6);
                                most later iterations kept under two
                                cores busy. Stopped with the session,
                                so T32 has no route, ECO stage or
                                sign-off
=============================== =========================================

The worst path at global route is the feedback writer again, from
``u_feedback_writer.hold_valid[3]_reg`` into ``in_valid_reg`` (-130.7 ps):
its launch clock arrives at 701.1 ps and its capture clock at 482.8 ps,
so 218 ps of the cycle go to skew inside the writer. T30 read -163.5 ps
before the stage's repairs and -53.1 ps after them, on T28's placement at
6 threads; T32's clock tree database is the one that ``make`` rebuilt from
an empty build in T31, which gave T30's figures at the clock tree stage,
and its global route ran at 8 threads. Which of the two made the
difference was not traced.

The writer's skew, read
-----------------------

A scratch timing of T32's global route database on placement parasitics
(clock wires at M6, 1 thread) shows where the 218 ps come from. The
launch register ``hold_valid[3]_reg`` hangs on
``clkbuf_leaf_13_clk_regs_split3``, under the top registers' branch with
its four delay buffers (``delaybuf_0_`` to ``delaybuf_3_``, 122 ps), and
arrives at 577.6 ps by that estimate. The capture register
``in_valid_reg`` hangs on ``clkbuf_leaf_13_clk_regs``, the same leaf
before the clock tree stage split it (``split_wide_leaves``), whose
buffer now hangs on ``clkbuf_leaf_5_clk_split7`` under the slices'
branch, and arrives at 455.6 ps. The split leaf's buffers were hung again
by ``balance_buffers_by_estimate`` (``flow/clock_tree.tcl``), which
judges each buffer's registers alone against the mean arrival and does
not see that the two halves of one leaf time against each other. By that
estimate the path has +169.9 ps; on the global route's parasitics the
gap grows from 122 to 218 ps and the path fails by 130.7 ps. Not changed
in this run.

Trial T32x: split leaves kept on their branch
----------------------------------------------

A scratch copy of the clock tree stage and of the global route stage's
first route (to its report before repair, with the stage-register report
and the writer's paths added), on T32's placement database, 6 threads,
with ``balance_buffers_by_estimate`` hanging each split leaf's buffer only
on nets under its own branch of the root (the tree builder makes two: the
clock gates' and the flops'), as committed in the same session:

=================================== ================== ==================
Figure (SS unless named)            T32                T32x
=================================== ================== ==================
split leaves' worst offset from the 72.4 ps            43.3 ps
mean after hanging
clock insertion after the tree      605.9 ps (skew     548.4 ps (skew
                                    426.4 ps)          368.9 ps)
stage registers after the tree      -64.7 to +85.9 ps, -55.5 to +28.4 ps,
(SS; FF)                            -57.7 to +58.1 ps; -55.6 to +21.5 ps;
                                    2,444 beyond 20 ps 2,370 beyond 20 ps
after the tree's repairs            setup TNS -24.5    setup TNS -5.8 ps,
                                    ps, hold -2.0 ps   hold +4.8 ps
global route, before repair         -144.9 ps (TNS     -86.0 ps (TNS
                                    -13.7 ns)          -5.28 ns)
stage registers at global route     T31: -103.0 to     -118.5 to +4.0 ps,
(SS; FF)                            +80.4 ps, -91.3 to -116.9 to -8.6 ps;
                                    +55.2 ps; 3,589    3,885 beyond 20 ps
                                    beyond 20 ps
=================================== ================== ==================

The writer's pair is no longer the worst path, but the writer still has
about 100 ps of skew between the flops' branch (``hold_valid[3]_reg`` at
613.5 ps, behind ``clkbuf_leaf_13_clk_regs_split3``) and registers behind
its clock gates on the gates' branch (``in_record[9]_reg`` through
``_22738__clone1``, -69.1 ps; ``in_valid_reg`` at 505.9 ps, -53.8 ps).
At global route the whole set of stage registers now lies early of the
slices' mean (its centre about 57 ps early at SS), a shift between the
placement estimate, by which the tree balances the two branches of the
trunk, and the global route's. The trial's global route was stopped
after that report; no repair, route or sign-off ran on it.
