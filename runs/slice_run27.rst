Slice: run 27, the new freeze
=============================

Run 27 is the slice at commit e3ca65e and its successors (the return-drop
and register-port repairs, the slice input ``rsq_sent``, scan_en timed in
shift) with the constraints of commit b40e90d, built by ``make
final-views-tru_slice build/tru_slice/8_final.gds THREADS=8`` in the
checkout's build folder from an empty build, synthesis included.

Run 27a: south minimums from a 50 ps bound
------------------------------------------

The first attempt used the constraints of commit b16c652, whose south
minimums follow from a 50 ps bound on the top's stage registers: -20 ps on
the inputs and -60 ps on the outputs, against +15 and -25 before. The
netlist grew from 29,289 to 31,032 cells (the sent list, the quad states
and the look-ahead verdict), and placement ended at +32.4 ps. The clock
tree stage's hold repair then found 2,853 endpoints and inserted 5,303
buffers, most of them at the south pins, and the first global route
stopped on its own check::

  Overflow gcells: 627 in the open, 1351 on macro pins (limit 128 in the open)
  Error: global_route.tcl, 64 Global routing overflows

The congestion report put 1,978 overflowing gcells at y = 0 to 45 um, most
of them at x = 20 to 60 um among the ``ret_data`` and ``rsq_data`` pins.
Commit b40e90d bounds the stage at the plan's 20 ps instead, which gives
+10 ps in and -30 ps out, and run 27 started again from the floorplan.

Run 27
------

=============================== =========================================
Stage (SS unless named)         Run 27
=============================== =========================================
synthesis                       31,032 cells without macros
placement                       setup +38.7 ps
clock tree                      mean arrival 259.1 ps at SS, 158.3 ps at
                                FF; setup +4.0 ps after repair; 2,631
                                hold endpoints, 3,590 hold buffers
global route                    no overflow in the first route; setup
                                -61.9 ps before repair, +0.4 ps after
detailed route                  46.1 minutes at 8 threads, peak 16.2 GB,
                                2 markers (``clk`` beside ``rsq_data[122]``
                                and ``rsq_data[123]`` on M5 at the south
                                edge, as in runs 22 to 25)
ECO stage, before (extracted)   setup -61.7 ps, hold -3.4 ps; worst
                                endpoint ``u_tracker.state_q[34][0]_reg``
ECO stage, repairs              6 scan outputs buffered, 1 long wire
                                buffered, 5 drivers up for slew, 57 cells
                                resized for setup (repair's own estimate
                                -65.1 to +14.6 ps, last at ``head_count``),
                                300 hold buffers: 731 cells new, resized
                                or moved
ECO stage, full reroute         36,721 wires destroyed; 7 markers after
                                the last pass (about 45 minutes at 8
                                threads)
ECO stage, after (extracted)    setup met, hold -14.5 ps (TNS -20.6 ps);
                                insertion 314.9 ps, skew 69.6 ps at SS;
                                utilization 56.0%
=============================== =========================================

The ECO stage then stopped on its own check, as it is written to do when
markers remain::

  Error: eco.tcl, 143 The ECO's routing left 7 markers and 0 antenna nets

Its markers are meant for the local round that follows it
(``7_eco_local`` reads ``reports/7_eco_drc.rpt`` and routes their nets
again), but a failed stage now removes its database, so ``make`` stopped
with no ``7_eco.odb`` for that round to start from. Runs 25 and 26 went on
from such a stage only because ``make -o`` kept its database. The ECO
stage now leaves its markers to the local round wherever one follows
(``ECO_LOCAL_NEXT``, set by ``flow/flow.mk`` from ``FINAL_FROM``), and the
local round keeps its own check for a clean route. Run 27 was started again
from its route with that stage (commit 922925c), in the next session
from its route again at 8 threads (the first restart had died with the
session).

Run 27's second half
--------------------

=============================== =========================================
Stage (SS unless named)         Run 27
=============================== =========================================
ECO stage                       as before, to the figure: hold -14.5 ps,
                                7 markers, now left to the local round
local round                     1 early register leaf delayed
                                (``clkbuf_leaf_26_clk_regs``, 24
                                registers, 251.9 ps against a mean of
                                283.2), 6 long wires buffered, slew
                                resizing, hold repair with a 3 ps margin
local route                     attempt 1 stopped on DRT-1231 at
                                ``u_return.fifo_q[11][109]_reg/SI``,
                                attempt 2 at ``rf_data[42]_reg/D``,
                                attempt 3 ended with 0 markers (about 55
                                minutes for the three)
after the round (flow,          setup -1.06 ps (``ret_slot[1]`` into
extracted)                      ``head_lod[0]_reg``), hold -1.51 ps at FF
                                (TNS -3.19 ps); insertion 320.3 ps, skew
                                74.8 ps at SS, 209.5 and 59.4 ps at FF
views                           mean arrival behind the pin 283.5 ps at
                                SS, 179.9 ps at FF
=============================== =========================================

Sign-off, ``signoff run signoff/tru_slice.toml --out
build/signoff/tru_slice -j 5 --record``::

  SIGNOFF FAIL tru_slice (not signed off): 26 passed; failed: slack,
  clocks; not applicable: frozen, antenna, rebuilt, levels, faults,
  record

- slack: setup +12.0 ps at SS; hold -1.5 ps at FF in both modes
  at one endpoint, the scan path ``fbr_record[33]_reg/QN`` to
  ``rsq_desc[36]_reg/SI``.
- clocks: clock slew 68.5 ps at TT (limit 60) at ``rsq_desc[36]_reg/CLK``
  in both modes, one of 8,574 pins; the register stands 12 um west of its
  gate ``_49521__clone11`` at the south edge, which drives ten registers.
- every other check passes (31,032 cells after synthesis, 28.4 mW):
  drc, lvs, routing, electrical, IR, power,
  crossings (with the new synchronizers), equivalence, gate-level
  simulation, bench, mutants (survivors 5, 10 and 94 as before).

The ``--record`` wrote run 27's figures into ``runs/signoff.csv``.

Runs 27b and 27c: two local rounds that did worse
-------------------------------------------------

Both start from run 27's ECO stage database (``make
build/tru_slice/8_final.gds final-views-tru_slice THREADS=8``, make
redoing the round because ``flow/eco_local.tcl`` changed). Their local
routes stopped on DRT-1231 at the same two pins as run 27's and ended at
the third attempt.

- Run 27b (commit d6fee36): hold margin 6 ps in place of 3. The round
  inserted 273 hold buffers and touched 2,037 nets (1,586 of abutting
  cells). Final stage and views completed; the flow's extraction, timed
  in a session of its own (``report_checks`` at FF with ``8_final.spef``),
  read hold -7.2 ps at ``rsq_desc[36]_reg/SI`` (its clock pin's wire 22.9
  ps, slew 74.8 ps at FF), then -4.4, -3.3, -1.3, -0.5 and -0.4 ps at
  other registers, and setup -1.7 ps at ``ret_slot[1]`` into
  ``head_lod[0]_reg``. Not signed off. More buffers reroute more of their
  neighbours' nets, which the round's repairs judge without wires.
- Run 27c (commit 248395d): margin 3
  ps again, and the round first hung each register standing more than 14
  um from its clock gate's copy on a copy under half as far (same enable
  and test enable through buffers), 18 registers, ``rsq_desc[36]_reg``
  among them. Its route ended with one marker (M3 spacing between
  ``_22506_`` and VSS at (40.2, 2.1) um, on the south edge) and the round
  read setup +12.6 ps and hold -12.0 ps at one endpoint, so the stage
  stopped on its own check and make with it.

Commit 9b7dfed returns the round to run 27's behaviour (3 ps in the slice,
6 ps at the top, no rehang), so ``make`` reproduces run 27, whose sign-off
misses by 1.5 ps of hold and one clock pin's slew; the build folder at the
end of this session holds run 27b's final database and views.
