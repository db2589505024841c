Top: global routing congestion
==============================

Run T6, the flow's global route of the top's clock-tree database (run T5),
was stopped after 50 minutes in maze routing without an overflow figure.
These runs found where the overflow lies and moved what caused it. Every
figure below is from a diagnostic global route with ``-allow_congestion``
and five congestion iterations, signals on M2 to M7 with the flow's
adjustment of 0.25 on every layer, four threads, about nine minutes each
(script in ``build/diag/top``, not committed: it is ``flow/route.tcl``'s
first global route with the iteration count cut).

Feedback SRAMs at the strip's middle (run T6's database)
--------------------------------------------------------

The router's own lines::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              826852        281897           34.09%             5 /  0 / 1434
  M4              789698        265122           33.57%             8 /  0 / 4351
  M6             1143251        194033           16.97%            24 /  1 / 31549
  Total          6366834       1223009           19.21%            40 / 10 / 37667

Binned by position, nine tenths of the overflow was horizontal, in two
columns from the south edge up to y = 100 um: one at x = 200 to 230 um, over
feedback bank 0 (x = 203.4 to 220.1 um), and one at x = 260 to 300 um,
between bank 1 (x = 245.7 to 262.4 um) and the register stage under slice
2. The texture pipe's ports, the return router and the reissue arbiter sit
west of the middle and the feedback writer at it, so the wires of two
slices from each side cross these columns. Each bank is 42 um tall in the
56.16 um strip and blocks M1 to M4, which leaves 14 um of M2 and M4 there,
and over the slices the top has M6 alone for horizontal wires. Traffic
that found no room in the strip went north over the slices on M6, whose
overflow reached 24 tracks in one gcell.

Fix (commit 76f03d0): the banks stand where only one slice's wires pass,
still under slice SRAM columns and outside every slice's south pin window as
the plan asks: bank 0 under slice 1's west SRAM column (x = 116.9 um, pins
facing east), bank 1 under slice 2's descriptor SRAM (x = 315.7 um, pins
facing west). The texture pipe's ports run from bank 0 to the middle of the
south edge and the L1 ports from the middle to bank 1.

Sub-core ports spread by the pin placer (placement after the SRAM move)
------------------------------------------------------------------------

::

  M4              789281        274150           34.73%             7 /  0 / 747
  M6             1143251        217341           19.01%            22 /  0 / 17414
  Total          6366826       1052962           16.54%            30 /  2 / 18183

The strip was nearly clear. The rest lay in the 4.32 um north band above
each slice's west half: the pin placer had spread each slice's 667
sub-core ports over the slice's width, while the slice's own pins, on M3
and M5, lie between 36 and 105 um from its west edge, so the wires ran
sideways in the band or on M6 over the slice.

Fix (commit 76f03d0): each ``rfN_*`` and ``issN_*`` port sits on its slice
pin's layer and width, straight above the slice pin that it meets directly
or through its one gate (``rfN_valid``, ``issN_ready``); 2,668 ports, none
moved by the pin placer.

Ports above their slice pins
----------------------------

::

  M2              827201        196789           23.79%             1 /  0 / 18
  M4              789281        259992           32.94%             2 /  0 / 74
  M6             1143399        177678           15.54%             2 /  0 / 270
  M7             1856872         18744            1.01%             1 /  0 / 1
  Total          6366995        987716           15.51%             6 /  0 / 363

With 363 gcells over after five iterations, the flow's own route (100
iterations, a limit of 64 gcells in the open) was started on this
floorplan.

SRAMs at the strip's ends (run T11)
-----------------------------------

The 363 tracks over after run T9 lay in two columns, 172 gcells: at
bank 0 under slice 1's west column (x = 120 to 140 um) and east of bank 1
(x = 340 to 370 um), where slice 3's wires met the bank on their way to
the middle. Each bank now stands at an end of the strip, past the
outermost register stage, where no slice's wires pass: bank 0 under slice
0's west SRAM column (x = 4.536 um, pins facing east) and bank 1 under
slice 3's descriptor SRAM (x = 428.004 um, pins facing west), still under
slice SRAM columns, outside every south pin window and facing the writer.
The register port's and the test ports' pins moved north of bank 0, to
y = 48.3 to 80.2 um, up to 24 um beside slice 0, whose west channel
carries their wires down to the strip; the texture pipe's ports stand in
the 90 um west of the south edge's middle and the L1 ports in the 90 um
east of it.

::

  M2              827520        244849           29.59%             1 /  0 / 4
  M4              789334        288295           36.52%             2 /  0 / 83
  M6             1143399        138944           12.15%             2 /  0 / 116
  Total          6367078       1004621           15.78%             5 /  0 / 203
  [INFO GRT-0303] Global routing runtime = 00:02:30

The congestion report names 10 gcells, at x = 180 to 190 um and 290 to
300 um near the register stages of slices 1 and 2; the global route took
2.5 minutes where T9's took about nine. The cost is in setup: the feedback
writer's entry select, whose records come from all four slices and whose
SRAM wires now run about 200 um to each end, missed by 70.7 ps after
placement where T9 missed by 38.8 ps. That path needs a register stage
in the writer (an RTL change, not made).
