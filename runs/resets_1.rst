Reset races at the link (runs 68 to 70)
=======================================

Three defects of the reset handling at the link were in release 1.5 and in
the sources after it (commit c572c29). We repaired all three in the RTL and
laid the block out again.

* A NOTICE cause was cleared when the word was handed on, not when the
  controller took it. The decoder cleared the core cause as it loaded the
  NOTICE into its reply register, and the link side cleared the link cause
  at the pop, so a second reset that dropped the word lost the cause. Both
  causes now live on the link side, each set by its reset pin and cleared
  only by a NOTICE carrying it that is taken on ``link_out``. The core
  cause is set through a new synchronizer of ``rst_core_n`` in the link
  domain.
* The link ports stayed open for up to three link clocks after
  ``rst_core_n`` fell, because the link side learned of a core reset only
  through the handshake flag's synchronizer. The same new synchronizer now
  gates ``link_in_ready`` and ``link_out_valid`` at once.
* In both FIFOs one combinational ``push`` drove the write pointer's
  increment and the entry's clock-gate enable, and an asynchronous clear
  reached ``push``. A reset falling just before an edge could advance the
  pointer without the entry write, or, as the timed runs below show, move
  the Gray pointer to a code that is not the next one. The receive FIFO now
  writes the word into the next free entry whenever its ready register is
  set, registers the transfer once, and lets the tracker and the pointer act
  on that register one link clock later. The transmit FIFO loads the word
  into a stage behind its own clock gate, which toggles a flag, and the flag
  alone writes the entry and advances the pointer in the next core clock.
  Each FIFO's words therefore take one more clock of the writer's domain.

Timed sweeps (run 68)
---------------------

Zero-delay simulation cannot show the third defect, so ``make
timed-fifo-check`` synthesizes each FIFO alone, gives it SDF delays at each
corner and sweeps a reset's fall across a clock edge in 10 ps steps (250 ps
over the rest of the period) while words move. A run fails when a word is
read that is not newer than the last one. The clocks are ideal, with no
clock tree or parasitics, so the windows move in the layout, but a repaired
FIFO has no window to move.

.. table:: Reset falls, before the edge, at which stale words were read

   ==================================== =================== ================= ================
   FIFO and revision                    ss                  tt                ff
   ==================================== =================== ================= ================
   receive, c572c29, link reset         2.16 to 1.46 ns     1.09 to 0.76 ns   0.69 to 0.49 ns
   transmit, c572c29, core reset        1.30 to 0.84 ns     0.70 to 0.41 ns   0.44 to 0.25 ns
   receive, repaired, link reset        none                none              none
   receive, repaired, core reset        none                none              none
   transmit, repaired, core reset       none                none              none
   ==================================== =================== ================= ================

On c572c29 the receive pointer also jumped to other Gray codes (``c`` to
``4`` at ss, one step back), and the core side then read 10 to 15 old words
in a row. The transmit FIFO at ff jumped from 310 to 260 ps before the edge.
On the repaired receive FIFO a reset up to 0.72 ns before the edge (ss)
leaves the word in a free entry with no pointer move, and a later one both
writes and moves. The only write-side timing check on a repaired FIFO is a
setup miss of the transmit stage's clock-gate latch at 0.69 ns before the
edge at ss, with a clean outcome. The simulator resolves such a miss to one
value, so a metastable latch that half clocks the stage is not covered by
this run. The whole target took 48 s.

Function checks (run 69)
------------------------

The testbench gained two tests, written from the specification. In
``notice_sweep`` a second reset falls at 3 ns steps from the first one's
release to 100 ns past its NOTICE, in four orders, and every reset's cause
must reach a NOTICE taken after its fall. In ``port_close`` ``rst_core_n``
falls at offsets across the link period, with READs offered at every edge
and replies leaving, and both link ports must be low at every ``clk_link``
edge from the fall. The driver now judges a transfer by the port values at
the edge itself. The sign-off command allows twelve bench runs, so the
``resets`` run carries both tests.

.. table:: Bench on the RTL before and after the repair

   ====================== =================================== ===================================
   run                    c572c29, 12.5 ns and 10 ns          repaired, 12.5 ns and 10 ns
   ====================== =================================== ===================================
   resets (with the two   3,242 and 2,531 failed checks,      pass, pass
   new tests)             NOTICE causes lost in four orders
   reset_sweep,           fail on the closed-port check        pass, pass
   random_start (3),
   burst_reset
   other six runs         pass                                 pass
   ====================== =================================== ===================================

``make function`` on commit ddcbc93's sources passed both configurations
(run 69): lines 99.67%, branches 99.30%, mutants 28 of 30 and control
mutants 19 of 20, stream 7.000 at 12.5 ns and 8.667 at 10 ns. The new
survivor is mutant 8, a broken Gray increment inside the transmit FIFO's
look-ahead of a staged word (``write_gray_staged``). It can only change
``write_ready`` in the core clock after a push into a nearly full FIFO.
The ``backpressure`` run now ends with eight rounds that each take exactly
one word from a full transmit FIFO while a FAIL word waits, and it catches
mutant 8 in both grades (29 of 30 in runs 73 and 74).

Layouts (runs 70 to 73)
-----------------------

The repair changes both FIFOs and the reset synchronizers, so the block was
laid out anew rather than patched on metal. Each clean-clone run below is
``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder. Run 70
(commit 1b06458) ended SIGNOFF OPEN with 30 checks passed and the die-area
goal open. The outline rule, which sizes the strips from the netlist's net
counts, gave 2177.64 x 2116.16 um (run 54: 2150.0 x 2121.6 um). Its own
checks failed on the spare distance rule: release 1.4's plan, drawn from run
52's placement, left 817 routed logic cells beyond 200 um of a complete
cluster (worst 261.4 um). The estimate correlation's WNS part (0.322 ns apart)
and the tree stage's margin (0.671 ns lost to global route against 0.6 ns)
failed too.

A plan drawn at 175 um from run 70's placement (run 71, working folder) left
one antenna diode at the west edge 211.5 um from its cluster, so the present
plan covers run 71's routed layout, repair buffers and diodes included, with
68 clusters. Run 72 (commit adb1757) met the spare rule (174.2 um at worst,
1.95% of the cell area) and the WNS correlation (0.142 ns), but its tree stage
lost 0.609 ns against 0.6 ns, and its sign-off ended SIGNOFF FAIL on one
path:

.. code-block:: text

   fail output_setup/shift/ss_100C_1v60: -0.027319 ns (at least 0), rst_link_n to link_in_ready

In shift mode the reset synchronizers pass the pins straight through, and the
new port gate had taken their outputs, so the pin reached the port through
3.1 ns of buffers to the synchronizer and the gate, against 4.5 ns left by
the reset bound after the port's output delay. The flow's own shift repair
read the path about 2 ns better and stopped 0.093 ns short of its 2.1 ns aim
with the path still listed. The ports now close on the synchronizers' second
stages, which a falling pin clears at once in every mode, so no
combinational path runs from a reset pin to a link port (commit d5d8792).

That netlist stopped the tree stage on its own check: the repairs after the
tree had joined two leaves of the scan enable's tree into one net of 68
loads. The flow now splits such a leaf. The ECO then left five slew misses
on scan enable nets, which sign-off read at up to 1.726 ns against 1.5 ns
in a partial run, because round 2's limit repair had judged wires that it
had not yet routed. A third ECO round repairs them where the new extraction
still shows a miss. Run 73 (commit 7636793) is the layout of record:

.. code-block:: text

   SIGNOFF OPEN sibuyan_scb (not signed off): 30 passed; open: goals; not applicable: frozen, levels, record
   fail die_area_um2: 4.584e+06 (at most 3.47e+06) [open: ...]

The clean clone of commit 7636793 rebuilt it in 30 min 24 s with
``make signoff SIGNOFF_FLAGS=--record``, with the routed DEF of the working
build (MD5 ``9df89734e4e2d93dec269d19ce565e05``). Its own checks passed
except the capacitance correlation, as in every release.

.. table:: Run 73 against release 1.4's base and release 1.5

   ============================================ ===================== ===================== =====================
   figure                                       run 54                run 64 (release 1.5)  run 73
   ============================================ ===================== ===================== =====================
   setup at ss, ``func`` and ``shift``          +2.010, +2.344 ns     +1.890, +2.344 ns     +1.784, +1.927 ns
   hold at ff                                   +0.049 ns             +0.049 ns             +0.037 ns
   ``clk_core`` skew, chain-port spread at ss   0.360, 0.178 ns       0.380, 0.178 ns       0.648, 0.368 ns
   ``clk_core`` insertion at ss                 3.550 ns              3.551 ns              3.629 ns
   outline                                      2150.0 x 2121.6 um    2150.0 x 2121.6 um    2160.62 x 2121.60 um
   cells in the final netlist, spares           36,473; 1,116         36,473; 1,116         36,508; 1,224
   cell area                                    442,636 um2           442,636 um2           444,807 um2
   sign-off power                               105.32 mW             105.33 mW             105.41 mW
   workload cells (clock) mW, idle share        27.96 (11.18), 5.2%   27.982 (11.188), 5.1% 28.228 (11.407), 4.9%
   spare distance, budget                       199.5 um, 1.78%       (patched)             182.8 um, 1.95%
   capacitance and WNS correlation              76.9%, 0.130 ns       not measured          78.1%, 0.210 ns
   stage losses, tree and global route          +0.496, -0.129 ns     not measured          +0.573, -0.210 ns
   coverage, mutants                            99.7%, 99.3%; 29/30   the same              99.7%, 99.3%; 29/30
   ============================================ ===================== ===================== =====================

The clock tree of the repaired netlist came out with more skew than release
1.4's: 0.648 ns at sign-off against the target of 0.396 ns, and the
chain-port registers spread over 0.368 ns against 0.180 ns, although the
tree stage's own check read them within 0.177 ns of the mean. The sign-off
clocks check passed and every port met its budget. The insertion target of
3.5 ns stays open (3.629 ns), and the workload power came out 0.228 mW over
its target of 28.0 mW, most of it in the clock. These are listed as open in
``signoff/pending``. The 100 MHz configuration's function checks passed on
the same sources (run 74): coverage as above, mutants 29 of 30 and 19 of 20,
both planted faults caught, stream figure 8.667.

Not checked
-----------

* A reset that falls within a few nanoseconds before a ``clk_link`` edge at
  which a word is offered leaves that transfer to each side's own sampling,
  since the port now closes asynchronously. After a core reset alone the
  link side's packet tracker can then be one word off the controller's view.
  The interface specification says so and gives the controller a link reset
  as the way out. No run measures the window.
* Metastability of the registers that take a reset's effect once (the
  receive side's ``accepted`` register and the transmit stage's gate latch)
  is left to their resolution time of one clock.
* The bench cannot see when the handshake ends after a release, so it checks
  the closed ports only from a pin's fall to its release, and it does not
  check that ``link_in_ready`` rises within 12 link clocks of the later
  release.
