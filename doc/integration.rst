Integration notes
=================

This page is for you if you place the texture residency unit in a shader
core. The unit is one hard block, ``tru``, with four hardened slices inside.
Its ports and their behaviour are in the interface specification; its
construction is in the implementation plan.

Placement
---------

The block is 432.0 x 216.0 um until RTL freeze. Put its north edge against the four
sub-cores' register files, slice N under sub-core N, and its south edge
against the texture pipe and L1. The register port and scan ports are on the
west edge, and ``clk`` enters at the southwest corner, where the core's clock
spine should end.

============ ===========================================================
Edge         Ports
============ ===========================================================
North        ``rfN_*`` and ``issN_*``, each group above its slice
South        ``ret_*`` and ``rsq_*`` in the middle, ``l1_*`` east of them,
             ``clk`` and ``rst_n`` at the west end
West         ``cfg_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_*``, ``test_mode``
============ ===========================================================

The block routes signals on M1 to M7. Keep your own signal routing over it
on M8 and M9 only where your grid leaves room. Power and ground pins are
M9 straps; connect your M9 grid to them along their full length.

Clocks and timing
-----------------

``clk`` is 943 ps and ``cfg_clk`` 5 ns; the two are asynchronous. The unit's
clock insertion from the ``clk`` pin to any sink is at most 595 ps, and its
skew at most 100 ps. Port budgets count from the mean clock arrival at the
port registers inside the block, so give the block's timing model the same
clock arrival that your tree delivers at the pin.

================ ========================================================
Interface        What the block leaves you, of 943 ps
================ ========================================================
``ret_*``        380 ps from your launch to the pin
``rsq_*``        380 ps from the pin to your capture
``rfN_*``        330 ps
``issN_*``       330 ps
``l1_*``         470 ps
``cfg_*``        2.0 ns of the 5 ns ``cfg_clk`` period
================ ========================================================

Resets
------

Drive ``rst_n`` from the same reset as the texture pipe, the sub-cores and
L1, and ``cfg_rst_n`` from the register master's reset. Either can be
asserted at any time; the block synchronizes both. The texture pipe must
start with no credits after ``rst_n`` and wait for the block's credit
pulses.

Texture pipe
------------

Size the texture pipe's credit logic so that it can send a quad no more than
four cycles after the ``ret_credit`` pulse that gave the credit. A slower
turnaround lowers the return rate below one quad per cycle. The pipe must
return every issued quad exactly once, only after the last descriptor beat
of its instruction was accepted, and never a quad without an active lane.

Hand-off views
--------------

The block's GDS, abstract LEF, Liberty models, final netlist, SPEF and
sign-off SDC are not built yet, because neither level is routed. Until then
``make abstract-tru_slice`` writes the slice's abstract LEF and its SS and FF
Liberty models from the placed slice. They are written from an SDC without
a driving cell, one corner per session, and carry no clock-tree latency.
