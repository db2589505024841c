Slice: first detailed route
===========================

Runs 16 and 17 are ``make route-tru_slice THREADS=8`` on run 14's
clock-tree database (``build/tru_slice/6_cts.odb``), after the
clock-wire fix of run 15.

Run 16: setup repair on global-route parasitics, inside the incremental route
-----------------------------------------------------------------------------

Run 15 met setup on placement parasitics and missed it by 199.8 ps on the
router's. The route script gained a setup repair on global-route
parasitics after the placement-parasitic repair. Placed inside an open
incremental route, its estimate stopped the run 35 minutes in::

  [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Run 17 estimates first and opens the incremental route after the repair,
in the order that the repair of slew and fanout already used.

Run 17: global route
--------------------

The global route left 37 gcells in the open and 10 on macro pins over by
one or two tracks (limit 64). Its repairs, with the tool's own lines:

- slew and fanout on global-route parasitics: 98 buffers in 46 nets;
- setup on placement parasitics: 305 endpoints, met;
- hold on placement parasitics, clock wires estimated on M5: 159 buffers
  (run 15 added 3,007 with the platform's clock-wire figure);
- setup on global-route parasitics::

    0* | ... | -199.779 |  -815.6 | -6277.1 | 305 | u_staging.u_staging_bank1.u_macro/wd_in[204]
    final                -107.9 ps, TNS -187.5 ps

At global route after the repairs (``reports/7_1_grt.rpt``): setup
-107.9 ps (TNS -0.19 ns), hold -30.8 ps (TNS -1.96 ns), clock insertion
354.1 ps and skew 106.1 ps at SS, utilization 52.7%.

The worst path is the staging banks' read-modify-write, from
``rd_out[204]`` of bank 1 to ``wd_in[204]`` of bank 1 and bank 0::

  314.5 ^ u_staging.u_staging_bank1.u_macro/clk (fakeram7_64x256)
  554.3 v u_staging.u_staging_bank1.u_macro/rd_out[204]     (61.6 fF)
 1095.1 ^ _34701_/Y (INVx1_ASAP7_75t_SL)                    (+540.7)
 1285.4 v u_staging.u_staging_bank1.u_macro/wd_in[204]
 -107.9   slack (VIOLATED)

The 540.7 ps stand at the inverter's line but are almost all wire: the
SRAM's read pin drives 61.6 fF, three loads on a route that leaves the
crowded pin edge of the west SRAM column on a detour. (Run 15's record
read them as the inverter's own delay; they are not.) The read data of
both banks meet in the merge multiplexers in front of both banks' write
data, so 512 read and 512 write nets share the column's east edge, where
the pins stand 78 nm apart against the 48 nm M4 pitch.

Run 17: detailed route
----------------------

Detailed routing started about 27 minutes into the run (22:33), on eight threads
(14 GB, peak 17 GB). The router's counts by pass (its own numbering from
0): 19,188 violations after pass 0, 3,385 after pass 1, 217 after pass 3,
30 after pass 6, 9 after pass 8, 5 after pass 12, and 3 from pass 14 on,
still 3 at the report of pass 50::

  Metal Spacing  clk, rsq_data[123]          M5, (52.728, 0.000) - (52.752, 0.600)
  Metal Spacing  clk, rsq_data[122]          M5, (52.680, 0.000) - (52.704, 0.600)
  Metal Spacing  bank 0, staging_data1[216]  M3, (31.464, 152.640) - (31.482, 152.653)

Two lie between the slice's clock pin and the pins on the tracks beside
it: the root clock net carries the tree's non-default rule (double
spacing), and the floorplan places the other south pins two tracks apart
but leaves the clock pin's neighbours one track away. The third lies at
bank 0's north edge. Passes 40 to 50 took 24 minutes, its stubborn-tile
pass 46 alone 20.5 minutes, and pass 53, a stubborn-tile pass, had run
for over 40 minutes when the run was stopped at 02:27, 3 h 54 min after
the router started, with no database written. The route script now stops
after 30 passes, and the new ECO stage takes the nets on the remaining
markers again, the clock net without its rule.

Run 18
------

Run 18 is run 17 again with the committed script of commit 15a9d57 (30
detailed-routing passes), ``make route-tru_slice THREADS=8`` from 02:28.
Its global route and repairs run run 17's script at the same thread count.

Clock pin clearance
-------------------

Commit 88a3565 kept every other pin 0.24 um (five M5 tracks) clear of the
clock pin on each side (``place_pins -exclude``), for run 17's two M5
spacing markers. Run 18 then ended its 30 passes with the same three
markers (report 7_route_drc.rpt: clk against rsq_data[122] and
rsq_data[123] on M5 at the south edge, staging_data1[216] against staging
bank 0 on M3) after 1 h 44 min of detailed routing, and wrote its
database. The change was taken back, so that the committed floorplan is
the one run 18 was placed on, and the markers go to the timing ECO stage:
it takes their nets again, the clock net without its double-spacing rule.
A new floorplan would have cost the slice's whole route again (about two
hours).
