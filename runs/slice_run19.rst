Slice: run 19
=============

Run 19 rebuilds the slice from synthesis with the fixes that run 18b's
whole sign-off called for (``runs/slice_signoff.rst``):

============================== ==============================================
Miss in run 18b                Change in the flow
============================== ==============================================
rtl: 1,045 unpaired registers, Arrays mapped to flops word by word, and
12 SRAM address inputs         never-loaded registers tied to 0, in
                               ``flow/synth.tcl`` (``runs/slice_rtl_names.rst``)
electrical: 40 unbuffered      A BUFx4f at every functional input port
inputs                         (391), in ``flow/floorplan_tru_slice.tcl``
electrical: 445 ps on the      Slew repair with 20% in hand
clock-gate SE pins             (``REPAIR_DESIGN_ARGS_tru_slice``)
clocks: 86 ps of clock slew    Clock leaves wider than 60 um split into
on a 140 um leaf               groups with a buffer each
                               (``split_wide_leaves``, 6 leaves, 19 buffers)
hold: -16.2 ps at FF after     Hold repaired again on global-route
extraction                     parasitics after the last setup repair
============================== ==============================================

Each was made in a scratch copy of the committed flow (``make
build/tru_slice/7_route.odb THREADS=8``), whose build folder then became
the project's.

Run 19a: repeaters every 60 um
------------------------------

The first attempt also gave ``repair_design`` a ``-max_wire_length`` of
60 um, for the staging bank's read data that had run 122 um unbuffered in
run 18b. Placement inserted 894 buffers on 765 long wires, and the first
global route stopped on the overflow limit::

  Overflow gcells: 128 in the open, 98 on macro pins (limit 64 in the open)

All of it lay at x = 20 to 40 um, y = 140 to 170 um, beside staging bank
0's north-east corner, where both banks' read data meets the
register-file logic, and 108 of the 169 buffered nets named there were
behind those repeaters. The limit was taken out.

Run 19b and run 19: the overflow limit
--------------------------------------

Without the repeaters the same corner still held 91 gcells over in the
open (262 on the bank's pins), against 35 in run 18b, with the same cell
area there (138 against 137 um2 in a 20 x 45 um box). The limit of 64
stopped run 19b. Run 19 is the same flow with the slice's limit raised to
128, which leaves the corner to the detailed router.

Run 19: results
---------------

At global route, after the repairs, setup read -141.3 ps at SS (staging
bank 0's ``wd_in[58]``, behind a BUFx2 driving 41 fF) and hold -12.9 ps;
the hold repair on global-route parasitics found 932 endpoints but could
add only 40 buffers without breaking setup. The detailed router left 303
markers after 30 passes (1,088 at pass 26), 269 of them at x = 30 to 40
um, y = 150 to 160 um, the corner above. The flow's final report on the
extracted layout: setup -122.1 ps at SS (TNS -1.66 ns), hold -15.1 ps,
utilization 54.3%.

Whole sign-off, ``signoff run signoff/tru_slice.toml --record -j 6``::

  SIGNOFF FAIL tru_slice (not signed off): 21 passed; failed: routing, drc,
        lvs, slack, clocks, electrical

========================= ============================== ==============================
Check                     Run 18b                        Run 19
========================= ============================== ==============================
rtl                       fail (1,982 registers,         pass (6 of 6, all proved)
                          538 macro inputs)
routing                   fail (1 M3 spacing)            fail (router markers at
                                                         x = 32 to 34 um, y = 151 to
                                                         157 um)
drc                       pass                           fail (12 M4.S.2, 2 V4.S, same
                                                         corner)
lvs                       pass                           fail (17 shorts, same corner)
slack, setup at SS        -45.2 ps, 58 endpoints         -122.1 ps, 101 endpoints
slack, hold at FF         -16.2 ps, 176 endpoints        -15.1 ps, 81 endpoints (bank
                                                         0's ``wd_in``)
clocks, slew at TT        85.9 ps, 22 pins               pass
clocks, port skew         pass (46.0 ps)                 80.2 ps at SS, 66 registers
electrical, slew at SS    123 pins, 445 ps               7 pins, 454 ps (``_41388_``)
electrical, port buffers  40 inputs                      6 ``scan_out`` outputs
========================= ============================== ==============================

The own checks on run 19 and run T20: utilization 54.28% (target 53% +-
3), SLVT 8.04%, scan shift and four-state pass.

Every new miss lies in one place: the 20 x 20 um corner beside staging
bank 0's north-east corner, where both banks' read data and write data
meet the register-file logic and the north ports begin. Its overflow grew
from 35 to 91 gcells with the same cell area there, and the detailed
router could not clear it. The port skew comes from the wide-leaf split:
the copies hang on the leaf buffer's input net, so the far groups (the
event counters, ``evt_drop_*``) are clocked up to 80 ps after the mean.
The next slice run needs room at that corner (the bank moved or its
read-data logic kept out of the corner), the split copies balanced, and
buffers at the scan outputs.
