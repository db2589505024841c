Protocol models
===============

Two Murphi models check the slot, reissue and credit protocol of one slice.
``model/murphi/slot_protocol.m`` treats every port as
a message channel and lets any enabled event happen next.
``model/murphi/slice_pipeline.m`` steps the slice pipeline one clock at a
time, with its staging banks, descriptor write buffer and fallback queue.
Both are explicit-state models that Rumur turns into a C verifier, so every
reachable state at the chosen size is visited.

You run both with::

    make model

The target needs ``rumur`` (Debian package ``rumur``) and fails with a message
if it is missing. For each model it generates the verifier into
``build/model/``, compiles it with ``cc -O2 -mcx16`` and runs it with four
threads and a time-out of 300 s. An assertion, an invariant, a deadlock, a
failed liveness check or the time-out fails the target. The log of each run
is in ``build/model/<model>.log``.

Slot protocol model
-------------------

The model holds one sub-core, its slice, the texture pipe and the reissue
port.

* The sub-core takes a free slot, chooses the active lanes of each quad and a
  requested LOD, and sends one descriptor beat per quad with an active lane.
  It sends the instruction to the pipe after the last beat, checks every
  register-write beat, and frees the slot on the last one.
* The pipe holds credits and returns each issued quad and each reissue once,
  in any order. It chooses the residency of every lane on every return. It
  takes a reissue only while it holds a credit for its return, which is the
  hardest legal choice of ``rsq_ready`` for progress.
* The slice has the input FIFO, a state per slot (free, active, draining), and
  per quad its state (idle, waiting, queued, parked, done), reissue count,
  decided LOD, reissue mask and lane codes. It applies the fallback decision
  of the interface, queues the reissue or parks the quad, and requeues parked
  quads when the queue has room.

============================ ======= ========================================
Size                         Value   Note
============================ ======= ========================================
Sub-cores                    1
Slots                        2
Quads per slot               2       One register-write beat carries both
Lanes per quad               1
Credit pool, FIFO depth      2
Fallback queue               1       Entries
Reissues per quad            2       ``number`` 1 and 2
``max_lod``                  3       Requested LOD 0 or 3
============================ ======= ========================================

A lane is resident, or resident one level coarser, or resident only beyond
``max_lod``. Other clamp values lead to reissue levels that these choices
already reach, so their arithmetic is left to the testbench.

Checks:

* Ownership. Every return that the slice takes carries the tag of the
  instruction that now owns the slot, and the slice sees no return it does not
  expect. A slot is freed only by its last register-write beat, with no sample
  in flight and no return in the FIFO.
* Data. When a return resolves a lane, its code and level are compared with a
  reference that applies the fallback rule to what the pipe answered. Every
  reissue is compared with the reference (``lod``, ``mask``, ``number``),
  parked quads included. Each register-write beat is checked for the lane
  codes and for texels of the slot's own instruction.
* Order. Register-write beats come as 0 to 3. The sum of the pipe's credits
  and the FIFO's quads always equals the pool.
* Progress. From every reachable state, a state with every slot free and
  every credit back at the pipe can be reached (a Rumur liveness property),
  and no state is a deadlock.

Slice pipeline model
--------------------

One rule is one clock cycle. The inputs of the cycle (a return, a descriptor
beat, ``rsq_ready`` and ``rf_ready``) are chosen freely within the protocol,
and every register of the slice updates together.

* The input register feeds the FIFO, which is bypassed when empty. The head
  leaves when its staging bank is free. A first return is written in that
  cycle. A reissue result is read in that cycle and written back, merged, in
  the next.
* Each staging bank (``quad[0]``) takes one access a cycle, in this order: the
  merge write-back, the drain read of a beat (both banks together), the FIFO
  head, and the read of a parked quad's coordinates.
* The descriptor SRAM has one port. The decision reads it in the cycle after
  the head leaves, with forwarding from the two-entry write buffer, and a
  buffered write takes the port in every cycle without a read. A head that
  needs a read is held while the oldest buffered write has waited four
  cycles, so that write takes the next cycle.
* The decision sets the lane codes and either finishes the quad or sends the
  reissue to the output register (bypass), to the queue, or parks it. A
  parked quad is read from staging and sent on when the output register or a
  queue entry is free.
* A finished slot is read out to the register-write output register and freed
  when ``rf_ready`` takes it.

Sizes are 2 slots, 2 quads per slot, 2 lanes per quad, a pool and FIFO of 2,
a write buffer of 2, a fallback queue of 1 and one reissue per quad. Lane data
is one bit wide in effect: a staged lane holds the texel of the first return
or of the reissue, coordinates, or the undefined value that the pipe drives
outside ``ret_active``.

Checks:

* No quad is lost or duplicated: every return that leaves the FIFO finds its
  quad waiting, no quad has two samples in flight, and the FIFO never
  overflows.
* A merge keeps the lanes outside the reissue mask: every lane with code
  ``00`` carries the texel of its first return, and every lane with code
  ``01`` that of its reissue, when the register write leaves.
* Every decision reads the descriptor of its own instruction, forwarded from
  the write buffer when it has not been written yet.
* A reissue, parked or not, carries coordinates on every lane of its mask.
* No buffered issue write waits more than four cycles.
* Credits and progress as in the slot protocol model.

Results
-------

Run with ``make model`` on 4 threads.

================ ========== ============ ======= ======
Model            States     Rules fired  Run     Result
================ ========== ============ ======= ======
slot_protocol    4,449,696  11,997,536   97 s    pass
slice_pipeline   1,321,548  4,847,436    173 s   pass
================ ========== ============ ======= ======

The run times include the liveness pass, which takes most of each run, and
vary by about a third with the load on the machine. Generating and compiling
each verifier takes about 40 s more, and the whole target about 5.5 minutes.
A second run of the slot protocol model, with the pipe free to take a reissue
without a credit, reached the same 4,449,696 states and passed as well.

These situations were shown to be reachable, each by a run with the negated
condition as an invariant: two quads parked at once; a full FIFO and a full
queue with a quad parked (slot model); a decision forwarded from the write
buffer; a buffered write that has waited four cycles; a merge of a partial
mask; a parked quad read with a partial mask; a slot reused (pipeline model).
The pipeline model never holds two quads in its FIFO at once, so a full FIFO
is reached only in the slot protocol model.

Counterexamples
---------------

No counterexample was found against the rules as the interface states them.
Each case below was found with one rule taken out, and shows what that rule
prevents. Each is a testbench case. Cycles count from the first cycle of the
run, and a return is counted in the cycle in which the pipe sends it.

Descriptor read before the write (forwarding removed)
   Slot 0 sends beats for quads 0 and 1 in cycles 1 and 2. Both quads return
   with no resident lane, in cycles 3 and 5. Slot 1 sends
   quad 0 in cycle 4 and its last beat, quad 1, in cycle 5. Slot 1 quad 1
   returns non-resident in cycle 6, the cycle after its last beat. The
   decisions for slot 0 read the descriptor SRAM in cycles 5 and 7, so the
   write of slot 1 quad 1 is still buffered when its own decision reads in
   cycle 8, and the SRAM word has never been written. The rule that the read
   gets the beat's data while it is still buffered fixes it. On the bench,
   keep the descriptor SRAM busy with decision reads of other quads so that
   the last beat is still buffered when its quad's decision reads.

Merge that writes the whole word (read-modify-write removed)
   Slot 0 sends both quads. Each returns with lane 0 resident and lane 1 not,
   so each is reissued with mask ``0010``. Both reissue results come back with
   lane 1 not resident at the last allowed reissue, and with arbitrary data on
   lane 0, which is outside ``ret_active``. Written as a whole word, the
   result replaces lane 0's texel, and the register write carries code ``00``
   with the wrong data. The rule that a reissue result merges only its own
   lanes, and that resident lanes keep the data of their return, fixes it.
   On the bench, drive non-zero data on the lanes outside ``ret_active``.

Two accesses to one staging bank (FIFO pops without a bank grant)
   Slot 0's two quads return all resident in cycles 3 and 5, slot 1 issues in
   cycles 4 and 5, and slot 1's first return reaches the FIFO head in cycle 7,
   the cycle in which slot 0 is read out of both banks. Popped anyway, the
   return would write a bank that the drain is reading. The rule that the FIFO
   pops only when its bank grants the access fixes it, and the credits carry
   the wait back to the pipe. On the bench, time a return into the cycle of a
   register-write read, and check its data and that its credit comes back one
   cycle late.

Slice that waits on the reissue port (parking removed)
   Slot 0 issues quad 1 and slot 1 issues quads 0 and 1. Slot 0 quad 1 and
   slot 1 quad 0 return non-resident and use both credits. The slice queues
   slot 0 quad 1, which fills the queue, and gives its credit back. The pipe
   spends it on slot 1 quad 1. The FIFO head, slot 1 quad 0, needs a reissue
   and finds the queue full, and the pipe, holding no credit, keeps
   ``rsq_ready`` low: neither side can move. The rule that the unit never
   waits on the reissue port, and parks the quad instead, fixes it. On the
   bench, hold ``rsq_ready`` low until the queue is full and the pipe has
   spent every credit, and check that credits keep coming back and that every
   parked quad is reissued once ``rsq_ready`` rises. This case was found at
   ``max_lod`` 2 with one reissue per quad.

A fifth change, letting reads win the descriptor SRAM without the four-cycle
rule, gave no counterexample: at this size the decisions never keep the port
busy for more than four cycles in a row, so the model cannot show that the
rule is needed. The testbench must cover it with a long burst of
non-resident returns during issue.

Decisions the interface does not state
--------------------------------------

The models rest on these choices, which the interface and the RTL should both
state.

#. An instruction with no active lane is never sent, because it would have
   no beat to carry ``issN_last``.
#. The slot tracker keeps a per-quad issued bit, set by the quad's beat and
   cleared by the slot's last register-write beat. A quad without a beat is
   written as inactive and its staging word, left from an older instruction,
   is never used.
#. A quad waits for a return from its beat, and for a reissue result from the
   transfer of the reissue on ``rsq``. A return for a queued or parked quad is
   dropped.
#. A return is judged, taken or dropped, when it leaves the FIFO, and its
   credit is given back in that cycle in either case, so there is at most one
   credit pulse per cycle. A dropped return writes nothing into staging.
#. ``number`` counts the reissues decided for the quad, so a parked quad keeps
   the ``number``, ``lod`` and ``mask`` of its decision.
#. Parked quads go ahead of new decisions: a decision that finds any quad
   parked parks as well. Parked quads are taken in round-robin order over
   ``{slot, quad}``, so none of them waits for ever. The slot model leaves the
   order open and covers every order.
#. The fallback queue SRAM has one port. A new entry takes it ahead of a read
   of the head. A parked quad whose staged copy has been read, but that finds
   neither the output register nor a queue entry free, stays parked and is
   read again later.
#. A staging bank serves the merge write-back, then the drain read of a beat
   (both banks in one cycle), then the FIFO head, then parked-quad reads.
#. A merge reads its word in the cycle in which the head leaves the FIFO and
   writes it back in the next, and the quad's codes are set in that
   write-back cycle, so a drain never reads a word before its merge is
   written.
#. The descriptor read of a decision is booked when the head leaves the FIFO.
   A head that needs a read is held while the oldest buffered write has waited
   four cycles. Forwarding takes the youngest buffered entry for the address.
#. ``issN_ready`` follows the number of free buffer entries at the start of
   the cycle.

What the models leave out
-------------------------

* Both models: more than one sub-core and the top's router, arbiter and
  register stages; reset; feedback records and the feedback path; the
  register port; ``CTRL.reissue_enable`` cleared (a requested LOD at
  ``max_lod`` takes the same path to code ``10``); returns that break the
  protocol, so the drop path and its counter are not exercised; the clamp
  arithmetic beyond the three choices above.
* Slot protocol model: the beats of one instruction are taken in one step, so
  ``issN_ready`` stalls and beat order are in the pipeline model only; the
  credit return delay (the pipe may always wait instead); inactive lanes in a
  quad with an active lane (one lane per quad).
* Slice pipeline model: every instruction uses both quads and all lanes;
  one reissue per quad; one register-write beat per slot, since two quads
  fill one beat; the credit loop is one register long and the return reaches
  the slice input one cycle after the last beat, shorter than the unit's real
  latency and so harder on forwarding; the tracker update is seen by the drain
  in the same cycle, where the RTL may take one cycle more; the decision's LOD
  arithmetic.
* Starvation is checked only for issue writes (at most four cycles) and, at
  this size, without showing that the four-cycle rule is needed. Fair
  selection among parked quads is a design rule above and is not checked.
