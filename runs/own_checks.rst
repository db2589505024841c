Own checks on the clock-tree databases
======================================

The project's own checks were run at commit 047a473 on the latest
databases that existed, not on final ones: the slice's clock-tree database
of run 14 (``build/tru_slice/6_cts.odb``), and the top's placement (run T4)
and its clock tree on the slice's clock-tree views
(``build/tru/6_cts.odb``). The scan and four-state netlists came from
``make scan-shift-netlists``, which writes them from those databases.
Flat timing and flat clock figures need both levels' final netlists and
parasitics, so they were not run.

=========================== ===================================== ==================================================
Check                       Command                               Result
=========================== ===================================== ==================================================
Scan shift, slice           ``make scan-shift-tru_slice``         PASS: 8 chains, 1,069 or 1,070 flops, 8,553 of
                                                                  8,553 scan flops traced
Scan shift, top             ``make scan-shift-tru``               PASS: chains 0 to 7 of 4,974 to 4,979 flops
                                                                  through the four slices, chain 8 (``cfg_clk``)
                                                                  of 78; 39,878 of 39,878 scan flops traced
Four-state, slice           ``make four-state-tru_slice``         PASS, RTL
Four-state, top             ``make four-state-tru``               PASS, synthesized netlist with the slices' RTL
SLVT share                  ``make check-slvt``                   PASS: slice 6.61% (2,308 of 34,905 cells), top
                                                                  5.90% (1,331 of 22,569)
Slice utilization           ``make check-utilization``            PASS: 52.52% (5,878.8 um2 over 11,193.1 um2 of
                                                                  rows), target 53% +- 3
Channel widths              ``make check-channels``               PASS: 6.912 um between slices, 3.456 um at the
                                                                  west and east edges, limit 10 um
=========================== ===================================== ==================================================

The scan chains end where ``flow/scan.tcl`` leaves them: slice chains 0 to
6 invert and chain 7 does not, because each SDFH flop has only QN. The
shift run took 77 s to build and under a second to run for the slice, and
154 s in all for the top.

Each check has a bad-input target (``make scan-shift-bad``,
``make four-state-bad``, ``make flat-checks-bad``) that passes only when
the check fails on its planted fault.
