Test plan
=========

The testbench (``tb/``) drives the bridge through its link ports as the test
access controller would, and answers the scan chains with fourteen core-group
models (``scb_core_group``) that shift, capture and return scan-out bits the
way a core does. It was written from the specification and the interface
specification, not from the RTL. Each check compares what leaves the ports
with the reference model's answer, or holds a timing rule that the ports
show. The sign-off command runs every run below in Verilator on the RTL and
on the netlists, and draws the mutants.

Runs
----

.. table:: Bench runs

   ====================== ==================================================================
   run                    what it does
   ====================== ==================================================================
   ``workload``           a buffered burst, then streaming at the full link rate
   ``idle``               a short test, then the link at rest with the root gate shut
   ``errors``             refused packets of every kind, each with its error word, and a
                          packet one row too long after every row of a test
   ``backpressure``       ``link_out`` stalled and released while records are sent, and a
                          full transmit FIFO emptied one word at a time
   ``masks``              static and per-shift masks, the compactor and the compare
   ``config_order``       register writes in every order around START, and mode changes
   ``resets``             each reset alone in the middle of traffic, then in test mode
   ``reset_sweep``        resets at their minimum length swept across the clock crossing,
                          and a second reset swept over the first one's handshake
   ``burst_reset``        a link reset with shifts in flight, then core resets while
                          the records of shifts that fail in every channel are written
   ``random_start`` (x3)  random register state at power-up, both reset orders
   ``notice_sweep``       a second reset swept in 3 ns steps over the first one's handshake,
                          in four orders, with the causes of every NOTICE checked
   ``port_close``         core resets swept across the link period against traffic in both
                          directions, and across the words of multi-word packets
   ``core_reset_edge``    core resets in the last 3 ns of a link period, with the flags taken
                          4 ns before each edge, in a refused ROWS packet with a REPLY or a
                          NOTICE waiting on ``link_out``
   ====================== ==================================================================

The sign-off command takes at most twelve runs, so ``notice_sweep``,
``port_close`` and ``core_reset_edge`` follow ``resets`` in the same run
(``+test=resets,notice_sweep,port_close,core_reset_edge``). The bench runs
the tests of such a list in turn, and each starts from its own power-up.

Speed grades
------------

Every run passes at both grades. The sign-off command adds ``+period_ns``
last, 12.5 ns from ``design.json`` and 10 ns from ``design_100.json``, and
``clk_link`` stays at 20 ns. The bench takes the grade from the period
(within 1%) and fails the run at any other period, because it has no limits
for it.

.. table:: What depends on the grade

   ===================================== ====================== ======================
   item                                  80 MHz (12.5 ns)       100 MHz (10 ns)
   ===================================== ====================== ======================
   ``stream_clocks_per_shift`` limit     7.0                    8.75
   patterns that give the stream figure  every measured one     64 rows or more
   ``buffer_clocks_per_shift`` limit     1.0                    1.0
   core clock edges per link period      1 or 2 (1.6 average)   2
   ===================================== ====================== ======================

A figure is the number of core clocks from the first to the last shift of a
pattern, divided by the shifts less one, and the run prints the largest. The
buffer figure comes from the workload's buffered burst of three 64-row
patterns. The stream figure comes from its streaming phase, three 64-row
patterns in three-row packets, in both grades. At 12.5 ns the engine's
spacing of seven clocks sets it (7.000). At 10 ns the link sets it, because a
row arrives every 86.7 ns on average (8.667). The figure is taken over 64-row
patterns in both grades so that one workload serves both. At 10 ns a shorter
pattern would not count, and a workload with none leaves the figure at 0,
which fails.

Everything else that the bench times in core clocks follows the period: the
stream spacing, the buffer-mode spacing, the figures and the link reset
window below. Times in nanoseconds come from the link or from the minimum
reset length (80 ns in ``func``), which are the same in both grades. The
watchdog (800 us) starts again with each test of a run, and no test takes
more than 530 us.

Timing at the ports
-------------------

The specification lets either grade add a fifth clock between the buffer
read and the scan-in port, the same for every shift. No check of the bench
counts clocks from a row's arrival, a START or a reset to a shift, a compare
or a record, so no expected value depends on the depth, and a bridge with
five clocks passes the same checks as one with four. The depth itself, the
compare's single cycle from the C0 register to the C1 flag, the cycle that
the mismatch vectors take to the logger, and the credit counts (S, C, D,
in flight and queued) are inside the block, and the bench does not assert
them. What the ports show is checked instead:

.. table:: Timing checks

   ===================================== ==============================================================
   check                                 rule
   ===================================== ==============================================================
   buffer-mode spacing                   Shifts of a pattern come on consecutive core clocks while no
                                         failing shift can be waiting. The bench counts the records of
                                         failing shifts that have reached the ports until they arrive on
                                         ``link_out``, and holds the rule once there has been none from
                                         eight clocks before the previous shift on, which covers the read
                                         pipeline with a fifth register and the credit register.
   stream spacing                        At least seven core clocks between shifts of one test.
   link reset                            ``chN_se`` and ``chN_ce`` are low from the fourth core edge
                                         after ``rst_link_n`` falls: two synchronizer stages, the core
                                         side's move from RUN to STOP at the third edge, and the
                                         registered output. Shifts in flight never reach the ports, so
                                         the depth does not enter. The RTL's last shift comes at the
                                         third edge in every run at both grades.
   core reset                            ``chN_se`` and ``chN_ce`` are low while ``rst_core_n`` is low.
   link ports in a link reset            ``link_in_ready`` and ``link_out_valid`` are low at every
                                         ``clk_link`` edge from the fall of ``rst_link_n`` to its
                                         release, however close to the edge the pin falls. The bench
                                         takes their values at the edge itself, not in mid-cycle, and
                                         a word moves only where both were high there.
   link ports in a core reset            After a fall of ``rst_core_n`` alone both flags may stay high
                                         up to the third rising ``clk_link`` edge, and are low from
                                         that edge on. The bench holds them low in mid-cycle after the
                                         third edge, and at the fourth edge and every later one until
                                         the pin is released (the fourth at least, however short the
                                         reset).
   link flags at the edges               While ``rst_link_n`` is high, ``link_in_ready`` and
                                         ``link_out_valid`` change only at rising ``clk_link`` edges.
                                         The link driver notes the time of every change and fails one
                                         that no rising edge made. This holds in every run.
   full fail buffer                      The engine stops, and no record is lost.
   ===================================== ==============================================================

The buffer-mode rule is how the ports see the credit rule: the engine never
waits on credit while no failing shift is queued. It holds in the workload's
burst and in every buffer-mode pattern before its first failing shift, and
again once the failing shifts' records have all been sent.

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

At 10 ns the same bench let a third mutant through, control mutant 96, which
inverts bit 7 of ``u_decoder.rows_low`` after its decrement
(``rtl/scb_decoder.sv``, line 288). It is not equivalent. At 12.5 ns the
workload's buffered burst caught it: the bridge refused the last eight ROWS
packets of the burst with ERROR words 0x9540000000000000 (no_test, opcode
ROWS), so the burst stalled. The count of rows that the test still expects
had gone wrong, and no check at 10 ns met it. The errors run now checks that
count at every row of a test (see Rows still expected).

Mutant 8 breaks the transmit FIFO's full test in the clock after a push. It
is not equivalent either, and the backpressure run now catches it at both
grades (see A full transmit FIFO).

Pending channels at a core reset
--------------------------------

With both the reset and the CLEARED clear of ``work_pending`` removed
(``tests/faults/work_pending_no_clear.patch``), the channels still to be
written at a core reset leave as records after the handshake. The logger
drains ``work_pending`` one channel a cycle while the record register is
empty, so most resets hide it. ``burst_reset`` therefore ends with fourteen
core resets of 80 ns, each 300 ns after the first shift of a 17-row
buffer-mode test whose first row fails in 1 to 14 channels and whose other
rows fail in all of them. The records are then being written with
``link_out`` open, and over the fourteen the reset lands at every point of a
shift's fourteen records. A record or a FAIL_COUNT other than 0 after the
NOTICE fails the run. The fault copy fails 4 of the 14 at 12.5 ns and 3 at
10 ns. The case that the plan first suggested, the reset behind a full fail
buffer with ``link_out`` stalled, showed the fault at neither grade with a
core reset, and only at 10 ns with a link reset.

Reset causes and the closed link
--------------------------------

The bench keeps the two causes of a NOTICE apart, bit 0 for a core reset
and bit 1 for a link reset. A cause is pending from its pin's fall until a
NOTICE that carries it is taken. A NOTICE may carry pending causes only,
and at least one. After a single handshake it must carry exactly the
pending causes, so both resets together need NOTICE 0x3. Where a reset
falls while a cause is still pending, the causes may come in one NOTICE or
two, and the bench waits for the rest. A cause still pending when the bench
settles fails the run. The bench used to accept NOTICE 0x1 alone after both
resets, and let the NOTICE of a second reset clear the first one's cause
as well, so a reset could go unreported without a failure.

A link reset closes both link ports at its fall. A core reset alone closes
them at the third rising ``clk_link`` edge after its fall, and the flags
change only at rising edges, so a controller whose flops sample them up to
8.0 ns ahead of the edge sees every transfer as the bridge does. The link
driver takes ``link_in_ready``, ``link_out_valid`` and ``link_out_data`` as
they were just before each rising edge and moves a word only where the
flags were high there. In ``core_reset_edge`` it takes them 4 ns before the
edge instead, and counts a transfer from that sample.

Words still move at the first three edges after a core reset's fall, and
each one counts as taken. On ``link_in`` the link side takes such words
into its packet tracker and discards them with the packet in progress at
the close, so every packet that has a word taken up to the third edge is
lost, and the link side drops the rest of the interrupted packet after the
handshake. On ``link_out`` the bench accepts, in order, the words that it
expected at the fall, and the NOTICE of an earlier reset. That NOTICE
carries some of the causes pending at the fall. When it was loaded after
the fall it may carry bit 0 as well, and the core reset's own handshake
still ends with a NOTICE carrying bit 0. From the close to that NOTICE no
other word may leave.

``notice_sweep`` first measures, from an idle bridge, when the first
reset's NOTICE is taken after its release. It then moves the second reset
from 0.25 ns after that release to 100 ns past the NOTICE in 3 ns steps,
with every pair started on the grid where both clocks repeat. The orders
are core then link, link then core, and both together followed by a link
or a core reset. After each pair the bench waits up to 1 us for the
pending causes, then reads STATUS, a mask and OCCUPANCY, and it prints one
line for each order with the gaps where the rule broke.

``port_close`` sets the masks to known values and queues 48 READs of
them, which the controller offers at every link edge while
``link_out_ready`` stays high, so REPLY words leave as READs come in. Once
the traffic flows, ``rst_core_n`` falls at a swept offset from the grid and
is held for 80 ns. The controller goes on offering through the reset, the
packet at the port and eight more. After the handshake NOTICE 0x1 must come
first, then the replies to the READs that were not taken by the close, with
the masks cleared, and no reply to a READ taken before the close. The first
sweep covers the link period in 0.5 ns steps (at 12.5 ns in 1 ns steps
over the five link periods of the grid, every other period half a
nanosecond later). The second puts a refused one-row ROWS packet ahead of
each READ and moves the fall over 120 ns in 2 ns steps, so it lands on
every word of a packet. The rest of the interrupted packet is then taken
and discarded, and the next READ is answered. A point that does not settle
within 2 us is reported, and both resets bring the bench and the bridge
back in step for the next one. The run prints how many words moved between
the fall and the close in each direction.

``core_reset_edge`` starts each point from known masks. The controller
offers a READ of a mask, a ROWS packet of six rows (25 words), which the
bridge refuses since no test is active, and READs of ID, CONTROL, two masks
and STATUS, with ``link_in_valid`` high at every edge. ``rst_core_n`` falls
0.5, 1.0, 1.5, 2.0, 2.5 or 3.0 ns before the edge that offers the ROWS
header, its row words 12, 22 or 24, or the READ behind it, between the
controller's sample and the edge, and is held for 80 ns. ``link_out_ready``
is low from the start of a point, so the first READ's REPLY waits at the
port, and rises for the first, second, third or fourth edge after the fall,
or it is high throughout. In a further four points at each offset a link
reset comes first, its NOTICE waits at the port, and the core reset falls
before row word 22. In all 54 points NOTICE 0x1 (0x3 where the link
reset's NOTICE was not taken by the close) must come first after the
handshake, then the replies to the READs that the bridge had not taken by
the close, each with its own address and the values after the reset. A
failed point prints its first failure and, apart from that, its first one
on the words, and the run prints how many words moved between the fall and
the close.

Release 1.5's RTL (commit c572c29) fails ``notice_sweep`` and
``core_reset_edge`` at both grades. It passes ``port_close``, because its
link ports also stay open up to the third ``clk_link`` edge after a core
reset's fall and change only at edges, and the READs taken at those edges
are lost with the interrupted packet as the bench expects.

.. table:: ``notice_sweep`` on release 1.5's RTL, second reset's gap after the first release

   =========================== ========================= ========================= =========================================
   order                       12.5 ns                   10 ns                     NOTICE causes taken
   =========================== ========================= ========================= =========================================
   core, then link             15 to 186 ns (58 of 97)   15 to 168 ns (52 of 90)   0x2 alone, the core reset's cause is lost
   link, then core             114 to 126 ns (5 of 97)   105 to 108 ns (2 of 90)   0x1 alone, the link reset's cause is lost
   both, then link             51 to 186 ns (46 of 97)   54 to 168 ns (39 of 90)   0x2 alone, the core reset's cause is lost
   both, then core             114 to 126 ns (5 of 97)   105 to 108 ns (2 of 90)   0x1 alone, the link reset's cause is lost
   =========================== ========================= ========================= =========================================

``core_reset_edge`` fails its six points at each grade where the link
reset's NOTICE still waits at the close. That RTL drops the NOTICE with the
core reset and sends NOTICE 0x1 alone after the handshake, so the link
reset is never reported.

Rows still expected
-------------------

A test expects exactly P x L rows, and a ROWS packet with more rows than the
test still expects is refused whole with no_test (interface specification,
Tests and Error codes). The decoder keeps that count, and a wrong count shows
only when a ROWS header meets it. Elsewhere a test's rows mostly go in
packets of several rows, and only three tests of the errors run send a packet
that is too long, so a count that goes wrong where no such packet follows
goes unseen.

The errors run therefore starts a test of two 17-row patterns in buffer mode
from an idle bridge and sends its 34 rows one per packet. Right behind each
row comes a ROWS packet one row longer than the rest of the test, with no
idle link cycle between them: 34 rows after the first row, down to 1 row after
the last. Each must be refused with its ERROR word, which the bench waits for
(at most 40 link cycles after the packet's last word) before it sends the next
row. The count is thus checked at all 34 rows, starting with the first one
written into an empty buffer, and the rows are accepted exactly up to P x L.
The registers are read once the DONE has arrived.

.. table:: The case on control mutant 96

   ======= =========================================================================
   grade   result
   ======= =========================================================================
   12.5 ns errors fails at 22,888 ns: the 34-row packet after the first row is
           accepted, its rows complete pattern 0, and the engine shifts them
           ("shift before the last row of its pattern was taken from the link"),
           885 checks in all
   10 ns   errors fails the same way at 20,760 ns, 978 checks in all
   ======= =========================================================================

In trials on the mutant at 10 ns, the count went wrong only around a
pattern's first row written into an empty buffer with the engine idle, and
not in every such case. A one-row packet followed at once by a ROWS header
met it at the first row of a test every time. The test therefore starts from
an idle bridge, so that its first row is such a row at either grade,
whichever core clock the header reaches the decoder in. Started 0 to 113 ns
later, which covers every link phase of the 12.5 ns clock (the edges repeat
every 100 ns), the case failed the mutant at the first row each time, and at
10 ns as well. The design passes every run at both grades with it.

A full transmit FIFO
--------------------

A word taken by the transmit FIFO is staged for one core clock before it is
written into its entry. In that clock ``write_ready`` compares the write
pointer one step ahead (``write_gray_staged``) with the full mark. Mutant 8
sets the Gray-to-binary term ``binary[i+1] ^ gray[i]`` to 0 in that step
(``rtl/scb_link_tx.sv``, line 43), so the step is wrong from every pointer
but binary 0 and 8. With seven entries written and the eighth word staged,
the mutant can then raise ``write_ready``, and a ninth word overwrites the
oldest entry that the link has not read. Two conditions must meet for this
to show at the ports. A second word must be offered in the clock right
after the push into the last free entry, and the link must not have read
that oldest entry yet. While the link drains, its read pointer reaches the
core side two stages late, so the overwritten entry has usually been read
already.

A probe bound into the design found that the old backpressure run met the
clock once, at about 14.7 us at both grades, but with ``link_out_ready``
high. The link had already read the entry that the ninth word would
overwrite, which is why the mutant survived.

The run therefore ends with a phase that keeps ``link_out_ready`` low
through a buffer-mode test of two 40-row patterns whose first pattern fails
in channel 6 at every shift. ``link_out`` and all eight entries fill, and
a FAIL word waits behind them. Eight rounds follow. Each queues a READ of a
mask register, waits until the READ has been taken and 400 ns more so that
its reply is waiting, and raises ``link_out_ready`` at exactly one
``clk_link`` edge. The freed entry takes the reply, because replies go
first, and the FAIL word is offered in the next core clock against a full
FIFO. The read pointer moves one entry each round, so every entry is the
freed one once. In seven of the eight rounds the mutant's step differs from
the design's. A round in which more or fewer than one word leaves fails the
run, and the order and completeness checks of replies and records apply as
everywhere else.

.. table:: The phase on mutant 8

   ======= ==================================================================
   grade   result
   ======= ==================================================================
   12.5 ns backpressure fails at 65,670 ns, a REPLY for address 0x11 where
           0x10 was due, then FAIL records out of order, and 30 records
           and 2 replies still due when the phase gave up
   10 ns   backpressure fails at 59,530 ns, a FAIL record out of order, then
           a DONE among the FAIL words and replies out of order
   ======= ==================================================================

The design passes the run at both grades. The phase adds 17 to 18 us of
simulated time (75 us in all at 12.5 ns, 68 us at 10 ns).

Release 1.5: the fail flag
--------------------------

The checks of STATUS.fail_seen sit in the existing runs: ID in every read of
all registers, STATUS bit 4 on every read, and directed phases in errors
(set, sticky across tests, kept by refused and accepted STARTs and by writes
with bit 4 clear, refused in mid-pattern, cleared by writing 1), masks (READs
of STATUS and FAIL_COUNT around the first record, and a READ in the clock of
a set), config_order (a clear at a boundary with records pending, and a
clear in the clock of a record) and resets (link reset alone idle and in
mid-test, core reset idle and in mid-test, both).

While a test's records are still to be counted, the model cannot give bit 4
alone, and a READ of STATUS is held to what the ports show:

* 0 when its reply arrived before the test's first failing shift reached the
  ports, since a record is counted only after its shift.
* 1 when the link took the READ after a FAIL word of the test had arrived,
  or after the test's thirteenth failing shift had reached the ports. The
  credit rule lets at most D = 10 results wait uncounted, with one more in
  the record register and one in the credit register, so by then the first
  failing shift's records have been counted.
* After a link reset alone, 1 when a record was so counted before the
  reset, because the reset keeps the flag.

In between, the specification leaves the bit to timing, and the phases that aim
there check their invariants instead (a READ of STATUS shows the flag only
once FAIL_COUNT has counted, and a clear followed by more counting leaves
it set). After a clear in mid-test the records of two stretches mix, and
the same holds.

Release 1.4's phases read STATUS 517 times, and 14 of those reads fell
where release 1.5's bench left bit 4 unchecked. Each now has a value. Five
of them the model gives outright, because the link reset before them keeps
a flag that a counted record had set, and the other nine are held by the
rules above.

.. table:: The 14 reads of release 1.4's phases

   ============================= ============================================= =======================================
   run                           read                                          bit 4 now
   ============================= ============================================= =======================================
   ``backpressure``              after the engine stopped on a full fail       1: thirteen failing shifts had reached
                                 buffer                                        the ports long before
   ``backpressure``              after 30 records, with ``link_out`` stalled   1: as above, and FAIL words had arrived
                                 for 50 link cycles
   ``burst_reset``               after the link reset in the buffer-mode       1: a FAIL word arrived before the reset
                                 burst
   ``burst_reset``               after the link reset in the stream            1: kept from the burst
   ``burst_reset``               in the test after the resets                  1: kept from the burst
   ``resets``                    on offer during the link reset with records   1: 19 (12.5 ns) or 26 (10 ns) failing
                                 queued                                        shifts reached the ports before it
   ``resets``                    after that link reset                         1: as above
   ``resets``                    in the test after test mode, after its rows   1: FAIL words had arrived
   ``random_start`` (x3)         in the test after power-up, after the rows    1: FAIL words had arrived
   ``random_start`` (x3)         in the test after the core reset              1: FAIL words had arrived
   ============================= ============================================= =======================================

Replays and the clock of a record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two clock-exact cases, a READ of STATUS in the clock of a set and a
clear in the clock of the last record, are reached by replaying one test
started on the grid where both clocks repeat (100 ns at 12.5 ns, 20 ns at
10 ns), with a probe word one link edge later each time. A replay whose
probe is not taken at its own edge fails the run. A binary search finds the
last edge at which a READ of FAIL_COUNT still misses the record, and the
READ of STATUS and the clear are tried at that edge and the next.

The decoder takes each edge's probe a fixed number of core clocks after the
edge, so the probes of neighbouring edges are one or two clocks apart. When
they are two apart, the record can fall in the clock between them, and the
probe then does not meet it. This is always so at 10 ns, where the clocks
keep a 2:1 ratio, and it was why only one of the three clear replays met the
record at 12.5 ns. The bench now knows which replay meets it. Where the
found edge is one clock from the next, it is met. Otherwise the failing rows
move one row back, which moves the record one clock back, and a second
search decides. If it ends one edge earlier, the first row was met. If it
ends at the same edge, the earlier row is met there, and the pair of probes
is tried at that row too. For example, at 10 ns the clear sweep from row 11
ends at edge 136, the search from row 10 ends there as well, and the clear
of row 10 at edge 136 lands in the last record's clock. Each of the three
READ sweeps (rows 8 to 10) and three clear sweeps (rows 11 to 13) therefore
has one replay that meets its record by construction, at both grades.

On ``tests/faults/fail_seen_clear_wins.patch`` (a clear that beats a set in
the same clock) config_order fails all three of its met replays at 12.5 ns
and at 10 ns.

Still not tested
~~~~~~~~~~~~~~~~

The full fail buffer with ``link_out_ready`` low, where failing shifts wait
in the staging queue uncounted and fail_seen can read 0 with failures
queued, has no directed phase. Its reads in backpressure fall after the
first records are counted.

``record_counted`` ignoring the flush's clear passes every run. It matters
only for a record written in the first cycle of the clear, and at the ports
that looks exactly like a record written one cycle earlier: both are
discarded with the fail buffer and FAIL_COUNT is cleared. That the RTL's
line is right rests on reading it and on the model's unit test; the
equivalence proof shows only that the netlist follows the line.
