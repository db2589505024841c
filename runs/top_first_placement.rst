Top: first placements
=====================

These runs took the top RTL through synthesis, floorplan, grid, scan
insertion, timing-driven global placement, ``repair_design``,
``repair_timing`` and detailed placement, with the slice as a hard block.
Slack is at SS with the 5% derates, 30 ps of setup uncertainty, ideal clocks
and placement parasitics. Paths into and out of the slices rest on the
slice's own Liberty model, so they are estimates.

How the runs were made
----------------------

Synthesis, floorplan and grid ran through make. Synthesis needs the slice's
SRAM views to declare ``fakeram7_64x256`` and ``fakeram7_128x64``, which the
slice's wrappers name, so it was run as::

    make synth-tru MACRO_LIBS_tru="$L/fakeram_256x64.lib $L/fakeram7_64x256.lib \
      $L/fakeram7_128x64.lib build/tru_slice/tru_slice_ss.lib"
    make pdn-tru

The later stages ran the flow's own scripts by hand with ``SCAN_CLOCKS="clk 8
cfg_clk 1"``, three changes to them being still open in the flow:
``flow/scan_tru.tcl`` sourced at the end of scan insertion, global placement
without its unconstrained-endpoint check (which rejects ``rst_n`` and
``cfg_rst_n``, bounded by ``set_max_delay`` as asynchronous inputs), and
``detailed_placement -max_displacement {3000 800}``.

Stand-in runs
-------------

Before the slice abstract existed, the floorplan was developed on a stand-in
of the slice (its outline, pins in the slice floorplan's windows and M5
straps, with a Liberty view of 60 ps setup and 90 ps clock to output on
every port). These runs decided the floorplan, not its timing:

* The feedback SRAMs first sat under slices 2 and 3. The placed writer
  logic settled at x = 247 um, west of bank 0 (277.7 to 294.4 um, pins east),
  and the floorplan check failed its orientation. The SRAMs moved under
  slices 1 and 2, around the middle of the strip, where the writer gathers
  the four slices' records.
* The generic stitch left chains 0 to 7 with two successors at ``scan_in[k]``,
  the top's flops and slice 0. ``flow/scan_tru.tcl`` now runs each chain
  through the top's flops and then the four slices.
* With ``test_mode`` free in the flow SDC, ``test_mode`` to ``cfg_ack``
  crossed into ``cfg_clk`` under the 943 ps crossing bound, ``-1265.0 slack
  (VIOLATED)``. The flow SDC now holds ``test_mode`` low, as func does.
* On the 535.68 um outline, detailed placement stopped with ``[ERROR
  DPL-0036] Detailed placement failed`` on 50 buffers that repair had put
  over the slices, more than 100 rows from any row. The scan and test pins
  moved beside the strip, and a wider displacement let the rest legalize.

Runs with the slice abstract
----------------------------

The first run used the 105.408 x 164.16 um slice abstract, the later ones
the 101.952 x 155.52 um one in the 432 x 216 um block. Synthesis gives
14,852 cells without the macros: 5,633 flops, 42 clock gates and 9,089 logic
cells. Scan insertion makes 5,625 scan flops in nine chains, eight of them
through the four slices. Utilization is about 14% of the rows.

================================================ ======= ======== ========= ============
Run                                              Slice   WNS (ps) TNS (ns)  Floorplan
                                                 (um)                       check
================================================ ======= ======== ========= ============
Stages take all south pins                       105.408 -477     -5.10     bank 0 faces
                                                                            away
Stages leave out the ``fbr`` ports               105.408 -552     -7.00     bank 0 faces
                                                                            away
Stages take all south pins (committed)           101.952 -477     -5.69     53 of 54,
                                                                            bank 0 faces
                                                                            away
Writer in a region around its SRAMs, over the    101.952 ..       ..        ..
stage regions
Writer in a region between the stages of         101.952 ..       ..        ..
slices 1 and 2
Writer record registered before the merge        101.952 -45.5    -0.048    54 of 54
buffer (RTL), wirelength-driven global placement
================================================ ======= ======== ========= ============

The committed run ends with::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    tns max -5689.93
    wns max -476.95

Every failing endpoint is in the feedback writer: ``entry_valid`` (4),
``entry_record`` (12 of the worst 40), ``queue_head`` and the enables of the
nine clock gates on ``entry_record``. The worst path runs from
``entry_valid[3]`` through 21 cells to ``entry_valid[1]`` in 1,360 ps: the
merge compare against the four entries, the choice of a free entry and the
handshake with the L1 queue in one cycle. About 500 ps of it is in buffers
that drive long wires, because the writer's cells spread between the four
slices' register stages. All other paths meet, the closest being
``iss3_ready`` and ``rf3_valid`` at +0.8 ps against their 330 ps budgets.

The check fails bank 0's orientation: the writer logic's centre is at
x = 190.9 um, west of the bank (194.7 to 211.4 um, pins east).

Leaving the records' first register out of the stage regions made the
writer worse, so the stages keep it. A region that gathered the writer
(2,171 cells) around its SRAMs overlapped the stage regions, and detailed
placement stopped with ``[ERROR DPL-0017] cannot place instance
u_reissue_arbiter.g_input[2].u_input.skid_data[145]_reg``. Kept between the
stages of slices 1 and 2, the same region stopped timing-driven global
placement with ``[CRITICAL RSZ-2008] buffering pin wire2180/Y: wire step
options empty``. Neither is committed.

Writer pipelined
----------------

The RTL then registered the writer's chosen record before the merge buffer
(14,582 cells, 5,674 flops, 43 clock gates). Timing-driven global placement
stopped twice on it, at the same step as before::

    [CRITICAL RSZ-2008] buffering pin fanout2578/Y: wire step options empty

so this run placed without ``-timing_driven`` and left timing to
``repair_design`` and ``repair_timing``. It ends with::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    Utilization 16.1% (cells 3557.0 um2 over rows 22128.8 um2)
    tns max -47.74
    wns max -45.53

Two endpoints fail: ``u_feedback_writer.in_record[30]`` at -45.5 ps (from
``entry_valid[0]`` through 13 cells, four of them buffers on long wires)
and one clock gate's enable at -2.2 ps. The floorplan check passes all 54
items; the writer's logic now settles at x = 208 um, between the two SRAMs'
pin edges.

Open
----

The run met the -47 ps goal with global placement that was not timing
driven, so the flow's timing-driven step has to be made to survive
RSZ-2008 or be dropped for the top. The slice has no typical Liberty view
yet, which signoff needs for its typical corner and to accept the 5% derate
on the slices. Clock tree, hold, routing and the grid's IR drop have not
been run.
