Top: run T25, the committed flow end to end in make signoff
============================================================

Run T25 is the top part of ``make signoff THREADS=8`` at commit 06bd38e,
in the checkout's build folder, on slice run 25's views
(``runs/slice_run25.rst``), built beside the slice's sign-off and its
late-change ECO. It is the first top run with the feedback writer's cells
out of the slices' register-stage regions (probe T24b) and with the ECO
stage's full reroute.

Figures
-------

=============================== =========================================
Stage (SS unless named)         Run T25
=============================== =========================================
clock tree, placement           balanced in two rounds: slice pins 233.0
parasitics                      ps, top registers 493.3 ps, slice
                                registers 504.9 ps; insertion 567.0 ps
global route                    setup -55.3 ps before repair, -13.1 ps
                                after (TNS -26 ps); hold -2.35 ps
detailed route                  31.0 minutes at 8 threads, 0 markers
ECO stage, before (extracted)   setup -46.6 ps (TNS -0.37 ns), hold
                                -26.6 ps (TNS -2.71 ns)
ECO stage, repairs              25 slew pins, 1 long wire and 1 scan
                                output buffered, 18 cells resized, 940
                                hold buffers: 2,333 cells new, resized or
                                moved, 3,708 nets touched
ECO stage, full reroute         30,715 nets, 0 markers
ECO stage, after (extracted)    setup -180.2 ps (TNS -1.86 ns), hold
                                -7.4 ps (TNS -29.3 ps)
=============================== =========================================

The ECO stage lost 133.6 ps of setup on the feedback writer's
``hold_mask[3]`` to ``hold_mask[0]`` path: after it the path runs
through seven repeater buffers (``wire3629`` to ``wire6299``) and a
177.5 ps ``AO21x1`` stage into the register. Which of the stage's
repairs or the reroute put them there was not read in this session.

Whole sign-off (``signoff run signoff/tru.toml --out build/signoff/tru
-j 4``, the step ``top_signoff`` of ``make signoff``, on slice run 25's
own run)::

  SIGNOFF FAIL tru (not signed off): 25 passed; failed: slack, clocks,
        electrical, levels, record; not applicable: frozen, antenna,
        rebuilt, faults

============= ===============================================================
Check         Run T25
============= ===============================================================
slack         setup -180.2 ps at SS (58 endpoints, 1.85 ns in all);
              hold -8.0 ps at FF (23 endpoints, slice 0's ``rsq_data[16]``
              into the reissue arbiter's skid register)
clocks        port skew 49.2 ps at SS against 47.15 (54 of 769 registers,
              ``u_return_router.pin_data[151]_reg`` 49 ps early); clock
              slew 68.0 ps at TT at 2 of 5,999 pins
              (``u_feedback_writer.hold_record[153]_reg``)
electrical    65 slew pins at SS (``wire11528/A`` 546.6 ps), 5 at TT, 2 at FF
levels        slice run 25 fails
record        wire length and excepted endpoints moved from the recorded
              T23 figures
drc, lvs,     pass
routing
============= ===============================================================

Flat checks (``make flat-timing``, ``make flat-clock``, same
``make signoff``): setup -180.2 ps at SS, hold -6.6 ps at SS and -16.5 ps
at FF (slice 0's ``rsq_data`` into the arbiter's skid registers);
insertion 573.4 ps at SS (passes 595; T24 607.7), skew 124.1 ps at SS
(fails 100; T24 159.7), 103.4 ps at FF. The four slice pins now lie within
6.6 ps of each other (239.1 to 245.7 ps at SS; T24 15 ps apart), and the
top's registers lie -50.2 to +47.9 ps from the slices' mean at FF.

Conclusion
----------

Against T24: setup at the route improved from -159.1 ps to -46.6 ps
(the writer out of the stage regions), hold from -36.8 ps to -8.0 ps,
flat insertion now passes and port skew came from 71.7 to 49.2 ps. The
top's clock tree is the remaining clock cause: read on T24's databases,
its 5,919 registers already spread 476 to 568 ps at the tree's placement
estimate (the split-leaf and gate stages below the tree's third level
vary from 60 to 125 ps), and the route adds an error of 22.5 ps standard
deviation per register against that estimate. The setup loss in the ECO
stage is new and is the first thing to read next.
