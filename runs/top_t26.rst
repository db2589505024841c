Top: run T26, the local ECO round on run T25
=============================================

Run T26 is run T25's route and ECO stage (``build/tru/7_eco.odb``, built
in ``make signoff`` at commit 06bd38e with slice run 25's views), taken
on by the new stage ``7_eco_local`` (``flow/eco_local.tcl``,
``runs/slice_run26.rst``) at seven threads, then the final stage and GDS
with slice run 26's views and GDS. The final stage and the GDS were run
by their make recipes' commands directly (``make -n``), since make would
otherwise have rebuilt the top from its clock tree on the slice's newer
views. So T26's repairs were judged against run 25's slice views and its
sign-off reads run 26's; the two slices' ports are the same and their
timing views differ by the slice's local round only.

Cause read on T25
-----------------

T25's worst path (-180.2 ps, ``u_feedback_writer.hold_mask[3]_reg`` to
``hold_mask[0]_reg``) read -3.4 ps on the route's extraction. The ECO
stage's full reroute gave one net on it, ``net7126`` from
``rebuffer7127/Y`` to ``_22148_/A2`` and ``_22138_/B1`` (68 um apart across
the strip's crowded column at x = 160 to 200 um), 36.9 fF against 18.3 fF
and 101 ps of wire against 18 ps; the load had moved 0.1 um in the
legalization, so the net was touched and routed again. The endpoint
flop also changed from SDFHx3 SLVT to SDFHx4 LVT (setup time 16.9 to
28.7 ps).

The top's free registers' leaves (24 port registers each) arrived at 453
to 460 ps on T25's final layout against a mean of 502.5 ps; that is
T25's port skew miss (49.2 ps, 54 of 769 registers).

The local round
---------------

=============================== =========================================
Step                            T26
=============================== =========================================
before (T25's ECO extraction)   setup -180.15 ps (TNS -1,860 ps), hold
                                -7.39 ps (TNS -29.3 ps)
early leaves                    17 register leaves at 454 to 470 ps
                                against a mean of 502.0 ps get a BUFx4
                                delay buffer
slew                            35 long wires buffered (beside the driver
                                where a slice's pin drives), then 48 and
                                29 pins over the limit on the extraction
                                (the new buffers' nets still read with
                                the old wires) and resizing
setup repair (estimate)         81 cells resized, 3 buffers: +10.7 ps
hold repair                     96 hold buffers
legalization                    223 cells new or resized, unchanged
                                cells locked
route                           915 nets touched (573 of abutting cells)
                                and 740 scan-enable nets; attempt 1
                                stopped on DRT-1231 at
                                ``rsq_data[250]_reg/SE``, attempt 2 (with
                                the scan-enable nets) at
                                ``u_feedback_writer.queue_record[45]_reg/SI``,
                                attempt 3 routed with 0 markers
after (flow, extracted)         setup -151.1 ps, hold -1.89 ps (TNS -2.5);
                                insertion 573.5 ps at SS
=============================== =========================================

Attempt 3's OpenROAD run ended with status 1 and no message (standard
output went to ``/dev/null``): its log runs to the last report, and the
checks that follow (markers, antennas, ``design_is_routed``) passed when
run again by hand on the database it wrote. The cause is not known; the
stages now keep their standard output beside the log.

The setup repair read +10.7 ps on its own estimate, and the route gave
-151.1 ps: ``net7126`` came back with the same 36.9 fF and 100 ps of
wire. A resized cell's nets lose their extracted parasitics in the
resizer, which then sees them without wire (EST-0027), so the repair
judged the detour gone; the incremental global route put it back across
the crowded column. Not traced further.

Whole sign-off
--------------

``signoff run signoff/tru.toml --out build/signoff/tru -j 6``::

  SIGNOFF FAIL tru (not signed off): 26 passed; failed: slack, clocks,
        electrical, record; not applicable: frozen, antenna, rebuilt,
        faults

=============== ==========================================================
Check           T26 (T25 in brackets)
=============== ==========================================================
slack, setup    -151.1 ps at SS (-180.2), 24 endpoints, 0.556 ns in all;
                ``hold_mask[3]_reg`` to ``hold_mask[1]_reg``; TT +72.4,
                FF +183.0
slack, hold     -1.6 ps at FF (-8.0), 3 endpoints
                (``u_feedback_writer.queue_record[101]_reg/QN`` to
                ``last_word[3]_reg/SI``); SS +8.5, TT +3.8
clocks          port skew passes at every corner (49.2 ps, 54 registers);
                clock slew 68.9 ps at TT at 2 pins
                (``u_feedback_writer.hold_record[153]_reg/CLK``, 68.0)
electrical      5 slew pins at SS (65), ``hold13267/A`` 398 ps
levels          pass (slice run 26 passes)
record          the figures differ from the recorded run T23; a second
                run with ``--record`` (``--out build/signoff/tru_rec``)
                gave the same verdict on every other check and wrote T26's
                figures into ``runs/signoff.csv``
drc, lvs,       pass
routing
ir              VDD 0.90%, VSS 0.97% (limit 1.0%)
=============== ==========================================================

Flat, on runs 26 and T26 (``make flat-timing``, ``make flat-clock``):
setup -151.1 ps at SS, hold -7.2 ps at SS and -8.9 ps at FF (slice
outputs into the reissue arbiter's skid registers, ``u_slice1``
``rsq_data[122]``); insertion 574.3 ps (passes 595), skew 124.5 ps at SS
(fails 100; earliest 449.8 ps inside a slice, latest 574.3 ps at the
top's gated leaf of ``hold_record``), 104.3 ps at FF. The top's
registers lie -25.6 to +86.7 ps off the slices' mean at SS.

What is left and why
--------------------

- Setup: the ``hold_mask`` cone of the feedback writer crosses the strip's
  crowded column, and each incremental global route detours ``net7126``.
  The cure lies in placement (the cone's cells on one side of the column)
  or in the column's congestion, not in another repair round.
- Flat skew: the late side is the top's gated leaves (``hold_record``,
  ``route_data``) at up to 574 ps; a delay buffer only moves early
  leaves later. Hanging the late gates on earlier tree nets is the next
  step.
- Hold -1.6 ps at FF on three scan inputs, 5 slew pins and the clock slew
  at ``hold_record[153]`` come after the local route, as in the slice's
  first round.
