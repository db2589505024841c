Top: clock tree
===============

These runs built the top's clock tree with ``flow/cts_tru.tcl`` on the
top's placement (run T4) before the slice was routed. The slice entered as
its abstract and as timing views written from its clock-tree database
(``build/tru_slice/6_cts.odb``, propagated clocks, placement parasitics),
so every figure here is an estimate that the routed slice's views will
replace. Latencies are at SS, midway between early and late, from the
``clk`` pin.

What the script builds
----------------------

1. Clock gates are split into groups of at most 16 flops within 30 um, as
   in the slice (43 gates became 517).
2. The slice clock pins and the two feedback SRAMs are taken off ``clk``.
3. The tree builder makes the register trees of ``clk`` and ``cfg_clk``
   from their pins, with gates clustered like flops.
4. A trunk of BUFx16f runs from the corner pin east along the strip, one
   buffer every 120 um, to the middle of the strip (224.6, 28.1 um). There
   one buffer drives the roots of the register tree and another the slice
   branch, which splits in two and in two again so that every slice pin
   sees the same buffers and wire.
5. Each SRAM hangs on the register tree's net, among the six nearest, that
   clocks it closest to the registers' mean arrival.
6. Delay buffers go in front of the early one of the builder's two roots
   (gates and flops) until their flops' means lie within 13 ps, then in
   front of the early branch until the top's registers lie within 13 ps of
   the slice pins' arrival plus the slice's own mean register arrival.

Findings
--------

The first attempt built the branches with the tree builder on the trunk's
nets. It balanced nothing below them (``CTS-0179``, no paths found for the
registers) and stopped in characterization::

  [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023]

With the builder on the clock pins and the trunk laid after it, the tree
came out as follows. With the builder's macro settings four gates shared a
leaf across up to 328 um, and the gates' tree took seven levels. Clustered
like flops it took four.

============================================ ==========
Figure (SS)                                  Committed
============================================ ==========
Slice clock pins (ps)                        236
Flops behind gates, mean (ps)                434
Flops on the free tree, mean (ps)            465
Latest top register (ps)                     522
Hold buffers after repair                    4,524
============================================ ==========

An earlier run balanced the builder's two roots before the trunk and the
clock-net repair, laid a buffer every 70 um, and hung the SRAMs on their
nearest leaf. Its free flops then came out 75 ps behind the gated ones,
its slice pins at 258 ps and its latest register at 598 ps.

The slices' registers sit at the pin arrival plus their own mean, 244.6 ps
at SS by the slice's clock-tree report, so the slices' flops arrive at
about 481 ps and the latest at about 528 ps, within the 595 ps limit.

After the tree the top misses setup by 146.5 ps (TNS -4.4 ns). The worst
paths run from the core reset synchronizer's second stage, whose clock pin
sees a 138 ps slew, through the gating of ``rfN_valid`` to the sub-core
ports at the north edge, 330 ps before the clock::

  556.0 ^ u_core_reset_sync.second_stage_reg/CLK (DFFASRHQNx1_ASAP7_75t_SL)
 1201.4 v rf1_valid (out)
 -146.5   slack (VIOLATED)

The feedback writer's merge path follows. These paths and the flat skew
across both levels are open until the top is built on the routed slice's
views.

A global route of this database with ``flow/route.tcl`` (signals on M2 to
M7, clock nets on M6 and M7) was stopped after 50 minutes in maze routing,
before it printed an overflow figure or wrote its congestion map. Whether
the clock nets' restriction to M6 and M7 or the crossings over the slices
cause it has not been found; the next run should stop after a few
congestion iterations with ``-allow_congestion`` and read the map, as the
slice's runs did.

Core reset synchronizer at the strip's middle (runs T10 and T12)
-----------------------------------------------------------------

Runs T10 and T12 are ``flow/cts_tru.tcl`` by hand, six threads, on the
slice's clock-tree views of run 14 (``build/diag/top14`` and
``build/diag/top12``), on the placements of runs T9 and T12. In T10 the
worst setup paths started at the core reset synchronizer::

  575.0 ^ u_core_reset_sync.second_stage_reg/CLK   (slew 134.5)
 1455.5 v u_feedback_writer.walk_index[0]_reg/D
  -85.5   slack (VIOLATED)

The placer had put the synchronizer beside the reset pin at the southwest
corner (x = 3.4 um), and the tree builder had put it on a leaf whose 24
sinks spread from x = 2.3 to 200.4 um, driven from x = 95.3 um. Its output
then crossed the whole strip through a chain of BUFx16f to the feedback
writer's resets. The floorplan now keeps the synchronizer's two flops in a
12 x 10 um region at the strip's middle; the reset pin is asynchronous and
bound to one core clock period only. In T12 its clock pin sees 516.2 ps
with a 25.4 ps slew, and its worst path, to ``l1_valid``, has +44.2 ps
(placement parasitics, clock wires on M6)::

  516.2 ^ u_core_reset_sync.second_stage_reg/CLK (DFFASRHQNx1_ASAP7_75t_L)
  909.3 v l1_valid (out)
   44.2   slack (MET)

T12 after its repair: setup -98.8 ps, TNS -1.04 ns, all in the feedback
writer's entry select (``entry_valid`` to ``in_record``), hold +6.9 ps
with 4,218 hold buffers, insertion 534.6 ps at SS.
