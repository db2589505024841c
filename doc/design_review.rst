Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second reading
of the plan against the requirements gave the cases R2-1 to R2-4. Each case
below held against the plan as it then stood. The plan and the interface
specification carry the fix, and the last column names the test or run that
shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A quad straddles two tiles: lanes 0 and 1 clamp at 2.25, lanes 2 and 3
       at 4.50, maximum LOD 8. A rule per lane wants LOD 3 and LOD 5, but a
       reissue carries one LOD, so two lanes miss again and can end as zero.
     - medium
     - One decision per quad: the largest rounded clamp LOD among its
       non-resident active lanes, saturated at the maximum LOD.
     - Bench run ``test=directed``: one reissue at LOD 5, all four lanes code
       ``01``.
   * - DR-2
     - Records for one tile arrive at one a cycle, but a single-port cache
       bank takes one every two cycles. With ``l1_ready`` low the writer
       stops, a slice that waits on it stalls its FIFO and withholds credits,
       and the texture pipe and L1 can deadlock.
     - high
     - Merging four-entry queues in each slice and at the top, write
       forwarding in the cache, and records dropped and counted when a
       slice queue is full. Returns and reissues never wait on feedback.
     - Bench run ``test=feedback``: ``l1_ready`` low in mid-traffic, the
       return rate holds and the drop counter moves; a burst for one tile.
   * - DR-3
     - ``iss_ready`` is registered, so it cannot stop beats already sent when
       a fallback read needs the SRAM, and a return can arrive before its
       descriptor is written, so the decision reads a stale descriptor.
     - high
     - Two-entry write buffer with address-match forwarding, ``iss_ready``
       from free entries, a write that has waited four cycles wins the next
       SRAM cycle, and a sample goes to the texture pipe only after its last
       beat is accepted.
     - Bench run ``test=directed``: a return in the cycle after its last
       descriptor beat. Pipeline model in ``make model``.
   * - DR-4
     - A register read completes on the ``clk`` side and then ``rst_n``
       falls alone. The ``cfg`` side still sees the acknowledge one edge
       later and captures cleared read data with ``cfg_ack`` high.
     - medium
     - Each domain takes the other's reset through its own synchronizer; the
       handshake is cleared on both sides, ``cfg_ack`` is held low while
       either domain is in reset, and a held request is served after both
       resets end.
     - Bench run ``test=reset``: each reset alone during a read and a write,
       in mid-traffic, and an access in the first cycle after it ends.
   * - DR-5
     - Synchronous-reset port registers clear only at the next edge, so
       ``issN_ready``, ``rfN_valid``, ``rsq_valid`` and ``l1_valid`` can
       complete transfers during reset, and flops behind a gate whose enable
       is low never reset.
     - medium
     - Handshake outputs gated at the boundary by the synchronized reset,
       which asserts at once; clock gates enabled during reset.
     - Bench assertion that no handshake completes during reset, in every
       run. The four-state Icarus run after reset is not written yet.
   * - DR-6
     - The fallback queue is full and another quad is parked. Its staging
       word holds only u, v and texels, so its clamp values and decided LOD
       are gone and it cannot be reissued correctly later.
     - medium
     - The slot tracker keeps each quad's decided LOD, reissue lane mask and
       reissue count.
     - Bench run ``test=park``: ``rsq_ready`` held low while every slot waits
       on a reissue, then released. At eight slots the queue holds every
       quad, so ``PARKED`` must stay 0.
   * - DR-7
     - A return for an idle slot is found in a slice, but no slice port
       carries it to the top's counters, and the pins freeze for the late
       change. The return port was also counted as 307 bits; it is 306.
     - low
     - Registered event port ``evt_*`` on each slice's south edge; width
       corrected.
     - Bench run ``test=directed`` reads ``DROP_RETURN`` after a return to an
       idle slot.
   * - DR-8
     - Eight merges to bank 0 in eight cycles need sixteen accesses; a FIFO
       that pops every cycle would lose four of them.
     - low
     - The input FIFO pops only when its staging bank grants the write or a
       merge's read; credits carry the wait back.
     - Bench run ``test=directed``: eight merges to one bank with a credit
       count check.
   * - DR-9
     - One slice at one quad per cycle uses both staging banks fully, and the
       plan had narrowed the throughput target to traffic spread over four
       sub-cores.
     - medium
     - The target is measured both spread over four sub-cores and from one
       sub-core in quad order. Out-of-order arrivals and merges in one slice
       run slower, a stated limit of the two single-port banks.
     - Bench run ``test=workload``, both phases; the figure is the lower.
   * - DR-10
     - The 42 um feedback SRAMs left 3 um halos in a 48 um strip, and at the
       east end they sat beneath slice 3's south pin window.
     - low
     - Top strip 51.84 um; feedback SRAMs beneath slice macro columns, never
       beneath a pin window.
     - Floorplan check in CI (keep-outs, pin sides).
   * - DR-11
     - Slices at x = 102 um lie off the site and the M3 and M7 grids, so
       three of the four copies would have pins and via stacks off track.
     - low
     - Slice origins and sizes on multiples of 1.728 um in x and 2.16 um in
       y; outline 397.44 x 198.72 um.
     - Floorplan check in CI (slice origins on grid).
   * - R2-1
     - ``cfg_rst_n`` falls alone just before a ``clk`` edge after a write.
       The ``clk``-side done flop resets at that edge but the synchronized
       request flop does not, which looks like a new request and repeats the
       write or flush. ``rst_n`` alone likewise drops ``cfg_ack`` at any
       point of a ``cfg_clk`` cycle.
     - medium
     - Each cross-domain reset synchronizer is followed by two ordinary flops
       on the receiving clock, and only their output clears the handshake
       and holds ``cfg_ack`` low.
     - Bench run ``test=reset``. The metastable case does not show in RTL
       simulation; sign-off's crossings check reads the structure once a
       final netlist exists.
   * - R2-2
     - The address of a feedback write to L1 was not defined. Base plus
       index loses one of two tiles that share an index, base plus tile lets
       a later, higher LOD overwrite a minimum, and an append without a size
       runs past the buffer.
     - medium
     - An appended list with base, size and write-pointer registers; records
       beyond the size are lost and counted, and the reader takes the
       minimum over repeated tiles.
     - Bench runs ``test=feedback`` (list contents) and ``test=directed``
       (list full and ``FB_LOST``).
   * - R2-3
     - A late return for a quad with no active lane can overwrite the same
       quad of a reused slot, or a tracker that waits for eight returns
       hangs when the pipe skips empty quads.
     - medium
     - Only quads with an active lane get a descriptor beat and a return; the
       tracker expects returns only for quads it has a beat for.
     - Bench assertion at the return port, in every run.
   * - R2-4
     - The credit loop is six cycles inside the unit. A texture pipe that
       registers the pulse and then launches takes three more, so eight
       credits give 8/9 of a quad per cycle.
     - medium
     - The texture pipe's turnaround is specified as at most four cycles and
       the pool and FIFOs have 12 entries, two more than the loop needs.
     - Bench run ``test=workload`` with the texture pipe at the four-cycle
       turnaround.

Checked and found to hold at the first review: the 9-cycle fallback bound
(8 cycles, one spare), the 595 ps insertion and 100 ps skew budgets, the IR
split of 1.5% in a slice and 1.0% at the top, and the pin counts against the
edges.

Changes after the freeze
------------------------

Each change after the RTL freeze that alters the data flow or the function
was reviewed in the same way, by one reviewer who got only the requirements,
the plan and the change.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1-1
     - Staging merge kept inside each bank: merges into bank 0 and bank 1,
       back-to-back merges into alternate banks, a merge beside a head
       write, drain or parked read on the other bank, and reset in the
       middle. No fault: a write-back only ever takes its own bank's read
       data, so the shared multiplexer's other input was never used.
     - none
     - None needed.
     - ``make staging-equiv`` (proof against the frozen file, and a bad
       copy that fails); ``make bench``.
   * - C2-1
     - Late change, ``max_lod = 15`` and ``c = 0xF1``: the text defined
       beyond as ``ceil(c) > max_lod`` while a whole LOD is 4 bits, so a
       wrapped ``ceil`` reads 0 and the lane would not be beyond, against
       the case table.
     - medium
     - Beyond is ``c > {max_lod, 4'b0000}`` in 4.4 fixed point, with
       ``ceil`` taken to 5 bits.
     - Late-change bench, case ``max_lod = 15``.
   * - C2-2
     - Late change, a lane outside ``ret_active`` with a clamp above
       ``max_lod``: "missing lane" was not defined, so it could read as
       beyond.
     - low
     - Only lanes of ``N`` (active and not resident) can be beyond.
     - Late-change bench, random runs.
   * - C2-3
     - Late change, a code ``11`` lane in the register write: its staging
       word holds u and v. If the write stage zeroes data only for code
       ``10``, the coordinates go out with predicate 1.
     - medium
     - Zero data and predicate 0 follow every code other than ``00`` and
       ``01``; the ECO's scope includes the code field up to the register
       write.
     - Late-change bench, every beyond case checks data and predicate.
   * - C2-4
     - Late change, timing: the set of remaining lanes depends on
       ``max_lod``, which arrives with the descriptor read, so the largest
       clamp over them now follows the SRAM read. The plan gives no budget
       for that path, and the latency of 8 cycles must stay.
     - medium
     - Compare each lane against ``max_lod`` in parallel with the frozen
       largest-clamp logic; the ECO's routed slack on this path is reported.
     - ECO sign-off, slack.
   * - C2-5
     - Late change, feedback with ``CTRL.fb_enable = 0``: the change restated
       the feedback rule without its enable.
     - low
     - The change now says only that beyond lanes count as lanes of ``N``
       for feedback.
     - Late-change bench, case with feedback.
   * - C2-6
     - Late change, the mixed-quad case named the reissued kind twice and
       gave no inputs; the ``c = max_lod`` case left out reissue disabled
       and ``k = 3``.
     - low
     - A worked example with inputs (``mask = 1100``, ``lod = 3``) and the
       missing outcomes.
     - Late-change bench, directed cases.
   * - C3-1
     - Return drops and register port across resets, freeze: the repairs
       change ``rtl/`` and add the slice input ``rsq_sent``, while the plan
       still named the old freeze commit and called every later change an
       ECO, which cannot add a pin.
     - high
     - The plan's RTL freeze names the commit with the repairs. Both levels
       are laid out again from it, and the late change's ECO starts from
       that layout.
     - New runs of both levels and of the late change.
   * - C3-2
     - Register port, ``test_mode`` high: a ``cfg_rst_n`` pulse of 200 ps
       across a ``cfg_clk`` edge and no ``clk`` edge clears the ``cfg_clk``
       side alone, ``port_ready`` stays high and the port never links
       again, so every later access goes unanswered.
     - medium
     - The ``clk`` side also drops ``port_ready`` while it sees the
       ``cfg_clk`` side in its clear, so the ``cfg_clk`` side sees it fall
       and rise and links again.
     - Stand-alone sweep of the register port in test mode; ``make bench``
       (``reset_pulses``).
   * - C3-3
     - Return drops, the waiting rule: the interface let a quad wait from
       the transfer of its reissue, while the slice learns of the transfer
       three cycles later. A stray return valid in the cycle of the transfer
       is dropped, and by the text it would be taken.
     - low
     - The interface gives when a return leaves the FIFO and from which
       cycle after a beat's or a reissue's transfer it finds its quad
       waiting.
     - ``make bench`` (``drops``).
   * - C3-4
     - Return drops, slice boundary: ``ret_slot`` and ``ret_quad`` address
       the slot tracker before their pin register, against the plan's rule
       that every slice port is registered at its pin.
     - low
     - The plan states the exception. The path is timed within the south
       input budget like every other input.
     - Slice sign-off, slack.
