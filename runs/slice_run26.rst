Slice: run 26, a second, locally routed ECO round
=================================================

Run 26 is run 25 with the new stage ``7_eco_local`` (``flow/eco_local.tcl``)
between the ECO stage and the final stage. Everything up to and including
run 25's ``7_eco.odb`` was taken as it stood in the checkout's build
folder; the ECO stage's procedures moved to ``flow/eco_lib.tcl`` in the
same commit without a change of behaviour, and ``7_eco.odb`` was not built
again for it (``make -o build/tru_slice/7_eco.odb``). Seven threads.

Cause
-----

Run 25 failed routing, slack and electrical, and every miss arose in the
ECO stage's full reroute, after the stage's last look at the parasitics
(``runs/slice_run25.rst``): hold -1.8 ps at FF, 15 pins over the slew
limit (2 before the reroute), one M3 spacing marker. The stage routes
every signal net again because a route of the touched nets alone stopped
on DRT-1231 in runs 23 and 24.

Fix
---

A second round repairs on the first round's extraction and routes only
what it touches:

- slew first, on the extracted parasitics: 8 long wires buffered (a
  buffer beside a port or a block's pin where the driver cannot be
  resized), 7 drivers one size up;
- setup at a 10 ps margin (no violation found), hold at 3 ps with the
  delay cells freed: 31 hold buffers;
- the unchanged cells are LOCKED through the legalization, so only the
  46 new and resized cells move;
- register leaves clocked more than 30 ps before the clock's mean get a
  delay buffer (none in the slice);
- the nets of the changed cells, of the cells that abut them in their
  row (136 nets), the first round's marker net and every scan-enable net
  lose their wires; the rest keep theirs.

The route of these nets stopped on DRT-1231 twice, each time at a pin of
an untouched net that the router had torn up beside a new wire:
``PIN/iss_desc[22]`` and ``u_return.fifo_q[2][31]_reg/SE`` in the first
attempt, ``u_return.fifo_q[5][291]_reg/SE`` in the second. A ``pin_access``
before the route changed nothing (``#stdCellPinNoAp = 0``, the same stop).
So each attempt's stop goes into a list, and the next attempt resumes from
the checkpoint written before the route with those nets' wires destroyed
too; the third attempt also destroyed the wires of all 512 scan-enable
nets, and routed clean: 4,627 violations after the first pass, 0 after
the route. The scan-enable nets are held constant in both modes' timing.
The committed stage destroys the scan-enable nets from the first attempt
on and, on a stop, the nets of the stopping cell and of its neighbours;
run 26 itself ran the earlier wording of these two rules (first attempt
without the scan-enable nets, single nets for the access pins).

The committed stage was then run from its first attempt by its make rule
(``make -o build/tru_slice/7_eco.odb build/tru_slice/7_eco_local.odb
THREADS=4`` in a scratch worktree of commit 5882f83 holding run 25's
``7_eco.odb`` and marker report): attempt 1 (with the 521 scan-enable
nets) stopped on DRT-1231 at ``PIN/iss_desc[22]``, attempt 2 resumed with
that port's net and routed clean (0 markers, 0 antennas), and the stage
ended with hold +0.70 ps and setup TNS 0 on its extraction, run 26's
figures.

Whole sign-off
--------------

``signoff run signoff/tru_slice.toml --out build/signoff/tru_slice -j 3``
on the final layout::

  SIGNOFF PASS tru_slice: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

=============== ==========================================================
Check           Run 26 (run 25 in brackets)
=============== ==========================================================
slack, setup    +12.8 ps at SS (+12.3), TT +246.7, FF +283.3
slack, hold     +0.7 ps at FF (-1.8), ``u_return.fifo_q[5][260]_reg/QN``
                to ``u_return.fifo_q[2][250]_reg/SI``; SS +20.3, TT +10.0
clocks          port skew 45.7 ps at SS, 45.7 at TT, 46.5 at FF (limit
                47.15; 0 of 1,754 port registers over); clock slew 35.8 ps
                at TT; 8,557 clock pins
electrical      0 pins over (15); worst slew ``_30912_/A`` 319 ps at SS
                against 320
routing         0 rules (1), 0 opens, 0 shorts
drc, lvs        pass
equiv, gatesim  pass
ir, power       VDD 0.28%, VSS 0.31% static drop; 28.3 mW at TT on the
                workload
mutants,        93.3% (28 of 30; 3 equivalent), control 85.0%; lines
coverage        97.8%, branches 96.9%
size            26,089 cells (buffers and ties aside)
=============== ==========================================================

Stage figures (flow, extracted): before the round setup +12.28 ps, hold
-1.80 ps (TNS -5.26 ps); after it setup +12.83 ps, hold +0.70 ps,
insertion 324.9 ps at SS, skew 87.1 ps, utilization 55.2%.

What stays thin
---------------

The slice passes by small margins: hold +0.7 ps at FF, port skew 46.5 ps
at FF against 47.15, one slew pin at 319 of 320 ps. Flat timing reads
hold inside a block 4 to 6 ps worse than the block alone (the closing
trap list of ``signoff help closing``), so the flat check of the top can
still find hold misses inside the slice. Run 26 was built from run 25's
stages in the checkout's build folder, not by one ``make signoff`` from a
clean checkout.
