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

*The routed slice of run 26 (`build/tru_slice/8_final.odb`, drawn by
`scripts/layout_picture.py`): the three 64x256 SRAMs in the west column,
the rows above staging bank 0 cut back, the north pins east of the column
and the descriptor SRAM with the LOD decision's fence at the south-east.
The routed block of run T26 is `doc/images/tru_routed.png`.*

**Status: not signed off.** The slice has a SIGNOFF PASS (run 26); the
top does not. The newest figures come from runs 26 and T26, built in the
checkout's build folder from run 25's and T25's ECO-stage databases (from
`make signoff` at commit 06bd38e) with the new local ECO round, not from
one `make signoff` on a clean checkout.

- Slice, run 26 (`runs/slice_run26.rst`): **SIGNOFF PASS**, 29 passed
  (recorded by `signoff run --record` into `runs/signoff.csv`). Setup
  +12.8 ps at SS, hold +0.7 ps at FF, port skew 46.5 ps at FF against
  47.15, clock skew 87.1 ps, no slew pin over (worst 319 of 320 ps),
  routing, drc and lvs clean. The margins are thin.
- Top, run T26 (`runs/top_t26.rst`) with run 26's views: SIGNOFF FAIL, 26
  passed; failed: slack, clocks, electrical, record (a second run with
  `--record` wrote its figures into `runs/signoff.csv`). Setup -151.1 ps at SS
  (24 endpoints, the feedback writer's `hold_mask` cone, whose net
  `net7126` every incremental global route detours across the strip's
  crowded column); hold -1.6 ps at FF (3 endpoints); port skew now passes
  at every corner; clock slew 68.9 ps at TT at 2 pins; 5 slew pins. Levels
  passes; drc, lvs, routing and IR (0.97%) pass.
- Flat, on runs 26 and T26: setup -151.1 ps at SS, hold -7.2 ps at SS and
  -8.9 ps at FF (slice outputs into the reissue arbiter's skid
  registers); insertion 574.3 ps (passes 595), skew 124.5 ps at SS (fails
  100; the top's late gated leaves at 574 ps against a slice's earliest
  flop at 449.8 ps).
- Late change E26 on run 26 (`runs/eco.rst`): slice SIGNOFF FAIL, 26
  passed; failed: routing and lvs (one M4 short beside staging bank 1 and
  two other markers after the ECO's full reroute), slack (hold -1.8 ps at
  FF, 2 endpoints) and electrical (10 slew pins); frozen, equiv, clocks
  and 0 cells moved pass. The top with E26 was not run.
- Own checks on runs 26 and T26: scan shift and four-state at both
  levels, utilization (55.16%), channels and SLVT pass. The hand-off
  views were last built in `make signoff` at 06bd38e, on runs 25 and T25
  (`runs/signoff_summary.txt`).

The RTL was frozen at commit 8cf133e (the implementation plan, section RTL
freeze). Two changes followed: each staging bank now merges its own read
data (commit 252408a, proved equivalent to the frozen file by `make
staging-equiv` and reviewed, entry C1-1 of the design review), and the
feedback writer's input record loads whenever its register may take one,
so that its clock gates' enable comes from two flops (commit 0a750b3; the
record is read only with its valid bit, and the bench, coverage and
mutants pass at the top).
`signoff/pending` lists every known miss.

## Targets and results

"Bench" is the testbench's workload run (`+test=workload`). Timing is at
SS with 5% derates and 30 ps of setup uncertainty, from sign-off on the
extracted layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Return throughput | 1000 quads per 1000 cycles | 1000, frozen and late change | bench |
| Reissue throughput | 1000 quads per 1000 cycles | 1000, frozen and late change | bench |
| Fallback latency | at most 9 cycles | 8, frozen and late change | bench |
| Setup at 943 ps, slice | slack not negative | +12.8 ps (run 26, passes); late change +10.7 ps (E26) | runs 26 and E26, sign-off |
| Hold, slice | slack not negative | +0.7 ps at FF (run 26, passes); late change -1.8 ps (E26, 2 endpoints) | runs 26 and E26, sign-off |
| Setup and hold, top | slack not negative | setup -151.1 ps at SS (24 endpoints), hold -1.6 ps at FF (3 endpoints) | run T26, sign-off |
| Flat timing | setup at SS, hold at SS and FF | setup -151.1 ps, hold -7.2 ps at SS and -8.9 ps at FF | `make flat-timing` on 26 and T26 |
| Clock insertion | at most 595 ps | flat 574.3 ps at SS (passes); slice 272.0 ps mean from its pin (run 26) | `make flat-clock` on 26 and T26; sign-off |
| Clock skew | at most 100 ps | flat 124.5 ps at SS (fails), 104.3 ps at FF; slice 87.1 ps (run 26) | `make flat-clock` on 26 and T26; sign-off |
| Port skew | 5% of the period (47.15 ps) | slice 46.5 ps at FF (run 26, passes); top passes at every corner (run T26) | sign-off, runs 26 and T26 |
| Slice utilization | 53% | 55.16% (run 26, passes 53% +- 3 in `make check-utilization`) | run 26 |
| Outline | 105.408 x 164.16 um slice, 449.28 x 224.64 um block | as specified | sign-off goals |
| Late change, untouched cells moved | at most 5% of the untouched cells (1,876) | 0 moved (E26; sign-off frozen and the cells_moved goal pass) | run E26, sign-off |
| Static IR drop | 2.5% (1.5% slice, 1.0% top) | slice 0.31% (run 26); top 0.97% with the slices at their run's power (run T26) | sign-off |
| Channels between slices | at most 10 um | 6.912 um, 3.456 um at the edges (pass) | run T26, `make check-channels` |
| SLVT share | at most 35% of cells | slice 6.59%, top 6.01% (pass) | runs 26 and T26, `make check-slvt` |
| Coverage, lines and branches | 90% | pass at both levels, frozen and late change | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | slice 28 and 17, top 28 and 20 | `signoff run --only mutants` |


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
5882f83 (empty HOME, 7 of 7 steps in about 15 minutes).

| Command | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs its eight runs |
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

- Top setup (run T26): -151.1 ps on the feedback writer's `hold_mask`
  cone. Its net `net7126` crosses the strip's crowded column at x = 160
  to 200 um, and every incremental global route detours it (36.9 fF
  against 18.3 fF in the first route); the repairs, which see a resized
  cell's nets without wire, judged it mended. The cure lies in placement
  or in that column's congestion.
- Top clock tree: flat skew 124.5 ps. The local ECO round delays the
  early register leaves (port skew now passes), but the late gated
  leaves (`hold_record`, `route_data`, up to 574 ps) need hanging on
  earlier tree nets; clock slew 68.9 ps at TT at `hold_record[153]`.
- Top hold -1.6 ps at FF (3 scan inputs), 5 slew pins; flat hold -8.9 ps
  at FF from the slices' `rsq_data` into the skid registers.
- The local ECO round's route stops on DRT-1231 at pins of untouched nets
  beside new wires; the stage routes the scan-enable nets again and
  retries up to eight times from its checkpoint, adding each stopping
  cell's nets. Runs 26 and T26 needed three attempts each under an
  earlier wording of these rules; the committed make rule, run from its
  first attempt on run 25's database, needed two and gave run 26's
  figures. At the top it has not been run from its first attempt. T26's
  third attempt ended with status 1 and no message although its checks
  pass; stages now keep their standard output.
- Runs 26 and T26 were not made by one `make signoff` from a clean
  checkout; the top with the late change, the late change's flat timing
  and the hand-off views were not run again on them (scan shift,
  four-state, flat timing and clock, utilization, SLVT and channels were,
  and pass except flat timing and skew).
- The late change's ECO routes every net again and leaves the misses of a
  first round (E26: 3 markers with one short, hold -1.8 ps, 10 slew
  pins); it needs the local second round too.
- `make` keeps a failed stage's database, so a later target can go on
  from it (in run 25 the top's make took the slice's failed ECO stage).
- The top ECO's frozen check cannot run on an unchanged top layout.
- The hand-off's SS and TT SPEF of the top were byte for byte the same
  in an earlier build, while the slice's differ; not yet looked into.
- Release 1.0 has not been made: nothing is signed off.
- A reading of the RTL suggests the six-cycle credit loop may not
  hold when a forced descriptor write holds back the return head; it was
  not tested.
- Seven mutants survive: four change no output under the interface's rules
  and three change only what it leaves open (`runs/own_checks.rst`).
- `signoff/pending` lists these misses under the project's own keys.
