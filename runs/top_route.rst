Top: routing runs
=================

Every run here starts from an empty top build on the final views of run
18b (the slice's LEF and its SS, TT and FF Liberty, each written in a
session of its own, and its mean register arrival of 269.6 ps at SS).

Run T16: the committed flow of commit 50988c9
---------------------------------------------

``make gds-tru THREADS=8``. The clock tree balanced slice pins at 233.1 ps,
top registers at 508.9 ps and slice registers at 502.7 ps (SS); hold
repair found 2,289 endpoints and inserted 4,409 buffers. After the tree
setup missed by 36.4 ps (TNS -1.09 ns) on two families of paths::

  rsq_ready (in) -> input_rsq_ready308 -> _19773_ (OR2x2) -> _19774_ (AOI21x1) -> clone3421 -> _20920_/ENA (ICGx4)
     -28.4 to -36.0 ps: the reissue input stages' load enables
  u_feedback_writer.hold_valid[0]_reg -> ... -> u_feedback_writer.hold_mask[3]_reg/D   -36.4 ps

``rsq_ready`` fed the load enables of all four reissue input stages, one
under each slice, so from its pin (x = 165 um) it crossed the strip to
x = 55 to 390 um behind the pin's 380 ps input budget, three gates and
the clock gates' 65 ps enable setup. The writer's path starts at a flop
whose clock pin sees 603 ps at SS (195 ps of slew behind two wire
buffers on its leaf), 110 ps after the mean of the top's free flops.

Its global route (10 congestion iterations) stopped on the route script's
limit::

  Overflow gcells: 131 in the open, 16 on macro pins

All 147 gcells were over in the horizontal direction, and 140 of them lay
at x = 160 to 200 um, y = 20 to 60 um: under slice 1's south pin window,
where the texture ports' buses cross the register stage of slice 1. The
global placement had held the register-stage regions at 41% of their rows
(the whole strip at 14%), from y = 19.44 um up to the slices.

Fixes for run T17:

- RTL (``tru_reissue_arbiter``): a spare entry at the reissue pins. The
  arbiter now takes a head whenever the spare entry is empty, a flop, so
  ``rsq_ready`` reaches only the pin register and the spare entry.
- Floorplan: the register-stage regions reach down to the SRAMs' row
  (y = 4.32 um), half as dense again.
- Placement: routability-driven, at a target density of 50% (was 65%, by
  wirelength alone).

Run T17
-------

``make route-tru THREADS=8`` with the three fixes. The placement reached
+0.0 ps (placement-stage slice views). After the clock tree, with 4,691
hold buffers at 2,324 endpoints, one endpoint misses setup::

  l1_ready (in) -> input_l1_ready1 -> OR3x2 -> OR3x2 -> NAND2x2 -> wire360 -> AND4x2
     -> u_feedback_writer.queue_count[2]_reg/D       -43.5 ps (TNS -0.043 ns)

The ``rsq_ready`` paths meet.

Its global route (10 congestion iterations) left::

  Overflow gcells: 104 in the open, 6 on macro pins

again all horizontal and over by one track, now in one column at x = 180
to 200 um from the south edge up to the slices. The nets named most often
there are the return router's registered texture data
(``u_return_router.pin_data``, 341 of the gcells' entries), then its clamp
field, the reissue input data, the slices' feedback records and the
arbiter's choice: the buses that fan out from the texture ports (x = 134.6
to 224.6 um) to all four slices. The route script's limit became a level
setting (160 for the top), the stage was run again from the clock tree
(``make gds-tru THREADS=8``), and global routing went on.

On global-route parasitics, after the route stage's repairs::

  wns max -159.38, tns max -5594.64
  worst slack min -50.03, tns min -10024.62
  Clock latency ss  free     738 pins  min  104.1  mean  552.6  max  657.8 ps
  Clock latency ss  gated   5265 pins  min  114.5  mean  546.0  max  618.4 ps

Against the tree's own estimate (mean 499.6 and 502.1 ps, latest 584.7
ps) the clock came out about 50 ps later and 70 ps wider: the top routes
its clock nets on M6 and M7 only (``CLOCK_LAYERS_tru``), leaves too, so
every flop's clock pin hangs on a via stack from M6, which the tree
stage's estimate on M6 does not see.

The detailed route's tenth pass held 553 markers (the pass-10 report has
611: 83 end-of-line keep-outs on M4, 82 M5 spacing, 73 M2 shorts and
more); 414 of them lie at x = 180 to 200 um, y = 20 to 40 um, in the
column above, and most of the rest along the north band, where the
sub-core ports meet the slices' pins. Each pass took about five minutes.

What the next top run should carry, not tried yet: texture ports spread
over a wider stretch of the south edge, or the return router's register
for each slice placed under that slice, so that the buses do not funnel
through one column; clock leaves allowed on the lower layers.

Run T18: texture ports spread (scratch, judged at global route)
----------------------------------------------------------------

A scratch copy of the flow at commit b2114d7 with the ``ret_*`` and
``rsq_*`` ports over x = 54.6 to 214.6 um (160 um, was 90) and the ``l1_*``
ports over x = 234.6 to 324.6 um, through ``make route-tru THREADS=6`` on
run 18b's views. Its global route left::

  Overflow gcells: 333 in the open, 32 on macro pins (limit 160 in the open)

and 338 of the 365 gcells lay again at x = 180 to 200 um. Not adopted: the
ports' place is not the cause. Binned by 20 um of x, T17's clock-tree
database has 730 um2 of cells at x = 180 to 200 um in the 56 um strip,
against 120 to 500 um2 in the other busy bins and 18% of the rows over the
whole block: the reissue arbiter (278 named cells there), the feedback
writer (214), the ``rsq_data`` registers (173) and the return router (92),
the logic that talks to all four slices, which wirelength pulls to one
place. The global placement's target density of 50% lets that bin fill to
about 70%.

Run T17, end: stopped in detailed routing
-----------------------------------------

The router's markers after each pass (the tool's "Completing 100% with N
violations" lines, passes 0 to 18)::

  13415 5587 5638 1732 1087 960 900 854 842 734 611 553 534 481 433 322 294 611 375

They stopped falling at about 300, most in the column at x = 180 to
200 um, and each pass took five to ten minutes, so the run was stopped in
pass 19 (about 1 h 50 min of detailed routing) without a database.

Run T19: placement at 30% density (scratch, then adopted)
---------------------------------------------------------

The same scratch copy at commit b2114d7 with only the top's target
density changed from 0.5 to 0.3 (``-routability_driven -density 0.3``),
``make route-tru THREADS=6`` on run 18b's views. Its global route left no
overflow at all: the route script found no congestion report and went on
to its repairs. The setting is committed in ``flow/flow.mk``.

After the tree T19 misses setup by 22.8 ps (TNS -0.034 ns; l1_ready to
the writer's queue count, a slice's scan output, rsq_ready to a clock
gate) with 3,239 hold buffers, and its latest register sees 561.7 ps at
SS. On global-route parasitics, after the route stage's repairs::

  wns max -58.82, tns max -112.49
  worst slack min -50.39, tns min -5142.01

Its detailed route ended clean after 20 passes (30 min 40 s at six
threads, 16.2 GB at its peak)::

  7600 1425 975 203 163 161 148 148 147 147 145 145 145 145 145 134 132 196 138 128 0
  Router markers: 0
  Antenna violations: 0

From the fifth to the nineteenth pass the markers left lay in the 4.32 um
north band, M5 spacing, end-of-line and shorts between the sub-core ports
(``rfN_*``, on the slice pin's layer straight above it) and VDD; the
router's stubborn-tile passes then cleared them.

The routed database was copied into the project's build folder and the
final stage run there (``make gds-tru THREADS=8``). It wrote the final
database, DEF, netlist and SPEF, then stopped on the flow's check for
objects that OpenSTA could not find::

  [WARNING STA-1652] build/tru/8_final.spef line 768420, pin clk_registers_delay_1:8 not found.

(96 such lines). ``flow/cts_tru.tcl`` names each clock delay buffer's
output net after the buffer, and the SPEF that the final stage writes and
reads back is then ambiguous. The final stage now renames any net that
bears an instance's name (the slice has none, so its final layout is
unchanged), and was run again.

Run T19: final stage, GDS and whole sign-off
--------------------------------------------

The final stage renamed 5 nets apart from their instances and wrote the
extracted views; its own report on them: setup -70.9 ps at SS (TNS -0.61
ns), hold -50.7 ps (TNS -7.02 ns), insertion 570.9 ps at SS and 400.5 ps at
FF. ``make signoff THREADS=8`` then found both levels built and ran the two
whole sign-offs (``-j 4`` each) beside the own checks; its summary is
``runs/signoff_summary.txt``.

The top's sign-off, in the tool's words::

  FAIL  slack        34 of 42 items passed
        fail setup/func/SS: -0.058733 ns, l1_ready to u_feedback_writer.queue_count[2]_reg/D; 30 of 14242 endpoints miss, by 0.327 ns in all
        fail output_setup/func/SS: -0.031658 ns, u_core_reset_sync.second_stage_reg/QN to l1_valid; 2 of 2806 endpoints
        fail hold/func/SS: -0.050719 ns, u_slice2/fbr_record[27] to u_feedback_writer.hold_record[107]_reg/D; 207 of 14199 endpoints
        fail hold/func/TT: -0.045682 ns, the same path; 258 endpoints
        fail hold/func/FF: -0.050295 ns, route_data[612]_reg/QN to route_data[603]_reg/SI; 641 of 14199 endpoints, by 7.004 ns in all
  FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 184 pins over; worst u_core_reset_to_cfg.first_stage_reg/D 0.7088 ns (at most 0.32)
        fail port_buffers: 2555 ports meet logic with no buffer or pad between: cfg_ack, cfg_req, cfg_rst_n, iss0_desc[0], ...
  FAIL  clocks       13 of 16 items passed
        fail slew/func/TT: 125.56 ps (at most 60), route_valid[3]_reg/CLK; 38 of 5999 pins over
        fail port_skew/func/FF/clk: 0.04762 ns (at most 0.04715), u_slice_reset3/copy_rst_n_reg/CLK
  FAIL  equiv        5 of 6 items passed
        fail macros: 8 of 1762 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0], ...
  FAIL  rtl          4 of 6 items passed
        error registers: 2 of 5995 registers' next states are undecided, with differences elsewhere
        fail macros: 8 of 1762 macro inputs differ from the RTL: u_slice0/scan_in[0], ...
  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 85 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_cfg_reset_sync.second_stage_reg (cfg_clk), ...
  FAIL  lvs          6 of 7 items passed
        fail wells: 1200 n-wells reach no tap (fill every row): 410.832,206.01 um, ...

  FAIL  drc          3 of 5 items passed
        fail rule/M6.W.2: 1294 of 'Max. vertical width of M6 : 640nm' at (181.82, 26.92) in tru, ... stock blocks have none
        fail rule/V7.M7.EN.1: 305 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (186.50, 29.86) in tru, ...
        note: the deck ran on 207 of the die's 1035 windows
  FAIL  levels       0 of 1 items passed
        fail tru_slice: no run of its own has judged this GDS
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL tru (not signed off): 20 passed; failed: equiv, rtl, crossings, drc, lvs, slack, clocks,
        electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The drc markers stand 3.12 um apart in x, the pitch of the top's M5
straps (``flow/pdn_tru.tcl``), at the height of an M8 strap (y = 27 um):
by their place they are likely the M5-to-M8 via stacks, whose M6 pads
take the 1.6 um M8 strap's width against M6's 640 nm maximum. This is
read from the coordinates only; the layout was not opened.

Passed: lock, design, size, structure, placement, grid, bench, coverage,
parasitics, corners, power (22.5 mW), exceptions, constrained, sdc,
macros, gatesim, ir, routing, mutants and goals (2,480 s with ``-j 4``;
drc took most of it). Figures: die 100,930 um2, cells 4,283.6 um2 at the
top, wire 592,860 um.

The own checks in the same ``make signoff``: scan shift passes at both
levels on the final netlists (the top's chains through the slice netlist
in each copy), four-state passes at both levels, slice utilization
52.72%, channels 6.912 um (3.456 um at the edges), SLVT 6.92% of the
slice's cells and 5.83% of the top's. Flat timing (both final netlists,
each slice SPEF read into each copy by path)::

  FAIL setup ss: worst slack -112.5 ps, TNS -2810.7 ps
       u_slice3/rsq_desc[56]_reg/QN -> u_reissue_arbiter.g_input[3].u_input.head_desc[56]_reg/D
  FAIL hold ss: worst slack -62.2 ps, TNS -4547.9 ps
  info setup ff: worst slack 16.8 ps
  FAIL hold ff: worst slack -56.2 ps, TNS -11153.4 ps
       u_slice2/fbr_record[20]_reg/QN -> u_feedback_writer.hold_record[100]_reg/D

and flat clock::

  PASS insertion ss: 570.9 ps, limit 595 ps
  FAIL skew ss: 133.2 ps (latest 570.9 ps, earliest 437.7 ps over 40165 flop and SRAM clock pins), limit 100 ps
  info skew ff: 110.8 ps
  slices' clock pins at 261.8, 264.5, 241.1 and 234.3 ps (SS)

The flat hold misses sit where the top's own sign-off finds them, slice
2's feedback records into the writer: the slice's clock pins spread by 30
ps on the routed trunk, and hold was repaired on placement parasitics
with clock wires estimated on M6, while the routed clock leaves hang on
M6 and M7 via stacks.

Crossings, listed after the run
-------------------------------

``signoff/tru.flow.toml`` now lists the top's crossings from the check's
drafts: the request and done synchronizers of the register port's
handshake, the two reset synchronizer pairs, the request's and the read
data's held registers (qualified by those synchronizers) and the slices'
constant ``evt_parked`` (static, taken on its reason). ``signoff run
signoff/tru.toml --only crossings`` on the same layout::

  PASS  crossings    8 of 8 items passed, 40 s
        note: listed with a reason, and not verified: static/u_slice*.evt_parked
        note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

Run T19: whole sign-off with ``--record``
------------------------------------------

``signoff run signoff/tru.toml --record -j 10`` on the same layout, started
after the slice's own run had ended (and before the crossings were listed)::

  PASS  power        4 of 4 items passed
        note: each tru_slice counts with the 27.93 mW of its own run
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.0089 % (at most 1), 7.06 mV at u_slice3 (436.382, 153.143)
        fail drop/VSS: 1.7067 % (at most 1), 11.9 mV at u_slice1 (210.779, 153.214)
  SIGNOFF FAIL tru (not signed off): 19 passed; failed: equiv, rtl, crossings, ir, drc, lvs, slack,
        clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Power came to 134.2 mW against 22.5 mW in the run inside ``make signoff``:
there the slice's own run was still going beside the top's, so the top
counted the slices by their Liberty views alone, and its IR drop (0.49%)
passed. ``scripts/signoff.sh`` now runs the slice's sign-off before the
top's. The record run wrote the top's 17 figures to ``runs/signoff.csv``.

DRC, LVS wells and IR drop of run T19: causes
----------------------------------------------

These were read from run T19's GDS, DEF and sign-off folders, and the
fixes were tried on grids rebuilt from ``2_floorplan.odb`` in a scratch
folder. None of them has been through a routed run or a sign-off check
yet; the next top run (T20) carries all three.

*drc.* The first marker, at (181.82, 26.92) um, is a grid via stack from a
0.12 um M5 strap to a 1.6 um M8 strap: one column of 20 V5, 20 V6 and 21
V7 cuts. Its M6 pad is 0.054 x 1.536 um, exactly the marker's box,
against the deck's 0.64 um (M6.W.2), and its M7 pad ends flush with the
end V7 cuts (V7.M7.EN.1). ``-max_rows 8`` on the M5-to-M8 connections
gives 8 cuts, a 0.600 um M6 pad and 11 nm of M7 past the end cuts. On the
rebuilt grid the deck's M5 to V9 rules over three windows went from 608
M6.W.2 and 15 V7.M7.EN.1 markers to none, and no M6 shape on the die is
taller than 0.64 um (6,169 before).

*lvs wells.* A copy of the check's well rule on the T19 GDS finds the
same 1,200 untied n-wells, 300 in each slice; the report names slice 3's
first. The check counts as taps only the tap masters that the top places
itself. The top placed ``TAPCELL_ASAP7_75t_R`` and the slices
``TAPCELL_ASAP7_75t_L``, so no slice tap counted. Counting the slice's
master in the copy leaves no untied well. The top now places the slice's
tap master.

*IR drop.* A model of the grid alone (each slice at 27.93 mW, the SRAMs
at their sign-off power, sign-off's resistances) gives T19's figures
exactly: 11.9 mV on VSS and 7.06 mV on VDD. Each slice's current enters
at the middle of its M5 pins, y = 138.24 um, where the nearest VSS stack
lay about 2.5 um of M5 away with the M8 pairs 10.8 um apart. The shorter
stacks alone raise the drop (2.01% VSS), so one M8 pair now straddles the
slices' middle at a pitch near 5.4 um (5.26 um), and the M9 straps halve
their pitch to 10.8 um.

========================================== ========= =========
Grid (model, standard cells left out)       VSS       VDD
========================================== ========= =========
T19                                         1.71%     1.01%
``-max_rows 8``                             2.01%     1.41%
and M8 centred at 5.26 um                   1.10%     1.03%
``-max_rows 8``, M8 5.4 um, M9 10.8 um      1.11%     0.99%
and M8 centred at 5.26 um (adopted)         0.96%     0.89%
========================================== ========= =========

The margin is thin, and the model leaves out the top's own cells (about
11 mW).

Runs T20a, T20b and T20
-----------------------

Three scratch copies of the committed flow, each from an empty top build
on the slice views of run 18b (the routed LEF of run 19 is identical, byte
for byte, so the floorplan and routing hold for run 19's slice) and the
top netlist synthesized before ``setundef -zero`` was added. Each added
fixes to the last:

- T20a: input buffers on every top input that does not meet a slice pin
  straight (351) and on the 12 outputs that a gate drives, a tie cell per
  tied pin (12 tie-high, 46 tie-low), slew repair with 30% in hand, wide
  clock leaves split (22 leaves, 99 buffers), and hold repaired again on
  global-route parasitics. After the tree, setup missed by 49.4 ps, again
  on l1_ready into the writer's queue count: its last gate (an AND4x2) lay
  in slice 0's stage region at x = 67 um, 135 um from its flop.
- T20b: stage regions take gates only short of the last step from the
  slice pins. Setup met after the tree (0 ps) and read -37.3 ps on
  global-route parasitics after the repairs.
- T20: the grid and tap fixes above (``-max_rows 8``, M8 at 5.26 um, M9
  at 10.8 um, ``TAPCELL_ASAP7_75t_L``). Global routing left 3 gcells over
  in the open; after the repairs setup read -1.4 ps and hold -2.1 ps
  there. The detailed router ended with 0 markers (51 minutes at four
  threads). The flow's final report on the extracted layout, with run
  18b's slice views: setup -38.2
  ps at SS (TNS -0.148 ns), hold -35.6 ps (TNS -10.18 ns), utilization
  20.3%.

Run T20's build folder then became the project's, with run 19's slice
views and GDS beside it; its GDS was streamed with run 19's slice GDS.

Whole sign-off, ``signoff run signoff/tru.toml --record -j 10``, after the
slice's own run had ended::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  FAIL  drc          3 of 5 items passed, 1379 s
        fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (371.62, 196.61) in tru, ...
        fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (371.87, 196.97) in tru, ...
  SIGNOFF FAIL tru (not signed off): 24 passed; failed: drc, slack, clocks,
        electrical, levels

============================= ============================ ==============================
Check                         Run T19                      Run T20
============================= ============================ ==============================
equiv, rtl                    fail (u_slice0 scan_in)      pass
lvs                           fail (1,200 n-wells)         pass
IR drop, VDD and VSS          1.01% and 1.71%              0.90% and 0.98% (137.2 mW)
drc                           1,294 M6.W.2, 305 V7.M7.EN.1 4 M4 markers inside slice 3
setup at SS                   -58.7 ps (l1_ready)          -59.9 ps (slice 3's reset copy)
hold at FF                    -50.3 ps, 641 endpoints      -57.5 ps, 898 endpoints
clocks                        slew 125.6 ps, port skew     port skew 67.1 ps at SS
                              47.6 ps
electrical, slew at SS        184 pins, 709 ps             87 pins, 453 ps
electrical, port buffers      2,555 ports                  2,591 ports (north band)
============================= ============================ ==============================

The drc markers lie in slice 3's GDS, at the slice's own crowded corner
(x = 31.2 um, y = 140.4 um in the slice), so they belong to run 19's
routing. The hold misses are the slices' register outputs into the top's
input stages: slices 0 and 1 are clocked at 265.6 ps and slices 2 and 3
at 221.8 ps on the routed trunk, 44 ps apart, while the tree stage had
balanced the branch on placement parasitics. At TT and FF the slew misses
are the inputs of clock leaf buffers (``clkbuf_leaf_7_clk/A``, 441 ps at
TT), likely on the nets that also feed the split leaf copies; that was
not confirmed. The 2,591 unbuffered ports are the sub-core ports that cross the
north band as single wires to the slice pins.
