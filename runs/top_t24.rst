Top: run T24 on slice run 23's views, and probe T24b
====================================================

Run T24 is the committed top flow at commit 0a750b3 on the views of slice
run 23, in the checkout's own build folder: ``make place-tru THREADS=4``,
then ``make gds-tru THREADS=8``. One change reaches the top's netlist:
the feedback writer's ``in_record`` loads whenever the register may take
a record (``in_take``, from two flops), so that ``hold_mask`` and the
record pick no longer reach the enable of its clock gates, the worst
path of runs T21 to T23. The bench, coverage and mutants at the top pass
with it (``signoff run signoff/tru.toml --only
lock,design,bench,mutants,coverage``: 2 survivors of 30 mutants).

Figures
-------

Synthesis and placement: 12,516 cells, 17.4% of the rows. The tree:
26 wide leaves split into 111 copies, three balancing rounds, the top's
registers at 519.3 ps against the slices' 514.6 ps. At the global route
before repair setup read -119.0 ps (T23: -149.5 ps); after the repairs
-159.1 ps (TNS -1.13 ns), hold TNS -47.1 ps, insertion 637.2 ps at SS on
global-route parasitics. The detailed route took 45.7 minutes at eight
threads beside two other runs (peak 18.1 GB) and ended with 0 markers.

The ECO stage read setup -168.4 ps (TNS -3.81 ns) and hold -36.8 ps (TNS
-2.28 ns) on its extraction; its slew repair inserted 17 buffers, setup
repair resized 91 cells and hold repair inserted 947 buffers; it was then
stopped before its route,
since the route of the touched nets alone had just stalled in slice run 24
(``runs/slice_run24.rst``) and the session had no time for a stalled top.
The final stage ran from the route instead (``make gds-tru
FINAL_FROM_tru=7_route THREADS=8``): setup -168.4 ps, hold -36.8 ps,
insertion 607.7 ps at SS.

Whole sign-off (``signoff run signoff/tru.toml --out build/signoff/tru
-j 3``, beside run 23's own sign-off in ``build/signoff/tru_slice``): it
fails slack (setup -168.4 ps at SS, 160 endpoints; hold -36.8 ps at FF,
388 endpoints, ``route_data[274]_reg`` into ``u_slice_reset1``'s scan
input), clocks (port skew 71.7 ps at SS, 66.0 at TT, 62.0 at FF;
``rsq_data[242]_reg`` at 605.1 ps against a mean of 533.3; clock slew
passes) and electrical (116 slew pins at SS, ``_13163_/A2`` 655.7 ps);
drc, lvs, routing, equiv, gatesim, bench, coverage, mutants, ir, power
and the goals pass; levels fails on run 23's own verdict, and record on
the figures of T23 in ``runs/signoff.csv``, which were not renewed::

  SIGNOFF FAIL tru (not signed off): 25 passed; failed: slack, clocks,
        electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Flat timing and clock on runs 23 and T24 (``make flat-timing flat-clock
FLAT_THREADS=2``): setup -168.4 ps at SS (TNS -5.36 ns), hold -18.0 ps at
SS and -36.8 ps at FF; insertion 607.7 ps at SS (fails 595), skew 159.7
ps (448.1 to 607.7 ps; fails 100). The slice pins see 227.7 and 227.9 ps
(slices 0 and 1) against 243.3 and 242.3 ps (slices 2 and 3).

The worst path
--------------

The path that T21 to T23 ended at the gate enable now ends at the
record's data pins, from the other side of the strip::

  u_feedback_writer.hold_valid[1]_reg (clock 577.2 ps)  QN 137.4 ps at a 215.6 ps slew
  -> pick logic, 3 wire buffers, OR3, BUFx6f, BUFx12f (8 loads), rebuffer
  -> _13945_ OAI22x1 (23.8 fF, 270.7 ps slew), 3 wire buffers, AO221x1
  -> u_feedback_writer.in_record[16]_reg/D (clock 512.0 ps)      -159.1 ps (global route)

1,033 ps of data path, 65 ps of skew against it. The cause is in the
floorplan: the stage regions (``flow/floorplan_tru.tcl``) hold every cell
within two gates of a slice's south pins under that slice, and the
writer's ``hold_valid`` and ``hold_record`` registers are such cells. The
one-of-four record pick and its select thus span the strip, out from the
slice that holds the record and back to the input register.

Probe T24b: the writer's cells out of the stage regions
-------------------------------------------------------

In a scratch copy (``/var/cache/tru-scratch/t24b``, T24's netlist, three
threads), the stage regions skip every cell of ``u_feedback_writer``
(42 fewer cells a region); placement, tree and global route by ``make
build/tru/7_1_grt.odb``:

========================== ====================== ======================
At global route, SS        T24                    T24b
========================== ====================== ======================
setup before repair        -119.0 ps, TNS -6.96   -135.2 ps, TNS -4.01
                           ns                     ns
setup after repairs        -159.1 ps, TNS -1.13   -26.0 ps, TNS -0.12 ns
                           ns
hold TNS after repairs     -47.1 ps               -44.8 ps
overflow                   in the limit           6 gcells in the open
insertion                  637.2 ps               645.5 ps
========================== ====================== ======================

Its worst path is the writer's ``hold_mask[3]`` to ``hold_mask[1]``
(-26.0 ps, clocks 566.9 and 524.8 ps, through 8 wire buffers), then
``hold_valid[0]`` to ``in_record[24]``. The probe was not routed in this
session. The change is in the committed floorplan (commit 8e5d044); run
T24 was built before it.

What stays open
---------------

- Setup: the writer's pick (above); the reissue arbiter's ``head_valid``
  into ``rsq_desc`` (-111.2 ps in flat timing).
- Hold: 947 buffers were placed by the stopped ECO stage and not kept;
  the final layout has the route's hold (-36.8 ps at FF).
- Clock: insertion 607.7 ps and flat skew 159.7 ps; the slice pins of
  slices 0 and 1 are 15 ps ahead of 2 and 3 (class 3 asks 10 ps); the
  top's registers came 30 ps after the slices' at the global route
  (542.4 against 514.6 ps).
