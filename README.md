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

*The routed slice of run 25 (`build/tru_slice/8_final.odb`, drawn by
`scripts/layout_picture.py`): the three 64x256 SRAMs in the west column,
the rows above staging bank 0 cut back, the north pins east of the column
and the descriptor SRAM with the LOD decision's fence at the south-east.
The routed block of run T25 is `doc/images/tru_routed.png`.*

**Status: not signed off.** No level has a SIGNOFF PASS. The figures
below come from one `make signoff THREADS=8` at commit 06bd38e, run in
the checkout's own build folder (the slice's synthesis and placement were
run 23's, whose inputs had not changed), not from a clean checkout: slice
run 25, top run T25, the late change E25 on them, the own checks and the
hand-off views (summary in `runs/signoff_summary.txt`).

- Slice, run 25 (`runs/slice_run25.rst`): SIGNOFF FAIL, 26 passed;
  failed: routing, slack, electrical. Setup +12.3 ps at SS and clocks pass
  (port skew 45.7 ps, clock skew 86.2 ps); drc, lvs, equiv, gatesim and
  bench pass. What fails comes after the ECO stage's full reroute: hold
  -1.8 ps at FF (6 endpoints), 15 slew pins at SS, 1 router marker (M3
  spacing to VDD). The ECO stage stopped on that marker, as written; the
  top's make took its database on (`signoff/pending`, flow_failed_stage),
  and the slice's sign-off was run again on the finished layout.
- Top, run T25 (`runs/top_t25.rst`) on run 25's views: SIGNOFF FAIL, 25
  passed; failed: slack, clocks, electrical, levels, record. Setup -180.2
  ps at SS (the feedback writer's `hold_mask`; -46.6 ps before the ECO
  stage, whose repairs and reroute lost 133.6 ps there); hold -8.0 ps at
  FF; port skew 49.2 ps against 47.15; 65 slew pins; drc, lvs and routing
  pass.
- Late change E25 on run 25: slice SIGNOFF FAIL, 28 passed (hold -2.7 ps
  at FF, the 15 slew pins of run 25); frozen, routing, drc, lvs, equiv and
  0 cells moved pass. The top with it: SIGNOFF FAIL, 25 passed (the top's
  misses and frozen, which cannot run on an unchanged top layout).
- Flat, on runs 25 and T25: setup -180.2 ps at SS, hold -6.6 ps at SS and
  -16.5 ps at FF; insertion 573.4 ps (passes 595), skew 124.1 ps at SS
  (fails 100).
- Own checks: scan shift and four-state at both levels, utilization,
  channels and SLVT pass; the hand-off views of the frozen design and of
  the ECO were built (`make handoff`).
- `runs/signoff.csv` holds slice run 25 (`signoff run --record` on its
  final layout, SIGNOFF FAIL with the same three misses) and the top's
  run T23; T25 was not recorded.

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
| Setup at 943 ps, slice | slack not negative | +12.3 ps (run 25, passes); late change +8.1 ps (E25) | runs 25 and E25, sign-off |
| Hold, slice | slack not negative | -1.8 ps at FF (run 25, 6 endpoints); late change -2.7 ps (E25, 9 endpoints) | runs 25 and E25, sign-off |
| Setup and hold, top | slack not negative | setup -180.2 ps at SS (58 endpoints), hold -8.0 ps at FF (23 endpoints) | run T25, sign-off |
| Flat timing | setup at SS, hold at SS and FF | setup -180.2 ps, hold -6.6 ps at SS and -16.5 ps at FF | `make flat-timing` on 25 and T25 |
| Clock insertion | at most 595 ps | flat 573.4 ps at SS (passes); slice 271.9 ps mean from its pin (run 25) | `make flat-clock` on 25 and T25; sign-off |
| Clock skew | at most 100 ps | flat 124.1 ps at SS (fails), 103.4 ps at FF; slice 86.2 ps (run 25) | `make flat-clock` on 25 and T25; sign-off |
| Port skew | 5% of the period (47.15 ps) | slice 45.7 ps (run 25, passes); top 49.2 ps at SS (54 of 769, fails) | sign-off, runs 25 and T25 |
| Slice utilization | 53% | 55.1% on the flow's count (run 25, passes 53% +- 3 in `make check-utilization`) | run 25 |
| Outline | 105.408 x 164.16 um slice, 449.28 x 224.64 um block | as specified | sign-off goals |
| Late change, untouched cells moved | at most 5% of the untouched cells (1,876) | 0 moved (E25; sign-off frozen and the cells_moved goal pass) | run E25, sign-off |
| Static IR drop | 2.5% (1.5% slice, 1.0% top) | slice 0.37% (run 21); top 0.97% with the slices at their run's power (run T22) | sign-off |
| Channels between slices | at most 10 um | 6.912 um, 3.456 um at the edges (pass) | run T22, `make check-channels` |
| SLVT share | at most 35% of cells | slice 6.34%, top 7.07% (pass) | runs 21 and T22, `make check-slvt` |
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
64086f3 (empty HOME, 7 of 7 steps in about 15 minutes).

| Command | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs its eight runs |
| `make cases` | Regenerates the test cases in `tests/cases/` from the reference model |
| `make model` | Runs the Murphi protocol models (a few minutes; not in CI) |
| `make place-tru_slice` | Synthesis, floorplan, power grid, scan and placement of the slice |
| `make cts-tru_slice`, `route-tru_slice`, `eco-tru_slice`, `gds-tru_slice` | Clock tree, routing, the timing ECO on the routed layout, fill and GDS of the slice |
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

- Slice (run 25): the ECO stage's full reroute, after its last repair,
  leaves -1.8 ps of hold, 15 slew pins and 1 router marker. It needs a
  repair pass after the reroute that resizes only and a second
  detailed-route pass on the marker nets; a route of the touched nets
  alone stops on DRT-1231 on this design.
- Top (run T25): setup -180.2 ps on the feedback writer's `hold_mask`
  path, which the ECO stage took from -46.6 ps; hold -8.0 ps at FF; port
  skew 49.2 ps; 65 slew pins.
- Top clock tree: read on T24's databases, the registers spread 476 to
  568 ps already at the tree's placement estimate (the split-leaf and gate
  stages below its third level take 60 to 125 ps), and the route adds
  22.5 ps of standard deviation; flat skew 124.1 ps follows.
- `make` keeps a failed stage's database, so a later target can go on
  from it (in run 25 the top's make took the slice's failed ECO stage).
- `make signoff` ran in the checkout's build folder, not from a clean
  checkout; its own slice sign-off step overlapped the top's make writing
  the slice's final stage and was run again by hand.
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
