Top: run T23, on slice run 22's views
=====================================

Run T23 is the committed top flow on the views of slice run 22, in the
checkout's own build folder: ``make place-tru THREADS=6``, then ``make
route-tru THREADS=8`` and ``make gds-tru THREADS=4`` (the final stage
starts from the route, ``FINAL_FROM_tru := 7_route``). Its scripts are
those of run T22; its inputs differ in the slice's views.

The first ``make place-tru`` stopped at global placement on 3,772
unconstrained endpoints: make had named the slice's placement-time
timing views by a wildcard, which it expands when it starts, and the
views were built by the same make. The views are now named as
prerequisites of the top's floorplan (commit 9d3d916); synthesis still
takes the slice from its RTL ports, as CI's early check of the top needs.

Figures
-------

The slices' mean register arrival is 282.1 ps at SS in run 22 (run 21:
269.8). 19 wide leaves were split into 77 copies; the branch balance
took three rounds and brought the top's registers to 509.0 ps against
the slices' 514.9 ps. Global routing left 2 gcells over in the open.
After the repairs on global-route parasitics: setup -201.3 ps, hold -4.8
ps. The detailed route took 36.0 minutes at eight threads (peak 17.7 GB)
and ended with 0 markers. The final report: setup -196.3 ps (TNS -2.09
ns), hold -12.6 ps, insertion 557.6 ps at SS.

Whole sign-off (``signoff run signoff/tru.toml --out build/signoff/tru -j 3``)::

  SIGNOFF FAIL tru (not signed off): 25 passed; failed: slack, clocks,
        electrical, levels

(the run with --record, after the slice's own run; a first run beside an
emptied slice folder counted the slices' power as nothing)

============= ===================================== =====================================
Check         Run T22                               Run T23
============= ===================================== =====================================
routing, drc, pass                                  pass
lvs
setup         -145.2 ps at SS, 76 endpoints         -196.3 ps at SS, 52 endpoints (TNS
                                                    -2.11 ns); ``hold_mask[3]`` to the
                                                    enable of ``in_record``'s gate
                                                    ``_23194_``
hold          -28.9 ps at FF, 362 endpoints         -12.6 ps at FF, 66 endpoints (the
                                                    reissue arbiter's skid registers'
                                                    scan inputs); -0.9 ps at SS, 1
clocks        port skew 64.9 ps at SS, 1 register;  port skew 48.0 ps at TT and 48.8 ps
              10 clock pins over 60 ps at TT        at FF, 1 register (slice 0's reset
                                                    copy), passes at SS; 10 clock pins
                                                    over 60 ps at TT (71.3 ps)
electrical    64 slew pins at SS                    57 slew pins at SS (``wire13217/A``
                                                    453 ps), 12 at TT and FF
============= ===================================== =====================================

The worst path is the one of run T22p: ``u_feedback_writer.hold_mask[3]``,
clocked at 569.7 ps on global-route parasitics, through 11 stages and
7 wire buffers across the strip into the enable of the copy
``_23194__clone1`` of ``in_record``'s clock gate, clocked at 425.8 ps:
144 ps of skew and the gate's 55.8 ps setup.

The timing ECO stage on T23
---------------------------

``make eco-tru THREADS=8`` on T23's route: its extraction read setup
-196.5 ps (TNS -2.10 ns) and hold -12.6 ps, as sign-off did. It buffered
the one bare scan output and 5 long slow wires, and then stopped in the
upsizing of slow drivers::

  [ERROR STA-2201] get_property -object_type must be specified with object name argument.

With SS and FF loaded, a master names a cell in each library, and the
pair went to ``get_property``; the stage now takes one of them (commit
of this record). This is the error that ended the stage's earlier trials
on the top; the Tcl error of run T22's by-hand session was from a
version of the scan-output step that had been mended before. The stage
was started again on T23: the stage ended on T23 with 0 router markers (make eco-tru THREADS=8, 23:49); its own report on the new extraction: setup -172.7 ps (TNS -1.40 ns), hold -1.0 ps, insertion 561.5 ps at SS (before: -196.5 ps and -12.6 ps). The final stage was not run from it and it was not signed off in this session.

Probe T23b: no inferred clock gates at the top
----------------------------------------------

The worst paths of T21, T22 and T23 end at the enables of the top's
inferred clock gates, which are clocked 100 to 170 ps ahead of their
launching flops. As a probe, the same flow ran in a scratch copy with
``CLOCK_GATE_MIN_tru=1000000`` (no inferred gate at the top; each enable
becomes a multiplexer on D): synthesis gave 26,469 cells without macros
(T23: 16,008), and before the global route's repairs setup read -125.1
ps (T23: -149.5 ps). The repair after the global route then stopped::

  [ERROR GRT-0013] Net net9305 is not present in FastRouteCore structures when trying to merge with net net7273

The probe was not followed further in this session.
