Top: run T33, the freeze with split leaves kept on their branch
================================================================

Run T33 is ``make build/tru/8_final.gds THREADS=8`` in the checkout's build
folder at commit e857040 (the clock tree stage of cd59706), on T31's
placement database (the stages before the clock tree unchanged in content)
and rebuilt slice run 28's final views, with the stage-register balance off
(``STAGE_BALANCE_tru := 0``); the stages after the local round (the last
repairs, the port stage and the threshold-voltage swaps) are those of
commit 2a3403d, run by the same ``make`` once they were written. The
build folder came from an earlier
session; its files were given times after the checkout's in their own
order, so that ``make`` rebuilt only what was missing, the top from the
clock tree on.

=============================== =========================================
Stage (SS unless named)         T33
=============================== =========================================
clock tree                      insertion 548.4 ps (skew 368.9 ps over
                                every clock pin); stage registers -55.5
                                to +28.4 ps at SS, -55.6 to +21.5 ps at
                                FF, 2,370 beyond 20 ps; after the
                                stage's repairs setup TNS -5.75 ps, hold
                                +4.77 ps at FF (as trial T32x)
global route                    setup -85.96 ps before repair (TNS -5.28
                                ns); after the stage's repairs -64.0 ps
                                (TNS -0.99 ns), hold -24.9 ps at FF (TNS
                                -0.05 ns); insertion 596.9 ps; about 15
                                minutes (T32: 90)
detailed route                  0 markers after its 30th and last pass
                                (13,181 after the first, 11 after the
                                21st), 49 minutes at 8 threads
ECO stage, before its edits     on the route's extraction: setup -48.3
                                ps (TNS -1.03 ns), hold -29.15 ps at FF
                                (TNS -0.19 ns), insertion 580.6 ps
ECO stage, after its route      180 hold buffers, 650 cells new, resized
                                or moved; every signal net routed again,
                                0 markers; setup -1.14 ps (TNS -1.14
                                ps), hold -6.67 ps (TNS -8.31 ps) on its
                                extraction; insertion 585.7 ps
local round                     124 cells new, resized or moved, 1,236
                                nets routed again, 0 markers at its
                                first attempt; setup -1.41 ps (TNS -2.04
                                ps), hold +1.64 ps on its extraction
=============================== =========================================

The global route and its hold buffers
-------------------------------------

T32's detailed route did not converge; its violations lay in the north
band over slice 1 (474 of 491 markers at its 20th pass between x = 164
and 174 um), where the global route stage had added hold buffers to the
sub-core inputs of that slice. T33's global route did the same over slice
2: 193 hold buffers (``hold*``) stood in the band between x = 275 and 278
um, beside the band buffers of ``iss2_*`` at 284 to 287 um, and the stage's
last congestion report (82 gcells, written by its last incremental route)
lay there too. T33's route converged all the same.

The cause is the global route's estimate of the slice clock branch. On
the stage's parasitics ``clk_slices_east`` took 110.1 ps and its wire to
``u_slice2/clk`` 74.6 ps at FF (38.3 and 30.1 ps by the placement
estimate), so slice 2's pin was clocked at 274.6 ps against 223.0 ps for
slice 0, and the hold repair on those parasitics saw ``iss2_*`` miss by
up to 75.5 ps (scratch timing of T33's clock tree database after a fresh
global route, 4 threads). On the ECO stage's extraction the slice pins
lie at 258.1, 266.4, 295.4 and 275.1 ps at SS (184.1 to 222.7 ps at FF),
37 ps apart, and no ``iss*`` or ``rf_ready`` input of any slice misses
hold; 220 hold buffers stand in the north band.

A scratch trial (T34x, T33's clock tree database, 6 threads) held the band
buffers and their nets out of the hold repair on the global route's
parasitics: setup after the stage's repairs -44.8 ps against -64.0 ps,
with 74 of slice 2's inputs left at up to -39.5 ps on those parasitics.
It ran to the stage's end only, and is not in the flow.

The stage's overflow check reads no congestion report after an
incremental route ("no congestion report"), while the last incremental
route rewrites the first route's report: the check does not see
congestion that the repairs make. Not changed in this run.

The stage registers
-------------------

On the ECO stage's extraction the top's south stage registers lie at
-91.9 to +28.5 ps at SS and -93.0 to +26.2 ps at FF from the slices' mean,
3,443 of 3,974 beyond the slice SDC's 20 ps (scratch timing of
``7_eco.odb`` with ``7_eco_after.spef``, 2 threads).

Sign-off of the local round's layout
------------------------------------

``make build/tru/8_final.gds`` from the local round, then ``signoff run
signoff/tru.toml -j 5 --record`` (44 minutes; drc the longest at 2,635 s):
SIGNOFF FAIL, 25 passed; failed: gatesim, crossings, clocks, electrical.

- slack passes (42 of 42): setup +0.04 ps at SS, +106.4 ps at TT, +151.3
  ps at FF; hold +13.3 ps at SS, +13.1 ps at TT, +2.5 ps at FF; shift
  setup +5.19 ns, hold as func. drc, lvs, routing (0 router markers), ir
  (0.98%), power (137.7 mW), grid, equiv, rtl, bench, coverage (lines
  98.5%, branches 97.7%), mutants (96.7%) and levels pass.
- gatesim: every run of the synthesized top from random start 2 stopped
  at time 0 on the slot tracker's immediate assertion in slice 2
  (``tru_slot_tracker.sv`` line 215): the top's per-slice reset copies
  start from random values, so a slice saw its reset high with random
  state. The bench now switches the design's assertions on only once its
  power-up resets have reached every register (ef2c690).
- crossings: in shift, with ``test_mode`` at 1, each reset synchronizer
  passes its raw reset on, and 403 crossings from ``rst_n`` and
  ``cfg_rst_n`` into registers had no entry. A shift-mode entry of scheme
  ``other`` now lists them with that reason (``signoff --only crossings``
  on the same layout: pass).
- electrical, port_buffers: ``scan_in[8]`` meets the SI pin of
  ``u_register_interface.core_alive_first_reg`` with no buffer.
- clocks: 10 register clock pins over 60 ps at TT (76.6 ps at
  ``u_feedback_writer.s2_record[39]_reg``), all on two free register
  leaves; port skew 49.8 ps at SS (``u_return_router.pin_data[89]_reg``,
  2 of 774 port registers over 47.15 ps), 49.4 ps at TT and 53.6 ps at FF
  (``u_slice_reset0/copy_rst_n_reg``, 4 and 3 over). Clock skew 120.4 ps.

Own checks on the same layout: ``make flat-timing``: setup -20.5 ps at SS
(TNS -0.33 ns; ``u_reissue_arbiter.g_input[2].u_input.in_ready_reg`` into
slice 2's clock gate enables), hold +6.7 ps at SS and -13.7 ps at FF (TNS
-0.64 ns; the return router's ``route_data`` registers into the slices'
``u_return.in_data_q``). ``make flat-clock``: insertion 587.9 ps (passes
595), skew 122.2 ps at SS (fails 100), slice clock pins at 257.2, 265.4,
293.4 and 274.1 ps at SS; the stage registers at -61.0 to +58.0 ps at SS
(1,633 beyond 20 ps) and -82.4 to +36.0 ps at FF (2,983 beyond). ``make
scan-shift-tru`` passes (9 chains, 142 s), ``make check-channels`` and
``make check-slvt`` pass (top 6.06% SLVT). ``make four-state-tru`` failed
to compile the slices' RTL in Icarus and passes since ef2c690 on the
slice's synthesized netlist.

The last stages
---------------

The first sign-off's misses led to three more stages on the local
round's database, all in ``make`` (each routes only what it changes):

=============================== =========================================
Stage                           T33
=============================== =========================================
last repairs (``7_eco_fix``,    12 register clock pins over 57 ps at TT,
the slice's stage, now also     none behind a clock gate, so none moved;
the top's)                      0 cells changed; 17 minutes, most of it
                                the router's set-up
port stage (``7_eco_ports``,    a BUFx4f at ``scan_in[8]``; register
``flow/eco_ports.tcl``)         leaves ``clknet_leaf_0_clk_regs`` (3 pins
                                over) and ``clknet_leaf_21_clk_regs`` (9
                                over) split, 13 and 15 of their
                                registers to a copy of the leaf buffer
                                at the late registers' centre; 0 markers;
                                setup -2.15 ps (TNS -4.0 ps), hold +0.74
                                ps on its extraction
threshold-voltage swaps         23 setup endpoints below 3 ps at SS; 16
(``7_eco_vt``,                  cells swapped from RVT to LVT (11
``flow/eco_vt.tcl``)            OAI21x1, 4 OA222x2 in the feedback
                                writer's input register cone, one hold
                                buffer), each kept only with hold
                                through it above 3 ps at every corner;
                                setup +3.07 ps, hold +0.74 ps on the port
                                stage's extraction; no routing
=============================== =========================================

The last repairs and the port stage load a TT corner for the clock slew
limit; the top's flow gives every corner but FF the slice's SS Liberty,
so the slices' own arcs are slow there. Neither stage judges a path
through a slice at TT.

A sign-off run on the port stage's layout (stopped once its slack had
been read, to make room for the swaps) failed setup by 0.70 ps at SS on
one endpoint, ``u_feedback_writer.in_record[8]_reg``, whose last two
gates were RVT; the 17 other checks that it had reached (among them
crossings, electrical, equiv, lvs, bench and coverage) passed.

A rehang of late port registers was written into the port stage and
tried on the local round's database without writing it: its own set of
port registers (769, from the ports' fan-in and fan-out) read a mean 16
ps below sign-off's (503.6 against 519.7 ps at SS) and it would have
moved 23 registers onto other leaves, most onto one. It was taken out
before the stage ran.

Final sign-off
--------------

``signoff run signoff/tru.toml -j 7 --record`` on the final layout (about
35 minutes)::

  SIGNOFF FAIL tru (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... setup_slack_ns=0.004526 hold_slack_ns=0.000743 timed_endpoints=40723 exceptions=9 excepted_endpoints=14288

- slack passes: setup +4.5 ps at SS, +107.3 ps at TT, +148.9 ps at FF;
  hold +14.7 ps at SS, +8.3 ps at TT, +0.7 ps at FF; shift setup +5.19 ns.
- clocks fails on port skew alone: 50.0 ps at TT and 54.2 ps at FF
  (limit 47.15 ps) at ``u_slice_reset0/copy_rst_n_reg``, 2 of 774 port
  registers over at each corner; SS passes, and clock slew is 47.9 ps at
  TT (limit 60). Clock skew 121.1 ps over the top's registers.
- gatesim (20 of 20), crossings (11 of 11), electrical (13 of 13), drc,
  lvs, routing (0 markers), ir (0.98%), power (137.7 mW), equiv, rtl,
  bench, coverage (lines 98.5%, branches 97.7%), mutants (96.7%, control
  100%), levels and goals pass.

Flat and own checks on the final layout: ``make flat-timing``: setup
-20.8 ps at SS (TNS -0.24 ns), hold +7.0 ps at SS and -13.8 ps at FF
(TNS -0.57 ns), the same paths as above. ``make flat-clock``: insertion
587.9 ps, skew 122.5 ps at SS and 134.8 ps at FF, slice clock pins at
257.2, 265.4, 293.5 and 274.1 ps at SS; stage registers -61.3 to +58.4 ps
at SS (1,648 beyond 20 ps) and -82.5 to +36.4 ps at FF (2,985 beyond).
``make scan-shift-tru`` (99 s), ``make four-state-tru`` (30 s, the slices
from the slice's netlist), ``make check-channels`` and ``make
check-slvt`` (top 6.06%) pass.

Top with the late change
------------------------

``make eco-top eco-top-unchanged`` and ``signoff run signoff/tru_eco.toml
-j 5 --record`` on T33 with E29g's slice (about 45 minutes)::

  SIGNOFF FAIL tru_eco (not signed off): 28 passed; failed: clocks; open: frozen; not applicable: antenna, rebuilt, faults, record

Clocks fails on T33's port skew as above; frozen stops with 'frozen.start
is the final layout itself' (the ``tool:`` row). ``make
eco-top-unchanged``: the top's layout outside ``tru_slice`` is equal (170
cells, 519,017 own shapes, 1,249,275 instances), and its self test finds
a top-level shape moved by 1 dbu.
