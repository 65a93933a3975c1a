Sibuyan-SCB specification
=========================

Sibuyan-SCB is a compressed-pattern scan test bridge. It takes compressed
patterns from the test access controller over a 64-bit link on the west edge,
expands them into the scan chains of the SoC's core groups on the north, east
and south edges, compacts and compares what comes back, and returns fail
records over the same link. It is built in sky130 with the sky130_fd_sc_hd
cells and nine SRAM macros of sky130_sram_macros, laid out flat as one level,
at an 80 MHz core clock at the slow corner. A 100 MHz speed grade of the same
function is planned (Clocks, Speed grades).

The ports, packets and registers are specified in the interface
specification, which is the reference for the testbench. This document gives
the data flow, the pipeline, the clocks, resets and power, the floorplan and
the derived sizes.

Data flow
---------

Link words arrive on ``clk_link`` and cross into ``clk_core`` through the
receive FIFO (``scb_link_rx``). A packet tracker on the link side of that FIFO
marks the first word of every packet. The packet decoder (``scb_decoder``)
parses headers, writes the configuration registers and answers reads. It
writes each row word into the pattern buffer (``scb_pattern_buffer``) as soon
as it takes it, word w into macros 2w and 2w+1, and the row counts in the
buffer once its fourth word is written. The static masks are held in the
channels, which the decoder writes and reads over one mask bus shared by all
of them.

The engine (``scb_engine``) reads one row per shift. The row is registered
beside the macros' read pins and once more at the entry of each edge
(``scb_row_dist``), and reaches the channels (``scb_channel``). Each channel
turns its 18-bit field into 64 scan-in bits, a 64-bit X-mask and eight
expected bits. Scan-out bits come back into the same channel, are masked,
compacted to eight bits and compared with the expected bits. Mismatches go to
the fail logger (``scb_fail_logger``), which writes one record per failing
channel and shift into the fail buffer and sends the records out through the
transmit FIFO (``scb_link_tx``).

A test is started by a START packet that gives the pattern length in rows and
the number of patterns. The pattern buffer is a circular queue of 512 rows,
written by the decoder while the engine reads. There are two ways to run,
selected by the CONTROL register:

Buffer mode
   A pattern starts only when all of its rows are in the buffer. The engine
   then shifts every chain once per core clock.

Stream mode
   The engine shifts a row as soon as it is in the buffer, at most once every
   seven core clocks.

A pattern has L rows (17 to 512). The ring generators are cleared at the
first row of each pattern, and its first 16 rows initialize them. The chains
shift through those rows too, so their bits leave the far end of a chain
before capture when the chain is no longer than L - 16 cells. After the L-th
shift the engine gives one capture cycle, in the next core clock, unless the
last row of the pattern has its end-of-test bit set. The engine finds pattern
boundaries by counting rows against L, never from a row bit, so the buffer,
which always holds a whole pattern in buffer mode, always drains while the
controller takes ``link_out`` words.

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

The core groups run on the SoC's core clock, which is ``clk_core``. A core
group samples ``chN_se``, ``chN_ce`` and ``chN_si`` at the rising edge of
``clk_core``. It shifts when ``chN_se`` and ``chN_ce`` are both high, and
captures when ``chN_ce`` is high alone. The bridge samples ``chN_so`` at the
same edge, so the scan-out bit compared for a shift is the bit that leaves the
chain at that shift.

Row n of a pattern gives the scan-in bits shifted in at shift n, and the mask
and expected bits for the bits shifted out at shift n. In the stream of
patterns, the bits shifted out during pattern k are the response captured at
the end of pattern k - 1, so the controller places pattern k - 1's expected
response in pattern k's rows, and ends the test with an unload pattern whose
last row has the end-of-test bit set.

Row format
~~~~~~~~~~

A row holds one shift for all channels. Channel c owns bits
``[18c+17:18c]``. With 14 channels the row is full; with fewer, the bits
between ``18*CHANNELS`` and 251 are reserved and ignored.

.. table:: Channel field (bits relative to 18c)

   ====== ========== ==================================================
   bits   name       meaning
   ====== ========== ==================================================
   3:0    inject     injection bits k = 0 to 3 of the ring generator
   11:4   expected   expected compactor outputs 0 to 7
   17:12  mask_code  per-shift mask code (see below)
   ====== ========== ==================================================

.. table:: Row control

   ===== ================ ===================================================
   bit   name             meaning
   ===== ================ ===================================================
   252   compare_enable   compare this shift in every channel
   253   end_of_test      in a pattern's last row: no capture cycle follows
   254   reserved         ignored
   255   reserved         ignored
   ===== ================ ===================================================

Row words arrive in order: word w of a row (w = 0 to 3) carries row bits
``[64w+63:64w]``. Pattern buffer macro m (m = 0 to 7) holds row bits
``[32m+31:32m]``, so the channel fields of one edge come from neighbouring
macros. With fourteen channels the north edge takes bits 0 to 89 (macros 0
to 2), the east edge bits 90 to 179 (macros 2 to 5) and the south edge bits
180 to 251 (macros 5 to 7). Bits 252 and 253 (macro 7) go to all three
edges.

Ring generator
~~~~~~~~~~~~~~

The ring generator is a 64-bit ring with the primitive characteristic
polynomial x^64 + x^4 + x^3 + x + 1, written here in its one-step form. With
state s and injection bits i:

* next[0] = s[63] XOR i[0]
* next[j] = s[j-1] XOR s[63] for j = 1, 3 and 4
* next[16] = s[15] XOR i[1], next[32] = s[31] XOR i[2], next[48] = s[47] XOR i[3]
* next[j] = s[j-1] for every other j

At the first row of each pattern the ring is cleared, so next is computed
from s = 0 at that row. The ring steps once per shift, and the scan-in bits of
a shift come from the phase shifter applied to the new state. Primitivity is
checked by ``model/gen_tables.py`` when it writes the tables.

Sixteen initialization rows inject 64 variables, so every ring bit holds an
injected variable before the chains take the first care bit. The model's
check ``model/test_model.py`` counts, for every scan-in bit and shift, the
number of injected variables that reach it.

Phase shifter
~~~~~~~~~~~~~

Scan-in bit j is the XOR of three ring bits. Every ring bit feeds exactly
three scan-in bits.

.. include:: tables.rst
   :start-after: .. _phase-shifter-table:
   :end-before: .. _compactor-table:

Mask decompressor
~~~~~~~~~~~~~~~~~

Each channel has a static 64-bit mask, written in-band (MASK_LO and MASK_HI
in the interface specification), in which a one masks a chain for the whole
test. The 6-bit mask code of each shift adds a dynamic mask. Group g holds
chains 4g to 4g+3.

.. table:: Mask codes

   =========== ================= ===================================
   code[5:4]   name              chains masked at this shift
   =========== ================= ===================================
   00          none              none
   01          mask group        group code[3:0]
   10          observe group     every chain outside group code[3:0]
   11          mask channel      all 64
   =========== ================= ===================================

Codes 00 and 11 ignore the group bits. A chain is masked when its static bit or its dynamic bit is one. A masked
chain contributes 0 to the compactor.

Compactor and compare
~~~~~~~~~~~~~~~~~~~~~

Each masked scan-out bit is XORed into three of the eight compactor outputs.
There are only 56 different triples, so eight pairs of chains share one. An
error in both chains of a pair cancels, and the pattern generator must not
rely on observing such a pair together.

.. include:: tables.rst
   :start-after: .. _compactor-table:

At each compared shift the channel forms ``mismatch = compactor XOR
expected`` (eight bits). A shift is compared when its row's compare_enable is
set. A channel fails at a shift when its mismatch is not zero. The fail flag is
the OR of the mismatches of every channel.

Fail records
~~~~~~~~~~~~

The fail logger writes one record for every failing channel at every failing
shift, in order of shift and then of channel number. A record is one link
word (FAIL in the interface specification), stored as two 32-bit entries of
the fail buffer, which therefore holds 128 records. No record is ever
dropped: when the fail buffer is full the logger stops taking shifts from its
staging queue, and the engine stops issuing shifts (see the credit rule
below).

Pipeline and fixed latencies
----------------------------

.. table:: Read pipeline

   ===== ============================== =========================================================
   stage place                          register
   ===== ============================== =========================================================
   R0    engine, spine                  read address and chip select toward all eight macros
   R1    macros                         macros latch the address, data follows the falling edge
   R2    beside the macros' read pins   256-bit row register
   R3    entry of each edge             edge register with that edge's channel fields and row control
   R4    channel                        ring state, scan-in port register, ``chN_se`` and ``chN_ce``
   C0    channel, at its ports          scan-out port register, loaded at the edge where the core group shifts
   C1    fail logger                    fail flag, the OR of all compared outputs across the die
   ===== ============================== =========================================================

Buffer read to scan-in port takes four core clocks (R0 to R4), against a
limit of five. The fifth clock is held in reserve for a second distribution
register if the farthest channels need one, and either speed grade may add it
where its placed paths give the reason. A testbench therefore accepts four or
five clocks for this latency, the same for every shift of a run, and nothing
else changes with it: the shift pattern at the ports, the compare and every
record stay as they are, one clock later. Every channel shifts and captures
in the same core clock, with or without the fifth register. Release 1.5's RTL
has four. The compare takes exactly one
cycle, from the C0 register through mask, compactor, compare and the OR
across the die into the C1 flag. The per-channel mismatch vectors are
registered in the channel at C1 and reach the logger one cycle later. Both
latencies lie inside the block, and the ports show neither, so the
testbench does not check them. Equivalence with the synthesized and laid-out
netlists holds them once the RTL is right.

Credit rule and staging queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A shift is in flight for S = 7 cycles from its read request (R0) to its
compare result at the logger. Every shift takes one credit when it is issued
and gives it back when its result has been taken by the staging queue, either
as an entry (a failing shift) or as nothing (a passing one). The logger
returns credits through a register, a delay of C = 1 cycle. The engine issues
a shift only while ``in_flight + queued + C < D``, so that a shift at the
queue's input always finds a free entry. Issuing one shift per clock in buffer
mode then needs

   D = S + C + 1 = 9

entries. The staging queue has D = 10 entries, which also covers the spare
distribution register (S = 8). What the ports show of this rule is checked
by the testbench: in buffer mode the shifts of a pattern come on consecutive
core clocks while no failing shift can be waiting.

Throughput
~~~~~~~~~~

Each throughput figure is the number of core clocks from the first to the
last shift of one pattern, divided by the number of shifts less one. Capture
cycles and waits between patterns are left out.

.. table:: Throughput figures

   ========================= ======== ========= ==================================================
   figure                    80 MHz   100 MHz   condition
   ========================= ======== ========= ==================================================
   buffer_clocks_per_shift   1.0      1.0       buffer mode, no failing shift queued
   stream_clocks_per_shift   7.0      8.75      stream mode, ROWS packets of three rows or more;
                                                at 100 MHz, patterns of 64 rows or more
   ========================= ======== ========= ==================================================

The link delivers one row per four link clocks (80 ns). A shift every seven
core clocks at 80 MHz needs one every 87.5 ns, so streaming keeps up when each
packet carries three or more rows (one header word per 12 row words gives 13
link clocks for three rows, 86.7 ns a row). With one-row packets it gives
100 ns a row, and the stream figure rises to 8.0.

Streaming is paced by the link in both grades, so the 100 MHz grade keeps the
same rate of one shift per 87.5 ns, which is 8.75 of its 10 ns clocks. Its
average need is 86.7 ns, or 8.67 clocks, but the rows of three-row packets
arrive 8, 8 and 10 core clocks apart. A 17-row pattern that starts on a
packet's third row therefore takes 140 clocks over 16 shifts (8.75), and one
clock of synchronizer phase makes it 8.81. Over 64 rows or more the worst
phase gives at most 8.71, so at 100 MHz the figure is taken over patterns of
64 rows or more. A testbench applies the limit of the core period that it
runs at. Buffer mode shifts every core clock in both grades.

Test time does not shrink with the faster grade. In both modes a pattern
arrives over the 50 MHz link before or while it is shifted: a 512-row
pattern takes 2,049 link clocks (41.0 us) to arrive, and 6.4 us (80 MHz) or
5.1 us (100 MHz) to shift, so a 100-pattern test takes about 4.1 ms in either
grade.

Clocks
------

.. table:: Clocks

   ============ ================= ================== =============== ==========================================
   clock        func, 80 MHz      func, 100 MHz      shift           domain
   ============ ================= ================== =============== ==========================================
   ``clk_core`` 12.5 ns (80 MHz)  10 ns (100 MHz)    40 ns (25 MHz)  everything but the link side of the FIFOs
   ``clk_link`` 20 ns (50 MHz)    20 ns (50 MHz)     40 ns (25 MHz)  link ports, link side of both FIFOs
   ============ ================= ================== =============== ==========================================

The two clocks are asynchronous. There is no generated clock. Shifts are
paced by enables, and the core groups run on ``clk_core``. Every clock gate is
a ``sky130_fd_sc_hd__sdlclkp`` behind ``scb_clock_gate``, with its test enable
on ``dft_se``. The only signals that cross between the clocks are the FIFO
pointers (Gray-coded, two-stage ``scb_sync``), the FIFO words (qualified by
those pointers) and the reset handshake flags (two-stage ``scb_sync``).

Crossings are bounded in the constraints by ``set_max_delay`` of one period of
the faster clock, with the clock latencies ignored and the hold check
removed, so that no Gray bit can arrive a cycle later than its neighbours.
The bound is 12.5 ns in the 80 MHz grade's modes and in shift, and 10 ns in
the 100 MHz grade's functional mode.

Speed grades
~~~~~~~~~~~~

The bridge shifts the core groups' chains on the SoC's core clock, so an SoC
part whose core groups run at 100 MHz needs the bridge closed at 100 MHz. The
100 MHz grade is the same function and the same ports, closed at the same
slow corner, OCV and clock uncertainty with ``clk_core`` at 10 ns. The link
stays at 50 MHz, because the test access controller sets it, and scan shift
stays at 25 MHz. Mode and port names do not change. One layout serves both
grades and is signed off twice, against the 80 MHz limits
(``signoff/sibuyan_scb.toml``) and against the 100 MHz limits
(``signoff/sibuyan_scb_100.toml``). Both read the same netlist, DEF and GDS.
The 100 MHz configuration has its own design description
(``design_100.json``, core clock 10 ns), so the testbench runs at that
grade's clock ratio, and its own functional constraints
(``constraints/func_100.sdc``). The shift constraints are shared.

.. table:: Timing budgets of the grades (slow corner)

   ================================ ============================= =============================
   item                             80 MHz                        100 MHz
   ================================ ============================= =============================
   register to register             12.5 ns less 0.4 ns           10 ns less 0.4 ns
   chain ports (``chN_*``)          6.9 ns outside                6.9 ns outside
   link ports (``link_*``)          8.0 ns on ``clk_link``        8.0 ns on ``clk_link``
   SRAM read to its register        6.25 ns less clock-to-output  5.0 ns less clock-to-output
   reset pins, ``func``             12.5 ns                       10 ns
   reset pins, ``shift``            12.5 ns                       12.5 ns
   crossings, ``func``              12.5 ns                       10 ns
   ================================ ============================= =============================

The chain port budgets stand for the flight across the die to the core
groups, which does not shrink with the period, so at 100 MHz 2.7 ns remain
inside the block from the mean clock arrival to a chain port, or from a chain
port to its first register. The reset bound is one core period in
functional mode. In shift both grades keep 12.5 ns, because the test-mode
reset reaches the channels' clock gates through about 9.8 ns of buffers at
the slow corner (run 95). The SRAM outputs change after the falling clock
edge, so a read register has half a period less the macro's clock-to-output.

ID reads 0x5CB0110E in both grades. The word names the function, which is
the same, and released software compares its bits 31:16 and 11:8 and enables
``fail_seen`` by its metal revision. The grade is told apart by the part's
marking, not by a register.

Spare cells are placed on the grade's layout by the rules of the Spare cells
section, except the reach of each spare type, which is derived again from
that layout's slack. Release 1.5's fix cost 0.82 ns on the ID read path,
and a later metal fix must hold both grades, so either the reach shrinks or
the register-read and status paths keep that much slack at 10 ns.

Clock trees
~~~~~~~~~~~

``clk_core`` enters on the west edge, 791 um up, beside the pattern macros
of row 2. Its sinks fill the whole die: about 1,860 registers in the north
strip, 1,800 in the south strip, 1,500 in the east strip, 3,000 in the spine
(the fail logger's 1,720 among them), 940 in the row channels and 150 in the
west strip, and the 18 SRAM clock pins. The
middle of the spine is the point from which every region is closest, so the
tree is built from there, and the clock pin's wire to it is the first level.

.. table:: Levels of the core clock tree

   ============== ======================= ================================= ===========================================
   level          cell                    where                             drives
   ============== ======================= ================================= ===========================================
   root buffer    ``clkbuf_16``           beside the pin                    1.3 mm of met3 and met4 to the spine centre
   root gate      ``sdlclkp_2``, 16       spine centre (middle row channel) one branch buffer each
   branch         ``clkbuf_16``, 16       beside the root gates             a trunk wire of up to 2 mm to 1 or 2 taps
   tap            ``clkbuf_4`` to ``_16`` in the strips, spine and channels the gate copies and leaf driver of the tap
   gate or leaf   unit gate copy or       at the tap's sinks                a local tree, or the registers directly
                  ``clkbuf_4`` to ``_16``
   local tree     ``clkbuf_4`` to ``_16`` among the registers               up to 64 clock pins a leaf
   ============== ======================= ================================= ===========================================

The sixteen branches are the north and south strips' west and east halves,
the east and west strips' north and south halves, each of the six row
channel taps, and the spine's two halves. No branch drives more than two
taps: a branch that drove three row channels' taps loaded its wire so much
that the slow edge at the taps cost 0.2 ns (runs record of the tree). The
taps stand at
fixed points of the floorplan, found from the macros' positions: four along
each of the north, south and east strips, three along the west strip, four
up the spine above the fail macro, which closes the spine's south end, and
one in each row channel on either side. Every sink belongs to its nearest
tap. A spine tap laid over the fail macro would stand at the macro's north
edge and clock the registers beneath the macro round it. Every path from a root gate to a tap passes one branch
buffer, so the regions are balanced by the number of stages, and the trunk
wires differ only in length.

Each unit clock gate (six a channel, one for each FIFO entry, the
configuration registers, the mask read-back edges and the row pipeline's
three) gets a copy at every tap that serves any of its registers, placed at
the centre of those registers. No gated clock then crosses the die. The row
pipeline's edge gate, for example, has copies at fifteen taps. The copies
take the gate's enable net, and their test enable from the scan enable's leaf
net of one of their own registers. Registers that hang on the root gate
without a unit gate pass a leaf driver at their tap, which stands in for the
gate level, and the SRAM clock pins of a tap have a leaf driver of their
own. A leaf group of more than 250 registers gets a third level of buffers
from the tree builder, where the others have two, so it hangs from its
branch instead of its tap, with its leaf driver at the group's centre. The
fail logger's staging registers make two such groups on the spine, of about
750 and 1,000 registers. The root gate itself has one copy a branch, so that no copy drives
more than one buffer (one root gate driving nine branch buffers took
0.74 ns at the slow corner, a copy with one takes 0.5 ns). A leaf driver
that gets no sinks is removed, and with it any tap, branch and root gate
copy that then drives nothing. The strip taps stand at the ends of the
longest branches and take the slowest edge, so a strip tap with more than
eight loads is split into two ``clkbuf_16`` side by side on the branch
wire, each driving the half of the loads on its side. Other taps, the SRAM
leaf drivers and the free registers' stages take the smallest ``clkbuf``
whose loads stay within the tree's slew aim of 0.18 ns at the slow corner.
The root, branch and tap nets are routed at twice the minimum spacing.
After each full global route, a branch or signal net whose guides run over
1.5 times its pins' half perimeter plus 200 um is routed again in an
incremental pass, together with the signal nets whose guides cross the box
of its pins. The router takes clock nets first there and gives the signal
nets a length bound. The stage fails if a branch's guides still come out
over that limit, and lists the signal nets still over it in its
``grt_detours.txt`` report. Copies are made
in the layout only, and the routed netlist is proven equal to the
synthesized one after a reset (``make equiv-final``). A copy's latch powers
up on its own, so the two netlists can differ before the first clock edges
of the reset.

The free-running registers (the reset synchronizers, the handshakes and the
FIFO pointers beside the spine centre) take the root buffer's net through
four ``clkbuf_16`` stages beside the root gate. That is fewer stages and
far less wire than a gated path, so the group is balanced like the others
below, and it takes its delay ahead of its last stage.

The tree builder makes only the local trees below each gate copy and leaf
driver, to a skew bound of zero. Groups of registers are then evened out at
the slow corner, towards a target 0.1 ns after their mean arrival. The
strips' channel groups, the chain-port registers among them, come last by
the trunk's structure and can't be hastened, so the others are brought up
towards them. A group before the target first gets its local buffers and
leaf driver one size smaller, as long as the loads stay within the slew aim
and the group does not come more than 0.1 ns after the target. A group
still more than 0.1 ns early gets one clock delay cell, sized to its
distance from the target (``clkdlybuf4s15``, ``s25`` or ``s50``), or a
``clkbuf_1``, and again while it stays early. A gated group takes the delay
below its gate copy, where it switches only while the gate is open, and a
leaf group ahead of its leaf driver. The SRAM clock pins are left early on
purpose, because an early macro clock only lengthens the R1 to R2 half
cycle. After routing, the ECO puts a ``clkbuf_1`` below any unit gate copy
and ahead of any leaf driver whose registers come more than 0.07 ns
before the mean, and gives the clock buffers of any group more than 0.15 ns
after it one size more. The root gate's copies are left alone there,
because each drives a whole branch.

.. table:: Insertion budget by level at the clock tree stage (run 23, placement estimates)

   ========================== ============= =============
   level, arrival at output   slow (ss)     fast (ff)
   ========================== ============= =============
   pin and root buffer        0.70 ns       0.27 ns
   root gate and copies       1.21 ns       0.42 ns
   branch buffers             1.54-1.73 ns  0.55-0.62 ns
   taps                       1.93-2.39 ns  0.69-0.86 ns
   gate copies, leaf drivers  2.40-3.32 ns  0.86-1.19 ns
   registers                  3.17-3.49 ns  1.14-1.29 ns
   ========================== ============= =============

The gate level's spread includes the balancing buffers. The largest single
levels are the root gate, a slow cell, and the taps, which drive their
copies over a few hundred microns. Routed wires come out longer than the
estimates, by about 0.2 ns at the registers, and the sign-off figures are in
the runs records.

Placement times with ideal clocks, but it takes the budget's gate levels
into account (``flow/clock_budget.tcl``). The clock pins of the root gate
and its copies get a latency of -2.47 ns, and those of the unit gates
-1.01 ns, the distances from each level to the registers on the tree built
in run 78 (the unit gates' distance includes the balancing delays below
them). Their gated outputs are set back to 0, so the registers keep
the ideal edge. The clock gating checks on the gates' enables are then
priced before the tree exists, and placement repairs them with the rest. On
the first layout without this budget, the tree stage lost 1.06 ns, all of it
on those checks.

Two classes of sink have a bound on their arrival. The chain-port registers
(C0 and R4) of every edge must lie within 0.3 ns of the mean arrival at
every corner, because the chain ports' budgets count from that mean. All
other ``clk_core`` registers are bounded only by hold, which repair meets.
The SRAM clock pins take their tap's SRAM leaf driver, which is not
balanced, so a macro is clocked before the R2 registers that take its read
data. The R1 to R2 stage is the read pipeline's only half
cycle: the macro's data follows the falling edge, and the R2 register takes
it at the next rising one, so a macro clocked later than its R2 registers
shortens that half cycle by the difference.

``clk_link`` enters in the north-west corner. Its sinks are the receive
FIFO with its eight entry gates and write pointer, the transmit FIFO's read
side and pointer, the link reset synchronizer, the link handshake and the
link ports' registers, all in the upper west row channel and along the
spine's west edge. The tree builder makes its tree, with the entry gates'
trees, to a skew bound of zero.

Hold follows from the insertion delay. A chain port's input delay counts
from a reference register's clock arrival, with no credit for the tree that
it shares with the capture register, so every chain input needs about 10% of
the fast-corner insertion plus the capture register's offset from the
reference, the 0.05 ns hold uncertainty and the hold time, in delay cells
ahead of its C0 register. The chain outputs need the same less the R4
register's clock-to-output. Hold repair pads only the ends that miss its
margin, and it uses delay cells alone, since buffers cost more power for
the same delay. The tree stage may use ``dlygate4sd3_1``, where one cell
covers a chain input that the small cells need two or three for. The later
stages use only the small ones (``dlygate4sd1_1``, ``dlymetal6s2s_1``),
because the setup that a coarse step costs on the chain inputs broke the
stage margins (runs 19 and 20). Of run 54's 971 hold cells, 832 are
``dlygate4sd3_1``, 137 ``dlygate4sd1_1`` and two ``clkbuf_2``
(``make power-breakdown``). The two buffers carry the tree stage's hold
cell names, and a later sizing step most likely changed them. This was not
traced.

Modes
~~~~~

``func`` holds ``dft_mode`` and ``dft_se`` at 0. ``shift`` holds both at 1,
with both clocks at 25 MHz. In ``dft_mode`` the reset synchronizers pass the
reset pins straight through and the SRAM chip selects are held inactive.

Resets
------

``rst_core_n`` and ``rst_link_n`` are asynchronous and active low. Each is
released through a ``scb_reset_sync`` in its own domain, which asserts at
once and releases after two edges of its clock. Each domain clears its own
registers with its own reset, except the FIFO pointers and the pointer
synchronizers, which are cleared only synchronously by the flush handshake
below. The other domain learns of a reset through the handshake flags and
reacts in its own clock. The one exception is a third ``scb_reset_sync``,
which takes ``rst_core_n`` into ``clk_link`` and only sets the core reset's
NOTICE cause (see below).

Because a link reset can fall just before any edge of ``clk_link``, and a
core reset just before any edge of ``clk_core``, no register that a reset
clears asynchronously may decide a FIFO write. The receive side registers
each transfer at the port once. It writes the word into the next free entry
at the transfer whenever its ready register is set, and in the next link
clock the tracker and the write pointer act on the registered transfer
alone, so an entry is written before the pointer passes it. The transmit
side loads each word into a stage register behind its own clock gate, which
also toggles a flag. In the next core clock the flag alone writes the entry
and advances the pointer. A word therefore spends one more clock of its
writer's domain in each FIFO, and neither FIFO can show an entry that was
not written, whatever the reset's timing.

Flush handshake
~~~~~~~~~~~~~~~

Each domain has a handshake state with two flags, ``stop`` and ``clear``, each
sent to the other domain through a two-stage synchronizer. The states are:

.. table:: Handshake states of one domain

   ========= ====== ======= ===================================================================
   state     stop   clear   meaning
   ========= ====== ======= ===================================================================
   RUN       0      0       ports open, FIFOs in use
   STOP      1      0       ports closed, this side no longer reads the other side's pointer
   CLEARED   1      1       this side's FIFO pointers and pointer synchronizers are zero
   RELEASE   0      1       waiting for the other side to start
   ========= ====== ======= ===================================================================

.. table:: Handshake transitions

   ========= ========= =====================================================================
   from      to        condition and action
   ========= ========= =====================================================================
   any       STOP      own reset asserted (asynchronous, the reset value)
   RUN       STOP      other side seen with stop high
   STOP      CLEARED   other side seen with stop high, and this side quiet (see below)
   CLEARED   RELEASE   own reset released, and other side seen with clear high
   RELEASE   RUN       other side seen with stop low
   RELEASE   STOP      other side seen in STOP (stop high, clear low)
   ========= ========= =====================================================================

The four states form a Gray sequence (STOP, CLEARED, RELEASE, RUN), so the
synchronized pair of flags always shows the other side's present or previous
state. A side holds its FIFO pointers at zero in CLEARED and RELEASE, and its
pointer synchronizers at zero in CLEARED. It clears its pointers only after
the other side has stopped reading them, so no Gray pointer ever jumps while
it is watched, and it starts only after the other side has cleared, so both
start from empty FIFOs. A new reset during the release is seen as STOP, which
sends the other side back to STOP from RELEASE as well as from RUN. Because
pointers are held at zero in CLEARED rather than cleared once, a side that
powers up in CLEARED without a reset still starts empty.

In the core domain the synchronous clear of CLEARED also empties the pattern
buffer, the staging queue and the fail buffer, aborts a running test and
clears the decoder's packet state, which is how a link reset alone reaches
them.

Quiet means: on the link side, always; on the core side, the engine has no
shift in flight and the decoder and the fail logger are between operations.
A configuration write in progress in the core domain either completes or
does not start. A row counts in the buffer only in the cycle that its fourth
word is written, so a clear in the middle of a row leaves nothing counted, and
the words already written are overwritten by a later row.

No port accepts a transfer outside RUN. The link side clocks its ready
register and the valid register of ``link_out`` from its own state and the
core side's stop flag as seen through the synchronizer, so both ports are
open only while the link side is in RUN and that flag is low. The core
side's stop flag is set as ``rst_core_n`` falls, and the two ports then fall
at the third rising ``clk_link`` edge (the fourth when the fall comes within
the synchronizer's resolution time before the first edge). A word can still
move on either port at that edge and the ones before it, and counts as
taken on both sides. An incoming word is counted by the link side's packet
tracker and emptied with the receive FIFO, so the interrupted packet is the
one in progress when the ports close. An outgoing NOTICE counts as taken
too, and the new reset's core cause stays set for the next one. A core
reset closes the ports only at an edge, because the test access controller
is not reset with the core and samples both flags at its own ``clk_link``
edges, behind up to 8 ns of delay outside the block. A flag that fell
between edges could be seen high by one side and low by the other.

A link reset closes both ports at once, through the second stage of the
link domain's reset synchronizer, which a falling pin clears in every mode.
Either way the ports stay low until the handshake ends, and a word still
waiting in ``link_out`` when its port closes is dropped.

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. table:: Effect of each reset

   ==================== =========================================== ===========================================
   item                 ``rst_link_n`` alone                        ``rst_core_n`` alone
   ==================== =========================================== ===========================================
   running test         aborted at the next shift boundary          cleared (no DONE is sent)
   configuration        kept                                        cleared to reset values
   STATUS.link_abort    set when a test was running                 cleared
   STATUS.core_reset    kept                                        set
   STATUS.error_seen    kept                                        cleared
   STATUS.fail_seen     kept (release 1.5)                          cleared (release 1.5)
   pattern buffer       emptied                                     emptied
   staging queue        emptied                                     emptied
   fail buffer          emptied                                     emptied
   both FIFOs           emptied                                     emptied
   decoder packet state cleared                                     cleared
   link ports           closed at once                              closed at the third ``clk_link`` edge
   link packet tracker  cleared                                     counts the words taken until the ports
                                                                    close, then discards the rest of the
                                                                    interrupted packet
   NOTICE word          sent after the handshake, cause link        sent after the handshake, cause core
   ==================== =========================================== ===========================================

Both resets together act as both columns, and where the columns differ the
core reset's column holds (STATUS.link_abort is then cleared), except that
the NOTICE carries both causes. After every
handshake the bridge sends one NOTICE word with the causes that are
pending, so the controller learns of a core reset that it did not cause.
Bit 0 stands for a core reset and bit 1 for a link reset. The link side
keeps both causes. Each is set when its reset pin falls (the core reset's
through the link domain's own synchronizer of ``rst_core_n``) and stays set
until a NOTICE carrying it is taken on ``link_out``, with
``link_out_valid`` and ``link_out_ready`` high at a ``clk_link`` edge. The
link side writes the pending causes into the NOTICE as it loads
``link_out``. A cause counts as reported only once its NOTICE is taken, so a
NOTICE that a second reset drops leaves its causes to the next one, and every
reset reaches the controller. A second reset that lands during a handshake
can give one NOTICE or two, and the controller must accept either.

At power-up both resets must be applied, together or one after the other,
because the state of a domain that was never reset is not defined.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Either reset must be held low for at least four cycles of the slower clock
in the mode (80 ns in ``func``, 160 ns in ``shift``), with both clocks
running. The slower clock is ``clk_link`` in both grades, so the figures are
the same at 100 MHz. Assertion is asynchronous, so a shorter pulse still resets its own
domain, but the four cycles cover the two synchronizer stages and the
recovery time of every register. The handshake itself completes after the
release and needs no longer reset. ``link_in_ready`` rises at most 12
``clk_link`` cycles after the later of the two reset pins rises. Until the
handshake completes both link ports stay closed.

Power
-----

The bridge idles for the vehicle's life, so idle standard-cell power must
stay under 15% of the sustained workload's (streaming at full link rate), in
both grades.
The root clock gate stops the whole core datapath tree when the engine, the
fail logger, the decoder and both FIFOs hold no work, and no handshake is in
progress. The decoder counts as busy while it holds a partial row, a register
write or a reply, and the fail logger while it has a record to push or send.
Below the root gate, each channel, the row pipeline, the configuration
registers and every FIFO entry have their own gate.

The reset synchronizers, the FIFO pointers and their synchronizers, the
handshake and the logic that computes the gate enables stay on the
free-running trees, so the block always leaves reset and always wakes. A
synchronized link reset or an unfinished handshake opens the root gate.

Size
----

The plan's figure of about 34,000 placed cells was an estimate made before
the RTL existed. Counted from the synthesized netlist of the frozen RTL
(``scripts/cell_report.py``, run 21), the bridge has 24,822 standard cells,
and placement repair and the SRAM pin drivers bring it to about 29,500 placed
cells before the clock tree, taps aside. That is the planned size. Fourteen
channels is the top of the accepted range, and no logic is added to reach the
earlier estimate.

.. table:: Planned size by unit (synthesis of the frozen RTL, run 21)

   =============================== ======== ========== =====================================================
   unit                            cells    registers  what sets the count
   =============================== ======== ========== =====================================================
   channels (14, 873 each)         12,221   5,432      ring state, phase shifter, masks, compactor, port registers
   top level                       3,517    0          channels' XOR logic that synthesis moves out of the channels
   fail logger                     4,978    1,720      ten-entry staging queue of 112-bit mismatch vectors
   link transmit FIFO              1,206    602        eight 64-bit entries
   decoder                         1,176    239        header parse, configuration registers, mask bus
   link receive FIFO               684      558        eight 64-bit entries
   row pipeline                    535      525        R2 and R3 registers of the 252 field bits
   engine                          235      63         read address, pattern and row counters
   pattern buffer                  130      28         occupancy and write pairing
   mask read-back edges (3)        99       96         one OR register per edge and bit
   resets, handshakes, root gate   41       16
   synthesized total               24,822   9,279
   placement repair                4,155               buffers and resized drivers at the placed stage
   SRAM pin drivers                466                 one buffer at each SRAM input pin
   placed before the clock tree    29,508              taps aside (run 21)
   =============================== ======== ========== =====================================================

The clock tree and hold repair come after placement. In run 54, release
1.4's layout, the clock network has 1,563 cells (buffers, gate copies and
the link clock's tree), hold repair added 971 cells and the spare cells
are 1,116, so the routed netlist has 36,473 cells, taps and fill aside,
within the specification's limit of 68,000 (``make power-breakdown``).

Floorplan
---------

Utilization is the standard-cell area (taps included, fill and decap left out)
over the core area less the macros, measured at the placed stage. The target is
46%, and the die is a rectangle with an aspect ratio of at most 1.2.

The eight pattern macros (683.1 x 416.5 um each) and the fail macro
(479.8 x 397.5 um) cover 2.47 mm2. The pattern macros form two columns of
four rows. Between the columns runs a spine that holds the decoder, the
engine, the pattern buffer's control and the fail logger, with the fail
macro at its south end. The link FIFOs, the reset synchronizers, the
handshakes and the root clock gate are counted to a narrow west strip beside
the west pins when the outline is sized. The placer puts them where their
nets pull them, in the upper west row channel and along the spine's west
edge (run 21), and the clock tree stage moves the root gate to the spine
centre.
The channels sit in strips along the north, east and south edges beside
their ports, with the R3 edge registers where the row leaves the array for
that edge. Macros are placed flush with core edges or at least 14 um from
them.

In R0 a pattern macro has its read pins (``dout1``) on the north edge and its
write pins (``din0``, ``wmask0``) on the south edge, with the read port's side
pins (``addr1``, ``csb1``) on the east edge. Rows 1 and 3 are mirrored about
the x axis, so rows 0 and 1 share one write channel, rows 1 and 2 read into
the middle channel and rows 2 and 3 share the other write channel. Row 0
reads into the north strip and row 3 into the south strip, which matches the
row format: the north channels take their fields mostly from macros 0 to 2,
the east channels from macros 2 to 5 and the south channels from macros 5
to 7. The east column is also mirrored about the y axis, so that the read
port's side pins of both columns face the engine in the spine. The fail
macro is mirrored about the x axis, so its write pins face the logger above
it and its read pins face the south strip, where the transmit FIFO's words
leave for the west.

.. table:: Macro orientations

   ====== ===================== ===================== ==============
   row    west column           east column           reads into
   ====== ===================== ===================== ==============
   0      macro 0, R0           macro 1, MY           north strip
   1      macro 2, MX           macro 3, R180         middle channel
   2      macro 4, R0           macro 5, MY           middle channel
   3      macro 7, MX           macro 6, R180         south strip
   ====== ===================== ===================== ==============

Signals use met1 to met4. The power grid uses met1 rails, met4 stripes and
met5 straps, and the met5 straps cross the macros to reach their met4 rings.
The block is fed at the ends of its met5 straps on the die edges.

The floorplan script derives the outline from the netlist. Each cell is given
a region by its unit, and the plain top-level cells that synthesis makes of
the channels' XOR logic take the region of most of their neighbours. Nets
between the west strip and the spine cross the west column, and nets from
either of them to the east channels cross the east column. Only the north
strip and the three row channels lead into the spine, since the fail macro
closes most of its south end, so each of these four passages carries a
quarter of the larger count on top of its own nets. The two gaps beside the
fail macro also lead south, and the south strip gets a passage share as well,
so the count errs toward wider channels. A row channel is as high as the
nets of the two macro edges that face it plus that share need, and at least
60 um, the spacing between SRAMs that has routed on this kit. The north and
south strips carry the facing row's read nets, the passage share and half of
the spine's nets to their edge, and each strip is at least as deep as its
cells need at half density. The spine is the fail macro plus room on each
side for the nets from the spine to the south channels and the fail macro's
read nets. Soft blockages keep the row channels free of logic over their
whole length in both columns; repair buffers may still stand there. The
placer otherwise draws the link FIFOs, the east channels' logic and the row
registers into them, and the SRAM reads and passage nets that run along a
channel, or turn into a strip at its end, find the channel's mouth full.

Every SRAM input pin has a buffer of its own beside it, placed before the
clock tree, so that no long met4 wire ends on a pin that has no diffusion
to discharge it.

The read port's side pins face the spine. The write port's side pins
(``addr0``, ``csb0``) then face the outer strips, so their nets (nine address
bits and the row chip selects) come round the columns from the decoder, and
their pin drivers stand in the west and east strips. The R1 to R2 stage is the
read pipeline's only half cycle: the macros' data follows the falling edge,
and the R2 registers take it at the next rising one. Its budget rests on the
SRAMs' typical-only timing views, derated by 10%, so it is an estimate.

The power grid's met4 stripes (1.6 um at a pitch of 27.14 um) and met5
straps (1.6 um at 27.2 um) leave at least two stripes of each supply over
every strip and gap, the narrowest being the 55.7 um west strip.

With the present netlist (runs 18 to 21 of the runs table) the row channels are
60.0, 82.4 and 60.0 um, the strips 124.5 um (north), 105.2 um (south),
79.6 um (east) and 55.7 um (west), the spine 626.5 um, and the die
2150.0 x 2121.6 um (aspect 1.013, 4.56 mm2). The standard cells and taps then
filled 21.0% of the core less the macros at the placed stage (runs 21 to
53), and with the spare cells 21.4% (run 54), against the 46% target.

The macros themselves rule 46% out. With the present cell area, 46% needs a
core of 3.36 mm2. The pattern macros alone span 1,366 x 1,666 um, and the
fail macro must sit beside them or above them. Beside them, with the row
channels at the 60 um that the SRAMs need between them and every strip at
zero width, the core is at least 1,846 um on a side
(3.41 mm2), which gives at most 43.8%. Above or below them the height is at
least 2,243 um, and with the aspect ratio at most 1.2 the core is at least
1,870 um wide, which gives at most 23.9%. A three-by-three grid is at least
2,049 um wide and, at the aspect limit, 1,708 um tall, for at most 39.9%. With
the spine and 60 um row channels but no other room, the bound is 24.8%. The
routing channels take the layout from that bound to the measured figure.
Three outlines were tried (runs 3, 12 and 18), and utilization and the die
area are listed misses. Nothing is added to raise them. The floorplan
records in runs/ give the figures.

Spare cells
-----------

Once the base layers of the block are made, a late fix to its function or
timing should need new metal masks only. The block therefore carries spare
cells in clusters spread over every region that holds logic, and the layout
flow has a metal-only change stage that connects them (see the flow set-up
notes, Metal-only changes).

Each cluster holds the same mix, chosen from the fixes that this block is
likely to need: an inverted or gated control term in the decoder or the
engine, a changed compare or mask bit in a channel, an extra register for a
pipeline stage or a flag, a split load and a hold repair.

.. table:: Cluster mix

   ================= ===== =====================================================
   cell              count use
   ================= ===== =====================================================
   ``inv_2``         2     inversion, and a buffer pair with a long wire
   ``buf_2``         1     isolating a load, a small hold delay
   ``buf_4``         1     splitting a large load, driving a long wire
   ``nand2_1``       2     AND and OR terms, and with the inverters any 2-input
                           function
   ``nor2_1``        2     the same, for active-low terms
   ``a21oi_1``       1     AND-OR terms of three inputs, and 3-input AND or OR
                           with a NAND or NOR
   ``o21ai_1``       1     OR-AND terms of three inputs
   ``mux2_1``        1     a select, or a register's hold path
   ``xor2_1``        1     the channels' compare and compactor, the ring and
                           phase shifter
   ``xnor2_1``       1     the same, inverted
   ``dlygate4sd3_1`` 2     hold repair (0.5 to 0.7 ns at ff with the wire to
                           it, in the trial patch of run 61)
   ``dfrtp_1``       1     a register in the design's reset style (asynchronous,
                           active low); with RESET_B high it serves as a register
                           without reset
   ``diode_2``       1     an antenna fix that wiring alone cannot make
   ``conb_1``        1     the cluster's tie cell
   ================= ===== =====================================================

Three-input NAND and NOR forms are left out, because the AOI and OAI cells
with a NAND or NOR make them. A clock buffer or clock gate is left out too.
The clock tree is balanced by cell sizes that a fix would not change, and a
new gated branch would need a clock gate placed on its registers' tree,
which no spare position can give.

A cluster is 18 cells of 125.1 um2 in two or three neighbouring rows. The
clusters are placed where the logic is, by a greedy cover of the logic cells
of a layout (``scripts/spare_plan.py``, which writes
``flow/spare_clusters.toml``). The present plan covers run 75's routed
layout, so the repair buffers and antenna diodes near the pins count too.
The cover radius is 175 um, so that a layout whose placement differs by a
few cells still meets the rule below.

.. table:: Clusters by region (the unit that most of the cells within reach
   belong to, in run 75's layout)

   ======================================== ========
   region                                   clusters
   ======================================== ========
   north edge channels (0 to 4)             13
   east edge channels (5 to 9)              16
   south edge channels (10 to 13)           10
   spine (decoder, engine, pattern buffer,  24
   fail logger) and the row channels
   west link (link FIFOs, handshakes,       5
   reset synchronizers, root gate)
   ======================================== ========

The 68 clusters hold 1,224 cells and 8,508 um2, which is 1.96% of the cell
area of run 95's layout without them (434,667 um2). The budget is 1% to 2%.

The distance rule is that every logic cell's centre lies within 200 um of
the centre of a complete cluster, one that still holds its whole mix with
every spare unused. A straight line of 200 um is at most 283 um of wire, which
costs about 0.05 ns at ss on met2 or met3, against at least 1.5 ns of setup
slack. ``make spare-check`` measures the rule, the mix, the budget and the
ties on the placed and on the routed layout. In run 54 the worst logic cell
lies 190.3 um from a complete cluster after placement and 199.5 um after
routing, so the rule holds with 0.5 um to spare.

After a metal-only change the used clusters are no longer complete, so the
base rule no longer says what a further fix can reach. A patched layout
keeps a rule per spare type instead: every logic cell's centre lies within
575 um of an unused spare of each type of the mix (the diode included, the
tie cell aside). The radius is the base rule's 200 um, plus the largest
distance from a cluster to its second-nearest neighbour (362.5 um, from
c53), plus the largest offset of a spare from its cluster's centre
(11.8 um), so a change that uses up a type in any one or two clusters still
meets it. Three neighbouring clusters that lose the same type can break it
(c40, c52 and c53 without their ``mux2_1`` leave a cell 591 um away), so a
patch spreads its use of a type. At 575 um a straight line is up to 813 um
of wire, whose delay was not measured: a patch that reaches that far buffers
the wire and is judged by its own timing. ``make spare-check`` and the metal-only stage
measure the rule with ``--per-type-radius``. On the base (run 54) the worst
cell lies 203.2 um from an unused ``mux2_1``, and the base rule above is
still kept on the base.

Ties and pins
~~~~~~~~~~~~~

Spare inputs go to the cluster's own ``conb_1``. NAND, NOR, AOI and OAI
inputs go to HI, every other input to LO, so that neither tie net has more
than 16 loads. Outputs are left open. The ``conb_1`` keeps an empty site on
each side, because it breaks the kit's npc.2 rule beside some cells.

The flip-flop's clock, data and reset all go to LO. With RESET_B low it is
held in reset, so its output is defined in simulation and it never toggles.
It adds no load to the clock tree, whose balance is left as built, nor to
the reset nets. A fix that uses it connects CLK to the leaf net of the
nearest tree buffer of the right clock, which adds one sink and a short
wire to that leaf, and RESET_B to the domain's synchronized reset or to HI.
The spare flip-flops are plain ``dfrtp_1`` cells and stay out of the scan
chains, so a register that a fix adds is not loaded or observed by scan.
The test program must treat it as a non-scan register, whose state after
shift follows its own data input, and the faults that only it can observe
are lost.

How each stage keeps them
~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are made at the start of the placement stage, after global
placement and scan stitching, and placed legally at their cluster's centre
with the status FIXED, so that neither the legalizer nor a later stage
moves them. Gates, tie cells and tie nets are dont_touch, which keeps them
out of every repair, sizing and buffering step, the hold cell clean-up and
the power recovery. The flip-flops are not dont_touch, because a dont_touch
flip-flop stops the tree builder. They stay untouched because their clock
pin is tied and they have no timing path. The filler fills around them.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change may change the signal wires on met1 to met4, the vias
between them (via1 to via3) and the mcon contacts that join a changed net to
a cell pin. Such a contact lands on the cell's li1 pin. The li1 wires and
every layer below them (wells, diffusion, poly, implants, licon) stay as
they are, and so do met5 and the power grid. No cell is added, moved or
removed. A changed function uses spares, and the stage derives it from the
changed RTL and proves it equal to that RTL. A hold fix uses a spare delay cell
or buffer, a drive fix a spare buffer or a clone into a spare gate or
flip-flop, and an antenna fix a jumper to a higher layer or the cluster's
diode.

The sign-off configuration of a patch holds the cells, their places and
the fill to the base (``base_layers``), and met5 and the via4 cuts under it
(``layers``). It cannot hold li1 as a layer, because each new contact
brings the li1 enclosure of its via, which the frozen check counts as a
change of li1 even where it lies on the pin. The stage therefore checks li1
itself (``scripts/contact_check.py``): every contact that it adds or
removes must lie wholly on an li1 pin shape of its own net, so the li1
mask does not change, and no li1 wire may differ from the base's.

Metal revisions
---------------

A change made on metal alone after the base layers are fixed raises the
metal revision field of ID (bits 15:12, the interface specification,
Registers), so that software can tell the layouts apart. Release 1.4 is
revision 0. On a released base, each revision is an RTL change written as a
patch under ``eco/``, with the model and testbench changes that go with it,
applied to a copy of that base's RTL, and a patched layout that
``make metal-eco-function`` builds on the routed base. Release 1.5 was built
so from release 1.4's commit. Its patches have since been applied to
``rtl/``, ``model/`` and ``tb/`` themselves, so the sources after release 1.5
carry revision 1's function directly and the patches no longer apply to
them. They stay under ``eco/`` as the record of release 1.5. The layout of
the present sources (run 95) is a new layout of every mask, not a metal
change, and ID keeps metal revision 1, since the reset repairs change no
register that software reads.

Revision 1 (release 1.5): fail flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

STATUS gains bit 4, ``fail_seen``, with the behaviour and the outcomes where
requests meet that the interface specification gives (Registers, Fail flag),
and ID reads 0x5CB0110E with 14 channels. In the RTL (``eco/fail_seen.diff``,
now part of ``rtl/``) the flag is a register of the decoder, ``u_decoder.fail_seen``, reset by the
core reset like the other sticky bits. The fail logger gives the decoder the
event that FAIL_COUNT counts, a record's second buffer entry written
outside the flush's clear, as a new signal ``record_counted``. A START never
meets such a write, because it is accepted only with no test active and a
test ends only after its DONE, which waits for every record; an assertion
in the fail logger (``a_start_no_record``) checks it. The flag's next state
is that event, or the flag held unless a WRITE of STATUS with bit 4 set is
applied, so a set in the same cycle as a clear wins. The REPLY's bit 4 reads
the flag for STATUS, and its bit 12 is 1 for ID (the reply register's
next state for these two bits changes, and nothing else does).

On metal, the flag takes a spare ``dfrtp_1`` near the REPLY register that
reads it, clocked from the leaf net of the nearest register on the
decoder's own clock (the gated core clock) and reset by the core domain's
reset, and its set, clear and read terms take spare gates near it. Its
clock adds one sink to that leaf and its reset one load to the reset net.
In run 63 the patch took 15 spares: the ``dfrtp_1`` of cluster c29, eight
gates (three ``nand2_1``, three ``inv_2`` and two ``o21ai_1``) in clusters
c29, c36 and c23, and six buffers (four ``buf_2``, two ``buf_4``) on wires
over 150 um, one of them beside the fail logger's record event in c15. The flag's clock
is the leaf net ``clknet_leaf_2_clock_leaf_spine_2_net`` of the gated core
clock. ID bit 12 is joined at an input of the REPLY register's bit 12
multiplexer, and the flag's read at the data input of bit 4's, so the late
load enable passes no new gate. The run records give the rest
(Release 1.5: the fail flag on metal alone).

The spare flip-flop is outside the scan chains, which still shift all 16
chains unchanged. Scan can neither load nor observe ``fail_seen``. During a
shift its next state follows scanned registers, so after the shift its
value is unknown, and resetting it with the core reset would also clear the
loaded pattern. A test program therefore treats it as a non-scan register
of unknown value: the capture of the REPLY register's bit 4 with a STATUS
READ loaded is unknown and must be masked, the stuck-at faults of the flag,
its set and clear gates and the read gate that joins it are lost to scan,
and the capture of bit 12 with an ID READ loaded differs from release 1.4,
so the test patterns are generated again on the patched netlist. Counted by
reading the patch's cells, not by a fault simulator, 58 of the patched
netlist's 254,958 stuck-at faults (0.023%) are lost: those of the flag, its
set and clear gates and buffers, the NAND that joins it to the read and the
buffers around that NAND, and one input of the read's ``o21ai_1``. The
functional testbench of the revision covers the flag instead.

Ports and channel placement
---------------------------

The bridge has fourteen channels, the top of the accepted range, so the
edges hold five, five and four of them instead of four each. Channels 0 to 4
lie on the north edge from west to east, 5 to 9 on the east edge from north
to south, and 10 to 13 on the south edge from east to west. With another
channel count the edges take them in the same order, as evenly as possible,
the north edge first. Within a channel the pins run in the order si, so, se
and ce, bit 0 first. The link and test ports are on the west edge.

Scan of the bridge
------------------

All flip-flops become scan flip-flops after the floorplan and are stitched by
location after the first global placement into 16 chains, ``dft_si[k]`` to
``dft_so[k]``. Each chain stays within one clock domain, so no lockup latch is
needed, and lengths are balanced within each domain. No chain ends on the
first stage of a synchronizer. In the RTL ``dft_so`` is tied low and
``dft_si`` is unread until the chains are stitched.

RTL freeze
----------

The RTL is frozen at commit 7d5f42d, the first whose layout routed and
passed the timing checks with every testbench run, coverage and mutant bar
met. A later change to the RTL needs a reason from a report, a review or a
failing test, given in its commit.
