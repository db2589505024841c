Own checks on the clock-tree databases
======================================

The project's own checks were run at commit 047a473 on the latest
databases that existed, not on final ones: the slice's clock-tree database
of run 14 (``build/tru_slice/6_cts.odb``), and the top's placement (run T4)
and its clock tree on the slice's clock-tree views
(``build/tru/6_cts.odb``). The scan and four-state netlists came from
``make scan-shift-netlists``, which writes them from those databases.
Flat timing and flat clock figures need both levels' final netlists and
parasitics, so they were not run.

=========================== ===================================== ==================================================
Check                       Command                               Result
=========================== ===================================== ==================================================
Scan shift, slice           ``make scan-shift-tru_slice``         PASS: 8 chains, 1,069 or 1,070 flops, 8,553 of
                                                                  8,553 scan flops traced
Scan shift, top             ``make scan-shift-tru``               PASS: chains 0 to 7 of 4,974 to 4,979 flops
                                                                  through the four slices, chain 8 (``cfg_clk``)
                                                                  of 78; 39,878 of 39,878 scan flops traced
Four-state, slice           ``make four-state-tru_slice``         PASS, RTL
Four-state, top             ``make four-state-tru``               PASS, synthesized netlist with the slices' RTL
SLVT share                  ``make check-slvt``                   PASS: slice 6.61% (2,308 of 34,905 cells), top
                                                                  5.90% (1,331 of 22,569)
Slice utilization           ``make check-utilization``            PASS: 52.52% (5,878.8 um2 over 11,193.1 um2 of
                                                                  rows), target 53% +- 3
Channel widths              ``make check-channels``               PASS: 6.912 um between slices, 3.456 um at the
                                                                  west and east edges, limit 10 um
=========================== ===================================== ==================================================

The scan chains end where ``flow/scan.tcl`` leaves them: slice chains 0 to
6 invert and chain 7 does not, because each SDFH flop has only QN. The
shift run took 77 s to build and under a second to run for the slice, and
154 s in all for the top.

Each check has a bad-input target (``make scan-shift-bad``,
``make four-state-bad``, ``make flat-checks-bad``) that passes only when
the check fails on its planted fault.

Surviving mutants
-----------------

At commit a94626d, ``signoff run --only mutants`` leaves four mutants alive
in the slice configuration (28 of 30 caught, 18 of 20 in control logic) and
one in the top configuration (29 of 30, 20 of 20). The ``drops`` run's
cases with a stray or a reissue result right behind a taken return catch
the slot tracker's two mutants of the look-ahead verdict, and the
``reset_pulses`` run's dropped writes across a ``cfg_rst_n`` pulse catch a
stuck second stage of the ``cfg_rst_n`` synchronizer into ``clk``.

============= ===== ======================================================= ========================================
Configuration Draw  Mutant                                                  Outcome
============= ===== ======================================================= ========================================
Slice         5     ``slot_q == 4'(s)`` stuck at 1 in the register-write    Survives, changes order and latency
                    arbiter                                                 (as draw 4 below)
Slice         10    ``!rsq_valid_q`` stuck at 1 in the readout hint         Survives, changes timing (as draw 10)
Slice         94    ``valid_q[1]`` stuck at 0 in the forward from the       Survives, unreachable (as draw 91)
                    second buffer entry
Slice         95    Address compare of the second buffer entry stuck at 0   Survives, unreachable (as draw 92)
Top           27    A constant bit of the second buffer entry's forwarded   Survives, unreachable (as draw 26)
                    data inverted, slice 1
============= ===== ======================================================= ========================================

The draws and arguments below are those of the runs before the return-drop
and register-port repairs. They hold for the same mutations above.

The last recorded sign-off runs left seven mutants alive in the slice
configuration and four in the top configuration. Two bench checks were
added for them, each at the end of an existing run.

* The feedback run ends with a reset and then, within the 256 cycles in
  which the cache clears itself, sends records that name four tiles per
  slice, each tile alone in every lane and in groups. The records back up
  into the slices and fill each slice's four places. A slice whose records
  name four tiles always finds a match or a free place, so
  ``DROP_FEEDBACK`` must stay at zero, and the flush after it must list
  every tile at its smallest level.
* The reset run ends with a ``rst_n`` pulse over a single ``clk`` edge with
  ``test_mode`` high, while every sub-core holds back a register-write beat.
  The slices take that reset one edge after the top, and no beat may reach
  a sub-core in that edge.

Each mutant was applied by hand to a copy of the RTL, in the instance that
it was drawn in, and the whole bench was run on it. Without a mutant every
run passes. The sign-off's mutants check was then run alone on a copy of
the tree with these checks. It drew the same mutants as the last recorded
runs and caught these shares.

============= ======================== ========================
Configuration All modules              Control logic
============= ======================== ========================
Slice         28 of 30 caught (28 of   17 of 20 caught (15 of
              30 before)               20 before)
Top           28 of 30 caught (26 of   20 of 20 caught (20 of
              30 before)               20 before)
============= ======================== ========================

============= ===== ======================================================= ========================================
Configuration Draw  Mutant                                                  Outcome
============= ===== ======================================================= ========================================
Slice         4     ``slot_q == 4'(s)`` stuck at 1 for slot 1 in the        Survives, changes order and latency
                    register-write arbiter
Slice         10    ``!rsq_valid_q`` stuck at 1 in the readout hint         Survives, changes timing
Slice         91    ``valid_q[1]`` stuck at 0 in the forward from the       Survives, unreachable
                    second buffer entry
Slice         92    Address compare of the second buffer entry stuck at 0   Survives, unreachable
Slice         95    Handle compare of place 1 stuck at 0                    Caught by the feedback run (10 records
                                                                            dropped)
Slice         107   ``result_reissue`` stuck at 1 in the LOD and mask of    Survives, unreachable
                    slot 0, quad 6
Slice         108   ``same_handle[3]`` stuck at 0 for lane 1                Caught by the feedback run (2 records
                                                                            dropped)
Top           9     Lane 3 of slice 2 takes place 1 as well as place 0      Caught by the feedback run (12 records
                                                                            dropped)
Top           21    Second stage of the ``cfg_rst_n`` synchronizer into     Survives, changes only a ``FLUSH``
                    ``clk`` stuck at 1                                      write held across the reset
Top           22    ``slice_rst_n[2]`` stuck at 1 in the port enable        Caught by the reset run (beat for a
                                                                            slot with no instruction)
Top           26    The second buffer entry of slice 1 forwards the first   Survives, unreachable
                    entry's data
============= ===== ======================================================= ========================================

Mutants 91 and 92 switch off the forward from the second entry of the
descriptor write buffer. A beat stands in that entry only while an older
beat waits in the first, and the older beat leaves at the latest in its
fifth cycle in the buffer, with a forced write that also holds back the
head of the return FIFO. A read whose data is used at the younger beat's
address comes from a return of its own quad. That return reaches the pins
one cycle after its instruction's last beat at the earliest, so no earlier
than the cycle in which the beat enters the buffer, and it reaches the
descriptor store three cycles later, after the top's return router and the
slice's input register. By then the younger beat has moved to the first
entry, or the read waits behind the forced write that moves it there. The
reissue readout reads only quads that already have a result, whose beats
have long left the buffer. Under the return rules of Interface, sections
Issue and Returns and credits, no output changes. A return one cycle
earlier than those rules allow would show both mutants.

Mutant 26 forwards the first entry's data for a hit on the second entry, in
slice 1. By the argument above, no read whose data is used hits the second
entry, so under the same rules no output changes.

Mutant 107 makes the tracker take the result's LOD and mask for slot 0,
quad 6 on every result, not only on one that asks for a reissue. Both
fields are read only for a reissue of that quad, by the readout or as the
previous LOD of its next return, and each such use follows the result that
asked for the reissue and wrote the right values. A result that asks for no
reissue ends the quad's samples. A later return to the quad is dropped
until a new instruction uses the slot, and that instruction's first return
does not read the fields. Only a second return while the quad's reissue is
still queued, which the texture pipe may not send, would show the change.

The other three survivors change outputs, but only where the interface
specification leaves the outcome open, so no check against it can catch
them. They are not equivalent.

Mutant 4 makes slot 1 of slice 0 no candidate while the register-write
arbiter is busy with any slot, not only with slot 1. A finished slot 1 then
waits until no other slot is finished and the arbiter has passed through
its idle state, one cycle later than it would. The beats of each slot and
their data are unchanged. Interface, section Register write, lets finished
slots of one sub-core leave in any order and gives no bound on how long
they wait, and the lost cycle falls only where the arbiter had no other
slot to send. In a trial run with 160 all-resident instructions from one
sub-core in quad order, taking either the lowest free slot or a random one,
the return rate was 1000 quads per 1000 cycles with and without the mutant.

Mutant 10 starts a readout of the fallback queue in every cycle, also while
the reissue output is full and ``rsq_ready`` was low in the cycle before. A
readout that the output cannot take is dropped and read again, so every
reissue still leaves with its data and descriptor. After a stall a reissue
can leave a cycle earlier, and the extra descriptor reads keep buffered
beats waiting until their forced write, so ``issN_ready`` drops more often.
Interface lets reissues leave in any order (section Fallback decision) and
``issN_ready`` drop while the fallback logic uses the descriptor memory
(section Issue). Its throughput figures (section Performance) assume
``rsq_ready`` high, where the hint is 1 anyway.

Mutant 21 keeps the ``clk`` side of the register handshake out of the
``cfg_rst_n`` reset. The ``cfg_clk`` side still clears its request at its
first edge in reset and raises none for at least two ``cfg_clk`` cycles
after ``cfg_rst_n`` rises, so the ``clk`` side sees the request fall and is
idle before the next one. The only trace is an access whose request was
already up when ``cfg_rst_n`` fell, which the ``clk`` side may still perform
in the few cycles before the request falls. Interface, section Resets, has
such an access performed again after the reset, so a register write or a
counter clear ends the same. A ``FLUSH`` write may start a flush during the
reset, and the write performed again then joins it or starts another, which
section Registers allows either way. In test mode the synchronizer is
bypassed, so the mutant has no effect there.
