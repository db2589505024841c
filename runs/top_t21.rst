Top: run T21
============

Run T21 builds the top from the committed synthesis with the fixes for run
T20's misses, on the views of slice run 20c, in a scratch copy of the
committed flow (``make build/tru/5_place.odb`` and ``build/tru/7_1_grt.odb``
at ``THREADS=4``, then ``make gds-tru THREADS=8``). The causes were read
from T20's routed database by a by-hand timing session with its SPEF.

======================================== ================================================
Miss in run T20                          Cause and change
======================================== ================================================
Slices 0 and 1 clocked 44 ps after       The branch's root sat at the strip's middle,
slices 2 and 3                           and its west leg was routed as an M2 to M4
                                         staircase (4,834 ohm, 70.4 ps against 35.6 ps).
                                         The root now stands on the line of the two
                                         branch buffers.
Setup -59.9 ps, slice 3's reset copy     Through the port enables every slice reached
into its ``rst_n`` pin                   all four reset copies, so the placer left them
                                         free, and the copy for slice 3 stood under
                                         slice 2. Each copy now joins its slice's stage
                                         region.
Output setup -35.3 ps, ``l1_valid``      The core reset's test-mode gate was pulled 90 um
                                         west to the ``test_mode`` pin. It now joins the
                                         synchronizer's region.
Port skew 67.1 ps and hold -57.5 ps at   The split clock buffers hung where they fell;
FF (898 endpoints)                       30 of them loaded one tree net with 154 fF and
                                         a 455 ps slew. They are now hung by estimate
                                         near the mean (70 of 122 moved).
2,591 sub-core ports without a buffer    A BUFx2 for each port in the north band at its
                                         pin's x, fixed, over 11 rows (``tapcell`` now
                                         keeps the band's rows, 7 in T20): 2,660 buffers.
======================================== ================================================

The tree's balance: the gates' and flops' roots within 9.3 ps, slice pins
at 229.7 ps and the top's registers at 489.2 ps against the slices' 491.2
ps at SS. Global routing left no overflow in its first route. After the
repairs on global-route parasitics: setup -108.0 ps (TNS -1.54 ns; the
feedback writer's ``s2_record`` registers, clocked 86 ps after feedback
bank 1, into the bank's write data across the strip) and hold -15.1 ps.

Detailed routing took 80.5 minutes at eight threads (peak 19.2 GB) and
ended with no marker. The final report: setup -117.3 ps at SS (the feedback
writer's ``hold_valid[0]`` into clock gate ``_22968__clone2``, clocked 120
ps ahead of its launch flop), hold -32.2 ps at FF.

Whole sign-off, ``signoff run signoff/tru.toml --record -j 6``::

  SIGNOFF FAIL tru (not signed off): 24 passed; failed: slack, clocks,
        electrical, levels

drc, lvs, routing, equiv, rtl, crossings, gatesim and IR drop pass; drc
failed in run T20. Every port now has a buffer. clocks fails on port skew
57.1 ps (T20: 67.1), electrical on 143 slew pins at SS (worst 521 ps) and
one capacitance pin. The IR drop of 0.61% counts the slices without their
own run's power, because that run lay in another folder, so it is an
estimate too low. Own checks: channels, SLVT (6.54%), scan shift and
four-state pass; flat timing fails (setup -117.3 ps, hold -32.2 ps at FF),
flat insertion passes at 556.1 ps and flat skew fails at 125.0 ps. A first
run of ``make flat-timing`` stopped on a path with no endpoint clock,
which the script now names "none".
