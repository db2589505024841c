# Daphnis-TRU

Daphnis-TRU is the sparse-texture residency and feedback return unit of a GPU
shader core. It takes one returned quad per cycle from the texture pipe,
writes finished sample instructions into the register files of the core's
four sub-cores, reissues lanes whose texels are not resident at a coarser
level of detail, and writes the smallest requested LOD of each missing tile
to a feedback list in L1. It is built in ASAP7 at 1.06 GHz (943 ps) as one
top level (`tru`) and four copies of one hardened slice (`tru_slice`), with
18 SRAM macros.

<img src="doc/images/tru_slice_routed.png" width="260" alt="Routed tru_slice">

*The routed slice of run 28 (`build/tru_slice/8_final.odb`, drawn by
`scripts/layout_picture.py`): the three 64x256 SRAMs in the west column,
the rows above staging bank 0 cut back, the north pins east of the column
and the descriptor SRAM with the LOD decision's fence at the south-east.
The routed block of run T33 is `doc/images/tru_routed.png`.*

**Status: not signed off.** The RTL is frozen again at commit e3ca65e
(the implementation plan, section RTL freeze): returns are judged when they
leave the slice's input FIFO, against quad states that the new slice input
`rsq_sent` completes, and the register port serves each access once across
a reset of either domain (design review, entries C3-1 to C3-4). Slice run 28
is the signed-off layout of that RTL, and run E29g its signed-off late
change. Top run T33 is the first final top layout of that RTL; its sign-off
is given below: SIGNOFF FAIL, 28 passed, on port skew at TT and FF
alone. Runs E28 and T27 below are of the RTL before
e3ca65e and stay as records, not as figures of the design.

- Slice, run 28 (`runs/slice_run28.rst`), the new freeze: SIGNOFF PASS,
  28 passed, and again when `make` rebuilt it from an empty build folder
  in a later session, to the same figures, and again on the bench of
  ef2c690 (the design's assertions on once the resets have acted). Run 27's layout, built by `make` from an empty build folder
  (31,032 cells after synthesis) and routed with 0 markers after its local
  ECO round, then the last repairs stage (`flow/eco_fix.tcl`), which moved
  one register over the clock slew limit to a nearer copy of its clock
  gate. Setup +12.0 ps at SS, hold +2.1 ps at FF, clock slew 42.0 ps at TT
  (limit 60), port skew 34.7 ps, IR drop 0.43%, 28.4 mW. Own checks: scan
  shift and four-state pass; utilization 56.07% misses the 53% target by
  more than the check's 3 points. Its south ports' hold budgets assume the
  top's stage registers within 20 ps of the slices' mean arrival, which no
  top layout meets yet (row `stage_registers` of `signoff/pending`).
- Late change, run E29g on run 28 (`runs/eco.rst`): SIGNOFF PASS
  (`signoff/tru_slice_eco.toml`), 29 passed; setup +11.8 ps, hold +3.0 ps,
  0 of the untouched cells moved (357 removed; goal at most 1,876), IR
  drop 0.43%. The change step now starts the patch's new cells from their
  connections, spread over the LOD decision's fence; started at the
  fence's centre, they were packed into its middle half, and the router's
  detours there left the change at -141.5 to -206.2 ps (E29d to E29f).
  Run at 6 threads; at the 4 threads that `make signoff` uses, run E29h
  (a scratch worktree of the same scripts) signs off too, with setup
  +11.7 ps and hold +3.1 ps. E29g signs off again on the bench of
  ef2c690 (29 passed; `runs/signoff.csv` holds that run's rows).
- Top, run T33 (`runs/top_t33.rst`): `make` from the clock tree on at 8
  threads, on T31's placement and slice run 28's views, with the clock
  tree of cd59706: detailed route 0 markers in 49 minutes, the ECO stage,
  the local round, the last repairs, the new port stage
  (`flow/eco_ports.tcl`: a buffer on `scan_in[8]` and two register leaves
  split for clock slew) and threshold-voltage swaps on the last setup
  misses (`flow/eco_vt.tcl`, 16 cells). Sign-off: SIGNOFF FAIL, 28
  passed; failed: clocks. Setup +4.5 ps at SS, hold +0.7 ps at FF, IR
  drop 0.98%, clock slew 47.9 ps at TT; clock slew and
  port skew at SS pass, port skew fails at TT (50.0 ps) and FF (54.2 ps)
  on the per-slice reset copy `u_slice_reset0/copy_rst_n_reg` (limit
  47.15 ps). Flat (`make flat-timing flat-clock`): setup -20.8 ps at SS,
  hold -13.8 ps at FF, insertion 587.9 ps (passes), skew 122.5 ps (fails
  100), stage registers -61.3 to +58.4 ps at SS (fails 20). Own checks:
  scan shift, four-state, channels and SLVT pass.
- Top with the late change (T33 with E29g): SIGNOFF FAIL, 28 passed; failed: clocks (T33's port skew at TT and FF); open: frozen (the tool: row); setup +4.5 ps, hold +0.7 ps; signoff's
  frozen check still stops on a top that the change leaves as frozen (a
  `tool:` row), and `make eco-top-unchanged` stands in and passes.
- Top, runs T30 to T32 (`runs/top_t30.rst` to `runs/top_t32.rst`):
  T30 routed but its ECO stage stopped on an estimate that read no wire
  (that repair is gone from the ECO stage); T31's stage-register balance
  stopped the global route's repairs (EST-0104; the balance is off);
  T32's detailed route did not converge behind the global route's hold
  buffers in one slice's north band, with 218 ps of skew inside the
  feedback writer that cd59706 mends.
- Slice, run 26 (`runs/slice_run26.rst`), of the RTL before e3ca65e:
  SIGNOFF PASS, 29 passed; setup +12.8 ps, hold +0.7 ps, port skew 46.5 ps
  at FF.

Of the RTL before e3ca65e (records only):

- Late change E28 on run 26 (`runs/eco.rst`): SIGNOFF PASS
  (`signoff/tru_slice_eco.toml`), 30 passed; setup +12.9 ps, hold +1.6 ps,
  0 of the 37,471 untouched cells moved (goal at most 1,876).
- Top, run T27 (`runs/top_t27.rst`) with run 26's views: SIGNOFF FAIL, 27
  passed; failed: slack, electrical, record. Setup -69.0 ps at SS (the
  feedback writer's pick from `hold_mask`, whose cone runs about 970 ps
  along the strip), output setup -48.5 ps at `l1_valid`, hold -6.3 ps at
  FF (9 scan inputs), 15 slew pins at SS; clocks, drc, lvs, routing,
  levels and IR (0.97%) pass.
- Flat, on runs 26 and T27: setup -69.0 ps at SS, hold -11.2 ps at FF
  (slice 0's `rsq_data` into the reissue arbiter's skid registers),
  insertion 602.2 ps (fails 595) and skew 151.3 ps at SS (fails 100).
- Top with the late change (T27 with E28): SIGNOFF FAIL, 27 passed, T27's
  misses; signoff's frozen check stops on a top that the change leaves as
  frozen (a `tool:` row), and `make eco-top-unchanged` stands in.

`signoff/pending` lists every known miss.

## Targets and results

"Bench" is the testbench's workload run (`+test=workload`). Timing is at
SS with 5% derates and 30 ps of setup uncertainty, from sign-off on the
extracted layout. Figures of runs 26, E28 and T27 are of the RTL before
e3ca65e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Return throughput | 1000 quads per 1000 cycles | 1000 at e3ca65e; late change 1000 (E29g) | bench |
| Reissue throughput | 1000 quads per 1000 cycles | 1000 at e3ca65e; late change 1000 (E29g) | bench |
| Fallback latency | at most 9 cycles | 8 at e3ca65e; late change 8 (E29g) | bench |
| Setup at 943 ps, slice | slack not negative | run 28: +12.0 ps (passes); late change E29g +11.8 ps (passes); +12.8 ps in run 26 and +12.9 ps in E28 (RTL before e3ca65e) | runs 28, E29g, 26 and E28, sign-off |
| Hold, slice | slack not negative | run 28: +2.1 ps at FF (passes); E29g +3.0 ps (passes); +0.7 ps in run 26 and +1.6 ps in E28 (RTL before e3ca65e) | runs 28, E29g, 26 and E28, sign-off |
| Setup and hold, top | slack not negative | T33: setup +4.5 ps at SS, hold +0.7 ps at FF (pass); T27 (RTL before e3ca65e): setup -69.0 ps, hold -6.3 ps | runs T33 and T27, sign-off |
| Flat timing | setup at SS, hold at SS and FF | setup -20.8 ps, hold +7.0 ps at SS and -13.8 ps at FF (fails); T27 (RTL before e3ca65e): -69.0, -3.7 and -11.2 ps | `make flat-timing` on 28 and T33, and on 26 and T27 |
| Clock insertion | at most 595 ps | flat 587.9 ps at SS (passes; T27 602.2 ps) | `make flat-clock` on 28 and T33, and on 26 and T27 |
| Clock skew | at most 100 ps | flat 122.5 ps at SS (fails), 134.8 ps at FF; T27 151.3 ps at SS | `make flat-clock` on 28 and T33, and on 26 and T27 |
| Port skew | 5% of the period (47.15 ps) | slice 34.7 ps at SS (run 28, passes); top T33 passes at SS, 50.0 ps at TT and 54.2 ps at FF (fails, `u_slice_reset0/copy_rst_n_reg`) | sign-off, runs 28 and T33 |
| Slice utilization | 53% | 56.07% (run 28, fails 53% +- 3 in `make check-utilization`); 55.16% in run 26 (RTL before e3ca65e) | runs 28 and 26 |
| Outline | 105.408 x 164.16 um slice, 449.28 x 224.64 um block | as specified | sign-off goals |
| Late change, untouched cells moved | at most 5% of the untouched cells (1,876) | 0 moved (E29g; sign-off frozen and the cells_moved goal pass) | run E29g, sign-off |
| Static IR drop | 2.5% (1.5% slice, 1.0% top) | slice 0.43% (runs 28 and E29g; 0.31% in run 26); top 0.98% with the slices at their run's power (run T33) | sign-off |
| Channels between slices | at most 10 um | 6.912 um, 3.456 um at the edges (pass) | run T33, `make check-channels` |
| SLVT share | at most 35% of cells | slice 8.43%, top 6.06% (pass) | runs 28 and T33, `make check-slvt` |
| Coverage, lines and branches | 90% | pass at both levels, frozen and late change | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | slice 28 and 18, top 29 and 20 (commit a94626d) | `signoff run --only mutants` |


## What you need

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts
  as signed off; the project does not copy or wrap its checks.
- OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
  Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
- Rumur (Debian package `rumur`) for `make model` only.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the floorplan check on its good and bad cases, `signoff run
--only lock,design,bench,mutants,coverage` at both levels, the slice flow
through placement with its early sign-off and floorplan check, and the
top's early sign-off on its netlist. A clean clone passed it at commit
2a3403d (empty HOME, 7 of 7 steps in about 15 minutes); the commit after
it changes only the README, run records, the layout picture and
`signoff/pending`.

| Command | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs its ten runs |
| `make cases` | Regenerates the test cases in `tests/cases/` from the reference model |
| `make model` | Runs the Murphi protocol models (a few minutes; not in CI) |
| `make place-tru_slice` | Synthesis, floorplan, power grid, scan and placement of the slice |
| `make cts-tru_slice`, `route-tru_slice`, `eco-tru_slice`, `eco-local-tru_slice`, `gds-tru_slice` | Clock tree, routing, the timing ECO on the routed layout and its locally routed second round, fill and GDS of the slice |
| `make final-views-tru_slice` | The routed slice's LEF and its SS, TT and FF Liberty, one corner a session |
| `make place-tru`, `gds-tru` | The same for the top, with the slice's views |
| `make eco-tree`, `eco-bench`, `eco-slice`, `eco-top` | The late change: the patched tree, its bench, the ECO on the routed slice and the top's GDS with it |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff` |
| `make signoff` | Both levels to GDS, their sign-off and own checks, then the late change and the hand-off views (hours) |
| `make ci` | Everything that CI checks |

Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh clone; `make` rebuilds everything in it from committed files.

### Own checks

`signoff` does not measure these targets, so the project checks them with
scripts of its own. Each has a target that feeds it a bad input and passes
only when the check fails on it.

| Check | Command | Limit | Bad input |
|---|---|---|---|
| Scan shift through every chain, both levels | `make scan-shift-tru_slice scan-shift-tru` | every chain returns its pattern after its traced length | `make scan-shift-bad` |
| Four-state reset (Icarus) | `make four-state-tru_slice four-state-tru` | no control output X or Z after reset | `make four-state-bad` |
| Flat timing, both netlists and SPEFs | `make flat-timing` | setup at SS, hold at SS and FF not negative | `make flat-checks-bad` |
| Flat insertion and skew | `make flat-clock` | 595 ps and 100 ps at SS | `make flat-checks-bad` |
| Channel widths | `make check-channels` | at most 10 um | `make flat-checks-bad` |
| The top's layout unchanged by the late change (in place of signoff's frozen check, see Open items) | `make eco-top-unchanged` | the top's shapes, instances and cells outside `tru_slice` equal in the frozen and the ECO's GDS | its self test, in the same command, moves one top-level shape and must find it |

The four-state runs use the synthesized netlists, because Icarus does not
compile `rtl/tru_feedback_writer.sv` (a variable index inside another
index) or `rtl/tru_slot_tracker.sv` (an enumerated state set from a
conditional expression); the top's run takes its slices from the slice's
netlist.

## Documents

- `doc/interface.rst`: ports, formats, registers, resets and the outcome
  wherever requests meet.
- `doc/plan.rst`: the implementation plan, with its floorplan, clocking,
  budgets and the hooks for the late change.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/protocol_model.rst`: the Murphi models and what they leave out.
- `doc/integration.rst`: notes for placing the block in a shader core.
- `runs/`: the runs table and a record of each run that decided something.

## Open items

- Top port skew (T33): 50.0 ps at TT and 54.2 ps at FF against 47.15 ps,
  at the per-slice reset copy `u_slice_reset0/copy_rst_n_reg` (2 of 774
  port registers at each corner); SS passes. A rehang of late port
  registers in the port stage was tried on T33's local round and dropped
  before use: its own set of port registers read a mean 16 ps below
  sign-off's and would have moved 23 registers.
- Flat timing (T33): setup -20.8 ps at SS from the reissue arbiter's
  `in_ready` registers into slice 2's clock gate enables, hold -13.8 ps
  at FF from the return router's `route_data` registers into the slices'
  input registers, and skew 122.5 ps at SS. Both follow from the spread of
  the slices' clock pins (257.2 to 293.5 ps at SS, slice 2 latest) and of
  the top's stage registers against the slices' mean (next item); the
  top's own sign-off, which times the slices by their Liberty views,
  passes setup and hold.
- The top's south stage registers lie beyond the 20 ps bound that the
  slice's south hold minimums assume: -61.3 to +58.4 ps at SS and -82.5
  to +36.4 ps at FF on T33 (`make flat-clock`), 1,648 and 2,985 of 3,974
  beyond. The tree stage balances its trunk by the placement estimate,
  which reads the slice branch's long wires far faster than the global
  route and the extraction do (slice 2's pin at FF: 175.3 ps by the
  placement estimate, 274.6 ps on the global route's, 222.7 ps
  extracted). The balance in the global route stage
  (`flow/stage_balance.tcl`, run T31) stopped the stage's `repair_design`
  with EST-0104 and is off (`STAGE_BALANCE_tru`).
- The same estimate made the global route stage's hold repair buffer the
  sub-core inputs of one slice in its north band (193 buffers over slice
  2 in T33, over slice 1 in T32): T32's detailed route did not converge
  there, T33's did. On the extraction no such input misses hold. A trial
  that held the band's nets out of that repair (T34x, `runs/top_t33.rst`)
  is not in the flow.
- The global route stage's overflow check reads no congestion report
  after its incremental routes, while the last incremental route
  rewrites the first route's report, so congestion that the repairs make
  is not judged there; the detailed route's markers and sign-off's
  routing check stand behind it.
- About 100 ps of skew remain inside the feedback writer between the
  flops' branch and its gated registers (trial T32x); T33's sign-off
  passes setup there after the threshold-voltage swaps of
  `flow/eco_vt.tcl`, which made 15 RVT gates and one RVT hold buffer LVT.
- The local routes stop on DRT-1231 at pins of untouched nets beside new
  wires; the make rules route the stopping pin's nets and the scan-enable
  nets again and retry from their checkpoint (T27: three attempts, about
  70 minutes; E28's change route: two).
- Slice run 28, the late change E29g and top T33 were not made by one
  `make signoff` from a clean checkout (about seven hours, longer than a
  working session here); T33 started from placement databases that an
  earlier session's `make` had built.
- `make eco-top` remakes the patched tree whenever any tracked file
  under `flow/` changes, and with it the late change on the slice, since
  the tree's rule depends on every such file. In T33's session such a
  rebuild was stopped at the change's route (its regenerated patch equal
  to the old one, the top's netlist in the tree equal to the checkout's)
  and the change's signed-off databases were kept.
- signoff's frozen check stops on the top's ECO configuration, since the
  late change leaves the top's layout byte for byte as frozen (a `tool:`
  row in `signoff/pending`); `make eco-top-unchanged` stands in and
  passes.
- The hand-off's SS and TT SPEF of the top were byte for byte the same
  in an earlier build (06bd38e); in this session's build on T27 they
  differ at both levels. The cause of the earlier pair was not found.
- Release 1.0 has not been made: the top is not signed off.
- With `test_mode` high, where the reset synchronizers are bypassed, a
  `cfg_rst_n` pulse that only `clk` sees while the two sides of the
  register port link again after an earlier reset leaves the port
  unanswered until the next reset (a stand-alone sweep of double pulses;
  single pulses pass in both modes). Register access in test mode is
  outside functional use; the bench does not run it.
- Five mutants survive: three change no output under the interface's rules
  and two change only order or timing that it leaves open
  (`runs/own_checks.rst`).
- `signoff/pending` lists these misses under the project's own keys, and
  the frozen check's stop under `tru_eco:frozen`.
