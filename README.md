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

*The routed slice of run 23 (`build/tru_slice/8_final.odb`, drawn by
`scripts/layout_picture.py`): the three 64x256 SRAMs in the west column,
the rows above staging bank 0 cut back, the north pins east of the column
and the descriptor SRAM with the LOD decision's fence at the south-east.
The routed block of run T24 is `doc/images/tru_routed.png`.*

**Status: not signed off.** No level has a SIGNOFF PASS. The runs of
this state were built by the committed flow's make targets, step by step,
in the checkout's own build folder (slice run 23, top run T24) or in a
scratch copy (slice run 24, probe T24b); `make signoff` was not run end
to end. The flow at the commit that carries this README differs from
theirs in three places, each measured by one of these runs: the SRAMs'
own clock buffers (run 24), the ECO stage's full reroute and 5 ps hold
margin (runs 22 to 24), and the feedback writer's cells out of the top's
stage regions (probe T24b, at global route only).

- Slice, run 23 (`runs/slice_run23.rst`): the committed flow from
  synthesis, which repeated run 22 up to the route; its ECO stage with an
  8 ps hold margin took 1,311 hold buffers. SIGNOFF FAIL, 25 passed: hold
  passes; setup -45.8 ps at SS, port skew 58.0 ps, 9 slew pins;
  utilization 56.3% on the flow's count. The margin is back at 5 ps.
- Slice, run 24 (`runs/slice_run24.rst`): run 23's placement with each
  SRAM's clock pin behind a buffer of its own. Sign-off's clocks check
  passes at every corner (port skew 38.9 ps, clock skew 82.2 ps); its
  ECO stage's route stalled and its final layout was made from the route,
  so setup (-10.7 ps), hold (-2.5 ps at FF), 2 slew pins, the scan-output
  buffers and the route's short at bank 1 remain; size, equiv and gatesim
  could not run in the scratch copy (no synthesized netlist there).
- Top, run T24 (`runs/top_t24.rst`), on run 23's views, with the
  feedback writer's `in_record` enabled from two flops: SIGNOFF FAIL with 25 passed; failed: slack, clocks, electrical, levels, record.
  Setup -168.4 ps at SS (T23: -196.3), now the writer's record pick
  across the strip into `in_record`'s data; hold -36.8 ps at FF (its ECO
  stage was stopped and the final ran from the route); port skew 71.7 ps
  at 18 of 769 registers; 116 slew pins at SS; drc, lvs and routing pass.
  Probe T24b, with the writer's cells out of the slices' stage regions,
  read -26.0 ps at the global route against T24's -159.1 ps; not routed.
- Late change, run E22 (`runs/eco.rst`) on run 22 stands as recorded;
  it was not run again on runs 23 or 24.
- Flat, on runs 23 and T24: `make flat-timing` setup -168.4 ps at SS,
  hold -18.0 ps at SS and -36.8 ps at FF; `make flat-clock` insertion
  607.7 ps (fails 595), skew 159.7 ps at SS (fails 100).
- The hand-off views were not built again from these runs.
- `runs/signoff_summary.txt` still holds the make signoff of runs 18b and
  T19.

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
| Setup at 943 ps, slice | slack not negative | -45.8 ps (run 23, ECO hold margin 8 ps); -10.7 ps from the route (run 24); run 22 +10.1 ps; late change +15.6 ps (E22) | runs 23, 24, 22, E22, sign-off |
| Hold, slice | slack not negative | passes (run 23); -2.5 ps at FF from the route (run 24, 13 endpoints); late change -2.5 ps (E22) | runs 23, 24, E22, sign-off |
| Setup and hold, top | slack not negative | setup -168.4 ps at SS (160 endpoints), hold -36.8 ps at FF (388 endpoints; final from the route) | run T24, sign-off |
| Flat timing | setup at SS, hold at SS and FF | setup -168.4 ps, hold -18.0 ps at SS and -36.8 ps at FF | `make flat-timing` on 23 and T24 |
| Clock insertion | at most 595 ps | flat 607.7 ps at SS (fails); slice 262.5 ps mean from its pin (run 24) | `make flat-clock` on 23 and T24; sign-off |
| Clock skew | at most 100 ps | flat 159.7 ps at SS; slice 82.2 ps (run 24), 97.3 ps (run 23) | `make flat-clock` on 23 and T24; sign-off |
| Port skew | 5% of the period (47.15 ps) | slice 38.9 ps (run 24, final from the route; passes), 58.0 ps (run 23); top 71.7 ps at SS (18 of 769) | sign-off, runs 24, 23, T24 |
| Slice utilization | 53% | 56.3% on the flow's count (run 23, 1,311 hold buffers); 55.63% (run 22, passes 53% +- 3) | runs 23 and 22 |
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
f6bf881 (empty HOME, 7 of 7 steps in about 15 minutes; the slowest, the
top's function checks, 525 s).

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

- Slice: the committed flow (SRAM clock buffers, ECO stage at 5 ps of
  hold margin with a full reroute) has not yet run end to end. Run 24
  shows the clock fix (port skew passes); run 22 shows the ECO stage at
  5 ps (setup +10.1 ps, hold -1.8 ps at FF). The ECO stage's full
  reroute costs about 16 ps of setup and 7 ps of hold and can create slew
  pins that it no longer sees; routing only the touched nets stopped on
  DRT-1231 in runs 23 and 24 (pins without an access point on untouched
  flops), and a second route in the same session stalled.
- Top (run T24): the feedback writer's one-of-four record pick across
  the strip (-168.4 ps), whose hold registers the stage regions held under
  the slices; with them freed (probe T24b, committed) -26.0 ps at the
  global route, not yet routed. Next: the reissue arbiter's `head_valid`
  into `rsq_desc` (-111.2 ps flat). Hold -36.8 ps at FF without the ECO
  stage; port skew 71.7 ps (`rsq_data[242]_reg`); 116 slew pins.
- Flat insertion 607.7 ps and skew 159.7 ps: the slice pins of slices 0
  and 1 are clocked 15 ps ahead of slices 2 and 3, and the top's
  registers came 30 ps after the slices' at the global route.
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
