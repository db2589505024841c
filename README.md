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

*The routed slice of run 20c (`build/tru_slice/8_final.odb`, drawn by
`scripts/layout_picture.py`): the three 64x256 SRAMs in the west column,
the rows above staging bank 0 cut back, the north pins east of the column
and the descriptor SRAM with the LOD decision's fence at the south-east.
The routed block of run T20 is `doc/images/tru_routed.png`.*

**Status: not signed off.** No level has a SIGNOFF PASS. The figures
below come from the commits named in each row; the flow and records of
this state are at the commit that carries this README.

- Slice, run 20c (`runs/slice_run20.rst`), whole sign-off: SIGNOFF FAIL
  with 23 checks passed. drc, lvs, rtl, equiv, gatesim, mutants, IR drop
  and the outline goal pass. It fails routing (2 M4 markers at one of
  staging bank 1's pins), slack (setup -57.4 ps at SS into staging bank
  0's write data, hold -3.5 ps at FF), clocks (port skew 53.0 ps against
  47.15) and electrical (4 slew pins, 6 scan outputs without a buffer).
- Top, run T21 (`runs/top_t21.rst`): whole sign-off SIGNOFF FAIL with 24 checks passed; drc, lvs, routing (0 router markers), equiv, rtl, crossings and IR drop pass, and every sub-core port now has a buffer in the north band. It fails slack (setup -117.3 ps at SS, the feedback writer into a clock-gate enable; hold -32.2 ps at FF, 230 endpoints), clocks (port skew 57.1 ps), electrical (143 slew pins at SS, worst 521 ps) and levels. Its IR figure (0.61%) counted the slices without their own run's power, because the slice's run lay in another folder.
- Late change, run E20 (`runs/eco.rst`): the ECO on run 20c's routed
  database. The patched netlist is proved equivalent to the resynthesized patched RTL. Slice ECO whole sign-off: SIGNOFF FAIL with 25 passed; frozen (0 untouched cells moved), routing, drc, lvs, equiv, bench (9 runs) and the cells_moved goal pass; slack, clocks and electrical fail on the frozen design's own misses. Top ECO: SIGNOFF FAIL with 24 passed; its frozen check cannot run (the top's layout is unchanged, and sign-off refuses a start equal to the final layout), and slack, clocks, electrical and levels fail as in run T21.
- Flat timing and clock: `make flat-timing` on runs 20c and T21: setup -117.3 ps at SS, hold -13.1 ps at SS and -32.2 ps at FF. `make flat-clock`: insertion 556.1 ps (passes 595), skew 125.0 ps (fails 100).
- `make signoff` was not run end to end at this state: each level was
  built in a scratch copy of the committed flow and signed off with
  `signoff run` on its own, and the own checks ran by their make
  targets. `runs/signoff_summary.txt` still holds the make signoff of
  runs 18b and T19.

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
| Setup at 943 ps, slice | slack not negative | -57.4 ps (13 endpoints, TNS -0.128 ns; staging bank 0's write data); late change -56.8 ps | runs 20c and E20, sign-off |
| Hold, slice | slack not negative | -3.5 ps at FF (13 endpoints); late change -2.9 ps | runs 20c and E20, sign-off |
| Setup and hold, top | slack not negative | setup -117.3 ps at SS (37 endpoints), hold -32.2 ps at FF (230 endpoints) | run T21, sign-off |
| Flat timing | setup at SS, hold at SS and FF | setup -117.3 ps, hold -13.1 ps at SS and -32.2 ps at FF | `make flat-timing` on 20c and T21 |
| Clock insertion | at most 595 ps | flat 556.1 ps at SS; slice 319.4 ps from its pin (run 19: 335.3) | `make flat-clock`, run 20c |
| Clock skew | at most 100 ps | flat 125.0 ps at SS; slice 92.5 ps (run 19: 123.2) | `make flat-clock`, run 20c |
| Port skew | 5% of the period (47.15 ps) | slice 53.0 ps (run 19: 80.2), late change 50.2 ps; top 57.1 ps (run T20: 67.1) | sign-off |
| Slice utilization | 53% | 55.19% on the final layout | run 20c, `make check-utilization` |
| Outline | 105.408 x 164.16 um slice, 449.28 x 224.64 um block | as specified | sign-off goals |
| Late change, untouched cells moved | at most 5% of 37,538 (1,876) | 0 moved, 0 resized; 288 removed, 342 added | run E20, sign-off frozen and goals |
| Static IR drop | 2.5% (1.5% slice, 1.0% top) | slice 0.37% (run 20c), 0.37% (E20); top 0.61%, with the slices' power left out (run T21), so an estimate too low | sign-off |
| Channels between slices | at most 10 um | 6.912 um, 3.456 um at the edges (pass) | run T21, `make check-channels` |
| SLVT share | at most 35% of cells | 6.54% over the block (pass) | runs 20c and T21, `make check-slvt` |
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

- Slice (run 20c): setup into staging bank 0's write data (the bank is
  clocked 26 ps ahead of its launch flop, with two hold buffers on the
  path), hold -3.5 ps, port skew of the gated `rf_data` registers, two
  M4 markers at bank 1's pin (gone in the ECO's new route), 4 slew pins,
  and the 6 scan outputs, whose buffers the timing-driven global placement
  removed (marking them dont-touch lost their supply connections; still open). The pin
  placer should keep the tracks beside the clock pin free.
- Top (run T21): the feedback writer's enable path into a clock gate
  clocked 120 ps ahead of its launch flop, hold at the reissue arbiter's
  skid registers, 143 slew pins, port skew; the split clock buffers are
  hung by an estimate that leaves them up to 38 ps off.
- Flat skew 125.0 ps against 100.
- The timing ECO stage (`flow/eco.tcl`) now extracts copies of the wires
  and routes every net again along its guides, as the late change's ECO
  did in 38 minutes; it has not been run again, so the final stage still
  starts from the route.
- The top ECO's frozen check cannot run on an unchanged top layout.
- `make signoff` has not been run end to end at this state, and release
  1.0 has not been made: nothing is signed off.
- A helper's reading of the RTL suggests the six-cycle credit loop may not
  hold when a forced descriptor write holds back the return head; it was
  not tested.
- Seven mutants survive: four change no output under the interface's rules
  and three change only what it leaves open (`runs/own_checks.rst`).
- `signoff/pending` lists these misses under the project's own keys.
