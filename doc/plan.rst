Implementation plan
===================

The texture residency unit (TRU) takes sample results from the texture pipe,
writes them into the register files of the four sub-cores of a shader core,
and reissues samples whose texels are not resident at a coarser level of
detail (LOD). It also keeps the smallest requested LOD of each missing tile
and writes that feedback to L1. It is built in ASAP7 at 1.06 GHz (943 ps) as
one top level and four copies of one hardened slice, one for each sub-core.
What you see at the ports and registers is given in the interface
specification; this page gives how the unit is built.

Levels
------

======= ================= ============================== =================================================
Level   Module            Instances                      Macros
======= ================= ============================== =================================================
top     ``tru``           1                              2 x ``fakeram_256x64`` (feedback cache)
slice   ``tru_slice``     ``u_slice0`` to ``u_slice3``   2 x ``fakeram7_64x256`` (staging),
                                                         1 x ``fakeram7_64x256`` (fallback coordinates),
                                                         1 x ``fakeram7_128x64`` (descriptors)
======= ================= ============================== =================================================

The block holds 18 macros. The slot count ``SLOTS`` (in ``tru_pkg``) was
planned at 16 and may lie between 8 and 16. It is set from the first
synthesis so that a slice comes nearest the 22,000 cells of the plan. That
synthesis gave 38,865 cells at 16 slots and 31,203 at 8 (see the run record
of the slot count), so ``SLOTS`` is 8. Staging holds ``SLOTS x 8`` quads,
one word a quad, in both banks. With eight slots the 64-entry fallback queue
holds every quad in flight, so a quad is never parked. The parking path is
kept for larger slot counts and switched off by the parameter.
SRAMs, clock gates and synchronizers sit behind the wrappers
``tru_sram_64x256``, ``tru_sram_128x64``, ``tru_sram_256x64``,
``tru_clock_gate``, ``tru_sync`` and ``tru_reset_sync``.

Data flow
---------

A sub-core writes one descriptor beat per active quad into its slice when it
issues a sample instruction. The slice stores the beat in its descriptor SRAM
at address ``{slot, quad}`` through a two-entry write buffer. A fallback read
whose address matches a buffered beat takes the beat's data, so a return can
follow its last descriptor beat in the next cycle.

The texture pipe returns one quad per cycle. The top registers it at the pins,
decodes the sub-core field of the tag and passes the quad through a register
stage placed under the target slice. The slice writes every quad that it takes
into staging as received, at word ``{slot, quad[2:1]}`` of bank ``quad[0]``.

A quad with an active lane that is not resident also reads its descriptor and
takes the LOD decision, once for the whole quad. The slot tracker keeps the
quad's decided LOD, reissue lane mask and reissue count. The fallback issue
writes the quad's coordinates into the fallback queue (the 64 x 256 SRAM,
with tags in flops) unless it can bypass it, and offers the reissue to the
top's arbiter. A reissue result is merged into its staging word by
read-modify-write, because the macros have no write mask.

Feedback records pass through a four-entry queue in each slice and a
four-entry buffer in front of the top's cache, both merging records for one
tile. A record that finds the slice queue full is dropped and counted, so the
return and reissue paths never wait on feedback. The top's cache has two
banks, indexed so that a read-modify-write in one overlaps one in the other,
and forwards a pending write to a following read of the same index.

When every active lane of a slot is resolved, the register write arbiter reads
the slot out as four beats of eight lanes, two quads a beat, one from each
bank, and drives them with the lanes' residency codes and, on the last beat,
the predicate.

The register port (four-phase request and acknowledge on ``cfg_clk``) holds
control, the feedback list's base, size and write pointer, the flush command
and the event counters. It drives quasi-static control to the slices.

Hazards
~~~~~~~

* The return port never waits on the reissue port or on feedback. Staging
  holds a word for every quad of every slot. A quad that finds the fallback
  queue full is parked in the slot tracker and reissued later from its staged
  copy, with its stored LOD and lane mask.
* The input FIFO pops a quad only when its staging bank grants the write, or
  the read of a merge. Credits carry any wait back to the texture pipe.
* A slot is freed only after its last register-write beat, so no late return
  can reach a reused slot. A return is judged against the slot tracker when
  it leaves the input FIFO. It is taken only when its slot is active and its
  quad waits for a return, and is otherwise dropped, counted, and its credit
  given back.
* The slot tracker keeps each quad idle, waiting, deciding or pending. A
  return taken from the FIFO makes its quad deciding at once, so a second
  return right behind it is dropped. A quad decided for reissue stays pending
  while the reissue is queued, parked or held in the top, and waits again
  only when the top reports on ``rsq_sent`` that the reissue pins took it. A
  slot is finished when all its quads are idle.
* Descriptor reads for the fallback decision take priority over buffered
  writes, but a write that has waited four cycles takes the next SRAM cycle.

Slice boundary
--------------

The slice does not know its own sub-core number: the top removes the
sub-core field from returns and adds it to reissues. Every slice port is
registered next to its pin. ``ret_slot`` and ``ret_quad`` also address the
slot tracker before their register, so that the verdict on a return is ready
when it reaches the head of the input FIFO.

======================== ===== ===== ============================================================
Port                     Dir   Width Description
======================== ===== ===== ============================================================
``clk``                  in    1     Core clock, from the top's trunk
``rst_n``                in    1     Registered copy of the top's synchronized core reset
``scan_en``              in    1     Scan shift enable, also the clock gates' test enable
``scan_in``              in    8     Scan chain inputs
``scan_out``             out   8     Scan chain outputs
``ctl_fb_enable``        in    1     ``CTRL.fb_enable``, quasi-static
``ctl_reissue_enable``   in    1     ``CTRL.reissue_enable``, quasi-static
``ret_valid``            in    1     Return for this slice, one cycle per quad, no ready
``ret_data``             in    256   As at the top
``ret_resident``         in    4     As at the top
``ret_active``           in    4     As at the top
``ret_clamp``            in    32    As at the top
``ret_slot``             in    4     Slot
``ret_quad``             in    3     Quad
``ret_credit``           out   1     One pulse for each return that left the input FIFO or was dropped
``rsq_valid``            out   1     Reissue offered
``rsq_ready``            in    1     Taken by the top's arbiter
``rsq_data``             out   256   As at the top
``rsq_desc``             out   62    Bits 61:0 of the top's reissue descriptor
``rsq_sent``             in    1     A reissue of this slice was taken at the top's reissue pins
``fbr_valid``            out   1     Feedback record offered
``fbr_ready``            in    1     Taken by the top's feedback buffer
``fbr_record``           out   40    Feedback record
``evt_drop_return``      out   1     A return was dropped this cycle
``evt_drop_feedback``    out   3     Records dropped this cycle, 0 to 4
``evt_parked``           out   1     A quad was parked this cycle
``iss_*``                both        As ``issN_*`` at the top
``rf_*``                 both        As ``rfN_*`` at the top
======================== ===== ===== ============================================================

The return, reissue, feedback and event ports face the top's register stage
under the slice, on the slice's south edge. The issue and register-write ports
face the sub-core, on the north edge, and pass the top without a register.
The top only gates ``issN_ready`` and ``rfN_valid`` with its reset and buffers
the nets.

The top registers ``rsq_sent`` at the reissue pins and again under the
slice, and the slice registers it at its pin. A quad therefore waits again
in the fourth cycle after its reissue's transfer, which is the first cycle in
which the result of that reissue can leave the slice's FIFO.

Fallback loop
-------------

Cycle 0 is the cycle in which a quad is valid on ``ret_valid`` at the top.
Each stage ends in a register.

===== ============================ ==================================================
Cycle Where                        Work
===== ============================ ==================================================
0     top, at the return pins      Input register
1     top, under slice k           Sub-core decode, register stage under the slice
2     slice k, south edge          Slice input register
3     slice k                      FIFO bypass, staging write, descriptor read address
4     slice k                      Descriptor read, LOD decision
5     slice k, south edge          Fallback queue bypass, slice reissue register
6     top, under slice k           Arbiter input register
7     top, at the reissue pins     Round-robin arbitration, output register
8     pins                         ``rsq_valid`` high
===== ============================ ==================================================

That is 8 cycles against the bound of 9, with one cycle of margin, when no
other quad is in the FIFO, the fallback queue is empty and ``rsq_ready`` is
high. The descriptor read takes 218 ps at the typical corner, or 240 ps with
the 10% derate that its typical-only view needs, and the decision must fit in
the rest of cycle 4.

The credit follows the same stages back. A quad that leaves the FIFO in
cycle 3 is on the slice's ``ret_credit`` in cycle 4, in the register under the
slice in cycle 5 and on the top's ``ret_credit`` in cycle 6.

Bandwidth
---------

Each staging bank does one access a cycle. One slice that receives a quad
every cycle, in quad order, writes each bank every other cycle and reads each
bank in the cycles between, so that a beat drains every two cycles. Both
banks are then fully used, and the bank scheduler must interleave exactly.
A merge or an arrival out of quad order slows that slice, and its FIFO then
holds back credits. This is a limit of the two single-port staging banks.

The credit pool is sized from the loop. A credit is held for six cycles
inside the unit and, at most, four in the texture pipe, so ten credits carry
one quad per cycle. The pool has 12, so two cycles of bank waits are absorbed
in every round trip. Each slice's input FIFO has 12 entries, as deep as the
pool, so no quad ever waits at the top.

The descriptor SRAM does one access a cycle. All-resident traffic only writes
it. A quad that needs a reissue adds one read, so a single slice whose every
quad needs a reissue runs at about half rate, while traffic spread over the
four slices reaches one reissue per cycle at the reissue port.

Clocks and resets
-----------------

``clk`` enters at the southwest corner. The top builds its own trunk from the
corner pin on M6 and M7 along the south strip to a central point. From there,
branches of equal delay go to the four slice clock pins, at the middle of
each slice's south edge, and to the top's leaf clusters.

================================ ========
Clock budget                     ps
================================ ========
Pin to each slice clock pin      250
Slice clock pin to its sinks     300
Margin                           45
Insertion limit                  595
Skew inside a slice              60
Top south stage registers to     20
the slices' mean arrival
Skew limit, both levels          100
================================ ========

The first split gave the slice 200 ps and the trunk 330 ps. The slice's
tree, with its 968 clock gates on a 105 x 164 um outline, reaches 292 ps
at SS with a spread of 61 ps, while the top's trunk and branch reach the
slice pins in 236 ps, so the split was moved to the figures above. The
top's registers are balanced, by their mean, against the slice pins'
arrival plus the slice's mean register arrival. The tree does not yet hold
the south stage registers within their 20 ps: on run T28's tree they lay
from -63.0 to +87.9 ps at SS and -56.4 to +59.9 ps at FF (the clock tree
stage's estimate), and at FF some 17 ps earlier against the slices than
at SS (``runs/top_t28.rst``).

The far slice then sees the same arrival as the near one, so the slice's own
budgets hold for all four copies.

``cfg_clk`` clocks only the register port's interface at the west end of the
strip. The request, with address and write data held stable, crosses into
``clk`` through a two-flop synchronizer. The acknowledge and read data cross
back the same way.

Each domain has its own reset synchronizer, which asserts at once and
releases on the second edge. Each domain also takes the other domain's reset
through a synchronizer of its own, followed by two ordinary flops on the
receiving clock. Their output clears that domain's half of the
handshake and holds ``cfg_ack`` low, so a reset of one domain never drives
an asynchronous edge into running logic of the other. After any such clear,
the ``clk`` side keeps the handshake closed until it has seen the ``cfg_clk``
side in its own clear and out of it again, and the ``cfg_clk`` side raises no
request until it has seen the ``clk`` side's ready signal fall and rise. A
fall of that ready signal also clears the ``cfg_clk`` side, which covers a
core reset pulse that bypasses the synchronizers in test mode. Both ready
signals cross through two-flop synchronizers without a reset, so an
access is never served on a request left over from before the reset, and the
read data never changes while the ``cfg_clk`` side may capture it. The reset
synchronizers are the only flops with an asynchronous reset and stay out of
the scan chains. All other flops reset synchronously, because no ASAP7 scan
flop has a reset.
Each slice gets a registered copy of the synchronized core reset. Clock gates
are enabled during reset, so that gated flops see the edges that reset them.

The handshake outputs (``ret_credit``, ``rsq_valid``, ``l1_valid``,
``rfN_valid``, ``issN_ready``) are gated at the block boundary by the
synchronized core reset, which asserts at once, so no transfer completes in
the cycles before the flops behind them have reset.

Scan
----

In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` and
``test_mode`` are high. Each slice has eight chains on its south edge. The
top links chain ``k`` of the four slices in a row and adds its own ``clk``
flops to those eight chains, so block chains 0 to 7 stay on ``clk``. Chain 8
holds the ``cfg_clk`` flops. Block scan ports are on the west edge. With
``test_mode`` high the reset synchronizers pass their reset pins through, so
that capture controls the resets.

Timing
------

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners, with 5% on-chip variation early and late on cells and nets,
30 ps of setup and 8 ps of hold uncertainty. The SRAM views are typical only
and take a 10% derate, so figures that rest on them are estimates.

================ ================ ========= =====================================
Interface        Ports            Budget    Counted from
================ ================ ========= =====================================
Texture return   ``ret_*``        380 ps    Mean clock arrival at port registers
Reissue          ``rsq_*``        380 ps    Mean clock arrival at port registers
Register write   ``rfN_*``        330 ps    Mean clock arrival at port registers
Issue            ``issN_*``       330 ps    Mean clock arrival at port registers
L1 feedback      ``l1_*``         470 ps    Mean clock arrival at port registers
Register port    ``cfg_*``        2.0 ns    ``cfg_clk``
Scan (shift)     every port       3.0 ns    10 ns clocks
================ ================ ========= =====================================

Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. The only
timing exceptions are the crossings between ``clk`` and ``cfg_clk``, each a
``set_max_delay -ignore_clock_latency`` with a ``set_false_path -hold``, and
the case analysis of the two modes.

Flops and clock buffers are LVT. SLVT is used only where slack needs it, at
most 35% of cells, and RVT where leakage can be saved.

Floorplan
---------

The block is a 2:1 rectangle with the four slices in a row along the north
edge and a top strip along the south edge that faces the texture pipe and L1.
Slice origins and sizes lie on multiples of 1.728 um in x (the common
multiple of the 0.054 um site and the M3, M5 and M7 pitches) and of 2.16 um
in y (rows and the M2 and M4 pitches), so that slice pins and the top's
tracks line up on all four copies. With 6.912 um channels, a 2:1 outline
on these grids needs west and east edges of ``1.728 * m`` that put the
strip on the 2.16 um grid, and the floorplan script picks the smallest.
The outline below is set from the slice's clock-tree and routing runs.

============ ================ =========================================
Item         Size (um)        Place
============ ================ =========================================
Block        449.28 x 224.64  Origin at 0, 0
Slice        105.408 x 164.16 x = 3.456, 115.776, 228.096, 340.416; y = 56.16
Channel      6.912            Between slices; 3.456 at the west and east edges
Top strip    449.28 x 56.16   South edge
North band   449.28 x 4.32    Gates and buffers of the rf and issue ports
============ ================ =========================================

The two feedback SRAMs (16.72 x 42 um) sit in the strip beneath slice macro
columns, never beneath a slice's south pin window, with their pin edges
facing the feedback writer. The strip leaves about 4.9 um above and below
them.

Inside a slice, the three 64x256 SRAMs stand in one column along the west
edge with their pins facing east: the fallback-coordinate SRAM at the
southwest, then the two staging banks. Their read and write data then
spread east over the slice's full height. The descriptor SRAM sits at the
southeast, and with the fallback-coordinate SRAM it faces the fallback
logic near the south edge, where the return, reissue and feedback pins
are. The sub-core ports lie on the north edge east of the SRAM column,
above the register-write output stage. The LOD decision module is kept in
a fence north of the descriptor SRAM, with spare cells there for the late
change.

With the staging banks at the west and east edges and their pins facing a
central channel, as first planned, the channel was 39 um wide and its M3
overflowed in global routing: the banks' 1,044 pins, the read data that
runs north to the register-write stage and south to the fallback logic,
and the write data met there.

The slice is sized so that its routed utilization, with the clock tree and
repair buffers, comes to 53% (cell area with taps, clock and repair
buffers, no fill, over the core less macros and halos). A slice of
101.952 x 155.52 um placed at 54.1% but reached 61.5% after the clock tree
and hold repair, and its global routing on M2 to M5 did not converge. At
105.408 x 164.16 um the slice has 11,193 um2 of rows.

============ ====== ================================================
Level        Edge   Ports
============ ====== ================================================
top          south  ``ret_*`` and ``rsq_*`` (middle), ``l1_*`` (east of them), ``clk`` and ``rst_n`` (west end)
top          west   ``cfg_clk``, ``cfg_rst_n``, ``cfg_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
top          north  ``rfN_*`` and ``issN_*`` above slice N
slice        north  ``rf_*``, ``iss_*``
slice        south  ``ret_*``, ``rsq_*``, ``fbr_*``, ``evt_*``, ``ctl_*``, ``clk`` (middle), ``rst_n``, scan ports
============ ====== ================================================

Slices route and carry their grid on M1 to M5, with power pins on M5 straps.
The top routes on M1 to M7, crossing the slices on M6 and M7 only, and its
M8 and M9 mesh feeds the slices' M5 pins through via stacks. Block power pins
are on M9.

RTL freeze
----------

The RTL is frozen at commit e3ca65e, which brings the return-drop and
register-port repairs (design review, C3), the last commit that changes
``rtl/``. They add the slice input ``rsq_sent``, so both levels are laid out
again from that commit rather than changed by an ECO. Every later change to
the RTL is an ECO. The outline and the pins' edges are those of the first
freeze at commit 8cf133e.

The outline that the frozen RTL gives, with the slice at the planned
utilization of 53% and both levels 2:1 on the placement grids above:

============ ================= ================================================
Item         Outline (um)      Measured
============ ================= ================================================
Slice        105.408 x 164.16  17,303.8 um2 die; 52.72% utilization on the
                               routed layout (5,901.3 um2 of cells over
                               11,193.1 um2 of rows; run 18b,
                               ``make check-utilization``)
Block        449.28 x 224.64   100,926.3 um2 die (0.101 mm2); four slices, two
                               feedback SRAMs and the top strip (runs 18b and
                               T17)
============ ================= ================================================

The slice's outline is the smallest one on the 1.728 x 2.16 um grid whose
routed utilization came to 53% (a 101.952 x 155.52 um slice reached 61.5%
after its clock tree and did not route, runs 9 and 10). The block's outline
follows from the slice by the floorplan script: four slices, 6.912 um
channels, 3.456 um edges and a 56.16 um strip, which is the smallest
strip that makes the block 2:1 on the grid.

Power
-----

The static IR-drop limit of 2.5% of the supply is shared out between the
levels, because their drops add: 1.5% inside a slice and 1.0% at the top.
Each SRAM is counted at 2.5 mW.

Late change
-----------

A later change makes lanes whose clamp LOD lies beyond the sampler's maximum
LOD stop reissuing, return zero and report code ``11``. It touches only the
LOD decision module and the code field. The spare code, the decision
module's place beside the descriptor SRAM and the spare cells there are in
the design from the first layout, so the change needs no pin or outline
change and moves few instances.
