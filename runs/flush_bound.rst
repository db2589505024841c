Flush bound with L1 stalls
==========================

The interface specification (section Registers) bounds which records a
``FLUSH`` covers by the cycles between a return's credit and the write's
``cfg_req``. The bound used to hold only while ``l1_ready`` stayed high. It
now counts only cycles in which ``l1_ready`` is high: 41 such cycles, and 31
when ``l1_ready`` stays high until the flush ends.

Derivation
----------

A record reaches its slice's four places in the cycle that its credit
returns, three cycles after the FIFO pop. With four records ahead of it
(the slice's output register and three places before it in turn order), and
the top taking one record from each slice every 8 cycles at worst (round
robin over four slices, and the writer takes one record every two cycles
when all of them fall on one cache bank), it leaves its slice within
7 + 4 x 8 = 39 cycles. The flush covers exactly the records that have left
the slices by the cycle in which it starts, and the ``FLUSH`` write needs at
least 8 ``clk`` cycles from ``cfg_req`` to that cycle (one ``cfg_clk``
cycle, the two-flop synchronizer and the pending flag), so 39 - 8 = 31
cycles with ``l1_ready`` high.

After a stall the first cycle with ``l1_ready`` high moves only the L1
output register, and the cache's writes restart a cycle later, so a record
leaves its slice within 40 cycles with ``l1_ready`` high. The cycles from
``cfg_req`` to the flush's start may all have ``l1_ready`` low and then
count for nothing, which gives 41.

Simulation
----------

A scratch testbench of the RTL at commit e3ca65e (Verilator 5.046, not
part of the project's testbench) traced every record from its return to
the list, the lost count or the dropped count, over 134 runs, 7 to 10 seeds
a pattern, 66.5 million cycles and 44,878 flushes. The ``l1_ready``
patterns were: high throughout; low in 30% of cycles at random with stalls
of 5 to 80 cycles; held low for 1 to 300 cycles from a record's return;
short toggles and bursts; and low for 0 to 20 cycles after ``cfg_req``. The
traffic was random tiles, all records on one cache bank, all on one cache
index, and a few hot tiles, with a 20,000-entry list to produce lost
records.

====================================== ====================================
Figure                                 Result
====================================== ====================================
Records judged                         27.3 million: 12.4 million listed,
                                       0.30 million lost, 14.1 million
                                       dropped, 0.50 million uncovered
Uncovered records, ``l1_ready`` high   none beyond 30 cycles before
                                       ``cfg_req`` (bound 31)
Uncovered records, with stalls         none beyond 33 high cycles before
                                       ``cfg_req`` (bound 41)
Exit from the slice                    39 cycles seen many times with
                                       ``l1_ready`` high, 40 high cycles
                                       after stalls, never more
Drops and losses                       ``DROP_FEEDBACK`` and ``FB_LOST``
                                       equal the traced counts in every run
====================================== ====================================

The specification gives the derived 41, not the 34 that the worst trial
needed: to stop the top at the flush, its eviction queue must fill first,
and records then move in cycles with ``l1_ready`` low that the count leaves
out. That argument was not proved.

Not run: reissue (``CTRL`` = 1, feedback alone, in every run; reissue
results make no records), resets or ``cfg_rst_n`` pulses during the trials,
changes of ``CTRL.fb_enable``, and any proof of the 39 and 40 cycle exits.
The same runs showed that records are dropped with ``l1_ready`` high as
well, when the slices make them faster than the top takes them.
