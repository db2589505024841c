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

**Status: first full pass under way, not signed off (commit 248ac40 and
the records after it).** The slice is routed, filled and streamed to GDS
from run 18, with its views for the top; its first whole `signoff run`
ended SIGNOFF FAIL with 19 checks passed (`runs/slice_eco.rst`). The top
has its clock tree on the routed slice's views (run T15, setup -10.1 ps,
hold +6.4 ps); its global route overflowed, so it has no route, GDS or
sign-off yet. `signoff/pending` lists every miss that is known. RTL
freeze is not declared.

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
| Setup at 943 ps, slice | slack not negative | -45.2 ps at SS on the extracted final layout (58 endpoints, TNS -0.44 ns) | run 18, whole sign-off |
| Setup at 943 ps, top | slack not negative | +1.7 ps placed (run T14); -10.1 ps after the clock tree on the routed slice's views | runs T14, T15 |
| Hold, slice | slack not negative | -16.2 ps at FF on the extracted final layout (176 scan-in pins) | run 18, whole sign-off |
| Slice utilization | 53% | 52.72% on the final layout | run 18, `make check-utilization` |
| Channels between slices | at most 10 um | 6.912 um, 3.456 um at the edges | floorplan |
| SLVT share | at most 35% of cells | 6.61% slice, 5.90% top, on the clock-tree databases | `own_checks` |
| Clock insertion | at most 595 ps | slice 292 ps from its pin after its tree, 354 ps at global route; top 534.6 ps to its latest register, slice registers' mean 493.1 ps (estimate on the clock-tree views) | runs 14, 17, T12 |
| Clock skew | at most 100 ps | slice 61 ps at SS after its tree, 106 ps at global route; flat figure not measured yet | runs 14, 17 |
| Static IR drop | 2.5% (1.5% slice, 1.0% top) | slice: sign-off's ir check passed (ideal supplies on its M5 pins); top not measured | run 18, whole sign-off |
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
top's early sign-off on its netlist. A clean clone passed it at commit
248ac40 (empty HOME, 7 of 7 steps; the slowest, the slice flow, 741 s).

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

- The slice's whole sign-off (run 18's layout, `runs/slice_eco.rst`)
  failed slack (setup -45.2 ps at SS in staging bank 1's
  read-modify-write, a 122 um detour of an SRAM read pin; hold -16.2 ps
  at FF on 176 scan-in pins), electrical (123 pins over the slew limit on
  the scan-enable tree, 40 unbuffered iss_desc inputs), clocks (clock
  slew 85.9 ps at TT), routing (one M3 spacing marker), rtl (netlist and
  RTL registers not all paired; not examined), gatesim (an assertion
  before reset, since removed) and drc (no GDS then). It passed bench,
  coverage, mutants, power, IR drop, crossings, exceptions and the SDC
  checks.
- The timing ECO on the routed slice (`flow/eco.tcl`, `make
  eco-tru_slice`) repairs hold (430 buffers) and setup on extracted
  parasitics, but its detailed route stops with a segmentation fault;
  the final stage therefore starts from the route (`FINAL_FROM`).
- The routed slice's timing views were first written without its
  parasitics; `flow/timing_model.tcl` now reads them through a SPEF.
- The top (run T15): after its clock tree setup misses by 10.1 ps at
  clock-gate enables fed from rsq_ready; its global route with 10
  congestion iterations left 396 gcells over (limit 64). Route, GDS,
  grid drop, whole sign-off and the flat timing and clock checks are
  still to do.
- RTL freeze is not declared. The feedback writer's buffer-full flag is
  now a register (commit f367d58), which took the top's placed slack from
  -56.5 ps to +1.0 ps.
- The slice is 38% over its planned cell count at eight slots; the
  specification's size limit for the slice (44,000 cells) holds.
- With eight slots the fallback queue holds every quad in flight, so
  parking, and the review case that overflows the queue, cannot occur; the
  parking path is switched off by a parameter.
- The four registered copies of the core reset are kept apart as
  instances of `tru_reset_copy` (commit f367d58).
- `signoff/pending` lists these misses under the project's own keys. The
  sign-off command accepts one list of open items, so there is no
  `tb/pending`; every bench run passes.
