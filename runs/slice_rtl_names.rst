Slice: the rtl check's unpaired registers
=========================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register
by register. On run 18's layout it failed with 1,982 of 7,586 registers'
next states and 538 of 869 macro inputs differing, and with 1,045
registers unpaired on each side. These runs found why. Both are
``signoff run --only rtl`` with a copy of ``signoff/tru_slice.toml`` whose
``files.odb`` names an earlier database (the copy lives in the build
folder and is not committed); the check reads the same RTL and limits.

Run R1: the flow as committed, on the scan database
---------------------------------------------------

``build/tru_slice/5_place.odb`` of the rebuilt run 18 (same synthesis and
scan as the final layout). The check's own lines::

  FAIL  rtl          4 of 6 items passed, 192 s
        fail registers: 1982 of 7586 registers' next states differ from the RTL
        fail macros: 538 of 869 macro inputs differ from the RTL
        note: 1045 registers of the RTL have no partner: u_return.fifo_q[11][7], ...
        note: 1045 registers of the final netlist have no partner: u_descriptor.address_q[0][10]_reg, ...

The unpaired registers are all unpacked arrays: ``u_return.fifo_q`` (673
on each side), ``u_tracker.active_q`` (256), ``u_descriptor.data_q``
(64), ``u_return.read_select_q``, ``u_tracker.dest_q`` and a few more.
In the RTL each is named by word and bit (``u_tracker.active_q[63][2]``);
in the netlist a whole array is one wide word (``u_tracker.active_q[0][100]_reg``).
Yosys's memory passes in ``synth`` (``opt_mem_widen``) merge the words of
an array written only at constant addresses into one word before
``memory_map`` names the flops, so the flow's names no longer say which
word a flop holds. The check then pairs what it can by name and leaves
the registers that these feed undecided or different.

Run R2: arrays mapped to flops before synthesis (not adopted yet)
-----------------------------------------------------------------

In a scratch copy of the flow, ``yosys proc`` and ``yosys memory_map``
right after ``hierarchy -check`` in ``flow/synth.tcl`` map each array to
flops word by word before ``synth`` sees it. The netlist keeps the same
8,553 flops and 241 clock gates (logic cells 21,275 against 21,353, area
9,535.7 against 9,545.3 um2), and the flops carry the RTL's names
(``u_tracker.active_q[25][1]_reg``). Through scan (``make
build/tru_slice/4_scan.odb``)::

  PASS  equiv        6 of 6 items passed, 18 s
  FAIL  rtl          4 of 6 items passed, 182 s
        error registers: 4 of 8627 registers' next states are undecided, with differences elsewhere:
              u_descriptor.forward_data_q[0], u_descriptor.forward_data_q[10], u_descriptor.forward_data_q[11], u_descriptor.forward_q
        fail macros: 12 of 869 macro inputs differ from the RTL:
              u_staging.u_staging_bank1.u_macro/addr_in[0] ... [5], u_staging.u_staging_bank0.u_macro/addr_in[0] ... [5]

No register is unpaired any more. Left open: the staging banks' six
address inputs, which the check finds different (its counterexample file
is empty, so the cause is not known yet), and four descriptor-store
registers that rest on them.

Run R3: undefined registers tied to 0 (adopted)
-----------------------------------------------

The 12 address inputs and 4 undecided registers come from the parked
quad. With eight slots the fallback queue never parks
(``PARKING`` is 0 in ``tru_fallback_issue.sv``), so the slot tracker's
``parked_slot_q`` and ``parked_quad_q`` are never loaded. Synthesis
removes them (``opt_dff``: "Handling never-active EN ... removing D
path") and leaves their value undefined, and a later optimisation then
chooses a value for each reader on its own: an idle staging bank's
address came out as ``011111`` in a SAT run on the netlist. The check
keeps the 74 RTL registers that have no partner (``parked_q``,
``park_address``, ``park_bank`` and others) as constants at 0, and the
support of each failing ``addr_in`` bit is exactly one ``park_address``
bit. The cause is in the flow, not the design: it shows only while a bank
is idle, so no bench or gate-level run fails.

``setundef -zero`` right after ``synth -run :fine`` in
``flow/synth.tcl`` ties such values to 0 before the fine passes. In a
scratch copy, synthesis and scan as committed, then the check::

  PASS  rtl          6 of 6 items passed, 144 s

with 951 of 951 outputs, 8,627 registers, 8,553 clocks and resets and 869
of 869 macro inputs proved, and no point left to the random runs. Flops
stay at 8,553; cells go from 30,251 to 30,200 and area from 9,535.7 to
9,538.0 um2. Gate-level simulation, equiv and timing were not run on that
scratch netlist; they run in the slice's next whole sign-off (run 19).

Both changes (R2 and R3) are in the committed synthesis from run 19 on.
