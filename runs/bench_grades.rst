Testbench for both speed grades
===============================

The testbench now judges the bridge at both core periods, 12.5 ns
(``design.json``) and 10 ns (``design_100.json``), with the link at 20 ns
and the same twelve runs and plusargs. Release 1.5's bench ran at 10 ns with
the 80 MHz stream limit, so its workload run failed there (8.638 against
7.0), and it had three further gaps: 14 STATUS reads with bit 4 unchecked,
a planted fault that one replay in three caught, and a double fault that no
run caught. The test plan (Speed grades, Timing at the ports, Pending
channels at a core reset, Release 1.5: the fail flag) gives the rules. This
record gives the changes, the evidence and the results.

The runs were built and run with Verilator 5.046 directly, with the
sign-off command's build options (``--binary --timing``, ``-O1``, four build
threads) and its SRAM models, from the project root, each run with
``+verilator+seed+1``, its plusargs and ``+period_ns`` last. Fault copies
were rsync copies of the tree with the patch applied by ``patch -p1``.

What changed and why
--------------------

The grade is taken from ``+period_ns``. The stream limit and the patterns
that give the stream figure follow the specification's Throughput table:
7.0 over every measured pattern at 12.5 ns, 8.75 over patterns of 64 rows or
more at 10 ns. The workload's streaming phase now sends three 64-row
patterns instead of four of 48, the same 192 rows, so that it gives the
figure at both grades. Every other core-clock delay in the bench was
already written in periods, and every time in nanoseconds comes from the
link or from the 80 ns minimum reset length, which do not change.

The specification's Pipeline and fixed latencies section says that the
testbench asserts the read pipeline's and the compare's latencies and the
credit rule. It did not. No check counted clocks from a row, a START or a
reset to a shift, a compare or a record, so no check depended on the depth
of four or five clocks, and none needed changing for it. The one window in
core clocks, eight edges after a link reset for the last shift of the
aborted test, turned out to have nothing to do with the depth: the ports
close with the handshake, and in every run at both grades the last shift
came at the third edge. It is now four edges, derived from the synchronizer
and the handshake. A buffer-mode spacing check was added, which is what the
ports show of the credit rule.

The replays that reach a clear in the clock of the last record, and a READ
in the clock of the first, step the probe by link edges. The decoder's take
clocks are then one or two core clocks apart (always two at 10 ns), so a
record that falls between them is not met, which is why only one of three
replays caught the planted fault at 12.5 ns. Each sweep now works out which
replay meets its record and runs the pair of probes there as well.

The double fault in ``work_pending`` hid behind a full fail buffer at
12.5 ns whatever the reset. With ``link_out`` stalled and the first row
failing in 1 to 14 channels, core resets, link resets and both together of
80 to 160 ns at five points of the link cycle, and link resets of 80 ns at
sixteen, left no trace. At 10 ns only a link reset of 80 to 88 ns showed
it. With ``link_out`` open and the records of fully failing shifts being
written, a core reset of 80 ns shows it at both grades, so burst_reset now
ends with fourteen such resets.

Checks added, tightened or changed
----------------------------------

.. table:: Checks

   ======================================== ============================================= ======================================
   check                                    change                                        specification
   ======================================== ============================================= ======================================
   speed grade of ``+period_ns``            added: 12.5 or 10 ns within 1%, else the run  Clocks, Speed grades
                                            fails
   ``stream_clocks_per_shift``              limit 7.0 at 12.5 ns and 8.75 at 10 ns, where  Throughput
                                            only 64-row patterns or longer count, and a
                                            figure of 0 fails
   buffer-mode spacing                      added: consecutive clocks within a pattern    Credit rule and staging queue;
                                            while no failing shift can be waiting         Data flow (buffer mode)
   shifts after a link reset                tightened from eight to four core edges       Clocks (two-stage scb_sync); Flush
                                                                                          handshake; interface, Resets
   fail_seen while records are counted      added: 0 if the reply left before the first   interface, Fail flag; Credit rule
                                            failing shift, 1 after a FAIL word or the     and staging queue
                                            thirteenth failing shift
   fail_seen after a link reset             added: 1 when a record was surely counted     interface, Fail flag (link reset
                                            before the reset (was unchecked)              alone, in mid-test)
   READ of STATUS in the clock of a set     added: the pair of probes also at the row     interface, Fail flag (READ in the
                                            whose first record is met                     cycle of a set)
   clear in the clock of the last record    added: the pair of probes also at the row     interface, Fail flag (clear and a
                                            whose last record is met                      record in the same cycle)
   the record moves one clock with its row  added: a second search that ends elsewhere    Data flow (buffer mode shifts every
                                            than one edge earlier or the same edge fails  core clock)
   core reset with channels pending         added: fourteen 80 ns core resets in          Resets (what each reset does,
                                            burst_reset, no record or FAIL_COUNT after    minimum reset length)
                                            the NOTICE
   rows still expected                      added: in errors, a ROWS packet one row too   interface, Tests and Error codes
                                            long after every row of a 17 x 2 test, each   (no_test)
                                            refused with its ERROR word
   ======================================== ============================================= ======================================

No check was removed or eased. Four changes could look like easing, and
none is:

* The stream limit at 10 ns is 8.75, the specification's figure for that
  grade. At 12.5 ns it stays 7.0. The workload's streamed patterns went
  from 48 to 64 rows, which the 10 ns figure needs, and the 12.5 ns figure
  is still 7.000.
* The watchdog went from 400 us to 800 us of simulated time, because the
  added replays took config_order to 414 us at 12.5 ns. Every step still has
  its own time-out (100 us for a settle).
* The depth: the specification's Pipeline and fixed latencies section now
  allows four or five clocks, constant in a run. No check of the bench
  depended on it, so none was widened.
* The replay sweeps were rewritten around a shared search. Every probe of
  release 1.5's sweeps is still made, at the same row and edges, with the
  same checks, and the met row's probes are added.

The 14 STATUS reads
-------------------

Release 1.4's phases make 517 STATUS reads at both grades. The 14 whose bit
4 release 1.5 left unchecked now expect 1. Five follow from a link reset
that kept a flag set by a counted record, nine from the rules while records
are counted. The times are from the runs at 12.5 ns and 10 ns.

.. table:: The 14 reads (12.5 ns / 10 ns)

   ================== ============================================ ====================== ======================================
   run                read                                         taken (ns)             why bit 4 is 1
   ================== ============================================ ====================== ======================================
   backpressure       after the stop on a full fail buffer         13,710 / 13,630        13th failing shift at 4,475 / 4,310
   backpressure       after 30 records, ``link_out`` stalled       17,090 / 16,770        the same
   burst_reset        after the link reset in the burst            sent 6,744 / 6,592     FAIL word at 6,630 / 6,470, reset at
                                                                                          6,664 / 6,512
   burst_reset        after the link reset in the stream           sent 10,582 / 9,872    kept since the burst
   burst_reset        in the test after the resets                 sent 13,242 / 12,102   kept since the burst
   resets             on offer during the link reset with          sent 19,672 / 18,192   13th failing shift at 19,500 / 17,920,
                      records queued                                                      reset at 19,662 / 18,182
   resets             after that link reset                        sent 19,742 / 18,262   the same
   resets             test after test mode, after its rows         79,030 / 73,210        FAIL word at 77,610 / 71,750
   random_start, 3    test after power-up                          6,770 / 6,230          FAIL word at 5,350 / 4,770
   random_start, 5    test after power-up                          7,270 / 6,730          FAIL word at 5,830 / 5,250
   random_start, 6    test after power-up                          7,230 / 6,730          FAIL word at 5,810 / 5,250
   random_start, 3    test after the core reset                    27,930 / 25,470        FAIL word at 26,510 / 23,990
   random_start, 5    test after the core reset                    28,430 / 25,970        FAIL word at 27,010 / 24,490
   random_start, 6    test after the core reset                    28,430 / 25,970        FAIL word at 27,050 / 24,490
   ================== ============================================ ====================== ======================================

Over all twelve runs the new rules decide 24 reads at 12.5 ns (3 of them 0)
and 25 at 10 ns (2 of them 0), and leave 20 and 19 to the invariants of the
fail_seen phases.

Fault results
-------------

.. table:: Fault copies (runs that fail; the other runs pass)

   ================================= =============================== =================================== ===================================
   fault                             release 1.5's bench             12.5 ns                             10 ns
   ================================= =============================== =================================== ===================================
   ``fail_seen_clear_wins.patch``    config_order (1 check) at       config_order, 3 checks: the met     config_order, 3 checks: row 10 at
                                     12.5 ns; at 10 ns config_order  clears of all three sweeps (row 10  edge 136, row 12 at edge 137 twice
                                     and workload (its limit)        at edge 155, row 12 at edge 156
                                                                     twice)
   ``work_pending_no_clear.patch``   none at 12.5 ns; at 10 ns only  burst_reset, 18 checks: 10          burst_reset, 12 checks: 6
                                     workload (its limit)            unexpected records, 4 of the 14     unexpected records, 3 of the 14
                                                                     resets                              resets
   ================================= =============================== =================================== ===================================

Each new or tightened check was also seen to fail once on a bad input. The
RTL inputs are fault copies. The bench inputs are scratch copies of the
bench with one wrong expectation each.

.. table:: Checks seen failing

   ====================================== ========================================================== ======================================================
   check                                  bad input                                                  result
   ====================================== ========================================================== ======================================================
   speed grade                            ``+period_ns=11``                                          "no speed grade has a core period of 11.000 ns"
   stream limit                           limit 8.6 at 10 ns                                         workload: 8.667, limit 8.60
   64-row figure                          48-row streamed patterns at 10 ns                          workload: stream figure 0.000, limit 8.75
   buffer-mode spacing                    failing shifts not counted as waiting                      workload and backpressure at 12.5 ns, burst_reset at
                                                                                                     both grades, e.g. "shifts 25.0 ns apart with no
                                                                                                     failing shift waiting"
   link reset window                      two edges instead of four                                  burst_reset at both grades: unexpected shift
   fail_seen rules                        release 1.4's RTL (``eco/fail_seen.diff`` reversed), ID    all twelve runs fail; the rules' check fires 21 times
                                          revision 0 expected                                        at 12.5 ns and 23 at 10 ns
   fail_seen rules                        expectation inverted                                       the 1 rule in backpressure and random_start, the 0
                                                                                                     rule in masks (both grades) and resets (12.5 ns)
   fail_seen after a link reset           0 expected where a record was counted                      resets, burst_reset: REPLY of STATUS 0x12 against 0x02
   READ in the clock of a set             1 expected at the met row                                  masks, 3 checks at both grades
   clear in the clock of the last record  ``fail_seen_clear_wins.patch``                             config_order, above
   the record moves with its row          the second search given an edge too few                    masks at 10 ns: "moved the record from edge 80 to -1"
   core reset with channels pending       ``work_pending_no_clear.patch``                            burst_reset, above
   records still coming at that reset     1,000 records expected outstanding                         burst_reset: "the test was not writing records at
                                                                                                     the reset"
   rows still expected                    control mutant 96 (mutant build, ``+signoff_mutant=96``)   errors at both grades: the 34-row packet after the
                                                                                                     first row is taken, below
   ====================================== ========================================================== ======================================================

Rows still expected
-------------------

With the bench above, the sign-off command's mutant check gave 29 of 30 and
19 of 20 at 12.5 ns but 29 of 30 and 18 of 20 at 10 ns. The new survivor was
control mutant 96:

.. code-block:: text

   96,control,survived: rtl/scb_decoder.sv:288: bit 7 of the value after 'rows_low <= rows_low - 10'd1;' inverted,
   in the logic of u_decoder.rows_low

At 12.5 ns the workload caught it. The bridge answered the last eight ROWS
packets of the buffered burst with ERROR words 0x9540000000000000 (no_test,
opcode ROWS), so the count of rows that the test still expects had fallen
short, and the burst stalled. At 10 ns no run met a wrong count. Most phases
send a test's rows in packets of several rows, and only three tests send a
packet that is too long, so the count is seen at few points.

We rebuilt the sign-off command's mutant bench with our copy of ``tb/`` and
tried short tests on it at both grades. At 10 ns the count went wrong only
around a pattern's first row written into an empty buffer with the engine
idle, and a one-row packet followed at once by a ROWS header one row too
long met it at the first row of a test every time. The errors run now has
such a test: two 17-row patterns in buffer mode from an idle bridge, each
row in a packet of its own, followed with no idle link cycle by a packet
one row longer than the rest of the test (34 rows down to 1). Each must be
refused with its ERROR word before the next row goes, which checks the count
at all 34 rows and the refusal after the last one.

.. table:: Control mutant 96 (runs that fail; the other runs pass)

   ======================= ======================================== ========================================
   bench                   12.5 ns                                  10 ns
   ======================= ======================================== ========================================
   before                  workload (9 checks), errors (1 check:    none
                           the 512-row test's 70-row packet was
                           not refused)
   with the new phase      workload (9 checks), errors (885 checks) errors (978 checks)
   ======================= ======================================== ========================================

In errors the first failure is now the new phase's first row at both grades:

.. code-block:: text

   12.5 ns: BENCH FAIL at 22887.870 ns: channel 7 test 2 pattern 0 row 0: shift before the last row of its pattern was taken from the link
   10 ns:   BENCH FAIL at 20760.370 ns: channel 7 test 2 pattern 0 row 0: shift before the last row of its pattern was taken from the link

The 34-row packet after the first row was taken, its rows completed
pattern 0, and the engine shifted them. The run then stops on the phase's
own check, "ROWS of 34 rows with 33 rows still expected: no ERROR word". A
scratch copy of the bench started the test 0, 20, 40, 60, 80, 37 and 113 ns
later, which covers every link phase of the 12.5 ns clock. The mutant failed
at the first row every time at both grades, and the design passed. Without
``+verilator+rand+reset+1``, as in the mutant check's second run, the
result was the same. The mutant check itself was not run again here.

Through the sign-off command, design and bench pass in both configurations:

.. code-block:: text

   signoff/sibuyan_scb.toml      PASS  design  14 of 14 items passed    PASS  bench  16 of 16 items passed
   signoff/sibuyan_scb_100.toml  PASS  design  14 of 14 items passed    PASS  bench  16 of 16 items passed

Run times
---------

.. table:: Twelve runs, wall time (s)

   ========================= ============= ==========================
   bench                     12.5 ns       10 ns
   ========================= ============= ==========================
   release 1.5               2.3           2.6 (workload failing)
   this work                 4.1 to 4.9    3.0 to 4.8
   with rows still expected  3.0 to 4.0    3.3 to 4.0
   ========================= ============= ==========================

Release 1.5's figures are one measurement each. The ranges are over the
final bench's repeated runs on a shared machine. The longest run is
config_order (0.8 to 1.4 s). Simulated time grew in config_order (316 us to
414 us at 12.5 ns, 290 us to 375 us at 10 ns) and in burst_reset (20 us to
117 us, 18 us to 106 us). The workload's ``FIGURE cycles`` went from
3,856 to 3,864 at 12.5 ns, because its streamed patterns changed. Design and
bench through the sign-off command, coverage and mutants were not run here.

The row-count phase was timed later on a less loaded machine, where the
bench without it took 3.3 to 3.6 s at both grades. It takes errors from
193 us to 248 us of simulated time at 12.5 ns and from 187 us to 242 us at
10 ns, and its wall time from 0.37 s to 0.44 s and from 0.40 s to 0.50 s.
The upper figures of the new row are the sign-off command's bench logs, with
both configurations running at once. Coverage and mutants were not run for
it.

Sign-off function checks
------------------------

Runs 66 and 67 are the sign-off command's function checks of the final
bench (commit 5a60837) on both configurations, started together from the
project root with ``signoff run CONFIG --only
lock,design,bench,coverage,mutants,faults``, each with its own output
folder. Both ended SIGNOFF PARTIAL with every run check passed.

.. table:: Function checks of both grades (runs 66 and 67)

   ============================== ========================= =========================
   figure                         run 66, 12.5 ns           run 67, 10 ns
                                  (``sibuyan_scb``)         (``sibuyan_scb_100``)
   ============================== ========================= =========================
   lock, design, bench            pass, 14 of 14, 16 of 16  pass, 14 of 14, 16 of 16
   buffer clocks per shift        1.000 (limit 1.0)         1.000 (limit 1.0)
   stream clocks per shift        7.000 (limit 7.0)         8.667 (limit 8.75)
   ``bench_cycles``               3,864                     4,650
   coverage, lines and branches   99.66%, 99.27%            99.66%, 99.27%
   mutants, all and control       29 of 30, 19 of 20        29 of 30, 19 of 20
   faults                         2 of 2                    2 of 2
   ============================== ========================= =========================

The survivors are the same in both, mutant 1 (``work_pending`` without its
reset) and control mutant 92 (``read_addr`` without its reset), which the
test plan shows equivalent at the ports. Before the row-count phase, the
same checks at 10 ns left control mutant 96 alive (18 of 20), and at
12.5 ns the workload caught it. Release 1.5's figures were 99.66% and
99.27%, 29 of 30 and 19 of 20, at 12.5 ns only.

``bench_grades_tb.diff`` beside this record is the whole change of ``tb/``
against release 1.5's patched bench, which ``tb/`` equalled at commit
d1c2c48.

Still not tested
----------------

* The depth of four or five clocks, the compare's single cycle and the
  credit counts are inside the block. The ports show only the spacing
  above.
* fail_seen at 0 with failures waiting behind a full fail buffer has no
  directed phase.
* A record written in the first cycle of the flush's clear looks at the
  ports like one written a cycle earlier.
* At 10 ns the probes of neighbouring edges are always two clocks apart, so
  the sweeps meet their records only by moving the failing rows one row
  back. They rely on the record moving one clock with its row, which buffer
  mode's shift every clock gives. A bridge where it did not would fail the
  sweeps, not pass them.
