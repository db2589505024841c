Slice: clock tree, routing and GDS
==================================

These runs take the slice from ``build/tru_slice/5_place.odb`` (101.952 x
155.52 um, 54.1% utilization, no setup violation at SS with ideal clocks)
through ``make route-tru_slice gds-tru_slice``: ``flow/cts.tcl``,
``flow/route.tcl``, ``flow/final.tcl`` and ``flow/gds.py``. Figures are at SS
for setup and at SS and FF for hold, with the 5% derates, 30 ps of setup and
8 ps of hold uncertainty. Clock figures are the latency of each register's
clock pin from the slice's clock pin, midway between early and late, as
sign-off measures it.

Clock tree
----------

The placed netlist has 241 clock gates (``ICGx1`` in RVT) behind ``clk``,
764 flops and the four SRAMs straight on it, and 7,789 flops behind the
gates. About twenty gates each drive 300 to 770 flops across the slice.

The tree builder, left to itself, gives every gate's net a subtree of two
or three levels, builds a second tree for the ungated flops, and then
balances the two with delay buffers. Each of the following was tried on the
same placement at SS, stopping before timing repair:

================================================== ============== =========== ===========================
Tree                                               Insertion (ps) Spread (ps) Notes
================================================== ============== =========== ===========================
Stock builder, BUFx4 to BUFx12, gates whole        467            278         previous outline, SRAMs 493
BUFx8 to BUFx16f, gates split in columns of 24     363            93          subtree under every gate
Buffer at the clock pin ahead of the builder       811            454         builder lost the tree
Gates split in columns of 24, tree on ``clk`` only 323            120         gate nets up to 154 ps slew
Gates halved to 16 flops and 30 um, ICGx4          277            74          committed
================================================== ============== =========== ===========================

Insertion is the latest register clock pin and spread the latest less
the earliest, both as ``report_clock_latency`` gives them with the early and
late derates. Measured midway between early and late, the committed tree
reaches 255 ps with 32.5 ps of skew.

The committed script splits every gate whose flops are more than 16 or
spread over more than 30 um (half perimeter) into copies by halving the
group across its longer side, so each copy drives a compact group directly.
All gates become ``ICGx4_ASAP7_75t_L``. The tree is built on the clock
port's net alone with ``BUFx8`` to ``BUFx16f`` in LVT, clock wires are
estimated on M5, and the root buffer is moved up to the clock pin: at the
sinks' centre it left the port's ``BUFx2`` driver a 75 um wire (74 ps at
SS). The SRAM clock pins are taken off before the tree is built and then
joined to the nearest leaf of the ungated tree, 8 to 41 um away.

After the tree the SDC is read again with ``clock_tree_built`` set, so the
port budgets count from the tree's mean arrival, and timing is repaired at
SS for setup and at SS and FF for hold. The clock-tree stage took 12.3
minutes on four threads.

========================================= ========== ==========
Figure after the clock-tree stage         SS         FF
========================================= ========== ==========
Insertion, largest (ps)                   265.7      170.4
Skew, registers and SRAMs (ps)            43.7       37.8
Mean, flops behind gates (ps)             242.1      147.8
Mean, ungated flops (ps)                  228.9      138.8
Mean, SRAMs (ps)                          257.3      162.2
========================================= ========== ==========

Worst setup slack is -14.6 ps (TNS -0.379 ns), all at the SE pins of clock
gates, from ``scan_en``. The flow leaves ``scan_en`` free and times it
against the core clock with the south budget. In the sign-off modes it is
held by case analysis (``func``) or timed at 10 ns (``shift``). Worst hold
slack is +1.3 ps over both corners.

Hold repair found 3,067 failing endpoints and added 5,250 buffers (3.6% of
cell area). Most of them sit on inputs that go straight to a flop: the
north ports may change 15 ps before the mean arrival, while a flop in a
late branch captures up to 30 ps after it with the 5% late derate on a
250 ps clock path. Each such input needs 40 to 80 ps of delay, for
example::

  Startpoint: iss_desc[48] (input port clocked by clk)
  Endpoint: beat_active[0]_reg (rising edge-triggered flip-flop clocked by clk)
  -15.0  199.8 v input external delay
               205.5   data arrival time
               288.2   data required time
               -82.7   slack (VIOLATED)

Utilization went from 54.1% at placement to 57.6% with the tree and the
695 extra clock gates, and to 61.5% after hold repair.

Routing
-------

Global routing on M2 to M5, with capacity cut by 35% on M2 and 25% on M3
to M5, did not converge. Pin access took 13 minutes on four threads. The
timing-driven global route then ran for 34 minutes in maze routing, with
slack updates at both corners, and was stopped unfinished. A
wirelength-driven global route
of the same database on one thread still overflowed after 30 extra
iterations, dropped the non-default rule of a clock net, started another
30 and was stopped by its 20-minute limit. With the adjustments lowered to
0.15 on every layer it still overflowed after 23 extra iterations (14
minutes). None of these runs printed a final overflow figure or a
congestion map, so where the overflow lies is not known yet.

The slice routes its signals on four layers at 61.5% utilization, and about 8,000
of its 37,600 instances are buffers, 5,250 of them for hold. The usual
remedies are to give back routing capacity (fewer hold buffers through
wider port hold budgets or an earlier hold margin in placement, or a
larger outline), and to find the hot spots with a global route that
stops after a few iterations with ``-allow_congestion`` and writes its
congestion report.

Not run
-------

Detailed routing, fill, the final database, the GDS and the whole sign-off
run were not reached, so no router DRC count, antenna check or sign-off
verdict exists for this slice yet, and ``signoff/tru_slice.flow.toml``
still names the placed database. The routed timing views and abstract
(``make final-views-tru_slice``) were not built. The insertion of 266 ps
at SS misses the 200 ps that the clock budget gives the slice, and the
skew of 43.7 ps misses 40 ps. Both figures are from placement parasitics
with clock wires estimated on M5.
