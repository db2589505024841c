Integration notes
=================

The texture residency unit is one hard block, ``tru``, that you place in the
shader core between the four sub-cores, the texture pipe and L1. It holds four
copies of a hardened slice, ``tru_slice``, one under each sub-core, and a top
strip along its south edge. Its ports and their behaviour are given in the
interface specification and its construction in the implementation plan.

Every figure marked with a run comes from run T20 of the top built around
run 19 of the slice; this text has not yet been renewed for the newer
layouts, run T22 around run 21. Their outline, pins, grid, budgets and
scan structure are those described here. Figures that moved: the top's IR
drop is 0.97% on VSS and 0.90% on VDD (run T22, with the slices at their
run's 28.24 mW; 136.9 mW in all at TT), the slices' mean register arrival
is 269.8 ps at SS after their pin (run 21), and flat insertion is 580.7 ps
with a skew of 138.3 ps at SS (``make flat-clock`` on runs 21 and T22).
Neither level has passed sign-off (the top fails slack, clocks,
electrical and levels, the slice slack, clocks and electrical), and the
closing run will renew all of these figures.

Outline and pins
----------------

The block is 449.28 x 224.64 um (100,926 um2) with its origin at 0, 0. Put
its north edge against the sub-cores' register files, sub-core N above slice
N, and its south edge against the texture pipe and L1. The abstract
obstructs M1 to M9 over the whole outline, so route none of your signals
across the block.

The block has 3,497 signal pins (run T20):

====== ===== ===== =========================================================
Edge   Layer Pins  Ports
====== ===== ===== =========================================================
North  M3    1,456 ``issN_*``, ``rfN_beat``, ``rfN_codes`` and 264 bits of
                   each ``rfN_data``
North  M5    1,212 The other ``rfN_*``, with the other 248 bits of each
                   ``rfN_data``
South  M5    734   ``ret_*`` and ``rsq_*`` at x = 164.3 to 224.6 um,
                   ``l1_*`` at x = 228.7 to 238.5 um, ``clk`` at x = 1.74 um
                   and ``rst_n`` at x = 2.89 um
West   M4    95    ``cfg_*``, ``cfg_clk`` and ``cfg_rst_n`` at y = 72.8 to
                   80.1 um, ``scan_en``, ``scan_in`` and ``scan_out`` at
                   y = 55.7 to 76.5 um, and ``test_mode`` at y = 79.4 um
====== ===== ===== =========================================================

Sub-core N's 667 pins lie in a 31 um stretch above slice N:

========= ======================
Sub-core  North pins, x (um)
========= ======================
0         38.9 to 69.7
1         151.2 to 182.0
2         263.6 to 294.3
3         375.9 to 406.6
========= ======================

Power
-----

``VDD`` and ``VSS`` are M9 straps 1.6 um wide over the full height of the
block (y = 0.26 to 224.38 um), each net at a pitch of 10.8 um. The 42
``VSS`` straps are centred at x = 4.32 + 10.8 k um and the 41 ``VDD`` straps
at x = 9.72 + 10.8 k um. Connect your grid to every strap along its length.
The LEF pins also carry small M8, M2 and M1 shapes where those straps and
rails end at the west and east edges. Beneath M9 the top has M8 pairs at a
pitch of 5.26 um, M5 pairs every 3.12 um and the M1 and M2 rails, and it
feeds each slice's M5 straps through via stacks from M8.

The specification's static IR-drop limit of 2.5% of the supply is shared
between the levels, because their drops add. Sign-off measures each level
with ideal supplies on its own pins, so the drop of your grid to the M9
straps comes on top of these figures.

========= ====== ========================= =========================
Level     Share  VDD drop                  VSS drop
========= ====== ========================= =========================
Slice     1.5%   0.37%, 2.59 mV (run 19)   0.31%, 2.2 mV (run 19)
Top       1.0%   0.90%, 6.3 mV (run T20)   0.98%, 6.85 mV (run T20)
Both      2.5%   1.27%                     1.29%
========= ====== ========================= =========================

The top's figures are for 137.2 mW at TT on the sign-off workload (run T20),
with each slice at the 28.4 mW of its own run and each SRAM at 2.5 mW.

Clocks
------

``clk`` (943 ps) enters on the south edge at x = 1.74 um, so end your clock
spine at the block's southwest corner. ``cfg_clk`` (5 ns, asynchronous to
``clk``) enters on the west edge at y = 73.9 um. The top builds its own
trunk from the ``clk`` pin to the four slice clock pins and to its own
leaves.

The latencies from the ``clk`` pin come from flat timing of run T20 with
the netlists and SPEFs of both levels, on the rising edge and midway
between early and late arrival. The budgets apply at SS.

====================================== ========== ========== ========
Sink                                   SS (ps)    FF (ps)    Budget
====================================== ========== ========== ========
``u_slice0`` clock pin                 265.5      196.5      250
``u_slice1`` clock pin                 265.6      196.6      250
``u_slice2`` clock pin                 222.0      158.0      250
``u_slice3`` clock pin                 221.8      157.7      250
Registers of slices 0 and 1, mean      514.8      364.4
Registers of slices 2 and 3, mean      470.2      325.4
Slice registers, latest from the pin   335.3      244.8      300
Slice registers, skew in each slice    123.2      105.5      60
Top registers, mean                    519.7      343.7
Top registers off the slices' mean     -47.6 to   -61.1 to   20
                                       +102.2     +73.9
All 40,165 sinks, latest               600.9      441.4      595
All sinks, skew                        168.1      157.6      100
====================================== ========== ========== ========

The budgets are the implementation plan's split of the specification's
insertion limit of 595 ps (250 ps to each slice pin, 300 ps inside the
slice and 45 ps of margin) and of its skew limit of 100 ps over both
levels. The 20 ps bound applies to the top's south stage registers (see
Port budgets). Run T20 misses the insertion limit by 6 ps. Its skew is about the
slices' own spread plus the 44 ps by which their pins differ on the routed
trunk. The slices' mean is 492.5 ps at SS and 344.9 ps at FF. The mean
arrival at the ``cfg_clk`` port registers is 115.8 ps at SS, 81.7 ps at TT
and 63.3 ps at FF (run T20, sign-off).

Time the block with its Liberty models and propagated clocks. Their arcs
count from the ``clk`` and ``cfg_clk`` pins and include the block's tree.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's port
registers, which is 519.7 ps after the ``clk`` pin at SS in run T20. The
budgets hold as written when your registers see the clock at that arrival.
The maximum is your share of the cycle, from your launch to the pin or from
the pin to your capture. The minimum of every port is 0 ps.

=========================== =========== ===================================
Ports                       Maximum     Mode and clock
=========================== =========== ===================================
``ret_*``, ``rsq_*``        380 ps      func, ``clk``
``l1_*``                    470 ps      func, ``clk``
``issN_*``, ``rfN_*``       330 ps      func, ``clk``
``cfg_*``                   2.0 ns      func, ``cfg_clk``
``scan_in``, ``scan_out``   100 ps      func, chains 0 to 7 on ``clk`` and
                                        chain 8 on ``cfg_clk``
All but the resets          3.0 ns      shift, both clocks at 10 ns
``rst_n``, ``cfg_rst_n``    943 ps      func, from the pin, no hold check
``rst_n``, ``cfg_rst_n``    10 ns       shift, from the pin, no hold check
=========================== =========== ===================================

The reset pins carry no input delay. Their bound is a ``set_max_delay``
that ignores clock latency, so that every synchronizer sees a release
within one cycle of the others. The SDC also bounds the crossings between
``clk`` and ``cfg_clk`` to 943 ps with no hold check. Outside shift it drops
setup from the core reset synchronizer to ``rfN_valid`` and ``issN_ready``,
which open only one cycle after that synchronizer releases.

The slice's budgets count from its own mean register arrival. They are set
so that the top can meet its own, and you need them only for flat timing.
The south ports (``ret_*``, ``rsq_*``, ``fbr_*``, ``evt_*``, ``ctl_*``,
``rst_n`` and the scan ports) face the top's register stage under the
slice. The north ports (``iss_*``, ``rf_*``) pass the top to the sub-core
pins without a register.

====== ========= ========= ========= ========= ==========================================
Edge   Input max Input min Output    Output    Derivation
                           max       min
====== ========= ========= ========= ========= ==========================================
South  150 ps    10 ps     120 ps    -30 ps    The top's register stage under the slice,
                                               one flop and one buffer, clocked within
                                               20 ps of the slices' mean arrival at SS
                                               and FF.
North  400 ps    0 ps      400 ps    0 ps      The sub-core's 330 ps, a gate and a buffer
                                               in the top's port band (35 ps at SS, 15 ps
                                               at FF) and 10 ps between the top's mean and
                                               the slices', 375 ps in all.
====== ========= ========= ========= ========= ==========================================

A stage register is every top register that is timed to or from a slice's
south port, through any logic. ``make flat-clock`` fails when one of them
lies more than 20 ps from the slices' mean arrival at SS or at FF. In
shift the slice's maximums are 3.0 ns and its minimums stay, and
``scan_en`` takes the south budget.

Resets
------

Drive ``rst_n`` from the same reset as the texture pipe, the sub-cores and
L1, and ``cfg_rst_n`` from the register master's reset. You may assert
either at any time, and the block synchronizes both (the interface
specification, section Resets).

=================================== ====================================================
Event                               What the block does
=================================== ====================================================
``rst_n`` falls                     ``ret_credit``, ``rsq_valid``, ``l1_valid``,
                                    ``rfN_valid`` and ``issN_ready`` go low at once, and
                                    all ``clk`` state returns to its reset state
Within three ``cfg_clk`` cycles     ``cfg_ack`` is held low from then until the ``clk``
                                    domain is out of reset
``rst_n`` rises                     The handshake outputs stay low until the logic
                                    behind them is out of reset, then 12 pulses on
                                    ``ret_credit`` grant the credit pool
The 256 cycles after that           The feedback cache clears itself, and records wait
                                    in the buffers
``cfg_rst_n`` low                   ``cfg_ack`` is low and the ``clk`` side of the
                                    handshake is cleared, while ``clk`` traffic goes on
Both resets ended                   A request that is still high and not yet
                                    acknowledged is served within 20 ``cfg_clk``
                                    cycles, and a write may be performed again
=================================== ====================================================

The texture pipe starts with no credits and waits for the pulses. It must
be able to send a quad at most four cycles after the pulse that gave the
credit, or the return rate falls below one quad per cycle.

Scan and test
-------------

=============== ==========================================================
Signal          Use
=============== ==========================================================
``scan_en``     High in shift. The scan flops shift, and every clock gate
                takes it as its test enable and stays open.
``test_mode``   High in test. The reset synchronizers pass ``rst_n`` and
                ``cfg_rst_n`` through, so that the tester controls the
                resets.
=============== ==========================================================

Hold both low in functional use. Sign-off times two modes. In func both are
held low. In shift ``test_mode`` is held high, both clocks run at 10 ns and
``scan_en`` is left free, so that its paths from the west pin to every scan
enable and clock gate test enable are timed against its 3.0 ns budget.
Shift therefore also times capture (``scan_en`` low with ``test_mode``
high) at 10 ns. The slices' timing models carry the setup and hold arcs of
their ``scan_en`` pin for that purpose.

The chains below are those of run T20 with run 19's slices, as the
scan-shift check traced them on the final netlists. Every chain returned
its pattern.

====== =========== ====== ============================================== =============
Chain  Clock       Flops  From ``scan_in`` to ``scan_out``                Polarity
====== =========== ====== ============================================== =============
0 to 6 ``clk``     5,015  739 top flops, then chain k of ``u_slice0`` to Inverting
                          ``u_slice3`` (1,069 flops each)
7      ``clk``     5,020  740 top flops, then 1,070 in each slice        Not inverting
8      ``cfg_clk`` 78     The register port's ``cfg_clk`` flops          Not inverting
====== =========== ====== ============================================== =============

Each flop feeds its ``QN`` to the next flop's scan input, so the data
inverts at every flop. The eight flops of the four reset synchronizers have an
asynchronous reset and no scan twin, and stay out of the chains.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final
databases into ``build/handoff/frozen/LEVEL/``. It adds a manifest of each
file's size and SHA-256, below the checksums of the two databases, in
``build/handoff/frozen/manifest.txt``. It took 8 min 41 s with
``THREADS=4`` on run T20 and run 19.

======================== =================================================================
File                     Contents
======================== =================================================================
``LEVEL.gds``            The level's final GDS, the top's with the slice's merged in
``LEVEL.lef``            Abstract from ``write_abstract_lef -bloat_occupied_layers``
``LEVEL_CORNER.lib``     Timing model of each corner (ss, tt, ff) from
                         ``write_timing_model``, one corner a session, on extracted
                         parasitics with propagated clocks, from the func SDC without
                         ``set_driving_cell``
``LEVEL_CORNER.spef``    Extracted parasitics of each corner's session
``LEVEL.v``              Netlist of every instance, fill and taps included, for LVS
``LEVEL_logic.v``        Netlist without the physical-only cells (fill and taps), for
                         simulation and timing
``LEVEL_MODE.sdc``       SDC of each mode (func, shift) as the flow reads it once the tree
                         is built, written out with SS and FF loaded
======================== =================================================================

The platform has one extraction rules file, so the three SPEFs of a level
are equal. Only their ``*DATE`` lines differ, and so do their checksums
for that reason alone. The models give no port a driver, so count your own
driver's delay into the paths that reach the block. The SDCs are in ps and
fF, as are the libraries. Each names a register near the mean arrival as
the reference pin of every port delay. The top's SDC is written with the
slices as their models, so it lacks the 10% derate that the top's
constraints put on the slices' SRAMs when the slices are read as netlists.

To build the views of the late change's ECO, point the same rules at its
build folder. ``make handoff HANDOFF_VARIANT=eco HANDOFF_BUILD=build/eco``
writes ``build/handoff/eco/``. The top's sessions read the slice views in
``HANDOFF_BUILD/tru_slice/final/``, which the top's layout was built on.
The target never reruns the layout. It fails and names the files when a
database, a GDS or a slice view is missing.

Estimates
---------

The SRAMs (``fakeram7_64x256`` and ``fakeram7_128x64`` in each slice,
``fakeram_256x64`` at the top) have a typical view only. Every corner
times them on it with a 10% derate early and late, and power counts each
at 2.5 mW. So the slack of paths through the SRAMs, the block's power
(137.2 mW, run T20) and both levels' IR drop are estimates.
