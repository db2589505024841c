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
The routed block of run T27 is `doc/images/tru_routed.png`.*

**Status: not signed off.** The RTL is frozen again at commit e3ca65e
(the implementation plan, section RTL freeze): returns are judged when they
leave the slice's input FIFO, against quad states that the new slice input
`rsq_sent` completes, and the register port serves each access once across
a reset of either domain (design review, entries C3-1 to C3-4). Slice run 28
is the signed-off layout of that RTL, and run E29g its signed-off late
change. The top has not been laid out to a final layout from it: runs E28
and T27 below are of the RTL before e3ca65e and stay as records, not as
figures of the design.

- Slice, run 28 (`runs/slice_run28.rst`), the new freeze: SIGNOFF PASS,
  28 passed, and again when `make` rebuilt it from an empty build folder
  in a later session, to the same figures. Run 27's layout, built by `make` from an empty build folder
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
  +11.7 ps and hold +3.1 ps.
- Top, run T32 (`runs/top_t32.rst`): `make` from the clock tree on,
  without the stage balance, at 8 threads. Global route: setup -130.7 ps
  and hold -19.7 ps after its repairs, the worst path inside the feedback
  writer with 218 ps of clock skew between two halves of one split
  register leaf that the tree stage hung on different branches (mended
  in the flow since, not yet laid out). Its detailed route had not
  converged when this session's records were written (see Open items).
- Top, run T30 (`runs/top_t30.rst`): clock tree and route on run 28's
  views, 0 markers; setup -53.1 ps (the feedback writer's pick) and hold
  -31.2 ps at global route, -87.4 and -33.6 ps on the route's extraction.
  Its ECO stage was stopped on a setup estimate of -3,255 ps, which came
  from a global route estimate that reads no wire after `repair_design`
  on extracted parasitics (shown on the slice); that repair step is gone
  from the ECO stage (see Open items). The top has no final layout of
  e3ca65e. Run T31 (`runs/top_t31.rst`) tried a balance of the
  stage registers in the global route stage, which stopped the stage's
  repairs (EST-0104); the balance is off in the flow.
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
  insertion 602.2 ps (fails 595) and skew 151.3 ps at SS (fails 100). The
  check of the top's south stage registers against 20 ps, which `make
  flat-clock` now makes, has not run on any layout.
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
| Setup and hold, top | slack not negative | not signed off from e3ca65e (T30 on the route's extraction: setup -87.4 ps, hold -33.6 ps); T27 (RTL before it): setup -69.0 ps at SS, output setup -48.5 ps (`l1_valid`), hold -6.3 ps at FF | T30, route; run T27, sign-off |
| Flat timing | setup at SS, hold at SS and FF | setup -69.0 ps, hold -3.7 ps at SS and -11.2 ps at FF; with E28 -69.0, -3.6 and -11.1 ps | `make flat-timing` on 26 and T27, and on E28 and T27 |
| Clock insertion | at most 595 ps | flat 602.2 ps at SS (fails; T26 574.3 ps); slice 272.0 ps mean from its pin (run 26) | `make flat-clock` on 26 and T27; sign-off |
| Clock skew | at most 100 ps | flat 151.3 ps at SS (fails), 107.4 ps at FF; slice 87.1 ps (run 26) | `make flat-clock` on 26 and T27; sign-off |
| Port skew | 5% of the period (47.15 ps) | slice 34.7 ps at SS (run 28, passes); 46.5 ps at FF in run 26; top at most 31.7 ps (run T27, passes) | sign-off, runs 28, 26 and T27 |
| Slice utilization | 53% | 56.07% (run 28, fails 53% +- 3 in `make check-utilization`); 55.16% in run 26 (RTL before e3ca65e) | runs 28 and 26 |
| Outline | 105.408 x 164.16 um slice, 449.28 x 224.64 um block | as specified | sign-off goals |
| Late change, untouched cells moved | at most 5% of the untouched cells (1,876) | 0 moved (E29g; sign-off frozen and the cells_moved goal pass) | run E29g, sign-off |
| Static IR drop | 2.5% (1.5% slice, 1.0% top) | slice 0.43% (runs 28 and E29g; 0.31% in run 26); top 0.97% with the slices at their run's power (run T27) | sign-off |
| Channels between slices | at most 10 um | 6.912 um, 3.456 um at the edges (pass) | run T27, `make check-channels` |
| SLVT share | at most 35% of cells | slice 6.59%, top 5.95% (pass) | runs 26 and T27, `make check-slvt` |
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
c4db275 (empty HOME, 7 of 7 steps in about 13 minutes); the commit after
it changes only the README, run records and one reason in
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

The top's four-state run uses its synthesized netlist, because Icarus does
not compile `rtl/tru_feedback_writer.sv` (a variable index inside another
index); the slices inside it run from RTL.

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

- The top has no final layout of e3ca65e. Run T32 (`runs/top_t32.rst`)
  had reached its detailed route, which converged slowly (2,400
  violations at its 17th iteration, against T30's 0 markers in 40
  minutes); the ECO stage without its removed setup repair has not run
  on the top. Run T30's ECO stage was stopped on a setup estimate of
  -3,255 ps: once `repair_design` has run on extracted parasitics inside
  an incremental global route, every later global route estimate in that
  process gives the nets no wire (`runs/top_t30.rst`), so that repair is
  gone. The items below that name runs 26, E28 or T27 are of the RTL
  before e3ca65e.
- Top setup at global route (T32): -130.7 ps inside the feedback writer,
  from `hold_valid[3]_reg` into `in_valid_reg`, with 218 ps of clock
  skew between them. The two registers share one leaf before the clock
  tree stage splits wide leaves; `balance_buffers_by_estimate`
  (`flow/clock_tree.tcl`) then hung the leaf's buffer under the clock
  gates' branch and its copy under the flops' branch, which later steps
  balance apart. It now keeps them under their own branch (commit
  cd59706); in scratch trial T32x the global route before repair read
  -86.0 ps against -144.9 ps, with about 100 ps of skew left in the
  writer between the flops' branch and its gated registers. No top
  layout past that trial's first global route uses it.
- The top's south stage registers lie beyond the 20 ps bound that the
  slice's south hold minimums assume: -61.4 to +137.5 ps at SS and -61.4
  to +107.6 ps at FF on T30's global route, 2,377 of 3,974 beyond 20 ps.
  3,919 of them sit behind clock gate copies, and each copy's registers
  lie within 4.5 ps, so the bound is met at the gates' clock inputs. A
  balance at those inputs in the global route stage
  (`flow/stage_balance.tcl`, run T31) took them from -103.0..+80.4 ps to
  -24.8..+123.3 ps at SS and from -91.3..+55.2 to -26.6..+50.6 ps at FF,
  1,641 beyond 20 ps against 3,589, on the first global route's
  estimate: the early side mends, the late side does not, and moves onto
  earlier nets made other registers later. The stage's `repair_design`
  then stopped with EST-0104, so the balance is off in the flow
  (`STAGE_BALANCE_tru`). Scratch tests narrowed the stop to one buffer
  made on the database inside an incremental global route; the
  incremental route alone does not cause it (`runs/top_t31.rst`). `make flat-clock` fails on the spread
  and has not run on a layout of e3ca65e.
- Top setup (run T27): -69.0 ps on the feedback writer's pick
  (`hold_mask` into `hold_mask` and the input register), whose cone runs
  about 970 ps along the strip from x = 67 to 376 um and back, one part
  near each slice's held record. ECO repairs cannot mend that, and a
  trial of timing-driven global placement (T28p) ended at -119.0 ps on the
  same pick at global route against the committed flow's -13.1 ps: the
  cure lies in the writer's RTL, which the freeze puts behind a review.
  Output setup at `l1_valid` -48.5 ps (from the core reset synchronizer).
- Top clock tree: flat insertion 602.2 ps (limit 595) and skew 151.3 ps
  at SS. The local round's clock buffer at a far gate's registers mended
  the top's clock slew but made that leaf later; the late gated leaves
  need hanging on earlier tree nets.
- Top hold -6.3 ps at FF (9 scan inputs behind a delayed register leaf,
  judged without its input net's wire), 15 slew pins at SS; flat hold
  -11.2 ps at FF from the slices' `rsq_data` into the skid registers.
- The local routes stop on DRT-1231 at pins of untouched nets beside new
  wires; the make rules route the stopping pin's nets and the scan-enable
  nets again and retry from their checkpoint (T27: three attempts, about
  70 minutes; E28's change route: two).
- Runs 26, E28 and T27 were not made by one `make signoff` from a clean
  checkout (about seven hours, longer than a working session here).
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
