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

**Status: first full pass done, not signed off.** Both levels are routed,
filled and streamed to GDS: the slice as run 19 and the top as run T20
(`runs/slice_run19.rst`, `runs/top_route.rst`). Slice, whole sign-off:
SIGNOFF FAIL with 21 checks passed; rtl now passes, and routing, drc,
lvs, slack, clocks and electrical fail, every routing, drc and lvs marker
in one corner beside staging bank 0. Top, whole sign-off: SIGNOFF FAIL
with 24 checks passed; equiv, rtl, crossings, lvs, IR drop and routing
pass, and drc, slack, clocks, electrical and levels fail. Flat timing across both levels misses
setup and hold, and flat insertion and skew miss their limits. The RTL is
frozen at commit 8cf133e (the implementation plan, section RTL freeze).
`signoff/pending` lists every miss that is known.

Run T20 was built in a scratch copy of the committed flow on the slice
views of run 18b, whose routed LEF is identical to run 19's, and with a
top netlist synthesized before `setundef -zero` entered `flow/synth.tcl`;
its sign-off ran on run 19's slice views and GDS. A fresh `make` rebuilds
the top from the committed synthesis. The summary of `make signoff` in
`runs/signoff_summary.txt` is that of runs 18b and T19; runs 19 and T20
were signed off by `signoff run` on each level and the own checks by
their make targets.

<img src="doc/images/tru_routed.png" width="640" alt="Routed tru">

*The routed block (`build/tru/8_final.odb` of run T20, drawn by
`scripts/layout_picture.py`): the M8 and M9 mesh over the four slices, and
the south strip with the two feedback SRAMs and the register-stage
regions. The routed slice is `doc/images/tru_slice_routed.png`.*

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
| Setup at 943 ps, slice | slack not negative | -122.1 ps at SS on the extracted final layout (101 endpoints, TNS -1.66 ns; staging bank 0's write data) | run 19, whole sign-off |
| Setup at 943 ps, top | slack not negative | -59.9 ps at SS in the top's sign-off (15 endpoints, slice 3's reset copy into its rst_n pin), output setup -35.3 ps (l1_valid); flat across both levels -122.1 ps (TNS -19.95 ns), the slices' own path | run T20, whole sign-off and `make flat-timing` |
| Hold, slice | slack not negative | -15.1 ps at FF on the extracted final layout (81 endpoints, staging bank 0's write data) | run 19, whole sign-off |
| Hold, top and flat | slack not negative | top -49.7 ps at SS (129 endpoints), -57.5 ps at FF (898 endpoints; slice 1's rsq_data into the reissue arbiter); flat -60.0 ps at SS, -64.8 ps at FF (TNS -17.37 ns) | run T20, whole sign-off and `make flat-timing` |
| Slice utilization | 53% | 54.28% on the final layout | run 19, `make check-utilization` |
| Channels between slices | at most 10 um | 6.912 um, 3.456 um at the edges | run T20, `make check-channels` |
| SLVT share | at most 35% of cells | 8.04% slice, 5.87% top, 7.70% over the block | runs 19 and T20, `make check-slvt` |
| Clock insertion | at most 595 ps | flat 600.9 ps at SS, 441.4 ps at FF; slice 335.3 ps from its pin | runs 19 and T20, `make flat-clock` |
| Clock skew | at most 100 ps | flat 168.1 ps at SS, 157.6 ps at FF; slice 123.2 ps; the slices' clock pins at 221.8 ps (slices 2 and 3) and 265.6 ps (slices 0 and 1) | runs 19 and T20, `make flat-clock` |
| Static IR drop | 2.5% (1.5% slice, 1.0% top) | slice passes (ideal supplies on its M5 pins); top 0.90% on VDD and 0.98% on VSS with the slices at their own run's 28.4 mW (ideal supplies on its M9 pins) | runs 19 and T20, whole sign-off |
| Cells | slice 44,000, top 32,000 | slice 30,200, top 15,647 at synthesis | runs 19 and T20 |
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
| `make signoff` | Both levels to GDS, then `signoff run` on each and the own checks below side by side, with a summary in `build/signoff/summary.txt` (hours) |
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
| Slice utilization | 53% | 54.28% on the final layout | run 19, `make check-utilization` |
| Channel widths | `make check-channels` | at most 10 um | `make flat-checks-bad` |
| SLVT share | at most 35% of cells | 8.04% slice, 5.87% top, 7.70% over the block | runs 19 and T20, `make check-slvt` |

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

- The slice's whole sign-off (run 19, `runs/slice_run19.rst`) fails
  routing (303 router markers), drc (12 M4 and 2 V4 spacing markers) and
  lvs (17 shorts), all in the corner beside staging bank 0's north-east
  corner, whose global-route overflow rose from 35 gcells in run 18b to
  91. It also fails slack (setup -122.1 ps at SS and hold -15.1 ps at FF,
  both at that bank's write data), clocks (port skew 80.2 ps at SS: the
  split copies of wide clock leaves are not balanced) and electrical (7
  slew pins, 6 unbuffered scan outputs). rtl, IR drop, gatesim and the
  rest pass. Run 18b, whose layout is gone from the build folder, failed
  slack by less (-45.2 ps) and routing by one marker, and passed drc and
  lvs.
- The next slice run needs room at that corner (staging bank 0 moved, or
  its read- and write-data logic kept out of the corner), the split leaf
  copies balanced, and buffers at the scan outputs.
- The timing ECO on the routed slice (`flow/eco.tcl`, `make
  eco-tru_slice`) repairs hold and setup on extracted parasitics, but its
  detailed route stops with a segmentation fault; the final stage
  therefore starts from the route (`FINAL_FROM`).
- The top (run T20, `runs/top_route.rst`), whole sign-off: setup -59.9 ps
  at SS (slice 3's reset copy into its rst_n pin), output setup -35.3 ps
  (l1_valid), hold -57.5 ps at FF (898 endpoints, slice 1's rsq_data into
  the reissue arbiter), 87 slew misses (hold buffers, and clock leaf
  buffer inputs, likely behind the split copies), 2,591 ports without a buffer (the
  sub-core ports that cross the north band straight to the slice pins),
  port skew 67.1 ps at SS, levels (the slice fails), and drc: 2 M4.AUX.3
  and 2 M4.S.1 markers at (371.6 to 371.9, 196.6 to 197.0) um, inside
  slice 3 at the slice's own crowded corner. The grid's M6 width and V7
  enclosure markers of run T19 (1,294 and 305) are gone. Equiv,
  rtl, crossings, lvs, IR drop (0.90% and 0.98%), routing (0 markers),
  power, gatesim and the bench pass.
- Flat timing across both levels (`make flat-timing`): setup -122.1 ps at
  SS (the slice's own path), hold -60.0 ps at SS and -64.8 ps at FF;
  flat insertion 600.9 ps and skew 168.1 ps at SS (`make flat-clock`),
  where the west pair of slices is clocked 44 ps after the east pair.
- The slice is 38% over its planned cell count at eight slots; the
  specification's size limit for the slice (44,000 cells) holds.
- With eight slots the fallback queue holds every quad in flight, so
  parking, and the review case that overflows the queue, cannot occur; the
  parking path is switched off by a parameter.
- `signoff/pending` lists these misses under the project's own keys. The
  sign-off command accepts one list of open items, so there is no
  `tb/pending`; every bench run passes.
