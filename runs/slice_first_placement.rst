Slice: first placements of the 8-slot RTL
=========================================

These runs took the 8-slot RTL through the committed flow with
``make place-tru_slice``: synthesis, floorplan, grid, scan insertion,
timing-driven global placement, then ``repair_design``, ``repair_timing``
and detailed placement. Figures are at SS with the 5% derates and 30 ps of
setup uncertainty, with ideal clocks and placement parasitics.

Netlist and floorplan
---------------------

Synthesis gives 30,338 cells without the macros: 8,553 flops, 241 clock
gates and 21,353 logic cells, of which 15.1% are SLVT. Scan insertion swaps
every flop for its SDFH twin, ties the SE pins of all 241 clock gates to
``scan_en`` and stitches eight chains of 1,069 or 1,070 flops.

Both staging banks sit under a 12.6 um north band, mirrored so that their
pins face the central channel. The fallback coordinate SRAM is at the
southwest and the descriptor SRAM at the southeast, both facing the south
pin window between them. The LOD decision module (294 cells, 31 um2) has a
21.6 x 4.32 um fence north of the descriptor SRAM.

The first run used the 127.872 x 211.68 um outline, which had been sized
from an area that included the SRAMs' Liberty area, and placed at 26.3%.
The outline was then cut to 105.408 x 164.16 um from this run's cell area.
The second run, on that outline, also takes the rows to the full width of
the slice so that the abstract blocks M1 to M5 from edge to edge, and gives
the pins a length of 0.6 um.

Results
-------

===================================== ================ ================
Figure                                127.872 x 211.68 105.408 x 164.16
===================================== ================ ================
Cells after placement (with taps)     33,322           31,551
SLVT share after placement            6.8%             7.2%
Utilization                           26.3%            47.3%
Worst slack                           +6.6 ps          +24.7 ps
Worst register-to-register slack      +22.7 ps         +24.7 ps
TNS                                   0                0
Timing-driven global placement        378 s            346 s
Repair and legalization               54 s             56 s
===================================== ================ ================

On the larger outline the worst paths ended at the SE pins of slot tracker
flops, through the ``scan_en`` buffer tree, because the flow times
``scan_en`` at the core clock with the south budget. On the smaller one the
tree is shorter (+56.7 ps), and the worst paths are functional. They run
from the fallback queue's read pointer (``u_fallback.read_pointer_q``, in
``tru_fallback_issue``) through its 64-entry tag read and the descriptor
store's address match to ``u_descriptor.forward_data_q`` (in
``tru_descriptor_store``)::

  Startpoint: u_fallback.read_pointer_q[0]_reg
  Endpoint: u_descriptor.forward_data_q[36]_reg
               855.2   data arrival time
               879.9   data required time
                24.7   slack (MET)

``repair_timing`` found no setup violation in either run, so the slack
comes from placement, sizing in ``repair_design`` and the SLVT cells that
synthesis chose.

Open points
-----------

The utilization of 47.3% is below the 53% target (the floorplan check
allows 50% to 56%). The clock tree and hold buffers will add to it, and
``make check-floorplan`` should be run again after them.

Not run: hold at FF, the clock tree, routing and sign-off. The slack is an
estimate from placement parasitics and the SRAMs' typical-only views.
