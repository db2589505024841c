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

*The routed slice of run 22 (`build/tru_slice/8_final.odb`, drawn by
`scripts/layout_picture.py`): the three 64x256 SRAMs in the west column,
the rows above staging bank 0 cut back, the north pins east of the column
and the descriptor SRAM with the LOD decision's fence at the south-east.
The routed block of run T23 is `doc/images/tru_routed.png`.*

**Status: not signed off.** No level has a SIGNOFF PASS. The slice's run
22, the top's run T23 and the late change's run E22 were built in the
checkout's own build folder by the committed flow's make targets, step by
step (`make signoff` was not run end to end); the flow and records of
this state are at the commit that carries this README.

- Slice, run 22 (`runs/slice_run22.rst`): the whole flow rebuilt, with
  the timing ECO stage now keeping 15 ps of setup margin and 5 ps of hold
  margin. Whole sign-off: SIGNOFF FAIL with 26 checks passed. Setup now
  passes (+10.1 ps at SS); drc, lvs, routing (0 markers), rtl, equiv,
  gatesim, mutants, IR drop and the outline goal pass, and `make
  check-utilization` passes (55.63%). It fails slack (hold -1.8 ps at FF
  at 7 endpoints, staging bank 0's write data), clocks (port skew 59.2
  ps against 47.15) and electrical (5 slew pins at SS, from the ECO
  stage's own route).
- Top, run T23 (`runs/top_t23.rst`), on run 22's views: SIGNOFF FAIL;
  drc, lvs, routing (0 markers), equiv and IR drop pass. It fails slack
  (setup -196.3 ps at SS, the feedback writer's `hold_mask[3]` into the
  enable of `in_record`'s clock gate, clocked 144 ps apart; hold -12.6 ps
  at FF), clocks (port skew 48.0 to 48.8 ps at TT and FF at one
  register, slice 0's reset copy; 10 clock pins over 60 ps at TT),
  electrical (57 slew pins at SS) and levels. The timing ECO stage now
  runs on the top (on T23 it ended with 0 markers and setup -172.7 ps, hold -1.0 ps on its own extraction, not signed off); the top's final stage still starts
  from the route.
- Late change, run E22 (`runs/eco.rst`): the ECO on run 22's routed
  database, 0 router markers. Slice ECO whole sign-off: SIGNOFF FAIL with
  26 passed; frozen, equiv, drc, lvs, routing, bench and the goals pass;
  slack (hold -2.5 ps at FF), clocks and electrical fail as in run 22.
  The top with the ECO slice was not built again in this session.
- Flat, on runs 22 and T23: `make flat-timing` setup -196.3 ps at SS,
  hold -16.9 ps at SS and -17.3 ps at FF; `make flat-clock` insertion
  565.0 ps (passes 595), skew 117.3 ps at SS (fails 100).
- The hand-off views were not built again from runs 22 and T23.
- `runs/signoff_summary.txt` still holds the make signoff of runs 18b and
  T19.

The RTL was frozen at commit 8cf133e (the implementation plan, section RTL
freeze). One change followed: each staging bank now merges its own read
data (commit 252408a, proved equivalent to the frozen file by `make
staging-equiv` and reviewed, entry C1-1 of the design review).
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
| Setup at 943 ps, slice | slack not negative | +10.1 ps (pass); late change +15.6 ps (pass) | runs 22 and E22, sign-off |
| Hold, slice | slack not negative | -1.8 ps at FF (7 endpoints, staging bank 0's write data); late change -2.5 ps (13 endpoints) | runs 22 and E22, sign-off |
| Setup and hold, top | slack not negative | setup -196.3 ps at SS (52 endpoints), hold -12.6 ps at FF (66 endpoints) | run T23, sign-off |
| Flat timing | setup at SS, hold at SS and FF | setup -196.3 ps, hold -16.9 ps at SS and -17.3 ps at FF | `make flat-timing` on 22 and T23 |
| Clock insertion | at most 595 ps | flat 565.0 ps at SS; slice 323.2 ps from its pin | `make flat-clock` on 22 and T23 |
| Clock skew | at most 100 ps | flat 117.3 ps at SS; slice 99.3 ps | `make flat-clock` on 22 and T23 |
| Port skew | 5% of the period (47.15 ps) | slice 59.2 ps (92 of 1,754 registers), late change 58.4 ps; top 48.8 ps at FF (1 of 769) | sign-off, runs 22, E22, T23 |
| Slice utilization | 53% | 55.63% on the final layout (passes 53% +- 3) | run 22, `make check-utilization` |
| Outline | 105.408 x 164.16 um slice, 449.28 x 224.64 um block | as specified | sign-off goals |
| Late change, untouched cells moved | at most 5% of the untouched cells (1,876) | 0 moved, 0 resized; 288 removed, 342 added | run E21, sign-off frozen and goals |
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
ab70c02 (empty HOME, 7 of 7 steps; the slowest, the top's function
checks, 576 s).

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

- Slice (run 22): hold -1.8 ps at FF into staging bank 0's write data,
  whose clock hangs on a leaf of 31 pins and 117 fF; port skew 59.2 ps
  of the gated `rf_data` registers on the same leaf (a split of such
  leaves in the ECO stage stopped its setup repair with GRT-0703 and was
  taken out); 5 slew pins that the ECO stage's own route of every signal
  net creates, where it can no longer see them.
- Top (run T23): the feedback writer's `hold_mask` flops into the enable
  of `in_record`'s clock gate, clocked 144 ps ahead of them (a probe
  without inferred gates at the top, T23b, read -125.1 ps before the
  global route's repairs and then stopped on GRT-0013); hold at the
  reissue arbiter's skid registers; 57 slew pins; slice 0's reset copy
  1.7 ps over the port-skew limit at FF.
- Flat skew 117.3 ps against 100.
- The top ECO's frozen check cannot run on an unchanged top layout.
- The hand-off's SS and TT SPEF of the top are byte for byte the same,
  while the slice's differ; not yet looked into.
- `make signoff` has not been run end to end at this state, and release
  1.0 has not been made: nothing is signed off.
- A reading of the RTL suggests the six-cycle credit loop may not
  hold when a forced descriptor write holds back the return head; it was
  not tested.
- Seven mutants survive: four change no output under the interface's rules
  and three change only what it leaves open (`runs/own_checks.rst`).
- `signoff/pending` lists these misses under the project's own keys.
