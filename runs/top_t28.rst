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
Routing, the hold repair's delayed leaves and the ECO rounds move them
again; make flat-clock judges the layout.
