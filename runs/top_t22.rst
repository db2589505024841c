Top: run T22
============

Run T22 builds the top from synthesis with three changes for run T21's
misses, on the views of slice run 21, in a scratch copy of the committed
flow (``make build/tru/5_place.odb THREADS=6``, then ``make gds-tru
THREADS=8``).

======================================== ================================================
Miss in run T21                          Change
======================================== ================================================
Setup -117.3 ps, the feedback writer's   The inferred clock gates of the top take at
``hold_valid[0]`` into the enable of     least 8 flops (``CLOCK_GATE_MIN_tru``; the
clock gate ``_22968__clone2``, clocked   slice keeps 4, and its netlist is unchanged
120 ps ahead of the launch flop          byte for byte). The four ``hold_mask`` flops
                                         now take a multiplexer on D. The top has 36
                                         gates (T21: 44).
Setup -101.8 ps, ``s2_record`` into      The SRAMs are hung again at the registers'
feedback bank 1's write data, the bank   mean after the branch balance, which had moved
clocked 110 ps ahead of the launch flop  the mean from 414 to 491 ps after the SRAMs were
                                         hung (``flow/cts_tru.tcl``).
143 slew pins at SS (flops and hold      ``repair_design`` once more after the global
buffers on long nets)                    route's hold repair (``REPAIR_AFTER_HOLD_tru``)
======================================== ================================================

A first ``6_cts`` stopped with ``EST-0104 inconsistent parasitics state``:
the new SRAM step left no estimate before ``repair_clock_nets``. It now
estimates first.

Run T22p: the same flow on run 20c's views
-------------------------------------------

While slice run 21 was routed, the flow ran on run 20c's views as a probe
(T22p). At global route after the repairs: setup -88.8 ps (T21: -108.0
ps). Its worst path moved from the ``hold_mask`` gates to the enable of
the gate of ``in_record`` (``_23194__clone1``, a gate split into copies of
10, 5, 2 and 1 flops), clocked 145 ps ahead of ``hold_mask[3]``, whose
clock came 56 ps after the mean. The SRAMs hung at 483.6 and 486.6 ps
against a mean of 484.6 ps.

Run T22 on run 21's views
-------------------------

The slices' mean register arrival is 269.8 ps at SS in run 21 (run 20c:
261.5). The branch balance took two rounds, and the top's registers came
to 509.0 ps against the slices' 502.8; the SRAMs hung at 508.0 and 511.1
ps. Global routing left 2 gcells over in the open. After the repairs, on
global-route parasitics: setup -144.1 ps, hold -16.6 ps, insertion 588.9
ps at SS. The worst path runs from ``u_feedback_writer.hold_mask[0]``,
clocked at 629.7 ps on global-route parasitics (the tree's placement
estimate had 549 ps as the latest free flop), to ``in_record[11]``,
clocked at 461.9 ps: 168 ps of skew between two flops of one module,
through 11 stages that cross the strip with 8 wire buffers. The next
paths (-124 ps in flat timing) run from ``hold_mask[3]`` into the enable
of the copies of ``in_record``'s gate (``_23194_``), which keeps more
than 8 flops and so stays. Detailed routing took 32.4
minutes at eight threads (peak 17.9 GB) and ended with no marker. The
final report: setup -145.2 ps (TNS -2.36 ns), hold -31.0 ps, insertion
580.7 ps and skew 403.1 ps at SS (the skew counts the cfg_clk flops).

The probe and the run differ only in the slice views, and their worst
paths differ by 55 ps: the top's tree places its split buffers by an
estimate (``balance_buffers_by_estimate``) that was up to 38.6 ps off at
the tree stage and that global routing then moves by up to 80 ps more.
That, as much as the gates, is now the top's setup and hold miss.

Whole sign-off
--------------

``signoff run signoff/tru.toml --record -j 5``, with slice run 21's own
run beside it (so the top's power and IR drop count each slice at that
run's 28.24 mW)::

  SIGNOFF FAIL tru (not signed off): 24 passed; failed: slack, clocks,
        electrical, levels

============= ====================================== ======================================
Check         Run T21                                Run T22
============= ====================================== ======================================
drc, lvs,     pass (0 router markers)                pass (0 router markers)
routing
setup at SS   -117.3 ps, 37 endpoints (gate enable)  -145.2 ps, 76 endpoints, TNS -2.35 ns
                                                     (``hold_mask[0]`` to ``in_record[11]``)
hold at FF    -32.2 ps, 230 endpoints                -28.9 ps, 362 endpoints (slice 1's
                                                     ``rsq_*`` outputs into the reissue
                                                     arbiter's skid registers); SS -25.3 ps
port skew     57.1 ps, 113 of 769 registers          64.9 ps, 1 of 769 (slice 0's reset
                                                     copy, 580.7 ps against a mean of 515.7)
clock slew    pass                                   10 pins over 60 ps at TT (65.8 ps)
slew          143 pins at SS, worst 521 ps           64 pins at SS, worst 570 ps
                                                     (``_14088_/C``); 3 at TT and FF
IR drop       0.61%, slices' power left out          0.97% (VSS), 0.90% (VDD), with the
                                                     slices at their run's power; passes 1.0
power         ..                                     136.9 mW at TT on the workload
levels        fail                                   fail (the slice's run fails)
============= ====================================== ======================================

Own checks: scan shift (60 s) and four-state pass, channels and SLVT
pass. ``make flat-timing`` on runs 21 and T22: setup -145.2 ps at SS,
hold -34.9 ps at SS and -35.8 ps at FF. ``make flat-clock``: insertion
580.7 ps (passes 595), skew 138.3 ps at SS (fails 100; 442.4 to 580.7
ps over 40,165 flop and SRAM clock pins), 112.2 ps at FF.

The timing ECO stage on T22
---------------------------

``make eco-tru`` (``flow/eco.tcl``) ran on T22's routed database at six
threads: its extraction read setup -145.35 ps and hold -30.82 ps, equal
to sign-off's within 1 ps, and then the stage stopped with make's
``Error 1`` after the step that takes the router's marker nets (none on
T22). Its log is written through a buffer, so the error's text was lost.
A by-hand session on T22's route ran the stage's first steps under
``catch``: the step that buffers the scan outputs stops on the top with
the Tcl error ``invalid character "]"``, while ``repair_design`` after it
runs (4 nets). The step was written for the slice and was not tried on a
top before; its cause on the top is not yet found. The stage was not run
again in this session, and the top's final stage still starts from the
route.
