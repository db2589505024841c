Slice: scan enable buffered as a chain
======================================

The first placement of the slice ran the committed RTL of that time (16
slots, clock gating on coarse flops, 52,085 cells with 10,247 flops) through
synthesis, floorplan, grid and scan insertion, then timing-driven global
placement. Because that netlist did not fit the 93.312 x 142.56 um outline
(see the outline record), the run used a scratch outline 194.4 um tall with
the same macro and pin plan. The figures below are pre-CTS, with ideal
clocks, at SS with the 5% derates and 30 ps of setup uncertainty.

Global placement reported a worst slack of -1,876 ps::

  [INFO GPL-0106] Timing-driven: worst slack -1.8768718e-09
  Startpoint: scan_en (input port clocked by clk)
  Endpoint: rf_data[136]_reg (rising edge-triggered flip-flop clocked by clk)
   load_slew1584/Y (BUFx16f_ASAP7_75t_R)   ...   load_slew1240/Y (BUFx16f_ASAP7_75t_R)
  rf_data[136]_reg/SE (SDFHx1_ASAP7_75t_L)              2737.7   data arrival time
                                                        -1876.0   slack (VIOLATED)

Cause
-----

``scan_en`` drives the SE pin of every scan flop and clock gate, about
10,000 loads. ``repair_design`` fixed its slew by inserting buffers along the
net's Steiner tree, which gave a chain of about 60 buffers from the pin to
the last flop. The timing-driven placer then kept that chain. The synchronous
reset tree had the same shape on a smaller scale.

Fix
---

The flow now sets a fanout limit of 24 after reading the SDC
(``read_constraints`` in ``flow/common.tcl``). ``repair_design`` then builds
a buffer tree for every net above 24 loads. The limit is a flow setting and
is not in the SDC, so sign-off does not hold the clock tree to it.

Results
-------

Same netlist and scratch outline, each row one run.

======================================= =========== ============ ===========
Step                                    WNS (ps)    TNS (ns)     Run time
======================================= =========== ============ ===========
Timing-driven placement, no limit       -1,876      -6,202       899 s
Placement, limit 24, ``repair_design``  -380        -700         163 s
Then ``repair_timing`` and legalizing   -2.1        -0.003       155 s
======================================= =========== ============ ===========

After the fix the worst paths start at the return FIFO's input register
(``lookup_quad``), pass the slot tracker's 128-way lookup and the descriptor
store's read and write arbitration, and end at the descriptor SRAM's
``ce_in`` and ``addr_in`` pins and the write buffer (``u_descriptor.buffer_q``).
``repair_timing`` closed them at 13.8% SLVT cells.

Not checked here: hold, the clock tree, and routing. The netlist of this run
has since been replaced (8 slots, clock gating on fine-grained flops).
