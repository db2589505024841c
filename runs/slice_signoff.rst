Slice: whole sign-off of run 18b
================================

Run 18b is run 18 rebuilt from an empty build folder at commit 50988c9
(``make route-tru_slice THREADS=8``, then ``make final-tru_slice
gds-tru_slice`` and ``make final-views-tru_slice``); its route, final
timing and clock figures equal run 18's. The sign-off run is ``signoff run
signoff/tru_slice.toml --out build/signoff/tru_slice -j 4`` (signoff
1.6d, 1,225 s), this time with the GDS in place.

Verdict: SIGNOFF FAIL, 22 checks passed; failed rtl, routing, slack,
clocks, electrical and record; not applicable: frozen, antenna, rebuilt,
levels, goals and faults.

Passed: lock, design, size, structure, placement, grid, lvs, equiv,
coverage, parasitics, corners, crossings, bench, macros, exceptions,
constrained, sdc, power, ir, gatesim, drc and mutants. Against run 18's
first whole run, drc and lvs now ran on the GDS and passed (the drc deck
ran on 38 of the die's 187 windows, the tool's sample; 19,481 markers in
11 rules that stock blocks also break are not judged by it), and gatesim
passed all 16 runs once the writer's assertion was gone.

The failures, in the tool's words::

  FAIL  electrical   8 of 13 items passed
        fail slew/func/SS: 123 pins over; worst _48072__clone4/SE 0.4454 ns (at most 0.32)
        fail port_buffers: 40 ports meet logic with no buffer or pad between: iss_desc[30], ...
  FAIL  slack        28 of 36 items passed
        fail setup/func/SS: -0.04523 ns, u_staging.u_staging_bank1.u_macro/rd_out[204] to
             u_staging.u_staging_bank1.u_macro/wd_in[204]; 58 of 18939 endpoints miss, by 0.4423 ns in all
        fail hold/func/SS: -0.007004 ns, ret_quad[0] to lookup_quad[0]_reg/D; 1 of 18939 endpoints miss
        fail setup/func/TT: -0.004511 ns, the same staging path; 1 endpoint
        fail hold/func/FF: -0.016209 ns, u_register_write.half_q[253]_reg/QN to
             u_register_write.half_q[2]_reg/SI; 176 of 18939 endpoints miss, by 0.5663 ns in all
        (shift mode: the same hold figures)
  FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 85.874 ps (at most 60), rf_valid_reg/CLK; 22 of 8553 pins over
  FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M3: 1: inst:u_staging.u_staging_bank0.u_macro and staging_data1[216]
  FAIL  rtl          4 of 6 items passed
        fail registers: 1982 of 7586 registers' next states differ from the RTL
        fail macros: 538 of 869 macro inputs differ from the RTL
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for tru_slice: run once with --record, and commit it

Diagnosis and what is open
--------------------------

- rtl: names, not logic, for the most part: ``runs/slice_rtl_names.rst``.
  Its fix changes the slice's synthesis and waits for the next slice
  rebuild.
- slack: the setup miss is run 18's staging read-modify-write detour; the
  hold misses are scan-in pins at FF on extracted parasitics, which the
  route stage's 8 ps margin on placement parasitics does not cover, and
  one ``ret_quad`` input at SS by 7 ps. The timing ECO that mends them on
  the routed layout stops in detailed routing (``runs/slice_eco.rst``).
- electrical: the scan-enable tree's clock-gate SE pins and 40 inputs
  without a port buffer; both need a slice rebuild.
- clocks: 22 flops on one leaf net at 85.9 ps of slew at TT.
- routing: the one M3 spacing marker that the router left.
- record: a second whole run with ``--record`` (same layout, 1,147 s)
  wrote the slice's 16 main figures to ``runs/signoff.csv``, which is that
  command's output and is committed as written (setup -45.23 ps, hold
  -16.2 ps, cell area 5,847.5 um2, power 27.93 mW, wire length 394,180 um).
  That run's verdict: SIGNOFF FAIL, 22 passed; failed rtl, routing,
  slack, clocks and electrical, the same items as above.

A third whole run, the one inside ``make signoff`` (``runs/signoff_summary.txt``,
1,143 s), found the same items and now compares the record: SIGNOFF FAIL,
23 passed; failed rtl, routing, slack, clocks and electrical.
