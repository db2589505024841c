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

**Status: first full pass done, not signed off (commit 526fe71 and the
records after it).** Both levels are routed, filled and streamed to GDS
from empty build folders: the slice as run 18b, the top as run T19 (0
router markers). `make signoff` ran both whole sign-offs, in both modes,
and the own checks; its summary is `runs/signoff_summary.txt`. Slice:
SIGNOFF FAIL with 22 checks passed (rtl, routing, slack, clocks and
electrical fail, `runs/slice_signoff.rst`). Top, its run with
`--record`: SIGNOFF FAIL with 19 checks passed (routing, power, gatesim,
bench, coverage and mutants among them); equiv, rtl, crossings (listed
since, and passing alone), IR drop, drc, lvs, slack, clocks, electrical
and levels fail (`runs/top_route.rst`).
Flat timing across both levels misses setup and hold; flat insertion
meets 595 ps and flat skew misses 100 ps. The RTL is frozen at commit
8cf133e (the implementation plan, section RTL freeze). `signoff/pending`
lists every miss that is known.

<img src="doc/images/tru_routed.png" width="640" alt="Routed tru">

*The routed block (`build/tru/8_final.odb` of run T19, drawn by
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
| Setup at 943 ps, slice | slack not negative | -45.2 ps at SS on the extracted final layout (58 endpoints, TNS -0.44 ns) | run 18b, whole sign-off |
| Setup at 943 ps, top | slack not negative | -58.7 ps at SS in the top's sign-off (30 endpoints, l1_ready to the feedback writer's queue count); flat across both levels -112.5 ps (TNS -2.81 ns) | run T19, whole sign-off and `make flat-timing` |
| Hold, slice | slack not negative | -16.2 ps at FF on the extracted final layout (176 scan-in pins), -7.0 ps at SS (one input) | run 18b, whole sign-off |
| Hold, top and flat | slack not negative | top -50.7 ps at SS (207 endpoints, slice 2's feedback records into the writer), -50.3 ps at FF (641 endpoints); flat -62.2 ps at SS, -56.2 ps at FF (TNS -11.15 ns) | run T19, whole sign-off and `make flat-timing` |
| Slice utilization | 53% | 52.72% on the final layout | run 18b, `make check-utilization` |
| Channels between slices | at most 10 um | 6.912 um, 3.456 um at the edges | run T19, `make check-channels` |
| SLVT share | at most 35% of cells | 6.92% slice, 5.83% top, 6.76% over the block | runs 18b and T19, `make check-slvt` |
| Clock insertion | at most 595 ps | flat 570.9 ps at SS (route_valid[3]), 406.2 ps at FF; slice 320.9 ps from its pin | runs 18b and T19, `make flat-clock` |
| Clock skew | at most 100 ps | flat 133.2 ps at SS, 110.8 ps at FF; slice 91.0 ps; the slices' clock pins at 234.3 to 264.5 ps | runs 18b and T19, `make flat-clock` |
| Static IR drop | 2.5% (1.5% slice, 1.0% top) | slice passes (ideal supplies on its M5 pins); top 1.01% on VDD and 1.71% on VSS with the slices at their own run's power (ideal supplies on its M9 pins) | runs 18b and T19, whole sign-off |
| Cells | slice 44,000, top 32,000 | slice 30,338, top 15,647 at synthesis | `make synth-tru_slice synth-tru` (runs 18b, T17) |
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

- The slice's whole sign-off (run 18b, `runs/slice_signoff.rst`) fails
  slack (setup -45.2 ps at SS in staging bank 1's read-modify-write, a
  122 um detour of an SRAM read pin; hold -16.2 ps at FF on 176 scan-in
  pins and -7.0 ps at SS on one input), electrical (123 pins over the
  slew limit on the scan-enable tree, 40 unbuffered iss_desc inputs),
  clocks (clock slew 85.9 ps at TT), routing (one M3 spacing marker) and
  rtl. It passes the other 22 checks, drc, lvs, gatesim, IR drop and the
  record among them.
- rtl: synthesis merges the words of unpacked arrays before it names
  their flops, so 1,045 registers stay unpaired each way. Mapping the
  arrays first pairs them all and leaves 12 staging-bank address inputs
  and 4 registers open (`runs/slice_rtl_names.rst`); the change alters
  the slice's netlist and waits for its next rebuild.
- The timing ECO on the routed slice (`flow/eco.tcl`, `make
  eco-tru_slice`) repairs hold and setup on extracted parasitics, but its
  detailed route stops with a segmentation fault; the final stage
  therefore starts from the route (`FINAL_FROM`).
- The top (run T19, `runs/top_route.rst`), whole sign-off: setup -58.7
  ps at SS (30 endpoints, l1_ready to the feedback writer's queue count),
  hold -50.7 ps at SS and -50.3 ps at FF (slice 2's feedback records into
  the writer's held record; scan-in pins), 184 slew misses (the reset
  synchronizers), 2,555 ports without a buffer, clock slew 125.6 ps at TT,
  85 crossings without an entry in the configuration (now listed, and
  `--only crossings` passes 8 of 8 items), u_slice0's scan-in
  pins in equiv and rtl, 1,200 n-wells without a tap in lvs, 1,294 M6
  width and 305 V7 enclosure markers in drc at x = 182 to 190 um, and no
  IR drop of 1.71% on VSS with the slices' power counted. Its routing,
  power, gatesim, bench, coverage and mutants pass.
- Flat timing across both levels (`make flat-timing`): setup -112.5 ps
  at SS, hold -62.2 ps at SS and -56.2 ps at FF; flat skew 133.2 ps at SS
  (`make flat-clock`), where the slices' clock pins spread from 234.3 to
  264.5 ps. The top's clock nets route on M6 and M7 only, leaves too.
- Next top run: clock leaves on the lower layers, the slice branch
  balanced on routed parasitics, and hold repair with margin on extracted
  parasitics; the ECO stage is still kept out of the chain.
- The slice is 38% over its planned cell count at eight slots; the
  specification's size limit for the slice (44,000 cells) holds.
- With eight slots the fallback queue holds every quad in flight, so
  parking, and the review case that overflows the queue, cannot occur; the
  parking path is switched off by a parameter.
- `signoff/pending` lists these misses under the project's own keys. The
  sign-off command accepts one list of open items, so there is no
  `tb/pending`; every bench run passes.
