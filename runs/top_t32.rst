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
