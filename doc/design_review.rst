Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each accepted finding below was traced through the plan again, and the
specification carries the fix. The last column names the testbench run or
the layout run that covers the case, and its result. Bench results are
those of the sign-off run on run 21 (commit 976faa4), which the release run
repeats; layout results name their run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Configuration overtakes queued rows. Test A is queued, a mask change for
       channel 3 follows, and applying it at once compares A's last rows under
       the new mask.
     - serious
     - A WRITE is applied only at a pattern boundary, after every earlier row
       has been used and the pipeline is empty, with ``link_in_ready`` low
       meanwhile. A WRITE in mid-pattern is refused (mid_pattern).
     - bench ``test=config_order``, ``test=errors``: pass
   * - 2
     - The root clock gate freezes pending work: the last row word, a reply
       waiting for room, or a reset synchronizer on the gated tree.
     - serious
     - The root enable includes decoder busy (partial row, register write,
       reply) and logger work. Reset and pointer synchronizers, the handshake
       and the enable logic are on free-running trees.
     - bench ``test=idle``, ``test=backpressure`` and the root-enable
       assertion: pass; four-state reset check (``make xprop-sim``) on the RTL
       and the routed netlist: pass
   * - 3
     - Clearing the ring at the first shift with no initialization leaves
       most first-shifted cells stuck at 0.
     - serious
     - Every pattern begins with 16 initialization rows after the ring clears.
     - model check of injected variables per scan cell
       (``model/test_model.py``): every scan-in bit from shift 16 on depends on
       at least 3 variables, 216 of 3072 bits depend on none without the
       initialization rows; bench ``test=masks``: pass
   * - 4
     - A link reset alone loses fail records of a running test, so a failing
       part can pass.
     - serious
     - A link reset aborts the running test, empties buffers and queues and
       sets STATUS.link_abort. Configuration is kept.
     - bench ``test=resets``, ``test=burst_reset``: pass
   * - 5
     - A link reset acts as a partial asynchronous reset in the core domain:
       part of a mask is loaded, or a Gray pointer jumps.
     - serious
     - Each domain reacts to the other's reset in its own clock through the
       flush handshake. Pointers are cleared only after the other side stops
       reading them. Writes complete in one cycle or do not start. No
       register that a reset clears asynchronously reaches a FIFO's entry
       write or pointer advance, and a pointer passes an entry only after
       the entry has been written.
     - bench ``test=reset_sweep``, three ``test=random_start`` runs; timed
       gate-level sweeps of both FIFOs across the reset's edge
       (``make timed-fifo-check``, run 85): pass (bench in run 84)
   * - 6
     - Buffer mode deadlocks on a pattern longer than 512 rows, or when a row
       bit that ends the pattern is missing.
     - serious
     - Pattern length is configured by START, 17 to 512 rows, others are
       refused (bad_length). Boundaries come from the row count.
     - bench ``test=errors`` (513 and 16 rows, under a watchdog): pass
   * - 7
     - A staging queue of eight entries has no slack, so buffer mode drops to
       1.125 clocks a shift.
     - minor
     - Depth is shifts in flight plus credit delay plus one (9), built as 10.
     - bench ``test=workload``: 1.0 clock a shift; credit assertion: pass
   * - 8
     - Both throughput figures fail on ordinary traffic as first defined.
     - minor
     - Figures are counted from the first to the last shift of one pattern,
       and full stream rate needs packets of three rows or more.
     - bench ``test=workload``: 1.0 and 7.0 clocks a shift
   * - 9
     - The first outline cannot hold the north and south channel strips.
     - serious
     - The outline is derived from the strip depths and channel widths.
     - runs 1 to 21 (``runs/routing_1.rst``, ``runs/routing_2.rst``,
       ``runs/outline_3.rst``): the outline is derived from the nets between
       regions and routes at 2150 x 2122 um with no router violation (run 21)
   * - 10
     - 46% utilization is out of reach with the planned cell count, because
       the macros leave at least 1.4 mm2 free.
     - serious
     - The outline is the smallest that holds the macros and routes. The
       shortfall is listed with its measured figure and no logic is added.
     - floorplan check on run 21: 21.0%, listed as a miss (the bound that
       the macros set is given in case 16)
   * - 11
     - The write bus overflows a 40 um channel at its west mouth.
     - serious
     - Rows are written a link word at a time over a 64-bit bus, the static
       masks live in their channels, and channel widths come from the nets
       that cross the macro array.
     - run 4 failed global routing on the write bus and the masks; after
       word writes and masks in the channels, runs 12 to 21 routed with no
       router violations

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A core reset clears the transmit FIFO's write pointer at once, and the
       link side, which learns of the reset one clock later, sees a non-empty
       FIFO and sends an old record. ``link_in_ready`` stays high for a core
       already in reset.
     - serious
     - FIFO pointers have no asynchronous reset. A reset is a request. The
       other side closes its ports and stops reading pointers, and only then
       are pointers cleared (flush handshake). A link reset closes both link
       ports at once. A core reset closes them from their own registers at
       the third ``clk_link`` edge after its fall, because the controller is
       not reset with the core and must see every transfer as the bridge
       does.
     - bench ``test=resets``, ``test=reset_sweep``, ``test=port_close``
       (both link ports sampled at every ``clk_link`` edge while
       ``rst_core_n`` falls at offsets across the link period, with traffic
       both ways, and the window before the close checked),
       ``test=core_reset_edge``: pass (run 84)
   * - 13
     - After a core reset in mid-packet, the rest of the packet is decoded as
       a header.
     - serious
     - The link side tracks packet boundaries and discards the rest of the
       interrupted packet, which is the one in progress when the link ports
       close, words taken before the close included. A NOTICE word tells
       the controller, and each
       cause stays set until a NOTICE carrying it is taken. A link reset
       clears the tracker and the decoder's packet state.
     - bench ``test=resets`` (core reset after data word 5),
       ``test=notice_sweep`` (a second reset swept over the first one's
       handshake and past it, in four orders), ``test=port_close`` (a packet
       in progress at the fall), ``test=core_reset_edge``: pass (run 84)
   * - 14
     - A link reset while the bridge is idle hangs, because the core's flush
       logic has no clock behind the root gate.
     - serious
     - The handshake is on the free-running tree, and an unfinished handshake
       opens the root gate.
     - bench ``test=resets`` (idle link reset, under a watchdog): pass
   * - 15
     - Rows that follow a refused START are written into the buffer and block
       every later configuration write.
     - serious
     - ROWS with no active test, or beyond the rows that the test expects,
       are discarded whole with one no_test error and never counted.
     - bench ``test=errors``: pass

Third review
------------

The spine outline (runs 17 to 21) moved units between regions and mirrored the
macros, but kept the units, the pipeline stages and the row's path. It was
reviewed in the same way, from the requirements and the changed
specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The plan blamed the utilization miss on the routing channels, but
       46% needs a 3.36 mm2 core, and with the fail macro beside the pattern
       array, 60 um row channels and no strips the core is at least
       1,846 um on a side (at most 43.8%); with the spine, at most 24.8%.
     - serious
     - The specification states the bound of each arrangement as the cause;
       utilization and the die area stay listed misses.
     - Floorplan section; ``signoff/pending``
   * - 17
     - The read pipeline table put the engine in the west strip, the
       floorplan in the spine.
     - minor
     - The table says spine.
     - Pipeline section
   * - 18
     - The north edge's bits 64 to 89 come from macro 2, which reads into
       the middle channel, and the row control bits from macro 7 in the
       south strip, against "nearest macros".
     - minor
     - The row format names the macros of each edge. Those routes are about
       2.9 mm, about 2.5 ns of a 12.1 ns stage.
     - run 21 sign-off: setup +2.168 ns at ss
   * - 19
     - The write port's side pins face the outer strips after mirroring,
       and their nets and pin drivers are not counted there.
     - minor
     - Stated in the floorplan. About 13 nets a column; the strips are
       sized by their cells, which hold them.
     - run 21: global route with every gcell keeping free tracks, no
       router violation, DRC clean at sign-off
   * - 20
     - The fail macro's read data runs about 1 mm from the south strip to
       the transmit FIFO in half a cycle, with no register beside the pins.
     - minor
     - No change to the frozen RTL: the path is timed, and meets setup.
     - run 21 sign-off: setup and hold met at every corner
   * - 21
     - The R1 to R2 half cycle has no stated budget, and rests on the
       SRAMs' typical-only views.
     - minor
     - Stated in the floorplan as an estimate with the 10% derate.
     - run 21 sign-off slack (an estimate on the typical SRAM views)
   * - 22
     - The two gaps beside the fail macro also lead out of the spine, so
       the passage count double counts toward the south.
     - minor
     - Stated; the count errs toward wider channels.
     - floorplan log of runs 18 to 21
   * - 23
     - One region per unit would pull the R2 registers from their read
       pins.
     - minor
     - The floorplan script assigns the edge registers by bit and leaves
       placement of the R2 registers to the placer, which puts them by
       their pins.
     - run 21 sign-off: setup met
   * - 24
     - The requirements ask for four channels on each edge; the plan has
       five, five and four.
     - minor
     - Fourteen channels are the top of the accepted range; the Ports
       section now gives the fourteen-channel layout.
     - Ports and channel placement section
   * - 25
     - Narrow regions (55.7 um west strip, 73 um gaps) might get no met4
       stripe of a supply.
     - minor
     - Stripes at 27.14 um give at least two of each supply there.
     - run 21 sign-off: grid passes, IR drop 0.17%
   * - 26
     - The 68,000-cell limit may count taps, which add about 28,000.
     - minor
     - The sign-off size check counts logic cells (24,804 on run 21) and
       passes; taps are placed by the flow and not counted there.
     - sign-off ``size`` check

Fourth review
-------------

The core clock tree of release 1.1 (runs 23 and 24) replaced the tree
builder's die-wide tree with a trunk of our own, root gate copies and unit
gate copies at every tap. The clocking section of the specification was
reviewed before the tree was built, from the requirements and the changed
specification alone, by working the cases below through it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Case or finding
     - Severity
     - Outcome
     - Covered by
   * - 27
     - Equivalence with copied gates. The routed netlist has up to fifteen
       copies of a unit gate and one root gate copy a branch. Each copy
       must take the gate's own enable, a buffered ``dft_se`` as its test
       enable and a clock from below the root gate, and drive only the
       original gate's registers.
     - moderate
     - Copies take the original enable net, the scan enable's leaf net of
       one of their own registers, and the tap's clock. The routed netlist
       is compared with ``dft_se`` held low and the scan outputs left out.
     - sign-off ``equiv`` check and ``make equiv-final`` on the routed
       netlist of run 24
   * - 28
     - Scan shift through the copies. Every gate on a register's clock path
       must have its test enable on ``dft_se``, and neighbours on different
       taps need shift hold.
     - moderate
     - Shift hold is repaired at the clock tree, global route and ECO
       stages in the shift mode's constraints.
     - ``make scan-sim`` on the routed netlist; sign-off shift-mode hold at
       every corner, run 24
   * - 29
     - The port window. Balancing delays only early groups, so a port
       register at the end of a long trunk can come late at the slow
       corner.
     - moderate
     - Strip taps got a branch of their own after the first trial (strip
       taps 0.3 ns late on a shared 1.8 mm branch). The stage checks the
       window after the tree and after the ECO.
     - sign-off ``clocks`` check (port skew) at every corner, run 24
   * - 30
     - The half cycle. An SRAM clock pin on a leaf driver could be clocked
       earlier or later than its R2 registers, which moves time between
       the R0 to R1 path and the R1 to R2 half cycle.
     - moderate
     - Found in run 23's first build: balancing gave one macro's clock
       1 ns of delay and the half cycle became the worst path. The SRAM
       clock pins now have leaf drivers of their own that balancing leaves
       alone.
     - sign-off setup at ss in func, run 24
   * - 31
     - A reset of the core domain alone. The synchronizer and handshakes
       run on the free-running chain, and the block must leave reset and
       wake with the root gate closed.
     - moderate
     - No change. Recovery, removal and the gating check of the root gate
       copies are timed.
     - sign-off ``gatesim`` and ``bench`` runs (reset tests), sign-off
       timing at every corner, run 24
   * - 32
     - Idle gating. With the root gate closed, the pin, the root buffer,
       the root gate copies, the free-running chain and the link tree keep
       toggling.
     - minor
     - No change. The copies add nine to twenty-five clock pins on the
       root net.
     - ``make idle-power``, run 24
   * - 33
     - The free-running chain was said to have as many stages as a gated
       path, but a gated path has five or six and two long wires, so its
       registers would come about 1 ns early.
     - moderate
     - The chain is a balanced group like the others and gets delay ahead
       of its last stage; the specification says so.
     - clock levels report and sign-off hold, run 24
   * - 34
     - The floorplan put the link FIFOs, synchronizers, handshakes and root
       gate in the west strip, the clock section at the spine centre.
     - moderate
     - The floorplan section says that the west strip is where they are
       counted when the outline is sized, and where the placer puts them.
     - Floorplan section
   * - 35
     - Setup of the compare from C0 in the strips to C1 in the spine shares
       only the pin and root buffer.
     - moderate
     - No change. The path is timed with the derates on its unshared
       clock paths.
     - sign-off setup at ss, run 24
   * - 36
     - A root gate copy for each branch gives paths between branches no
       common-path credit for the root gate.
     - minor
     - Accepted. It costs about 0.05 ns on such paths.
     - sign-off setup and hold, run 24
   * - 37
     - The link clock's paragraph named only the receive FIFO's side.
     - minor
     - The paragraph names every ``clk_link`` unit.
     - Clock trees section
   * - 38
     - The root gate's enable logic must stay on free-running registers,
       or the block cannot wake.
     - minor
     - No change. The Power section names the registers that stay on the
       free-running trees, and the bench's idle and wake sequences pass on
       the routed netlist.
     - sign-off ``bench`` run, ``make xprop-sim``

Fifth review
------------

The spare cell plan of release 1.4 (specification, Spare cells) was worked
through the cases below before the first layout with spares was built. The
last column names the check that must meet each case. Its results are in
the release 1.4 record (``runs/release_5.rst``, The spare cell plan's
cases): all eight were met on runs 54 and 55, and again on run 61, which
added the contact check for case 44. Case 47 was added after the
release, with the functional path of the metal-only stage, and was met on
runs 57, 59 and 60 (``runs/eco_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - A fix lands in a channel at the die's corner, and the nearest spare
       NAND is 600 um away, so the patched path misses setup.
     - serious
     - Clusters cover every logic cell within 185 um on the plan's layout,
       and the rule holds each logic cell within 200 um of a complete
       cluster.
     - ``make spare-check`` on the placed and routed layouts
   * - 40
     - A repair, the power recovery or the hold clean-up resizes or
       removes a spare, and the cluster is no longer complete.
     - serious
     - Spares are FIXED and dont_touch (flip-flops FIXED with tied pins).
       The check counts every cluster's mix after placement and after the
       ECO.
     - ``make spare-check``
   * - 41
     - A spare flip-flop on the clock tree takes a sink, shifts the skew
       and burns clock power while unused.
     - moderate
     - Its clock pin is tied low until a fix connects it to a leaf net.
     - ``make spare-check`` (ties); sign-off clock power
   * - 42
     - A spare flip-flop is stitched into a scan chain, so its use by a fix
       changes the chain.
     - moderate
     - Spares are made after scan stitching and are plain ``dfrtp_1``
       cells.
     - ``make scan-sim``; ``make spare-check`` (no spare pin off its tie)
   * - 43
     - A tie cell beside a spare breaks npc.2.
     - moderate
     - The ``conb_1`` keeps an empty site on each side.
     - sign-off ``drc``
   * - 44
     - The metal-only stage moves or adds a cell, or changes li1, so the
       base masks no longer serve.
     - serious
     - The stage adds no cell and routes on met1 to met4 alone. Sign-off's
       frozen check holds the patched layout's cells, places, met5 and via4
       to the base's routed database. It cannot hold li1, since each new
       contact brings its via's li1 enclosure, so the stage checks that
       every contact added or removed lies on an li1 pin of its net.
     - sign-off ``frozen`` on the trial patch; the stage's contact check
       and ``make metal-eco-contacts-fault``
   * - 45
     - A rerouted net breaks the antenna rule, and the usual repair would
       add a diode cell.
     - moderate
     - Jumpers to a higher layer, or the cluster's spare diode.
     - sign-off ``antenna`` on the trial patch
   * - 46
     - Spares take more than their share of the area, or too little to be
       of use.
     - minor
     - The budget is 1% to 2% of the cell area.
     - ``make spare-check``
   * - 47
     - A functional fix is wired onto spares by hand from the changed RTL,
       and a wrong or missing connection is found only in silicon.
     - serious
     - The stage derives the patch from the changed RTL and proves the
       patched netlist equal to it. The same proof must fail on the base's
       own netlist.
     - ``make metal-eco-function`` (equivalence), ``make
       metal-eco-equiv-fault``

Sixth review
------------

The plan of metal revision 1 (release 1.5: STATUS.fail_seen and the ID
metal revision, the interface specification's Fail flag and Metal revision
sections, and the specification's Metal revisions section) was examined
apart from its writing, with the RTL change and the base layout, to break
it. Findings 48, 49 and 51 were confirmed by simulating the changed RTL with
the locked testbench and a probe, and finding 50 by measuring the base DEF;
the others were found by reading.
The RTL change matched the specification, and no START met a record's
write in any run. The last column names the test or run that covers each
case; its result is in the run records (Release 1.5: the fail flag on
metal alone, The review's cases). The make targets named there (``patch-*``) are
those of release 1.5's commit, cdc99f1, which applied the patches to copies;
the sources after it carry the change directly.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 48
     - The locked testbench and the four-state check expect ID 0x5CB0010E
       and STATUS bit 4 at 0, so every run fails on the changed RTL.
     - serious
     - The testbench and the model change with the RTL, as patches under
       ``eco/`` applied to copies, and the four-state check takes the
       layout's metal revision.
     - sign-off ``bench``, ``gatesim``, ``coverage`` and ``mutants`` of the
       patched layout; ``make patch-xprop-sim``
   * - 49
     - The testbench never writes STATUS bit 4, never meets a clear with a
       record in the same cycle and never reads STATUS in the cycle of a
       set, so a clear that beats the set passes.
     - serious
     - The testbench patch adds directed cases for each outcome of the
       Fail flag table, and the patch's configuration plants a clear that
       beats the set as a fault.
     - sign-off ``bench`` and the patch's ``[[fault]]``
   * - 50
     - The flag, its gates and the read terms use up the spares near the
       decoder, and a second fix there finds no spare within 200 um.
     - moderate
     - A patched layout keeps a rule per spare type (every logic cell
       within 575 um of an unused spare of each type), and the patch takes
       the clusters nearest the pins it serves.
     - ``make patch-spare-check``
   * - 51
     - Records are counted in the handshake's STOP state too, before the
       core side's clear, and an aborted test sends no DONE, so the first
       wording of the link reset case and of when to clear the bit was
       wrong.
     - moderate
     - The outcome table names the clear (CLEARED) and the STOP state, and
       software clears the bit after a DONE or after the NOTICE of the
       link reset.
     - testbench ``resets`` and ``reset_sweep`` runs
   * - 52
     - The spare flip-flop is outside the scan chains, so its value after
       a shift is unknown and the REPLY register's bit 4 captures an
       unknown; release 1.4's patterns no longer fit.
     - moderate
     - The specification states the faults lost and the masking, and the
       patterns are generated again on the patched netlist.
     - ``make patch-scan-sim``; the count of lost faults in the
       specification (Metal revisions)
   * - 53
     - Software that compares the whole ID word, or subtracts 0x5CB00100,
       rejects or misreads release 1.5.
     - moderate
     - ID's fields are named (base revision in bits 11:8, metal revision in
       bits 15:12), software compares the fixed fields only, and a change
       on metal that alters no function leaves ID as it is.
     - testbench ID checks on both releases
   * - 54
     - The change relies on a START never meeting a record's write, which
       nothing checks.
     - minor
     - An assertion in the fail logger (``a_start_no_record``).
     - every testbench run of the changed RTL
   * - 55
     - The spare flip-flop is clocked from a free-running leaf or reset
       from another reset, which equivalence does not see.
     - minor
     - Its clock is the leaf of the nearest register on the decoder's own
       gated clock, and its reset a base net proven equal to the core
       reset.
     - sign-off ``slack`` (recovery, removal, hold) and ``clocks``;
       ``make metal-eco-equiv``
   * - 56
     - A clear at a pattern boundary separates records by a cycle that
       software cannot see, and with the fail buffer full the flag can
       read 0 while failures wait.
     - minor
     - The interface specification says so, and that such a clear gives no
       attribution.
     - testbench config_order (the clear at a boundary); the full fail
       buffer case is stated only

Seventh review: the 100 MHz grade
---------------------------------

The plan of the 100 MHz speed grade (the specification's Speed grades and
Throughput sections) came with six findings, G1 to G6, before any source
changed. The grade is built in two steps: the sources and a testbench that
judges both grades, then the layout. The last column names what covers each
case once both steps are done, and says which of them has run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - One reset bound serves both modes. Both the functional and the shift
       constraints read the same 12.5 ns ``set_max_delay`` from the reset
       pins, so a 10 ns bound for the grade would bind shift too, where
       ``rst_core_n`` reaches ``g_channel[5]``'s ``u_mask_hi_gate`` in
       10.156 ns at the slow corner (+2.344 ns at 12.5 ns). That fails by
       0.156 ns in both grades, and the top's shift allowance falls from
       2.452 ns to -0.05 ns.
     - serious
     - The reset bound is 10 ns only in the 100 MHz functional constraints.
       Shift keeps 12.5 ns in both grades, and the integration notes give
       the top's allowance for each grade and mode.
     - the placed trial at 10 ns (run 65); sign-off timing of both
       configurations in both modes on the grade's layout (not yet run)
   * - G2
     - The chain outputs have no slack at 10 ns, and the plan's remedy is
       already built. ``ch13_se`` used 12.5 - 0.4 - 6.9 - 2.499 = 2.701 ns
       from the mean arrival, against 2.7 ns at 10 ns (2.4 ns with the
       0.3 ns margin), although its register already sits in the channel by
       the pins, within 0.178 ns of the mean.
     - serious
     - The placed trial splits every chain port path into clock arrival,
       clock-to-output, and wire and buffers, and the grade names the
       change that takes at least 0.3 ns out of them (drive, a port-only
       register, placement or clock arrival). The 6.9 ns budget is the
       SoC's and does not change.
     - the placed trial's record (run 65); sign-off port timing of the
       100 MHz configuration (not yet run)
   * - G3
     - The stated reason for the grade was wrong. Buffer mode is bound by
       the link too: a 512-row pattern takes 2,049 link clocks (41.0 us) to
       arrive and 6.4 us (80 MHz) or 5.1 us (100 MHz) to shift, so a
       100-pattern test takes about 4.1 ms in either grade.
     - serious
     - The grade exists because the bridge shifts the core groups on the
       SoC's core clock, so a 100 MHz SoC part needs the bridge closed at
       100 MHz. The specification states that test time does not change.
     - the specification's Clocks and Throughput sections; the workload
       figures of both configurations
   * - G4
     - Spares placed by release 1.4's rules cannot carry a metal fix at
       100 MHz. The 200 um radius assumed 1.5 ns of setup slack, and
       release 1.5's fix cost 0.82 ns on ``reply_value[12]``, whose
       +2.712 ns base slack becomes +0.212 ns at 10 ns, so the same fix
       would land at -0.61 ns.
     - serious
     - A later metal fix must hold both grades. The grade derives the
       spare reach again, or keeps slack on the register-read and status
       paths, and tries the metal-only stage once on its layout at both
       grades.
     - the metal-only trial on the grade's layout, signed off with both
       configurations' limits (not yet run)
   * - G5
     - The stream limit of 8.75 has no margin on short patterns. Rows of
       three-row packets arrive 8, 8 and 10 core clocks apart, so a 17-row
       pattern that starts on a packet's third row takes 140 clocks over
       16 shifts (8.75), and one clock of synchronizer phase gives 8.81.
     - minor
     - The 100 MHz stream figure is taken over patterns of 64 rows or more,
       where the worst phase gives at most 8.71, and the limits say so.
     - the testbench's workload run at 10 ns
   * - G6
     - A new base revision in ID would break released software. The
       interface tells software to compare ID bits 11:8 with 1 and to
       enable ``fail_seen`` on metal revision 1, so 0x5CB0020E would be
       rejected and the flag skipped.
     - minor
     - ID stays 0x5CB0110E. It names the function, which is unchanged, and
       the grade is told by the part's marking. The interface specification
       says so.
     - the testbench's ID checks in both configurations
