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

*The routed slice of run 21 (`build/tru_slice/8_final.odb`, drawn by
`scripts/layout_picture.py`): the three 64x256 SRAMs in the west column,
the rows above staging bank 0 cut back, the north pins east of the column
and the descriptor SRAM with the LOD decision's fence at the south-east.
The routed block of run T22 is `doc/images/tru_routed.png`.*

**Status: not signed off.** No level has a SIGNOFF PASS. The figures
below come from runs of the committed flow in scratch copies, named in
each row; the flow and records of this state are at the commit that
carries this README.

- Slice, run 21 (`runs/slice_run21.rst`): run 20c's routed layout through
  the timing ECO stage (`flow/eco.tcl`), which the final stage now starts
  from. Whole sign-off: SIGNOFF FAIL with 24 checks passed. drc, lvs,
  routing (0 router markers), rtl, equiv, gatesim, mutants, IR drop
  (0.37%) and the outline goal pass; hold passes (+4.0 ps at FF), and
  every scan output has a buffer. It fails slack (setup -4.8 ps at SS at
  one endpoint, staging bank 0's write data; run 20c: -57.4 ps), clocks
  (port skew 54.4 ps against 47.15) and electrical (6 slew pins at SS).
  `make check-utilization` fails: 56.12% against 53% +- 3 (the ECO's
  1,379 hold buffers).
- Top, run T22 (`runs/top_t22.rst`), on run 21's views: whole sign-off
  SIGNOFF FAIL with 24 checks passed; drc, lvs, routing (0 markers),
  equiv, rtl, crossings and IR drop (0.97%, with the slices at their
  run's power) pass. It fails slack (setup -145.2 ps at SS, the feedback
  writer's `hold_mask` flops into `in_record` and its gate's enable, with
  up to 168 ps of skew between them; hold -28.9 ps at FF), clocks (port
  skew 64.9 ps at one register, slice 0's reset copy; 10 clock pins over
  the 60 ps slew at TT), electrical (64 slew pins at SS) and levels. Run
  T21 had setup -117.3 ps, 113 port registers over and 143 slew pins.
  The timing ECO stage stopped on the top (its scan-output step).
- Late change, run E21 (`runs/eco.rst`): the ECO on run 21's routed
  database. Slice ECO whole sign-off: SIGNOFF FAIL with 24 passed; frozen
  (0 untouched cells moved), equiv, drc, lvs, bench and the cells_moved
  goal pass; routing (2 M4 markers at staging bank 1's pin), slack
  (setup -5.3 ps), clocks and electrical fail. Top ECO: see
  `runs/eco.rst`; its frozen check cannot run on an unchanged top layout.
- Flat, on runs 21 and T22: `make flat-timing` setup -145.2 ps at SS,
  hold -34.9 ps at SS and -35.8 ps at FF; `make flat-clock` insertion
  580.7 ps (passes 595), skew 138.3 ps at SS (fails 100).
- `make handoff` built the 24 views of both levels from runs 21 and T22
  in a scratch copy, and those of the ECO from run E21.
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
| Setup at 943 ps, slice | slack not negative | -4.8 ps (1 endpoint; staging bank 0's write data); late change -5.3 ps (3 endpoints) | runs 21 and E21, sign-off |
| Hold, slice | slack not negative | +4.0 ps at FF (pass); late change passes | runs 21 and E21, sign-off |
| Setup and hold, top | slack not negative | setup -145.2 ps at SS (76 endpoints), hold -28.9 ps at FF (362 endpoints) | run T22, sign-off |
| Flat timing | setup at SS, hold at SS and FF | setup -145.2 ps, hold -34.9 ps at SS and -35.8 ps at FF | `make flat-timing` on 21 and T22 |
| Clock insertion | at most 595 ps | flat 580.7 ps at SS; slice 328.2 ps from its pin | `make flat-clock`, run 21 |
| Clock skew | at most 100 ps | flat 138.3 ps at SS; slice 93.5 ps | `make flat-clock`, run 21 |
| Port skew | 5% of the period (47.15 ps) | slice 54.4 ps (82 of 1,754 registers), late change 55.5 ps; top 64.9 ps (1 of 769) | sign-off, runs 21, E21, T22 |
| Slice utilization | 53% | 56.12% on the final layout (fails 53% +- 3) | run 21, `make check-utilization` |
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

- Slice (run 21): setup -4.8 ps into staging bank 0's write data; port
  skew of the gated `rf_data` registers, whose gate copies hang about 30
  ps of wire from their leaf buffer; 6 slew pins on long nets behind
  placement buffers, which the ECO stage's `repair_design` saw only by
  wire-load model (it runs without estimated parasitics, EST-0027);
  utilization 56.12% after the ECO's 8 ps hold margin. The pin placer
  should keep the tracks beside the clock pin free (the late change's
  route keeps 2 markers at staging bank 1's pin).
- Top (run T22): the feedback writer's `hold_mask` flops and `in_record`
  clocked up to 168 ps apart, and the enable of `in_record`'s gate; the
  split clock buffers are hung by an estimate that global routing moves
  by up to 80 ps; hold at the reissue arbiter's skid registers; 64 slew
  pins; slice 0's reset copy 64.9 ps off the mean.
- The timing ECO stage stops on the top in its scan-output step (Tcl
  error `invalid character "]"`), so the top's final stage still starts
  from the route.
- Flat skew 138.3 ps against 100.
- The top ECO's frozen check cannot run on an unchanged top layout.
- The hand-off's SS and TT SPEF of the top are byte for byte the same,
  while the slice's differ; not yet looked into.
- `make signoff` has not been run end to end at this state, and release
  1.0 has not been made: nothing is signed off.
- A helper's reading of the RTL suggests the six-cycle credit loop may not
  hold when a forced descriptor write holds back the return head; it was
  not tested.
- Seven mutants survive: four change no output under the interface's rules
  and three change only what it leaves open (`runs/own_checks.rst`).
- `signoff/pending` lists these misses under the project's own keys.
