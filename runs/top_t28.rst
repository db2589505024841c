Top: run T28, the new freeze
============================

Run T28 is the top at commit e3ca65e and its successors, built by ``make
build/tru/8_final.gds THREADS=8`` in the checkout's build folder. Its
synthesis and placement ran on slice run 27's placement views (+6.3 ps at
SS, 17.4%; ``runs/runs.rst``); its clock tree stage reads run 27's final
views, so it started only once run 27 had ended.

Stage registers in the top's tree: trial T28c
---------------------------------------------

The slice's south hold minimums (+10 ps in, -30 ps out) hold only while
the top clocks its south stage registers within the slice SDC's
``stage_offset`` (20 ps) of the slices' mean register arrival, at SS and
FF. The stage registers are every top register that a slice's south input
is timed from or a south output is timed to, through any logic: 3,974 on
T28's placement. Up to run T27 the top's tree balanced only the mean of
all its registers against the slices' mean.

Trial T28c ran the committed clock tree script (``flow/cts_tru.tcl``) up to
its timing repair on a copy of T28's placed database in a scratch folder
at six threads, with run 27's placement views in place of final ones
(their ``clk`` pin capacitance, the whole unbuffered tree of 998 fF, set
to 2 fF by hand, so that the slice branch saw a buffered pin). Offsets are
by estimate (``estimate_parasitics -placement``, clock wires on M6), each
register's arrival against the slices' pin arrival plus run 27's mean
arrival behind the pin (259.1 ps at SS, 158.3 ps at FF, from its clock
tree stage).

- As built, with only the mean balanced: -42.8 to +94.1 ps at SS, -29.8
  to +75.2 ps at FF; 1,119 of 3,974 registers beyond 20 ps. Within each
  leaf (a clock gate's copy and its ten or so registers) the registers lay
  within 1.5 ps of each other, so the spread lies between leaves.
- The latest leaves, +94 and +63 ps, were two clock gates (``_22750_``,
  ``_22763_``) that stood 130 um from their registers. ``split_clock_gates``
  had moved each to the centre of its first group, and the legalizer had
  put it back: each belonged to a slice column's fence (``stage3``,
  ``stage0``) through its enable logic, while its registers (the feedback
  writer's hold records) lie outside the fences.
- A first trim, which hung each leaf beyond 12 ps on the nearest tree net
  that brought it nearer the mean, reached 15 registers beyond 20 ps after
  five rounds on that tree, with the two far gates still at +70 and +32
  ps; a sixth round made it worse (35).
- With the two gates moved to their registers (out of the fence), the
  builder's tree changed: -47.6 to +103.6 ps at SS, 2,412 registers beyond
  12 ps. The same trim then oscillated (1,161 beyond 12 ps after four
  rounds). Limiting candidates to strong buffers, or centring the slice
  branch by its buffers' size on the stage registers' mean, did worse
  (223 to 639 beyond 20 ps), since the estimate leaves out the load that
  each move adds to its new net.
- Committed (a029c18): gates moved to their registers first, then rounds
  of the trim in which each move that left its leaf further off is
  undone, at most three new leaves on any net, and a delay buffer for an
  early leaf that has no later net in reach. Result: -34.8 to +36.0 ps at
  SS, -27.9 to +25.2 ps at FF, 636 registers beyond 20 ps (percentiles at
  SS: 1% -18.9, 50% +7.1, 99% +32.2 ps; at FF 1% -19.2, 50% +0.7, 99%
  +23.9 ps).

So the trim halves the spread but does not bound it at 20 ps: at SS the
registers' median lies 7 ps after the slices' mean and at FF 1 ps, and a
tail of leaves has no tree net within 50 um that would move them nearer.

T28's clock tree stage
----------------------

Run T28's clock tree stage ran at commit e44c748 with run 27's final
views (``make build/tru/8_final.gds THREADS=9``; the slices' mean arrival
behind the pin 283.5 ps at SS and 179.9 ps at FF). The branch balance left
the top's registers 10.0 ps before the slices' registers at SS (it stops
within 13 ps, about half a delay buffer). The stage registers lay from
-63.0 to +87.9 ps at SS and -56.4 to +59.9 ps at FF before the trim, 3,406
of 3,974 beyond 12 ps; the committed trim stopped after one round (its
second left more registers beyond 12 ps, and it stopped on the count), at
1,326 beyond 20 ps and -59.3 to +76.8 ps at SS after the stage's repairs.
Insertion 596.8 ps at SS, setup -22.5 ps and hold -3.7 ps by estimate.
The run was stopped in its global route, since slice run 27 failed
sign-off by 1.5 ps of hold (``runs/slice_run27.rst``) and its views were
to change.

Trials T28d on T28's tree
-------------------------

The stage up to the trim was run again in a scratch folder with run 27's
final views (two threads), and trim variants were judged on that database
by estimate. With the views of the routed slice, the median offset at FF
lies about 17 ps below that at SS (before the trim: -10.7 ps at SS, -20.6
ps at FF): against the slices' registers, the top's tree below the branch
point shrinks more from SS to FF than the slice's own tree does (283.5 to
179.9 ps). A leaf then meets 20 ps at both corners only while its SS
offset lies between about -3 and +20 ps.

==================================================== ====== ====== =======
Variant (each from the same database)                SS     FF     beyond
                                                     range  range  20 ps
==================================================== ====== ====== =======
before the trim                                      -63.0  -56.4  ..
                                                     +87.9  +59.9
committed at e44c748 (12 ps, stop on the count)      -59.3  -60.7  1,326
                                                     +76.8  +54.9
rounds judged by the summed excess, 12 ps            -22.0  -31.4  1,086
                                                     +43.1  +17.6
the same, 15 ps                                      -20.2  -31.5  873
                                                     +35.4  +19.3
the same, 17 ps (committed)                          -17.5  -30.1  734
                                                     +34.1  +18.0
15 ps, slice branch buffers sized on the median      -22.9  -28.3  534
first (BUFx12f chosen)                                +32.2  +20.9
15 ps, a delay buffer first before the registers'    -21.5  -31.4  1,230
root (BUFx2, median of SS and FF to +0.4 ps)         +56.9  +19.7
==================================================== ====== ====== =======

(The first row's 1,326 is the stage's own report after its repairs.)
Centring on the median of both corners moved SS up and FF less (a BUFx2
adds about 21 ps at SS and 11 at FF), which widens the corner gap to 19
ps; sizing the slice branch changed the tree's estimate by about 1 ps and
its result differs from the plain 15 ps trim by the trim's own scatter.
The trim at 17 ps, judged by the summed excess, is committed; none of the
variants bounds the registers at 20 ps at both corners. A bound that both
corners can meet needs the top's tree below the branch point to scale with
the corner as the slice's tree does, or a bound derived per corner.

Trial T29g: the trim through global route
-----------------------------------------

The committed stages at 54fab79 (clock tree with the 17 ps trim, then
global route) ran on a copy of T28's placed database in a scratch folder
with run 27's final views, at six threads.

- Clock tree: stage registers -19.6 to +33.8 ps at SS and -30.7 to +17.7
  ps at FF by the stage's estimate, 788 beyond 20 ps; insertion 553.7 ps
  at SS; setup -22.8 ps, hold +5.8 ps.
- Global route: 2 gcells over in the open; setup -164.8 ps before its
  repairs and -37.4 ps after (TNS -1,296 ps; the feedback writer's pick,
  ``hold_mask[3]_reg`` into ``in_record[*]_reg``), hold -29.5 ps at FF
  (TNS -392 ps) after 99 hold buffers.
- On the global route's parasitics (``estimate_parasitics
  -global_routing``, read in a session of its own), the stage registers
  lay from -70.8 to +10.0 ps at SS and -70.6 to +8.7 ps at FF, 3,297
  beyond 20 ps (median -28.5 ps at SS, -45.6 ps at FF): the slices' branch
  reads some 30 to 45 ps later against the top's registers there than by
  the tree's estimate.
- The worst hold path is a scan shift path inside the reissue arbiter's
  third input, ``head_data[136]_reg`` into ``skid_data[135]_reg/SI``, with
  its capture clock 92.7 ps after its launch clock at FF (340.1 against
  432.8 ps): two neighbouring registers on leaves that the trim had hung
  apart.

So the trim by the tree's estimate does not survive the global route, and
it opens skew between neighbours that the flow's hold repair then has to
close. The clock tree stage no longer runs it (the procedures stay in
commit 54fab79); it keeps moving the clock gates to their registers and
reports the stage registers. A trim that holds would have to work on the
routed clock (global-route or extracted parasitics), in the ECO stage.
