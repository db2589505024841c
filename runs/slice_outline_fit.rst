Slice: netlist against the outline
==================================

Utilization here is the flow's own figure (``report_utilization`` in
``flow/common.tcl``): standard-cell area with taps, end caps and buffers, no
fill, over the area of the placement rows. The floorplan cuts the rows
around each macro with a 2.16 um halo, so the rows cover the core less the
macros and their halos.

First outline
-------------

The first outline (93.312 x 142.56 um, core inset 1.08 um) has a core of
12,798 um2. The four SRAMs and their halos leave 6,915 um2 of rows, so the
53% target allows about 3,660 um2 of cells.

The first synthesis of the committed RTL (16 slots, clock gating on coarse
flops) gave 52,085 cells, 10,247 of them flops, and 7,083 um2 of cells
without the macros. The floorplan step stopped in its connectivity
placement::

  [INFO GPL-0019] Utilization:                   119.749 %
  [ERROR GPL-0301] Utilization 119.749 % exceeds 100%.

With 8 slots the same flow gave 41,710 cells (8,553 flops). The floorplan
then measured 83.7%, and the scan step stopped once the flops had their
scan twins::

  Utilization 83.7% (cells 5785.5 um2 over rows 6914.8 um2)
  [ERROR GPL-0301] Utilization 103.988 % exceeds 100%.

Scan alone adds 0.073 um2 for each flop (SDFHx1 against DFFHQNx1), about
620 um2 at 8,553 flops. The input FIFO (12 entries of 312 bits) and the slot
tracker hold most of the flops.

Later outlines
--------------

The outline was then set to 127.872 x 211.68 um, and clock gating moved to
fine-grained flops, which gave 30,338 cells (8,553 flops, 241 clock gates)
at 8 slots. Note that the area that Yosys prints for the slice includes the
Liberty area of the four SRAMs (4,893 um2 of 9,545 um2), so the cells alone
take 4,652 um2.

The rows of this outline cover 20,456 um2, and the floorplan measured::

  Utilization 23.2% (cells 4736.2 um2 over rows 20456.2 um2)

The third outline, 105.408 x 164.16 um, was sized from the placed cell area
of the second (5,385 um2). Its rows, which run the full width, cover
11,193 um2.

================================= ============ ============ ============= =============
Figure                            First, 16    First, 8     Second, 8     Third, 8
================================= ============ ============ ============= =============
Outline (um)                      93.3 x 142.6 93.3 x 142.6 127.9 x 211.7 105.4 x 164.2
Cells without macros              52,085       41,710       30,338        30,338
Flops                             10,247       8,553        8,553         8,553
Cell area at synthesis (um2)      7,083        5,748        4,652         4,652
Row area (um2)                    6,915        6,915        20,456        11,193
Utilization at the floorplan      stopped      83.7%        23.2%         42.0%
Utilization after placement       stopped      stopped      26.3%         47.3%
================================= ============ ============ ============= =============
