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

*The placed block (`build/tru/5_place.odb`, drawn by
`scripts/layout_picture.py`): the four slices along the north edge, the
top's register stages under each slice and the two feedback SRAMs in the
middle of the south strip. The placed slice alone is
`doc/images/tru_slice_placed.png`.*

**Status: trial netlist, not signed off.** Both levels are synthesized at
full size and placed, and both are within the 47 ps setup goal at
placement. The slice's clock tree is built, but its global routing did not
converge, so there is no routed database, GDS or whole sign-off run at
either level yet.

## Targets and results

Figures come from the commits named in the runs table (`runs/runs.rst`) and
the bench at commit `f42d80f`. "Bench" is the testbench's workload run
(`+test=workload`). Slice timing is at SS with 5% derates and 30 ps of setup
uncertainty, with ideal clocks and placement parasitics unless the row says
otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Return throughput | 1000 quads per 1000 cycles | 1000 | bench |
| Reissue throughput | 1000 quads per 1000 cycles | 1000 | bench |
| Fallback latency | at most 9 cycles | 8 | bench |
| Setup at 943 ps, slice | slack not negative | +34.2 ps placed; -14.6 ps after the clock tree, all at clock-gate test enables | runs 8 and 9 |
| Setup at 943 ps, top | slack not negative | -45.5 ps placed (TNS -0.048 ns) | runs table, run T2 |
| Hold, slice | slack not negative | +1.3 ps after the clock tree, SS and FF | run 9 |
| Slice utilization | 53% | 54.1% placed, 61.5% after the clock tree | runs 8 and 9 |
| Channels between slices | at most 10 um | 6.912 um | floorplan |
| SLVT share | at most 35% of cells | slice 7.2% placed, top 6.1% at synthesis | `slice_first_placement`, `make synth-tru` |
| Clock insertion | at most 595 ps, 200 ps in a slice | slice 266 ps at SS; top not built | run 9 |
| Clock skew | at most 100 ps, 40 ps in a slice | slice 43.7 ps at SS | run 9 |
| Static IR drop | 2.5% (1.5% slice, 1.0% top) | not measured | |
| Cells | slice 22,000, top 16,000 planned | slice 30,338, top 14,582 at synthesis | slot count record, `make synth-tru` |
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
--only lock,design,bench,mutants` at both levels, the slice flow through
placement with its early sign-off and floorplan check, and the top's early
sign-off on its netlist.

| Command | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs its eight runs |
| `make cases` | Regenerates the test cases in `tests/cases/` from the reference model |
| `make model` | Runs the Murphi protocol models (a few minutes; not in CI) |
| `make place-tru_slice` | Synthesis, floorplan, power grid, scan and placement of the slice |
| `make abstract-tru_slice` | The slice's LEF and its SS and FF Liberty models for the top |
| `make place-tru` | The same for the top, with the slice abstract |
| `make ci` | Everything that CI checks |

Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh clone; `make` rebuilds everything in it from committed files.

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

- The top misses setup by 45.5 ps at placement, in the feedback writer's
  merge buffer; its clock tree, routing and grid drop have not been run.
  Timing-driven global placement stops on the top's netlist (RSZ-2008), so
  the top is placed by wirelength.
- The slice's global routing overflows on M2 to M5 at 61.5% utilization,
  most of it from 5,250 hold buffers on ports whose hold budgets allow data to
  change 10 to 15 ps before the clock. Detailed routing, GDS, the hand-off
  views, flat timing and a whole `signoff` run are still to do.
- The slice's clock insertion (266 ps) is over the plan's 200 ps share.
- The slice is 38% over its planned cell count at eight slots; the
  specification's size limit for the slice (44,000 cells) holds.
- With eight slots the fallback queue holds every quad in flight, so
  parking, and the review case that overflows the queue, cannot occur; the
  parking path is switched off by a parameter.
- `signoff/pending` lists these misses under the project's own keys. The
  sign-off command accepts one list of open items, so there is no
  `tb/pending`; every bench run passes.
