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
The routed block of run T27 is `doc/images/tru_routed.png`.*

**Status: not signed off.** The slice (run 26) and the late change on it
(run E28) have a SIGNOFF PASS; the top does not. The newest figures come
from runs 26, E28 and T27, built in the checkout's build folder (T27 from
run T25's route of `make signoff` at commit 06bd38e, with the scripts of
commit 11c2221), not from one `make signoff` on a clean checkout.

- Slice, run 26 (`runs/slice_run26.rst`): **SIGNOFF PASS**, 29 passed.
  Setup +12.8 ps at SS, hold +0.7 ps at FF, port skew 46.5 ps at FF
  against 47.15, clock skew 87.1 ps, no slew pin over (worst 319 of 320
  ps), routing, drc and lvs clean. The margins are thin.
- Late change E28 on run 26 (`runs/eco.rst`): **SIGNOFF PASS**
  (`signoff/tru_slice_eco.toml`), 30 passed. The change is now routed
  locally (every untouched net keeps its frozen wire), then repaired in a
  local second round: setup +12.9 ps, hold +1.6 ps, 0 markers, frozen
  passes every item, 0 of the 37,471 untouched cells moved (goal at most
  1,876), 356 cells added, 288 removed.
- Top, run T27 (`runs/top_t27.rst`) with run 26's views: SIGNOFF FAIL, 27
  passed; failed: slack, electrical, record. Setup -69.0 ps at SS (21
  endpoints; T26 -151.1), the feedback writer's pick from `hold_mask`,
  whose cone runs about 970 ps along the strip from x = 67 to 376 um and
  back; output setup -48.5 ps at `l1_valid`; hold -6.3 ps at FF (9 scan
  inputs); 15 slew pins at SS. Clocks now pass (clock slew 34.1 ps at TT,
  port skew at most 31.7 ps); drc, lvs, routing, levels and IR (0.97%)
  pass.
- Flat, on runs 26 and T27 (`make flat-timing`, `make flat-clock`):
  setup -69.0 ps at SS, hold -3.7 ps at SS and -11.2 ps at FF (slice 0's
  `rsq_data` into the reissue arbiter's skid registers); insertion 602.2
  ps (fails 595; T26 574.3) and skew 151.3 ps at SS (fails 100): the top's
  latest gated registers are 112.7 ps after the slices' mean. On E28 and
  T27: setup -69.0 ps, hold -3.6 ps at SS and -11.1 ps at FF; insertion 602.2 ps and skew
  151.4 ps at SS.
- Top with the late change (T27 with E28, `signoff/tru_eco.toml`):
  SIGNOFF FAIL, 27 passed; failed: slack and electrical (T27's own
  misses), record (figures of an earlier top; a `--record` run renewed
  them in `runs/signoff.csv`); open: frozen (signoff stops
  on a top layout that the change leaves as frozen, a `tool:` row;
  `make eco-top-unchanged` stands in and passes). Levels, drc, lvs, clocks
  and IR (0.97%) pass.
- Own checks on runs 26 and T27: scan shift and four-state at the top,
  channels and SLVT (6.59% slice, 5.95% top) pass; the slice's own checks
  stand from run 26. `make handoff` and its ECO variant built the hand-off
  views (24 each) on runs 26 and T27 and on E28 and T27.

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
| Setup at 943 ps, slice | slack not negative | +12.8 ps (run 26, passes); late change +12.9 ps (E28, passes) | runs 26 and E28, sign-off |
| Hold, slice | slack not negative | +0.7 ps at FF (run 26, passes); late change +1.6 ps (E28, passes) | runs 26 and E28, sign-off |
| Setup and hold, top | slack not negative | setup -69.0 ps at SS (21 endpoints), output setup -48.5 ps (`l1_valid`), hold -6.3 ps at FF (9 endpoints) | run T27, sign-off |
| Flat timing | setup at SS, hold at SS and FF | setup -69.0 ps, hold -3.7 ps at SS and -11.2 ps at FF; with E28 -69.0, -3.6 and -11.1 ps | `make flat-timing` on 26 and T27, and on E28 and T27 |
| Clock insertion | at most 595 ps | flat 602.2 ps at SS (fails; T26 574.3 ps); slice 272.0 ps mean from its pin (run 26) | `make flat-clock` on 26 and T27; sign-off |
| Clock skew | at most 100 ps | flat 151.3 ps at SS (fails), 107.4 ps at FF; slice 87.1 ps (run 26) | `make flat-clock` on 26 and T27; sign-off |
| Port skew | 5% of the period (47.15 ps) | slice 46.5 ps at FF (run 26, passes); top at most 31.7 ps (run T27, passes) | sign-off, runs 26 and T27 |
| Slice utilization | 53% | 55.16% (run 26, passes 53% +- 3 in `make check-utilization`) | run 26 |
| Outline | 105.408 x 164.16 um slice, 449.28 x 224.64 um block | as specified | sign-off goals |
| Late change, untouched cells moved | at most 5% of the untouched cells (1,876) | 0 moved (E28; sign-off frozen and the cells_moved goal pass) | run E28, sign-off |
| Static IR drop | 2.5% (1.5% slice, 1.0% top) | slice 0.31% (run 26); top 0.97% with the slices at their run's power (run T27) | sign-off |
| Channels between slices | at most 10 um | 6.912 um, 3.456 um at the edges (pass) | run T27, `make check-channels` |
| SLVT share | at most 35% of cells | slice 6.59%, top 5.95% (pass) | runs 26 and T27, `make check-slvt` |
| Coverage, lines and branches | 90% | pass at both levels, frozen and late change | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | slice 28 and 18, top 29 and 20 (commit a94626d) | `signoff run --only mutants` |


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
56120ae (empty HOME, 7 of 7 steps in about 13 minutes).

| Command | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs its ten runs |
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
| The top's layout unchanged by the late change (in place of signoff's frozen check, see Open items) | `make eco-top-unchanged` | the top's shapes, instances and cells outside `tru_slice` equal in the frozen and the ECO's GDS | its self test, in the same command, moves one top-level shape and must find it |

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

- Top setup (run T27): -69.0 ps on the feedback writer's pick
  (`hold_mask` into `hold_mask` and the input register), whose cone runs
  about 970 ps along the strip from x = 67 to 376 um and back, one part
  near each slice's held record. ECO repairs cannot mend that, and a
  trial of timing-driven global placement (T28p) ended at -119.0 ps on the
  same pick at global route against the committed flow's -13.1 ps: the
  cure lies in the writer's RTL, which the freeze puts behind a review.
  Output setup at `l1_valid` -48.5 ps (from the core reset synchronizer).
- Top clock tree: flat insertion 602.2 ps (limit 595) and skew 151.3 ps
  at SS. The local round's clock buffer at a far gate's registers mended
  the top's clock slew but made that leaf later; the late gated leaves
  need hanging on earlier tree nets.
- Top hold -6.3 ps at FF (9 scan inputs behind a delayed register leaf,
  judged without its input net's wire), 15 slew pins at SS; flat hold
  -11.2 ps at FF from the slices' `rsq_data` into the skid registers.
- The local routes stop on DRT-1231 at pins of untouched nets beside new
  wires; the make rules route the stopping pin's nets and the scan-enable
  nets again and retry from their checkpoint (T27: three attempts, about
  70 minutes; E28's change route: two).
- Runs 26, E28 and T27 were not made by one `make signoff` from a clean
  checkout (about seven hours, longer than a working session here).
- signoff's frozen check stops on the top's ECO configuration, since the
  late change leaves the top's layout byte for byte as frozen (a `tool:`
  row in `signoff/pending`); `make eco-top-unchanged` stands in and
  passes.
- The hand-off's SS and TT SPEF of the top were byte for byte the same
  in an earlier build (06bd38e); in this session's build on T27 they
  differ at both levels. The cause of the earlier pair was not found.
- Release 1.0 has not been made: the top is not signed off.
- With `test_mode` high, where the reset synchronizers are bypassed, a
  `cfg_rst_n` pulse that only `clk` sees while the two sides of the
  register port link again after an earlier reset leaves the port
  unanswered until the next reset (a stand-alone sweep of double pulses;
  single pulses pass in both modes). Register access in test mode is
  outside functional use; the bench does not run it.
- Five mutants survive: three change no output under the interface's rules
  and two change only order or timing that it leaves open
  (`runs/own_checks.rst`).
- `signoff/pending` lists these misses under the project's own keys, and
  the frozen check's stop under `tru_eco:frozen`.
