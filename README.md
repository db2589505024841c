# Daphnis-TRU

Daphnis-TRU is the sparse-texture residency and feedback return unit of a GPU
shader core. It takes one returned quad per cycle from the texture pipe,
writes finished sample instructions into the register files of the core's
four sub-cores, reissues lanes whose texels are not resident at a coarser
level of detail, and writes the smallest requested LOD of each missing tile
to a feedback list in L1. It is built in ASAP7 at 1.06 GHz (943 ps) as one
top level (`tru`) and four copies of one hardened slice (`tru_slice`), with
18 SRAM macros.

<img src="doc/images/tru_placed.png" width="480" alt="Placed tru">

*The placed block (`build/tru/5_place.odb` of run T11, drawn by
`scripts/layout_picture.py`): the four slices along the north edge, the
top's register stages under each slice's south pins and the two feedback
SRAMs at the ends of the south strip (T12 differs only in the core reset
synchronizer's place). The slice with its clock tree (run
14, its three 64x256 SRAMs in the west column) is
`doc/images/tru_slice_placed.png`.*

**Status: first full pass under way, not signed off.** The slice is
placed, has its clock tree and went through global routing (run 17); its
first detailed route was stopped with three router markers left, and a
second (run 18) was running when this was written. The top is placed on a
floorplan whose diagnostic global route leaves 10 gcells over (run T11),
and has a development clock tree on the slice's clock-tree views (run
T12).
`signoff/pending` lists every miss that is known. RTL freeze is not
declared yet.

## Targets and results

Figures come from the runs named in the last column (`runs/runs.rst` and
the records next to it) and the bench at commit `f42d80f`. "Bench" is the
testbench's workload run (`+test=workload`). Timing is at SS with 5%
derates and 30 ps of setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Return throughput | 1000 quads per 1000 cycles | 1000 | bench |
| Reissue throughput | 1000 quads per 1000 cycles | 1000 | bench |
| Fallback latency | at most 9 cycles | 8 | bench |
| Setup at 943 ps, slice | slack not negative | not negative after the clock tree and repair (run 14); -107.9 ps at global route (staging banks' read-modify-write) | runs 14, 17 |
| Setup at 943 ps, top | slack not negative | -56.5 ps placed; -98.8 ps after a development clock tree on the slice's clock-tree views, all in the feedback writer's entry select | run T12 |
| Hold, slice | slack not negative | -0.16 ps after the clock tree's repair at SS and FF (8 ps margin asked), 4,333 hold buffers (run 14); -30.8 ps at global route (run 17) | runs 14, 17 |
| Slice utilization | 53% | 47.4% placed, 52.5% after the clock tree | run 14, `own_checks` |
| Channels between slices | at most 10 um | 6.912 um, 3.456 um at the edges | floorplan |
| SLVT share | at most 35% of cells | 6.61% slice, 5.90% top, on the clock-tree databases | `own_checks` |
| Clock insertion | at most 595 ps | slice 292 ps from its pin after its tree, 354 ps at global route; top 534.6 ps to its latest register, slice registers' mean 493.1 ps (estimate on the clock-tree views) | runs 14, 17, T12 |
| Clock skew | at most 100 ps | slice 61 ps at SS after its tree, 106 ps at global route; flat figure not measured yet | runs 14, 17 |
| Static IR drop | 2.5% (1.5% slice, 1.0% top) | not measured | |
| Cells | slice 44,000, top 32,000 | slice 30,338, top 14,582 at synthesis | slot count record, `make synth-tru` |
| Coverage, lines and branches | 90% | `tru` 98.3% and 97.1%, `tru_slice` 97.8% and 96.9% | `signoff run --only coverage` |
| Mutants, all and control | 26 of 30, 14 of 20 | `tru` 27 and 20, `tru_slice` 28 and 15 | `signoff run --only mutants` |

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
top's early sign-off on its netlist. A clean clone passed it in 19 minutes
at commit 047a473.

| Command | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs its eight runs |
| `make cases` | Regenerates the test cases in `tests/cases/` from the reference model |
| `make model` | Runs the Murphi protocol models (a few minutes; not in CI) |
| `make place-tru_slice` | Synthesis, floorplan, power grid, scan and placement of the slice |
| `make cts-tru_slice`, `route-tru_slice`, `eco-tru_slice`, `gds-tru_slice` | Clock tree, routing, the timing ECO on the routed layout, fill and GDS of the slice |
| `make final-views-tru_slice` | The routed slice's LEF and its SS, TT and FF Liberty, one corner a session |
| `make place-tru`, `gds-tru` | The same for the top, with the slice's views |
| `make signoff` | Both levels to GDS, `signoff run` on each and the own checks below, with a summary in `build/signoff/summary.txt` (hours) |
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
| Slice utilization | `make check-utilization` | 53% +- 3 on the routed slice | `make flat-checks-bad` |
| Channel widths | `make check-channels` | at most 10 um | `make flat-checks-bad` |
| SLVT share | `make check-slvt` | at most 35% of cells at each level | `make flat-checks-bad` |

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

- Neither level has been through a whole `signoff run` yet. The slice's
  function and logic groups ran on its synthesized netlist (bench, coverage,
  mutants, gate simulation on the synthesized netlist pass); every check
  that needs the routed database waits for it.
- The slice is not routed yet. Run 17's detailed route kept three router
  markers from its 14th pass on (two between the root clock net's
  double-spacing rule and the pins beside the clock pin, one at staging
  bank 0's north edge) and was stopped in its 53rd pass after almost four
  hours (`runs/slice_first_route.rst`). The route script now stops after
  30 passes, and a timing ECO stage on the routed layout (`flow/eco.tcl`,
  `make eco-tru_slice`) takes those nets again and repairs hold and setup
  on extracted parasitics; it has not run on a routed database yet. Run 18
  (30 passes) was running when this was written. The slice's floorplan now
  keeps the other pins five M5 tracks clear of the clock pin, so the next
  slice run starts from the floorplan.
- At global route the slice misses setup by 107.9 ps in the staging banks'
  read-modify-write (a read pin's 61.6 fF detour at the SRAM column's
  crowded pin edge) and hold by 30.8 ps; skew is 106 ps at SS against the
  plan's 60 ps inside the slice.
- The top's floorplan changed (runs T7 to T12, `runs/top_congestion.rst`,
  `runs/top_clock_tree.rst`): a diagnostic global route went from 37,667
  gcells of overflow to 10, with the feedback SRAMs at the strip's ends and
  the sub-core ports above their slice pins, and the core reset
  synchronizer moved to the strip's middle, where its release path went
  from -85.5 ps to +44.2 ps. On the slice's clock-tree views a development
  clock tree (run T12) misses setup by 98.8 ps, all in the feedback
  writer's entry select. Clock tree, routing, GDS, grid drop and the flat
  timing and clock checks are still to do, on the routed slice's views.
- RTL freeze is not declared: the feedback writer's entry select calls
  for a register stage.
- The slice is 38% over its planned cell count at eight slots; the
  specification's size limit for the slice (44,000 cells) holds.
- With eight slots the fallback queue holds every quad in flight, so
  parking, and the review case that overflows the queue, cannot occur; the
  parking path is switched off by a parameter.
- Synthesis merges the four registered copies of the core reset (one for
  each slice) into one register, which then drives all four slices' reset
  pins; the plan asks for one copy each.
- `signoff/pending` lists these misses under the project's own keys. The
  sign-off command accepts one list of open items, so there is no
  `tb/pending`; every bench run passes.
