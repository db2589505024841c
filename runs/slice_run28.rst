Slice: run 28, last repairs after the local round
=================================================

Run 27 (``runs/slice_run27.rst``) missed sign-off at one register,
``rsq_desc[36]_reg``: clock slew 68.5 ps at TT (limit 60) and hold -1.5 ps
at FF at its scan input. The register stood 15.3 um from the copy of its
clock gate that drove it (``_49521__clone11``, ten registers), among
another gate's registers, while another copy of the same gate
(``_49521__clone10``) stood 4.5 um away. Both local rounds that tried to
mend it inside the round did worse (27b and 27c), because the round
repairs hold on nets that it routes only afterwards.

Commit 3fb5202 adds a stage after the local round, ``7_eco_fix``
(``flow/eco_fix.tcl``), which judges the routed layout on the round's own
extraction with the typical corner loaded:

- a register whose clock pin's slew at TT exceeds 57 ps (sign-off's 60 ps
  less 3) moves to the nearest copy of its clock gate, a gate with the same
  clock, enable and test-enable nets once buffers are traced back, if that
  copy stands nearer than its own;
- a hold endpoint below 1 ps at any corner gets a delay cell at its pin,
  where its setup slack at SS keeps 40 ps;
- only the changed nets and their row neighbours' are routed again, with
  the local round's retry on DRT-1231.

Run 28 is ``make build/tru_slice/8_final.gds final-views-tru_slice
THREADS=8`` in the checkout's build folder from run 27's ECO stage
database (the stages before it unchanged in content). The local round was
redone first, since its script had changed since run 27, and reproduced
run 27 to the figure: DRT-1231 at ``u_return.fifo_q[11][109]_reg/SI`` and
then ``rf_data[42]_reg/D``, 0 markers at the third attempt, setup -1.06 ps
and hold -1.51 ps on the flow's extraction.

The new stage's log::

  ECO: rsq_desc[36]_reg/CLK clock slew 68.5 ps at TT: from _49521__clone11 (15.3 um) to _49521__clone10 (4.5 um)
  ECO: 1 registers moved to a nearer copy of their clock gate
  ECO: 0 hold endpoints delayed
  ECO: 0 cells new or changed; 2 nets touched (0 of abutting cells, 0 of access pins), 2 wires destroyed
  Router markers: 0
  Clock pins over 57 ps at TT: 0

No hold endpoint was left to delay once the register had moved, since its
clock then arrives earlier at the scan input that missed. The detailed
route of the two nets took 7.9 minutes at 8 threads (three passes over the
whole block, peak 18.2 GB).

================================ ================== ==================
Figure                           Run 27             Run 28
================================ ================== ==================
Setup, SS (sign-off)             +12.0 ps           +12.0 ps
Hold, FF (sign-off)              -1.5 ps            +2.1 ps
Clock slew at TT (sign-off)      68.5 ps, 1 pin     42.0 ps, 0 pins
                                 over 60            over
Insertion / skew at SS (flow)    320.3 / 74.8 ps    315.5 / 70.1 ps
Mean arrival behind the pin      283.5 ps SS,       283.5 ps SS,
                                 179.9 ps FF        179.9 ps FF
Power (TT, workload)             28.4 mW            28.4 mW
Routing markers                  0                  0
================================ ================== ==================

Sign-off, ``signoff run signoff/tru_slice.toml --out
build/signoff/tru_slice -j 5 --record``::

  SIGNOFF PASS tru_slice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The worst hold is now ``u_return.fifo_q[10][223]_reg`` into
``u_return.fifo_q[0][223]_reg/SI`` at FF (+2.1 ps), and the worst setup
``u_return.read_select_q[5]_reg`` into a clock gate's enable (+12.0 ps).
Port skew 34.7 ps at SS (limit 47.15). Static IR drop 0.35% on VDD and 0.43% on VSS (limit 1.5). The
``--record`` wrote run 28's figures into ``runs/signoff.csv``.

Own checks on run 28: ``make scan-shift-tru_slice`` passes (eight chains,
39 s), ``make four-state-tru_slice`` passes, and ``make check-utilization
SLICE_DB=build/tru_slice/8_final.odb`` fails: 56.07% of the rows against
53% +- 3 points (run 26: 55.16%). The cells grew with the new freeze
(31,032 after synthesis against 29,289) and with the clock tree stage's
3,590 hold buffers; run 27 had the same utilization. No area recovery has
been tried.

The top's clock tree of run T30 reads run 28's views.

Run 28 rebuilt from an empty build
----------------------------------

The machine's build folder did not survive between sessions, so run 28
was made again by ``make final-views-tru_slice build/tru_slice/8_final.gds
THREADS=8`` from an empty build folder at commit 7379aa0's scripts (the
flow scripts changed after it only for the top, or with the slice's
behaviour unchanged). Every stage gave run 27's and run 28's figures
again:

================================ =========================================
Stage                            Rebuilt run 28
================================ =========================================
clock tree                       2,631 hold endpoints, 3,590 hold buffers
detailed route                   2 markers
ECO stage                        731 cells new, resized or moved; 36,721
                                 wires destroyed; 7 markers; hold
                                 -14.48 ps
local round                      DRT-1231 at
                                 ``u_return.fifo_q[11][109]_reg/SI``, then
                                 ``rf_data[42]_reg/D``; 0 markers at the
                                 third attempt; setup -1.06 ps, hold
                                 -1.51 ps
last repairs                     ``rsq_desc[36]_reg`` from
                                 ``_49521__clone11`` (15.3 um) to
                                 ``_49521__clone10`` (4.5 um); 0 markers
final                            hold +2.13 ps; insertion 315.5 ps, skew
                                 70.1 ps at SS; utilization 56.1%
================================ =========================================

The whole build took 4 hours 14 minutes (23:34 to 03:48 on the machine's
clock, 8 threads, with scratch runs beside it).

Sign-off of the rebuilt layout, ``signoff run signoff/tru_slice.toml --out
build/signoff/tru_slice -j 5 --record`` (beside the top's run and the late
change)::

  SIGNOFF PASS tru_slice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

with setup +12.0 ps and hold +2.1 ps as before; ``--record`` rewrote
``runs/signoff.csv`` with the same figures. Own checks on the rebuilt
layout: ``make scan-shift-tru_slice`` and ``make four-state-tru_slice``
pass, and ``make check-utilization SLICE_DB=build/tru_slice/8_final.odb``
fails at 56.07% against 53% +- 3 points, as before.

On the bench of ef2c690 (the design's assertions on once the power-up
resets have acted), ``signoff run signoff/tru_slice.toml -j 3 --record``
on the same layout::

  SIGNOFF PASS tru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +11.97 ps and hold +2.13 ps; ``runs/signoff.csv`` holds that
run's rows.
