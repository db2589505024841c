Slice: run 20
=============

Run 20 takes the slice from synthesis with the fixes for run 19's misses
(``runs/slice_run19.rst``), each made in a scratch copy of the committed
flow (``make build/tru_slice/7_1_grt.odb THREADS=4``).

======================================= =================================================
Miss in run 19                          Change
======================================= =================================================
303 router markers, 14 drc markers and  Each staging bank merges its own read data
17 lvs shorts beside staging bank 0's   (``rtl/tru_staging.sv``, proved equal to the
north-east corner; setup -122.1 ps into frozen file by ``make staging-equiv``), the
the bank's write data                   north pins start 13 um east of the SRAM column,
                                        and the rows above bank 0 end at its halo
Port skew 80.2 ps (split leaf copies    The gates' tree is balanced against the flops'
on the leaf buffer's input net)         (``balance_roots``), and every split leaf buffer
                                        hangs where its registers meet the mean arrival
                                        (``balance_buffers``)
6 unbuffered ``scan_out`` ports         A BUFx4f at each scan output (``flow/scan.tcl``)
======================================= =================================================

Runs 20a, 20b and 20c
---------------------

Run 20a added two placement blockages beside bank 0's north-east corner,
over the rows above the bank and along the north half of its pin edge. The
scan stage's rough placement then diverged, first with soft blockages and
again with hard ones::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
  resulting in an invalid step length (Inf or NaN).

The blockages were dropped.

Run 20b has the merge and the pin window alone. Its first global route left
10 gcells over in the open (run 19: 91), all horizontal and all at x = 30
to 37 um, y = 150 to 163 um: the rows above bank 0, whose cells reach the
rest of the slice only past the bank's corner, along whose pins M2 and M4
are full. After the repairs setup read -9.0 ps (TNS -25 ps) and hold
+3.0 ps on global-route parasitics. Its tree, built with run 19's clock
script, put the gated flops at 235 to 353 ps at SS and the free flops at
228 to 256 ps: the builder's delay buffers matched the free flops to the
gates' clock pins, not to the flops behind them.

Run 20a's slot then ran the new clock script on run 20b's placement. The
roots' balance moved the two trees from 237.9 and 261.3 ps to 260.6 and
255.2 ps. A first version of ``balance_buffers`` measured a split leaf at
its first sink, which for a leaf of gates is a gate's clock pin, and hung
those leaves up to 58 ps late; the probes are now the registers below the
buffer, and the buffer's own net is always a candidate.

Run 20c adds the cut rows above bank 0 (30 rows) to run 20b. Its first
global route left no gcell over. The tree put every register at SS
between 232.3 and 296.6 ps before repair (run 20b: 235.3 to 352.7 ps).
After the repairs, on global-route parasitics: setup -43.2 ps at one
endpoint (``u_return.read_select_q[9]`` to bank 0's ``wd_in[74]``, through
two hold buffers and a BUFx2 on 23 fF), hold -3.45 ps, insertion 344.0 ps
and skew 94.5 ps at SS.

Run 20c: route, final and sign-off
----------------------------------

Detailed routing (``make build/tru_slice/7_route.odb THREADS=8``) fell
from 16,872 violations after the first pass to 4 by the sixth and took
33.7 minutes at a peak of 16.3 GB; 30 passes left 4 markers, none of them
at bank 0's corner::

  Metal Spacing          clk and rsq_data[122], rsq_data[123]  M5, (52.68, 0.0) um
  Metal Spacing, EOL     bank 1 and staging_data1[70]          M4, (33.25, 66.67) um

The first two are the clock net's double-spacing rule against the pins on
the tracks beside the clock pin, as in run 17, and the router's check
counts them at the rule's spacing while sign-off holds such nets to the
LEF's; the last two lie on one of bank 1's write-data pins.

The final stage's report on the extracted layout: setup -57.4 ps at SS
(TNS -0.128 ns), hold -3.7 ps at FF, registers at SS between 226.8 and
319.4 ps (skew 92.5 ps; run 19: 335.3 and 123.2 ps), mean 261.5 ps at SS
and 167.4 ps at FF. The worst path is the one of global routing, with the
bank clocked 26 ps ahead of its launch flop and two hold buffers on it::

  u_return.read_select_q[9]_reg/CLK          277.5 ps
  ... 4 buffers, OAI22, 2 x OR4, hold12092, OA21, AO21, hold12094 ...
  place3965/Y (BUFx2, 24.9 fF)              1112.4 ps
  u_staging.u_staging_bank0.u_macro/wd_in[74]  1180.5 ps, required 1123.1 ps

Whole sign-off, ``signoff run signoff/tru_slice.toml --record -j 4``::

  SIGNOFF FAIL tru_slice (not signed off): 23 passed; failed: routing,
        slack, clocks, electrical

================== =============================== ===============================
Check              Run 19                          Run 20c
================== =============================== ===============================
routing            fail, router markers at bank    fail, 2 M4 markers at bank 1's
                   0's corner                      ``staging_data1[70]`` pin
drc                fail, 12 M4.S.2 and 2 V4.S      pass
lvs                fail, 17 shorts                 pass
slack, setup SS    -122.1 ps, 101 endpoints        -57.4 ps, 13 endpoints
slack, hold FF     -15.1 ps, 81 endpoints          -3.5 ps, 13 endpoints
clocks, port skew  80.2 ps at SS                   53.0 ps at SS (``rf_data[255]``
                                                   at 314.4 against 261.5 ps)
electrical, slew   7 pins, 454 ps                  4 pins, 341 ps
electrical, ports  6 ``scan_out``                  6 ``scan_out``
================== =============================== ===============================

rtl, equiv, lvs, drc, gatesim, bench, coverage, mutants, ir, power and
the die-area goal pass. make check-utilization: 55.19% (target 53% +- 3).

The scan output buffers that ``flow/scan.tcl`` inserts were in
``4_scan.odb`` and gone from ``5_1_gpl.odb``: the timing-driven global
placement removed them. Marked dont-touch, they lost their supply
connections (global_connect skips such cells), so that change was taken
back and the miss stays open.

Still open in the slice: the setup path into bank 0's write data (the
bank's early clock and the hold buffers on it), the port skew of the
gated ``rf_data`` registers, the bank 1 pin marker and the clock pin's
neighbours (for which the pin placer needs to keep the tracks beside the
clock pin free), and the scan outputs.
