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
