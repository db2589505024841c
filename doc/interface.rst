Interface
=========

The texture residency unit (``tru``) sits between the texture pipe, the four
sub-cores of a shader core and L1. It receives one returned quad per cycle,
writes each finished sample instruction into its sub-core's register file,
reissues lanes whose texels are not resident at a coarser level of detail
(LOD), and writes the smallest requested LOD of each missing tile to a list in
memory. This page gives what you see at the ports and registers, which is
enough to build a driver or a testbench from.

Every port is sampled and driven on the rising edge of ``clk``, except the
register port, which uses ``cfg_clk``.

Conventions
-----------

A quad is four lanes of one sample instruction. An instruction has 32 lanes,
so eight quads (``quad`` 0 to 7, lanes ``4*quad`` to ``4*quad+3``). Each
sub-core has 8 slots (0 to 7), one for each instruction in flight. A return
for slot 8 to 15 is dropped and counted, and a descriptor beat for one is
taken and ignored.

LOD values come in two forms. A fractional LOD is unsigned 4.4 fixed point
(8 bits, the integer level in the upper four bits). A whole LOD is a 4-bit
level. ``floor`` and ``ceil`` below turn the first into the second.

Valid/ready ports (``rsq``, ``l1``, ``rfN``, ``issN`` and the slice's ``fbr``)
transfer on a rising edge where both are high. The sender holds valid and the
payload unchanged until the transfer. Ready may go high or low in any cycle
and never depends on valid in the same cycle.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
``clk``        in    1     Core clock, 943 ps
``rst_n``      in    1     Core reset, active low, asynchronous to assert
``cfg_clk``    in    1     Register port clock, 5 ns, asynchronous to ``clk``
``cfg_rst_n``  in    1     Register port reset, active low
``scan_en``    in    1     Scan shift enable
``test_mode``  in    1     Test mode: reset synchronizers pass the reset pins through
``scan_in``    in    9     Scan chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``cfg_clk``
``scan_out``   out   9     Scan chain outputs
============== ===== ===== ==========================================================

Texture return
~~~~~~~~~~~~~~

=================== ===== ===== =====================================================
Port                Dir   Width Description
=================== ===== ===== =====================================================
``ret_valid``       in    1     A quad is on the port this cycle; there is no ready
``ret_data``        in    256   Lane ``i`` in bits ``64*i+63:64*i``
``ret_resident``    in    4     Lane ``i`` is resident
``ret_active``      in    4     Lanes that this return carries
``ret_clamp``       in    32    Lane ``i`` in bits ``8*i+7:8*i``: fractional clamp LOD
``ret_tag``         in    9     ``{sub-core[1:0], slot[3:0], quad[2:0]}``
``ret_credit``      out   1     One return credit for each cycle that it is high
=================== ===== ===== =====================================================

A resident lane's 64 bits hold its filtered texel as four FP16 values (R in
bits 15:0, G in 31:16, B in 47:32, A in 63:48). A non-resident lane's 64 bits
hold its coordinates as FP32 (u in bits 31:0, v in 63:32), and its clamp LOD
is the finest level at which its texels are resident. Resident lanes' clamp
values and the resident flags of lanes outside ``ret_active`` are ignored.

Reissue
~~~~~~~

=================== ===== ===== =====================================================
Port                Dir   Width Description
=================== ===== ===== =====================================================
``rsq_valid``       out   1     A reissue is offered
``rsq_ready``       in    1     The texture pipe takes it
``rsq_data``        out   256   Lane ``i``: FP32 u in bits ``64*i+31:64*i``, v above it
``rsq_desc``        out   64    Reissue descriptor, below
=================== ===== ===== =====================================================

Lanes outside the reissue's lane mask carry zero in ``rsq_data``.

L1 feedback
~~~~~~~~~~~

=================== ===== ===== =====================================================
Port                Dir   Width Description
=================== ===== ===== =====================================================
``l1_valid``        out   1     A 64-bit write is offered
``l1_ready``        in    1     L1 takes it
``l1_addr``         out   37    Address in 64-bit words
``l1_data``         out   64    Feedback list entry, below
=================== ===== ===== =====================================================

Sub-core ``N`` (0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== =====================================================
Port                Dir   Width Description
=================== ===== ===== =====================================================
``issN_valid``      in    1     A descriptor beat is offered
``issN_ready``      out   1     The unit takes it
``issN_slot``       in    4     Slot
``issN_quad``       in    3     Quad
``issN_last``       in    1     Last beat of this instruction
``issN_desc``       in    64    Issue descriptor, below
``issN_dest``       in    8     Destination register; the same on every beat of a slot
``rfN_valid``       out   1     A register-write beat is offered
``rfN_ready``       in    1     The register file takes it
``rfN_data``        out   512   Lane ``8*beat+i`` in bits ``64*i+63:64*i``
``rfN_mask``        out   8     Bit ``i``: lane ``8*beat+i`` is active
``rfN_codes``       out   16    Bits ``2*i+1:2*i``: residency code of lane ``8*beat+i``
``rfN_beat``        out   2     Beat, 0 to 3
``rfN_dest``        out   8     Destination register of the slot
``rfN_slot``        out   4     Slot
``rfN_last``        out   1     Last beat of the slot (beat 3)
``rfN_pred``        out   32    Predicate of all 32 lanes on the last beat, zero on the others
=================== ===== ===== =====================================================

Register port
~~~~~~~~~~~~~

=================== ===== ===== =====================================================
Port                Dir   Width Description
=================== ===== ===== =====================================================
``cfg_req``         in    1     Request, held high until ``cfg_ack`` rises
``cfg_write``       in    1     1 for a write
``cfg_addr``        in    6     Register address
``cfg_wdata``       in    32    Write data
``cfg_ack``         out   1     Acknowledge
``cfg_rdata``       out   32    Read data, valid while ``cfg_ack`` is high
=================== ===== ===== =====================================================

Formats
-------

Issue descriptor (``issN_desc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ================== ==========================================================
Bits     Field              Meaning
======== ================== ==========================================================
19:0     handle             Texture handle
23:20    tex_width_log2     Texture width is ``2**tex_width_log2`` texels at level 0
27:24    tex_height_log2    Texture height, likewise
31:28    tile_width_log2    Tile width in texels at level 0, as a power of two
35:32    tile_height_log2   Tile height, likewise
39:36    max_lod            Sampler's maximum LOD, whole
47:40    req_lod            Requested LOD of the quad, fractional
51:48    active             Active lanes of the quad
63:52    sampler            Sampler index, passed to the reissue
======== ================== ==========================================================

Each quad uses the fields of its own beat, and they may differ between the
quads of a slot.

Reissue descriptor (``rsq_desc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ================== ==========================================================
Bits     Field              Meaning
======== ================== ==========================================================
19:0     handle             From the issue descriptor
31:20    sampler            From the issue descriptor
35:32    lod                LOD to sample, whole
39:36    mask               Lanes to sample
41:40    number             1 to 3: which reissue of this quad this is
45:42    max_lod            From the issue descriptor
53:46    req_lod            From the issue descriptor
57:54    slot               Slot
60:58    quad               Quad
61       final              1 when ``number`` is 3 or ``lod`` equals ``max_lod``
63:62    sub-core           Sub-core
======== ================== ==========================================================

Feedback record
~~~~~~~~~~~~~~~

A feedback record is 40 bits: ``handle`` in bits 19:0, tile column ``tile_x``
in 27:20, tile row ``tile_y`` in 35:28 and the whole LOD ``lod`` in 39:36.
Each entry of the feedback list in memory (``l1_data``) holds a record in
bits 39:0 and, in bits 63:40, the low 24 bits of the list index at which it
was written.

Returns and credits
-------------------

The texture pipe may drive ``ret_valid`` only while it holds a credit, and it
spends one for each quad. It starts with none. After ``rst_n`` is released,
the unit grants its pool of 12 credits as 12 pulses on ``ret_credit``. The
12 pulses come in 12 consecutive cycles, from the third cycle after ``rst_n``
rises. It
later gives back one credit for every quad that it received, dropped quads
included, one pulse per cycle at most.

The credit loop is six cycles when neither a staging bank nor the descriptor
memory is busy: a quad valid in
cycle 0 gives its credit back on ``ret_credit`` in cycle 6. For one quad per
cycle, the texture pipe must be able to send a quad at most four cycles after
the pulse that gave it the credit (pulse in cycle ``p``, ``ret_valid`` in
cycle ``p+4`` at the latest). The remaining two credits cover cycles in which
a quad waits for its staging bank.

The texture pipe returns every issued quad exactly once, and once more for
every reissue that the unit sends for it. It never returns a quad that has no
active lane, and never returns a quad whose issue descriptor it did not get.
On a first return, ``ret_active`` equals the descriptor's ``active`` field.
On the return of a reissue (a reissue result), ``ret_active`` equals the
reissue's ``mask``.

A return is dropped, with its credit still given back and the dropped-return
counter raised by one, when its slot is not active (no last descriptor beat
accepted since the slot was freed) or its quad is not waiting for a return.
A quad waits for a return from the transfer of its descriptor beat until a
return for it is taken, and again from the transfer of each of its reissues on
``rsq``. A return is judged, taken or dropped, when it leaves the slice's input
FIFO, after every earlier return of its quad. A return leaves the FIFO three
cycles after it was valid on ``ret_valid`` at the earliest, and later while
earlier returns wait for a staging bank or the descriptor memory. It finds
its quad waiting if it leaves in the third cycle after the transfer of the
quad's descriptor beat or later, or in the fourth cycle after the transfer of
the quad's reissue or later, and no other return for the quad was taken in
between.
A return for another sub-core's slot is judged by that sub-core's state
alone.

Issue
-----

The sub-core writes one descriptor beat for each quad that has an active lane,
in any quad order, and marks the last with ``issN_last``. Beats of different
slots may interleave. An instruction
without an active lane is never issued, because it has no beat to carry
``issN_last``. Quads without an
active lane get no beat and are never returned. The sub-core owns slot
allocation: it uses a slot only while it is free, that is, from reset or from
the transfer of the slot's last register-write beat. It sends the instruction
to the texture pipe only after the transfer of its last descriptor beat. A
return may then arrive in the next cycle.

``issN_ready`` stays high while the slice's descriptor write buffer has a free
entry. It can drop while the descriptor memory serves a fallback decision or
the readout of a queued reissue, but a buffered beat waits at most four cycles
for it.

Fallback decision
-----------------

When a return has an active lane that is not resident, the unit decides once
for the whole quad. Let ``N`` be the active lanes that are not resident,
``k`` the number of reissues already sent for the quad (0 on a first return)
and ``prev`` the LOD just sampled: ``floor(req_lod)`` on a first return and
the reissue's ``lod`` on a reissue result.

* If reissue is disabled (``CTRL.reissue_enable`` is 0), ``prev`` is at least
  ``max_lod``, or ``k`` is 3, the lanes of ``N`` end as zero with code ``10``.
* Otherwise the quad is reissued with ``mask = N``, ``number = k + 1`` and
  ``lod = min(max(ceil(c), prev + 1), max_lod)``, where ``c`` is the largest
  clamp LOD among the lanes of ``N``.

Because one LOD serves the whole quad, a quad whose lanes straddle two tiles
is reissued once, at the coarser of their levels, and every lane of ``N``
normally returns resident from it.

Active lanes that are resident end with code ``00`` on a first return and
``01`` on a reissue result, and keep the data of that return.

The unit never waits on the reissue port. A quad that cannot be queued for
reissue, because the 64-entry fallback queue is full, is parked: the parked
counter rises by one, and the quad is reissued later from its staged copy,
with the same ``lod``, ``mask`` and ``number``. At the slot count built (8
slots of 8 quads in a slice) the queue holds every quad, so no quad is parked.
Each slice's reissues leave in the order of its decisions, and the top takes
the slices in turn.

Change 1: lanes beyond the maximum LOD
--------------------------------------

.. note::

   This section is a change to the frozen design. It is built as an ECO on
   the frozen layout, and the rest of this page describes the frozen
   design. Where this section and the rest disagree, this section holds for
   the ECO.

A lane of ``N`` (active and not resident) is beyond the maximum LOD when its
clamp LOD ``c`` is larger than ``max_lod``, compared as 4.4 fixed point: ``c
> {max_lod, 4'b0000}``, or ``ceil(c) > max_lod`` with ``ceil`` taken to 5 bits
(``ceil(0xF1)`` is 16). Such a lane can never
become resident by a reissue, because the sampler never samples a level
coarser than ``max_lod``. It therefore ends at once, on the return that finds
it beyond, with zero data and code ``11``.

On every return with a missing lane (first return or reissue result), the
unit first takes the beyond lanes ``B`` out of ``N``. The rules of the
fallback decision then apply to the remaining lanes ``R = N - B`` in place of
``N``:

* If ``R`` is empty, the quad is not reissued.
* Otherwise the rules above decide for ``R`` alone: ``mask = R``, and ``c`` in
  the ``lod`` formula is the largest clamp LOD among the lanes of ``R``. A
  lane of ``R`` that is not reissued ends with code ``10``, as before.

A lane is judged beyond on each return by the clamp LOD of that return, so a
lane that was reissued can be found beyond on a later reissue result. The
test does not depend on ``CTRL.reissue_enable``, on ``prev`` or on ``k``.

=============================== ===================================================
Case                            Outcome
=============================== ===================================================
``c = max_lod``                 Not beyond: reissued at ``max_lod``, or code ``10``
                                when ``prev`` is at least ``max_lod``, reissue is
                                disabled or ``k = 3``
``c`` 1/16 above ``max_lod``    Beyond: code ``11`` (``c = 0x41``, ``max_lod = 4``)
``max_lod = 0``                 Every missing lane with ``c`` above 0 is beyond; one
                                with ``c = 0`` ends with code ``10``
``max_lod = 15``                Beyond only for ``c`` from ``0xF1`` to ``0xFF``
Beyond, resident and reissued   First return, ``req_lod = 0x10``, ``max_lod = 4``,
lanes in one quad               all four lanes active, lane 1 resident, clamps
                                ``0x50``, ``0x28`` and ``0x21`` on lanes 0, 2 and 3:
                                lane 0 ends with code ``11``, lane 1 with ``00``, and
                                the quad is reissued with ``mask = 1100``, ``lod =
                                3``, ``number = 1`` and ``final = 0`` (the frozen
                                design gives ``mask = 1101`` and ``lod = 4``)
Every missing lane beyond       All end with code ``11``, and the quad is not
                                reissued
Beyond on a reissue result      Code ``11`` on that result; the rest of its mask
                                follows the usual rules with ``k`` reissues sent
Reissue disabled, or ``k = 3``  Beyond lanes end with code ``11``, the other missing
                                lanes with code ``10``
=============================== ===================================================

In the register write, a lane with code ``11`` has zero data, its ``rfN_mask``
bit set (it is active) and predicate 0, like a lane with code ``10``.

Feedback and the counters do not change: beyond lanes count as lanes of
``N`` for feedback, and no counter counts them. A parked quad keeps the
``mask`` of its remaining lanes. The credits, the register map and the
performance figures, the fallback latency of 8 cycles among them, are
unchanged.

Register write
--------------

A slot is finished when every active lane of every issued quad has its code.
The unit then sends the slot's four beats to the sub-core, beat 0 to beat 3,
with no beat of another slot of the same sub-core between them. Finished slots
of one sub-core leave in any order.

=================== =========================================================
Lane                Data, code and predicate
=================== =========================================================
Code ``00``, ``01`` Data of the return that made it resident; predicate 1
Code ``10``         Zero; predicate 0
Inactive            Zero, code ``10``, mask bit 0; predicate 0
=================== =========================================================

Code ``11`` is not produced; it is held for a later rule (see Change 1 for
the ECO, which uses it).

Feedback
--------

When feedback is enabled (``CTRL.fb_enable``), the first return of a quad
with at least one active lane that is not resident gives one feedback record
for each distinct tile among those lanes, in lane order. Reissue results give
none. A record's ``lod`` is ``floor(req_lod)``. Its tile comes from the lane's
u and v and the descriptor:

* ``dx = tex_width_log2 - tile_width_log2``, taken as 0 when negative and as
  8 when larger than 8.
* ``tile_x`` is 0 when u is negative (sign bit set), ``2**dx - 1`` when the
  exponent field of u is 127 or more (u at least 1.0, infinity or NaN), and
  ``floor(u * 2**dx)`` otherwise.
* ``tile_y`` likewise from v, the heights and ``dy``.

Each slice holds up to four records. A record for a tile that a held record
already names lowers that record's ``lod`` to the smaller of the two. Any other
record takes a free place, or is dropped when all four are held, and the
dropped-feedback counter rises by one. Records therefore never hold up
returns or reissues.

The top gathers the slices' records into a buffer of four, which merges
records for one tile in the same way, and then into a cache of 512 records.
A record for a tile that the cache holds lowers its ``lod``. A record whose
cache entry holds another tile evicts that tile's record to the feedback list.
A flush writes every cached record to the list and empties the cache.

The feedback list is an array of 64-bit entries at word address
``FB_BASE``. A record written to the list goes to ``FB_BASE + FB_WPTR`` and
``FB_WPTR`` then rises by one. When ``FB_WPTR`` equals ``FB_SIZE`` the list is
full: further records are counted as lost and not written, and
``STATUS.list_full`` is set. The same tile can appear in the list more than
once; its requested LOD is the smallest ``lod`` among its entries, so
software that reads the list takes the minimum over repeated tiles.

The ``l1`` port only waits on ``l1_ready``; while it is low, records collect
in the cache and buffers and are then dropped in the slices.

Registers
---------

Registers are 32 bits at word addresses on ``cfg_addr``. A read of an unused
address returns zero and a write to it, or to a read-only register, does
nothing.

======= =================== ====== ============ ==============================================
Address Name                Access Reset        Fields
======= =================== ====== ============ ==============================================
0x00    ``ID``              RO     0x54520001   Unit identifier
0x01    ``CTRL``            RW     0x00000003   Bit 0 ``fb_enable``, bit 1 ``reissue_enable``
0x02    ``FLUSH``           WO     -            Writing 1 to bit 0 starts a flush; reads zero
0x03    ``STATUS``          RO     0x00000002   Bit 0 ``flush_busy``, bit 1 ``list_full``
0x04    ``FB_BASE_LO``      RW     0x00000000   List address, bits 31:0
0x05    ``FB_BASE_HI``      RW     0x00000000   List address, bits 36:32 in bits 4:0
0x06    ``FB_SIZE``         RW     0x00000000   List length in entries, bits 23:0
0x07    ``FB_WPTR``         RW     0x00000000   Next list index, bits 23:0
0x08    ``DROP_RETURN``     RC     0x00000000   Dropped returns
0x09    ``DROP_FEEDBACK``   RC     0x00000000   Records dropped in the slices
0x0A    ``PARKED``          RC     0x00000000   Parked quads
0x0B    ``FB_LOST``         RC     0x00000000   Records lost with the list full
======= =================== ====== ============ ==============================================

Bits outside the fields read as zero and are ignored on writes. The four
counters stop at 0xFFFFFFFF. RC: a read leaves the count, and any write clears
it. A clearing write wins over an event in the same cycle. ``PARKED`` counts
each quad once when it is parked. ``STATUS.list_full`` is high exactly while
``FB_WPTR`` equals ``FB_SIZE``, so it reads 1 after reset. Keep ``FB_WPTR`` no
higher than ``FB_SIZE``, also when you write ``FB_SIZE``. The list address
``FB_BASE + FB_WPTR`` wraps at 37 bits. Change ``CTRL``, ``FB_BASE_*``,
``FB_SIZE`` and ``FB_WPTR`` only while no sample is in flight and no flush is
busy. A list write already offered on ``l1`` keeps its address and index.
Records written later use the registers as they are then.

``flush_busy`` is high from a ``FLUSH`` write until every record of a return
whose credit came back on ``ret_credit`` at least 41 cycles before ``cfg_req``
rose for that write, counting only cycles in which ``l1_ready`` was high, is in
the list, lost or dropped, provided that since that return no flush was busy
and the cache was not clearing after a reset. If ``l1_ready`` stays high from
that return until ``flush_busy`` falls, 31 cycles are enough. Records wait in
the slices while a flush is busy, and a slice drops and counts them once it
holds four. A ``FLUSH`` write while a flush is busy is not sure to cover them,
so write ``FLUSH`` again after ``flush_busy`` reads 0.

An event reaches its counter two cycles after the slice reports it, so read
the counters once traffic has stopped for a few cycles. After a reset the
cache clears itself for 256 cycles, and records wait in the buffers
meanwhile.

An access is a four-phase handshake on ``cfg_clk``: you raise ``cfg_req``
with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, the unit performs
the access in the ``clk`` domain and raises ``cfg_ack``, you drop
``cfg_req``, and the unit drops ``cfg_ack``. Raise the next request only
after ``cfg_ack`` has fallen. Outside a reset, with ``clk`` at 943 ps,
``cfg_ack`` rises within 6 ``cfg_clk`` cycles of ``cfg_req`` rising and falls
within 4 of its fall. When no synchronizer resolves late, these are 4 and 2
cycles from the ``cfg_clk`` edge that first samples the change. A write returns zero on ``cfg_rdata``.

Resets
------

The two domains reset apart. ``rst_n`` is shared with the texture pipe, the
sub-cores and L1; ``cfg_rst_n`` with the register master.

While ``rst_n`` is low, every handshake output (``ret_credit``, ``rsq_valid``,
``l1_valid``, ``rfN_valid``, ``issN_ready``) is low from the moment it falls,
so no transfer completes. Everything on ``clk`` returns to its reset state:
slots, staged data, queues, the cache and every register and counter. After
``rst_n`` rises, the handshake outputs stay low until the logic behind them
is out of reset, and the credit pool is granted again. ``cfg_ack`` is held
low while the ``clk`` domain is in reset. The hold starts within three
``cfg_clk`` cycles of ``rst_n`` falling, because the reset reaches the
register interface through a synchronizer and two further flops. An
acknowledge that is high in that window belongs to an access completed before
the reset, and its read data is correct. Such an access is complete and is not
served again, even if its request is still high when the reset ends, so a
write acknowledged in that window is undone by the reset like any earlier
write.

While ``cfg_rst_n`` is low, ``cfg_ack`` is low and the ``clk`` side of the
handshake is cleared. Registers, counters and traffic on ``clk`` go on
unchanged. An access that the ``cfg_clk`` side had already passed to the
``clk`` side when ``cfg_rst_n`` fell can still be performed, within three
``clk`` cycles of the fall, and is performed again only if its request is
still high when the reset ends.

An access that has not been acknowledged and whose request is still high when
a reset ends is served once after both domains are out of reset, within 20
``cfg_clk`` cycles. A write that the ``clk`` side had already performed before
the reset is then performed again. An access whose request falls before a
reset ends is not served after it, apart from one already passed to the
``clk`` side when ``cfg_rst_n`` fell. An access raised in the first ``cfg_clk``
cycle after ``cfg_rst_n`` rises is served normally.

Where requests meet
-------------------

=============================================== =============================================================
Case                                            Outcome
=============================================== =============================================================
Issue write and fallback read on one descriptor The read gets the beat's data, whether it is still buffered
Two reissue results for one staging word        Each merges only its own lanes; both are kept
Returns to one staging bank in one cycle        Cannot happen: a slice takes one return a cycle
Two records for one tile                        One record, with the smaller ``lod``
Records for one tile from two slices            Merged in the top's buffer or cache, with the smaller ``lod``
Return to an idle slot or a quad not waiting    Dropped and counted, credit given back
Register access during either reset             ``cfg_ack`` stays low; served after both resets end
Register write and counter event, same cycle    The write wins
Flush and new records                           Records of returns taken while a flush is busy wait in the
                                                slices, and may still be there when it ends
=============================================== =============================================================

Performance
-----------

With ``rsq_ready`` and every ``rfN_ready`` high and the texture pipe within
its credit turnaround:

* All-resident traffic, spread over the four sub-cores or from one sub-core
  in quad order, is taken at one quad per cycle.
* A burst of quads that each need one reissue, spread over the four
  sub-cores, leaves the reissue port at one quad per cycle.
* A quad that needs a coarser LOD, with no other quad in flight, is valid on
  ``rsq_valid`` 8 cycles after it was valid on ``ret_valid``.

One sub-core's returns in another order, or reissue results, or returns with
missing lanes while the same sub-core issues, can make its slice wait on a
staging bank or on the descriptor memory. The credits then carry the wait back to the
texture pipe.
