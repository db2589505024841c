Implementation plan
===================

Slice boundary
--------------

Each sub-core has one slice (``tru_slice``), hardened once and placed four
times as ``u_slice0`` to ``u_slice3``. Every slice port is registered next to
its pin. The slice does not know its own sub-core number: the top removes the
sub-core field from returns and adds it to reissues.

===================== ===== ===== ============================================================
Port                  Dir   Width Description
===================== ===== ===== ============================================================
``clk``               in    1     Core clock, from the top's trunk
``rst_n``             in    1     Registered copy of the top's synchronized core reset
``scan_en``           in    1     Scan shift enable, also the clock gates' test enable
``scan_in``           in    8     Scan chain inputs
``scan_out``          out   8     Scan chain outputs
``ctl_fb_enable``     in    1     ``CTRL.fb_enable``, quasi-static
``ctl_reissue_enable`` in   1     ``CTRL.reissue_enable``, quasi-static
``ret_valid``         in    1     Return for this slice, one cycle per quad, no ready
``ret_data``          in    256   As at the top
``ret_resident``      in    4     As at the top
``ret_active``        in    4     As at the top
``ret_clamp``         in    32    As at the top
``ret_slot``          in    4     Slot
``ret_quad``          in    3     Quad
``ret_credit``        out   1     One pulse for each return that left the input FIFO or was dropped
``rsq_valid``         out   1     Reissue offered
``rsq_ready``         in    1     Taken by the top's arbiter
``rsq_data``          out   256   As at the top
``rsq_desc``          out   62    Bits 61:0 of the top's reissue descriptor
``fbr_valid``         out   1     Feedback record offered
``fbr_ready``         in    1     Taken by the top's feedback buffer
``fbr_record``        out   40    Feedback record
``evt_drop_return``   out   1     A return was dropped this cycle
``evt_drop_feedback`` out   3     Records dropped this cycle, 0 to 4
``evt_parked``        out   1     A quad was parked this cycle
``iss_*``             both        As ``issN_*`` at the top
``rf_*``              both        As ``rfN_*`` at the top
===================== ===== ===== ============================================================

The return, reissue, feedback and event ports face the top's register stage
under the slice, on the slice's south edge. The issue and register-write ports
face the sub-core, on the north edge, and pass the top without a register;
the top only gates ``issN_ready`` and ``rfN_valid`` with its reset and buffers
the nets.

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

Inside the slice, a return on its ``ret_valid`` in cycle 2 is offered on its
``rsq_valid`` in cycle 6. The credit follows the same stages back: a quad
that leaves the FIFO in cycle 3 is on the slice's ``ret_credit`` in cycle 4,
in the register under the slice in cycle 5 and on the top's ``ret_credit`` in
cycle 6.
