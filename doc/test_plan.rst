Test plan
=========

The testbench (``tb/``) drives the bridge through its link ports as the test
access controller would, and answers the scan chains with fourteen core-group
models (``scb_core_group``) that shift, capture and return scan-out bits the
way a core does. It was written from the specification and the interface
specification, not from the RTL. Each check compares what leaves the ports
with the reference model's answer, and assertions inside the bench hold the
fixed latencies and the credit rule. The sign-off command runs every run
below in Verilator on the RTL and on the netlists, and draws the mutants.

Runs
----

.. table:: Bench runs

   ====================== ==================================================================
   run                    what it does
   ====================== ==================================================================
   ``workload``           a buffered burst, then streaming at the full link rate
   ``idle``               a short test, then the link at rest with the root gate shut
   ``errors``             refused packets of every kind, each with its error word
   ``backpressure``       ``link_out`` stalled and released while records are sent
   ``masks``              static and per-shift masks, the compactor and the compare
   ``config_order``       register writes in every order around START, and mode changes
   ``resets``             each reset alone in the middle of traffic, then in test mode
   ``reset_sweep``        a link reset with shifts in flight, swept over the shift
   ``burst_reset``        resets at their minimum length across the clock crossing
   ``random_start`` (x3)  random register state at power-up, both reset orders
   ====================== ==================================================================

Mutants
-------

In the sign-off run of run 12, 29 of 30 drawn mutants and 19 of 20 control
mutants were caught (one further mutant was proved equivalent by the tool, and
one control mutant was set aside by it). The two survivors were examined
again and found equivalent. No run was added for them, because a test that
can tell them apart from the design cannot exist.

Mutant 1 removes the reset of ``u_fail_logger.work_pending``, and control
mutant 92 removes the reset of ``u_pattern_buffer.read_addr``. A core reset
forces the core side of the flush handshake to STOP, and the only way out of
STOP is through CLEARED, whose synchronous clear sets both registers as the
reset does (``read_addr`` to 511, ``work_pending`` to 0). The core datapath
clock runs while the handshake is active, so the clear always takes effect.
Between the reset and CLEARED, ``read_addr`` cannot change, because the engine
starts a shift only while the core side is open, and it reaches only the
macros' read address while their read chip select is off. A stale ``work_pending`` can unpack a failing
shift into the record register and the fail buffer during STOP, but every
register that this touches is cleared in the same CLEARED cycle and the fail
buffer entries are written before they are read. Nothing leaves the block in
that window: the transmit FIFO takes no word outside RUN, no credit is
returned while the core side is closed, and no DONE can be sent. The argument
does not depend on the reset length or on the power-up state.

This was shown on copies of the RTL with each reset removed by hand. A probe
bound into the design printed every change of ``link_in_ready``,
``link_out_valid`` and data, each channel's ``se`` and ``ce`` and two
channels' scan-in bits. Over all twelve runs and an extra run (a core reset
with every channel failing, ``link_out`` stalled and rows unread, followed by
a new test, with reset pulses of 1 to 160 ns), both copies gave traces equal
to the design's line for line, although the stale values were reached
(``read_addr`` left reset at 0x00a, 0x032 or 0x03a, and ``work_pending`` at
0x3f00 after a 5 ns pulse). The comparison was seen to fail once the
CLEARED clear was removed as well. The ``read_addr`` copy then failed all
twelve runs, and the ``work_pending`` copy failed the extra run with an
unexpected record and a FAIL_COUNT of 2.

Known weakness
--------------

A copy with both the reset and the CLEARED clear of ``work_pending`` removed
passes all twelve runs. It is no drawn mutant, but it is a real fault that the
bench does not catch: the logger drains ``work_pending`` one channel a cycle
while the record register is empty, so most resets hide it. Only a 5 ns
pulse, shorter than the minimum reset length, caught it. A core reset that
lands while about thirteen channels are still pending behind a full fail
buffer would probably catch it at the full reset length. No run sets up that
case, and it is not tested.

Release 1.5: the fail flag
--------------------------

Release 1.5's testbench is the locked one with ``eco/fail_seen_tb.diff``
applied to a copy (``make metal-eco-sources``), still twelve runs. Its new
checks sit in existing runs: ID in every read of all registers, STATUS
bit 4 on every read where the interface specification fixes it, and
directed phases in errors (set, sticky across tests, kept by refused and
accepted STARTs and by writes with bit 4 clear, refused in mid-pattern,
cleared by writing 1), masks (READs of STATUS and FAIL_COUNT around the
first record, and a READ in the cycle of a set), config_order (a clear at a
boundary with records pending, and a clear in the cycle of a record) and
resets (link reset alone idle and in mid-test, core reset idle and in
mid-test, both). The full fail buffer with ``link_out_ready`` low has no
directed phase, and backpressure does not check bit 4. The two same-cycle cases are reached by replaying one
test with a probe word one link edge later each time, and a replay whose
probe is not taken at its own edge fails the run. Fourteen of the 517
STATUS reads of the release 1.4 phases fall where the specification leaves
bit 4 to timing, and those check every other bit but not bit 4.

On copies of the changed RTL, built and run in a scratch folder by the
engineer who wrote the testbench patch (no make target repeats them), a
clear that beats the set failed
config_order, START clearing the flag failed errors and resets, a reset
value of 1 or no reset failed up to eight runs, the flush's clear clearing
the flag failed resets and the random_start runs, a clear on ``data[3]``
failed errors, masks and config_order, and ID revision 0 failed all twelve.
The first of these is the patch's planted fault. Only one of the three
replays in config_order catches it at the present clock ratio, so its
margin is thin.

Known weakness: ``record_counted`` ignoring the flush's clear passes every
run. It matters only for a record written in the first cycle of the clear,
and at the ports that looks exactly like a record written one cycle
earlier: both are discarded with the fail buffer and FAIL_COUNT is cleared.
That the RTL's line is right rests on reading it and on the model's unit
test; the equivalence proof shows only that the netlist follows the line.
