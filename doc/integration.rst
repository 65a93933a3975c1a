Sibuyan-SCB integration notes
=============================

Sibuyan-SCB is delivered as a hard block for the SoC top level. It is laid
out flat in sky130 with the sky130_fd_sc_hd cells and nine SRAM macros, runs
from one supply (``VDD`` and ``VSS``) on two asynchronous clocks, and has
its pins on all four edges: the link and test ports on the west edge and the
scan channels of the core groups on the north, east and south edges. The
behaviour at the ports and the registers is specified in the interface
specification (sections Ports, Packets, Registers and Timing at the ports),
and is not repeated here.

Every figure below names the run it comes from. The delivered views are
those of run 95, the layout of the present sources, which carry release
1.5's function and the repairs of the resets (the specification, Resets).
Because the block was placed and routed again, its outline, pins, clock
trees and spare cells differ from release 1.5's, and a figure of an earlier
run holds for run 95 only where the text says so. A top that was built
against run 84's views keeps its outline, pins and supply straps, which
are unchanged, but the clock insertion delays are new: ``clk_link``'s mean
is 0.26 ns earlier at the slow corner, since the link FIFOs now stand in
the spine, and ``clk_core``'s 0.05 ns. Against run 73's views the die is
also 12.42 um narrower, so the pins of the north and south edges have
moved, and a core reset closes the link ports from registers at a
``clk_link`` edge (Resets).
Run 95's whole sign-off run passed every check but one goal: the die is
4.56 mm2 against the goal of at most 3.47 mm2, a listed miss whose cause
the specification gives under Floorplan. The sign-off command therefore
reports the block as open rather than signed off. Should the layout change
again, the views and these figures are refreshed as described under
Refreshing the figures.

Hand-off views
--------------

``make views`` writes every view from the routed database into the build
folder's ``views/``. There is a timing model for each mode at each corner,
and each is written in a session of its own with only its corner loaded,
since a session with several corners gives the fast model the slow
clock-to-output delays. The models are written from the mode's constraints
without the ports' driving cells, so that the top's own drivers are the only
ones counted. The abstract and the six timing models are committed directly
in ``views/`` of the repository (``make views-commit``). The views of
releases 1.4 and 1.5 are those at their own commits (a172f41 and cdc99f1). The sign-off run checks
that the committed copies equal a fresh build (run 95, 7 of 7 equal).

.. table:: Views (run 95)

   ================================= ======================================= =====================
   view                              file                                    where
   ================================= ======================================= =====================
   layout                            ``layout/final.gds``                    build folder
   abstract                          ``sibuyan_scb.lef``                     ``views/``, committed
   timing model, ss 1.60 V 100 C     ``sibuyan_scb__ss_100C_1v60.lib``       ``views/``, committed
   timing model, tt 1.80 V 25 C      ``sibuyan_scb__tt_025C_1v80.lib``       ``views/``, committed
   timing model, ff 1.95 V -40 C     ``sibuyan_scb__ff_n40C_1v95.lib``       ``views/``, committed
   shift model, ss 1.60 V 100 C      ``sibuyan_scb_shift__ss_100C_1v60.lib`` ``views/``, committed
   shift model, tt 1.80 V 25 C       ``sibuyan_scb_shift__tt_025C_1v80.lib`` ``views/``, committed
   shift model, ff 1.95 V -40 C      ``sibuyan_scb_shift__ff_n40C_1v95.lib`` ``views/``, committed
   netlist for LVS, with supplies    ``views/sibuyan_scb.pg.v``              build folder
   netlist for timing and simulation ``views/sibuyan_scb.v``                 build folder
   parasitics, max, nom and min RC   ``views/sibuyan_scb.max.spef``          build folder
   constraints of each mode          ``views/sibuyan_scb.func.sdc``          build folder
   ================================= ======================================= =====================

The LVS netlist holds every cell of the GDS, taps and fill included, with
``VPWR`` and ``VPB`` of each cell and ``vccd1`` of each SRAM on ``VDD``, and
``VGND``, ``VNB`` and ``vssd1`` on ``VSS``. The other netlist leaves out the
cells that have supply pins alone. The written constraints are the
project's constraints as the routed layout resolves them, with the port
budgets referenced to a register's clock pin inside the block. The
``sibuyan_scb__*`` models time the functional mode (``dft_mode`` and
``dft_se`` low) and the ``sibuyan_scb_shift__*`` models scan shift (both
high). Both include the 5% on-chip variation derates. Each library has a
name of its own (``sibuyan_scb__ss_100C_1v60`` and
``sibuyan_scb_shift__ss_100C_1v60``, for example), so the top can read both
modes into one session. Both describe the same cell, ``sibuyan_scb``, with
the same pins. They differ only in the reset pins' setup arcs, because the
resets reach every register in shift, and in ``link_out_ready``'s setup
arcs, which the shift models give up to 0.163 ns more at the slow corner,
and in ``clk_core``'s minimum period at the typical corner (5.64 ns in
``func``, 5.55 ns in ``shift``). Every other value agrees between the two
modes to within 0.0002 ns (run 95). In run 84's models only the reset arcs
differed; the cause of the new differences was not examined.

Outline and pins
----------------

The outline is 2148.20 x 2121.60 um (run 95, as run 84), a rectangle with the origin at
the south-west corner. Every signal pin is one shape on the die edge: on the
north and south edges met2 shapes of 0.14 x 0.49 um, on the east and west
edges met3 shapes of 0.80 x 0.30 um. The GDS draws each pin on its metal's
drawing datatype as well as on the pin datatype, so the top's wires join it
on either.

Inside the outline the eight pattern SRAMs stand in two mirrored columns of
four. The decoder, the engine and the fail logger lie on a spine between the
columns, with the fail SRAM at the spine's south end. A narrow strip along
the west edge holds the link FIFOs, the reset synchronizers and the root
clock gate, and the channels lie in strips along the other three edges beside
their pins.

Each channel's pins run in the order ``chN_si[0]`` to ``chN_si[63]``,
``chN_so[0]`` to ``chN_so[63]``, ``chN_se``, ``chN_ce``, reading the edge
clockwise. The table gives each channel's span in um from the corner at
which its edge starts, north-west for the north edge, north-east for the
east edge and south-east for the south edge.

.. table:: Channel pins (run 95)

   ======= ====== ================ ===================== ==========
   channel edge   read from        span (um)             data pitch
   ======= ====== ================ ===================== ==========
   0       north  west to east     12.65 to 434.47       3.27 um
   1       north  west to east     437.69 to 859.97      3.27 um
   2       north  west to east     863.19 to 1285.01     3.27 um
   3       north  west to east     1288.23 to 1710.51    3.27 um
   4       north  west to east     1713.73 to 2135.55    3.27 um
   5       east   north to south   12.58 to 429.42       3.23 um
   6       east   north to south   432.14 to 848.98      3.23 um
   7       east   north to south   852.38 to 1269.22     3.23 um
   8       east   north to south   1272.62 to 1689.46    3.23 um
   9       east   north to south   1692.18 to 2109.02    3.23 um
   10      south  east to west     13.11 to 540.73       4.09 um
   11      south  east to west     544.41 to 1072.03     4.09 um
   12      south  east to west     1076.17 to 1603.79    4.09 um
   13      south  east to west     1607.47 to 2135.09    4.09 um
   ======= ====== ================ ===================== ==========

The pitch is the mean over a channel's ``si`` and ``so`` pins. Each pin
stands on a routing track, so single gaps vary about it: 3.22 to 3.68 um on
the north edge, 2.72 to 3.40 um on the east edge and 3.68 to 4.14 um on the
south edge. The top should take each pin's position from the abstract.

The west edge carries the link, the clocks, the resets and the test ports,
read from north to south. Buses run from bit 0 to their top bit.

.. table:: West edge pins, um from the north-west corner (run 95)

   ======================== ===================== ==========
   pins                     position (um)         pitch
   ======================== ===================== ==========
   ``rst_link_n``           35.70
   ``clk_link``             45.22
   ``link_in_valid``        54.74
   ``link_in_data[63:0]``   64.94 to 673.54       9.66 um
   ``link_in_ready``        683.06
   ``link_out_valid``       692.58
   ``link_out_data[63:0]``  702.10 to 1310.70     9.66 um
   ``link_out_ready``       1320.90
   ``clk_core``             1330.42
   ``rst_core_n``           1339.94
   ``dft_mode``             1349.46
   ``dft_se``               1358.98
   ``dft_si[15:0]``         1369.18 to 1514.02    9.66 um
   ``dft_so[15:0]``         1523.54 to 1668.38    9.66 um
   ======================== ===================== ==========

The bus pitches are means as well, with single gaps of 9.52 to 10.20 um.

Keep-outs
~~~~~~~~~

The abstract obstructs every layer from the wells to met5 over the whole
outline, so the top places no cell and routes no wire over the block. The
block's own signals use met1 to met4, its power grid met4 and met5. Pins
are reached from outside the outline on their own layer. The pins carry the
antenna areas of the wires and gates behind them, for the top's antenna
check.

Supply and power grid
---------------------

``VDD`` and ``VSS`` are the only supplies. Inside the block the grid runs
met1 rails, met4 stripes and met5 straps, and the met5 straps cross the
SRAMs to reach their met4 rings. The supply pins are the met5 straps
themselves, each 1.6 um wide and running the whole width of the block.

.. table:: Supply pins (run 95)

   ====== ======= ======= ============================= ==========
   pin    layer   straps  strap centres (y, um)          pitch
   ====== ======= ======= ============================= ==========
   VDD    met5    77      38.08 to 2105.28              27.20 um
   VSS    met5    77      24.48 to 2091.68              27.20 um
   ====== ======= ======= ============================= ==========

The sign-off run fed the grid at both ends of every met5 strap, on the west
and the east edge (154 points on each net), so the top should feed it the
same way. With that feed the static drop at the workload's power was 0.174%
on ``VDD`` (3.13 mV) and 0.164% on ``VSS`` (2.95 mV), both worst at clock
branch buffers at the spine's centre, in run 95 (sign-off ir check). The
block thus uses 5.8% of the specification's 3% per rail. Where the same
limit holds from the pads, 2.83% (51 mV at 1.80 V) remains for the top's
grid up to the strap ends.

Clocks
------

.. table:: Clocks

   ============ ============= ============== ============== =========================================
   clock        ``func``      ``func``,      ``shift``      drives
                              100 MHz grade
   ============ ============= ============== ============== =========================================
   ``clk_core`` 12.5 ns       10 ns          40 ns          everything but the link side of the FIFOs
   ``clk_link`` 20 ns         20 ns          40 ns          link ports, link side of both FIFOs
   ============ ============= ============== ============== =========================================

The two clocks are asynchronous. Every crossing between them is inside the
block and bounded by its own constraints, so the top times no path from one
to the other through the block. The block was closed with 0.4 ns of setup
and 50 ps of hold uncertainty on both clocks.

The top must balance its clock trees against the block's insertion delay:
the registers at the block's ports are clocked that much after the edge
reaches the clock pin. The table gives the mean arrival at the registers'
clock pins from a sharp edge at the port, as each timing model states it in
its header, with run 84's and release 1.5's figures beside run 95's for a
top that was balanced against them. The models' clock tree tables give the earliest and
latest clock sink, the SRAMs included, against the transition at the port,
which is what a timer reads. The sign-off run drove the clock ports with
``sky130_fd_sc_hd__buf_2`` and extracted the layout itself, and measured
3.368 ns for ``clk_core`` at the slow corner (run 95; 3.384 ns on run 84,
3.551 ns on run 63).

.. table:: Clock insertion delay, mean arrival at the registers from a sharp
   edge at the port (ns, the models' headers; run 63 is release 1.5)

   ============== ============ ============ ============ ============ ============ ============
   corner         ``clk_core`` ``clk_link`` ``clk_core`` ``clk_link`` ``clk_core`` ``clk_link``
                  run 95       run 95       run 84       run 84       run 63       run 63
   ============== ============ ============ ============ ============ ============ ============
   ss, 1.60 V     3.163        1.956        3.212        2.216        3.351        2.325
   tt, 1.80 V     1.727        1.082        1.754        1.228        1.834        1.293
   ff, 1.95 V     1.140        0.715        1.158        0.805        1.211        0.843
   ============== ============ ============ ============ ============ ============ ============

Run 95's models count 8,713 registers on ``clk_core`` and 647 on
``clk_link``. From a sharp edge at the slow corner, ``clk_core`` arrives at
them from 3.030 to 3.386 ns and ``clk_link`` from 1.855 to 2.047 ns (run 95,
the slow models' headers). The registers at the channel ports lie within
0.161 ns of the mean (``clk_core``, limit 0.5 ns) and those at the link
ports within 0.104 ns (``clk_link``, limit 0.6 ns), both at the slow corner,
and the clock slew at the registers is at most 129.9 ps (run 95, sign-off
clocks check). The SRAM clock pins are clocked before
the registers of their region on purpose, which the models' clock tree
tables include.

Resets
------

``rst_core_n`` and ``rst_link_n`` are asynchronous and active low, and both
are synchronized inside the block, so the top need not synchronize them.
``rst_link_n`` has one synchronizer, in the link domain. ``rst_core_n`` has
one in the core domain and a second of its own in the link domain, which
only marks the core reset's NOTICE cause on the link side. The
specification (Resets) gives what each reset does and the handshake after
it.

Either reset must be held low for four cycles of the slower clock of the
mode, with both clocks running: 80 ns in ``func`` and 160 ns in ``shift``.
At power-up both resets must be applied, together or one after the other.

In the functional mode the reset pins reach only the synchronizers, and the
constraints bound those paths to 12.5 ns from the pin. The timing models
give each pin a setup arc against the clock of every synchronizer that it
feeds (Exceptions in the timing models), so ``rst_core_n`` has arcs against
both ``clk_core`` and ``clk_link``, and ``rst_link_n`` against ``clk_link``
alone.

At ``rst_link_n`` the link ports close on the second stage of the link
domain's synchronizer, which a falling pin clears at once in either mode.
That fall passes through an asynchronous clear, for which neither model
carries an arc, so the top treats ``link_in_ready`` and ``link_out_valid``
as asynchronous to ``clk_link`` at ``rst_link_n``. At ``rst_core_n`` both
fall from their own registers through the handshake, at the third rising
``clk_link`` edge after the pin falls (the interface specification, Resets),
so they change only at ``clk_link`` edges like any other registered output.

In test mode the reset pins bypass the synchronizers and reach every
register's clear, under the same 12.5 ns bound. The gates that close the
link ports still take the second stage and never the bypass, so no path
runs from a reset pin to a port in shift either. The views check fails on
any arc from a reset pin to an output.

At the 100 MHz speed grade the functional bound is one core period, 10 ns,
and shift keeps 12.5 ns, because the test-mode reset reaches the channels'
registers in about 10.6 ns at the slow corner (run 95, 2.06 ns of recovery
slack on the 12.5 ns bound in the sign-off's shift timing). The minimum
reset lengths stay at 80 ns and 160 ns, since ``clk_link`` is the slower
clock in both grades.

Modes
-----

.. table:: Modes

   ========= ============ ========== =========================== ============================
   mode      ``dft_mode`` ``dft_se`` clocks                      use
   ========= ============ ========== =========================== ============================
   ``func``  0            0          80 MHz core (100 MHz in the normal operation
                                     faster grade), 50 MHz link
   ``shift`` 1            1          25 MHz both                 shifting the bridge's chains
   ========= ============ ========== =========================== ============================

Both ports are held as constants in the timing of each mode, and the timing
models carry no arcs for them, so the top sets them before it starts the
clocks of a session and holds them meanwhile. The bridge enters its own
scan test with ``dft_mode`` high, which also holds the SRAM chip selects
inactive, and shifts while ``dft_se`` is high. Capture with ``dft_mode``
high and ``dft_se`` low is not a timing mode of its own.

Scan chains of the bridge
~~~~~~~~~~~~~~~~~~~~~~~~~

Every flip-flop of the bridge is on one of 16 chains, from ``dft_si[k]`` to
``dft_so[k]``. Each chain stays in one clock domain, so no chain needs a
lockup latch, and no chain ends on the first stage of a synchronizer. The
chains of the core groups (``chN_si`` and ``chN_so``) are the bridge's
function, not its own test.

.. table:: Bridge scan chains (run 95, ``make scan-sim`` on the routed netlist)

   ============================= ============ =====================
   chains                        clock        flip-flops per chain
   ============================= ============ =====================
   0 and 7                       ``clk_core`` 580
   1 to 6 and 8 to 14            ``clk_core`` 581
   15                            ``clk_link`` 647
   ============================= ============ =====================

A full load takes 647 shifts, 25.9 us at 40 ns.

Port budgets
------------

The block was closed against the budgets below, in both modes and at every
corner. A budget counts from the mean clock arrival at the block's
registers, not from the clock pin. An input delay of 8.0 ns, for example,
means the block met timing with the input arriving up to 8.0 ns after the
clock edge reaches its registers, and with it changing as early as that
edge (minimum 0 ns). An output delay of 6.9 ns means the block gives the top
6.9 ns of the period after the output, with a hold requirement of 0 ns.
Every input is driven by ``sky130_fd_sc_hd__buf_2``, the clock and reset
pins too.

.. table:: Port budgets (constraints and the sign-off configuration)

   ======================= ============ ============ ============ ========
   ports                   clock        input delay  output delay load
   ======================= ============ ============ ============ ========
   ``link_*``              ``clk_link`` 0 to 8.0 ns  0 to 8.0 ns  10 fF
   ``chN_*``               ``clk_core`` 0 to 6.9 ns  0 to 6.9 ns  20 fF
   ``dft_*``, ``shift``    both         0 to 10 ns   0 to 10 ns   10 fF
   ``dft_*``, ``func``     both         0 to 2.0 ns  0 to 2.0 ns  10 fF
   ``rst_*``               none         none         none         none
   ======================= ============ ============ ============ ========

``dft_si[15]`` and ``dft_so[15]`` belong to ``clk_link`` and the other scan
ports to ``clk_core``. The resets have no budget against a clock, only the
12.5 ns bound inside the block. At the worst output, run 95 kept 2.344 ns
of setup slack (``ch5_se``, slow corner) and 0.221 ns of hold slack
(``ch10_si[63]``, fast corner) beyond these budgets, in ``func`` (the
sign-off timing's output checks).

Exceptions in the timing models
-------------------------------

The constraints of both modes hold four path exceptions: a 12.5 ns bound
with the clock latency ignored on the crossings from ``clk_core`` to
``clk_link`` and back, a hold cut on the same crossings, the same 12.5 ns
bound from the reset pins, and a hold cut from them. In the 100 MHz grade's
functional constraints both bounds are 10 ns; the models below are those of
the 80 MHz grade. A Liberty model can only
hold what fits on the arcs of its pins, so we checked what each exception
leaves in the models. On run 21 we wrote the models again from constraints
with the crossing exceptions or the reset exceptions taken out, and compared
them, and we read the slow models under a one-instance top in OpenSTA. The
exceptions have not changed since, and this was not repeated on run 95.

.. table:: Exceptions and the timing models (run 21)

   ================================= =============== ============================ ==================================
   exception                         modes           in the models                the top adds
   ================================= =============== ============================ ==================================
   bound between the clocks          func, shift     dropped                      nothing
   hold cut between the clocks       func, shift     dropped                      nothing
   bound from the reset pins         func, shift     dropped, setup arcs instead  its own reset route, see below
   hold cut from the reset pins      func, shift     carried                      nothing
   ================================= =============== ============================ ==================================

The crossings lie wholly inside the block. Every data pin of the models is
related to its own clock alone, apart from ``rst_core_n``, which has arcs
against both clocks (Resets), and ``make views`` checks exactly these
relations. On run 21 the slow models came out the same with and without the
crossing exceptions, and OpenSTA found no path from one clock to the other
through the model. The crossings were closed by the block's own sign-off,
so the top adds nothing for them. The models' minimum periods are those of
the routed block, 10.47 ns for ``clk_core`` and 10.03 ns for ``clk_link``
at the slow corner in both modes (run 95's models).

The reset bound has no form in Liberty. Each reset pin gets a setup arc
instead against the clock of every synchronizer that it feeds
(``rst_core_n`` against ``clk_core`` and ``clk_link``, ``rst_link_n``
against ``clk_link``), which is the recovery check of the registers behind
it with their clock latency counted. On run 21 the slow models' arcs came
out the same with and without the bound. The hold cut is carried.
Without it the models gain hold arcs on both pins, 5.05 ns on
``rst_core_n`` and 2.06 ns on ``rst_link_n`` in the slow ``func`` model
(run 21).

What the top adds for the resets depends on how it releases them. A reset
released by a register on the pin's own clock needs only its input delay,
and the setup arc times it. Note that ``rst_core_n`` has an arc against
``clk_link`` as well, so a top that relates the two clocks also times a
release on ``clk_core`` against the link clock. A reset from a pad or the
tester has no clock, and the model leaves it untimed. The top must then keep its route from the
source to the pin within the block's slack on the bound, which heads each
model for its mode and corner. At the slow corner of run 95 (the committed
models' headers) that slack is:

.. table:: Slack on the reset bound, slow corner (ns, run 95)

   ============== ======== =========
   pin            ``func`` ``shift``
   ============== ======== =========
   ``rst_core_n`` 10.520   2.155
   ``rst_link_n`` 9.596    7.776
   ============== ======== =========

The same layout signed off at the 100 MHz grade keeps its arrivals, so the
functional slack shrinks by the 2.5 ns that the bound loses and shift's
stays as it is. These figures follow from run 95's and were not read from
models of the grade:

.. table:: Slack on the reset bound at the 100 MHz grade, slow corner (ns,
   from run 95)

   ============== ================ ==================
   pin            ``func``, 10 ns  ``shift``, 12.5 ns
   ============== ================ ==================
   ``rst_core_n`` 8.020            2.155
   ``rst_link_n`` 7.096            7.776
   ============== ================ ==================

In shift every path from a reset pin ends at a register. The longest from
``rst_core_n`` reach the clears of channel 13's input registers 10.62 ns
after the pin, and those from ``rst_link_n`` end in the link transmitter's
output data register after 4.93 ns (run 95, timed on the
routed layout with the sign-off's extraction, the shift constraints and the
``sky130_fd_sc_hd__buf_2`` drive at the slow corner). A top that releases
``rst_core_n`` from a pad or the tester in shift therefore has about 2 ns
for its route. The arrival at the pin can be read with
``report_checks -unconstrained`` from the reset source. Note that the
block's ``set_max_delay 12.5 -ignore_clock_latency`` placed on the model's
reset pin is no substitute, because the setup arc is taken off the bound. On
the slow ``shift`` model of run 21 it allowed 7.63 ns for the top's route to
``rst_core_n`` instead of the 3.21 ns that run 21 had.

The views check fails on any other exception with ``-to`` or ``-through``
in a mode's constraints, since the models would drop it too. A new one must
be added to the table above, with what the top adds for it, and to the
check's list.

Spare cells
-----------

The block carries 68 clusters of spare cells for metal-only fixes, each of
18 cells (two inverters, two buffers, two NAND2, two NOR2, an AOI21, an
OAI21, a 2:1 mux, an XOR2, an XNOR2, two delay cells, an asynchronous-reset
flip-flop, a diode and a tie cell), 1,224 cells and 8,508 um2 in all, 1.96%
of the cell area (run 95). They lie along the three channel edges, in the
row channels, on the spine and in the west strip, within 200 um of every
logic cell (180.6 um at worst on run 95, ``make spare-check``). The clusters' centres are listed in
``flow/spare_clusters.toml`` and their cells are named ``spare_cNN_MM``,
with the tie cell ``spare_cNN_tie``. Their inputs are tied and their outputs
open, and the flip-flops are held in reset with their clock tied low, so
they draw leakage only and add nothing to the clock tree or the resets.
Release 1.5's fix is part of the RTL now, so run 95 uses no spare and every
cluster is complete.

Spare cells are inside the block's abstract and do not change its pins, its
obstructions or its timing models. A metal-only fix changes met1 to met4
and their vias inside the block, so the top level sees a new GDS and new
views, and no change to the base layers or the outline. The spare
flip-flops are not on the scan chains: a register that a fix adds from them
is a non-scan register to the test program.

Power
-----

.. table:: Power (run 95)

   ================================== ========== ============================================
   figure                             value      source
   ================================== ========== ============================================
   workload, whole block, tt          104.2 mW   sign-off power check, ``test=workload``
   of it, the nine SRAMs              79.5 mW    the same, from the SRAMs' stated power
   standard cells, workload           26.986 mW  ``make idle-power``, first to last shift
   standard cells, link idle          1.522 mW   ``make idle-power``, 6002 to 26002 ns
   idle against workload              5.6%       limit 15% (the specification's)
   ================================== ========== ============================================

The workload streams patterns at the full link rate with both clocks at
their functional periods. The sign-off figure averages the whole test,
while the standard-cell figures of ``make idle-power`` average the window
from the first to the last shift, which is why the cells' share differs.
The idle window follows a short test, with the link at rest.

What rests on an estimate
-------------------------

- The SRAMs have typical timing views only. Every corner times them with
  those views and derates of 10% (early 0.90, late 1.10) instead of 5%, and
  the timing models inherit that for every path through an SRAM. No port
  path passes through one.
- The derates are flat: 5% on every cell and net, early and late, with no
  depth or distance behind them.
- The SRAMs' power, and with it most of the workload power and the IR drop,
  is what their Liberty views and the specification's budget per macro state.
  The activity comes from a run without cell delays, so glitch power is left
  out.
- The static drop assumes ideal supplies at the strap ends.
- The timing models hold neither the bounds between the clocks nor the
  bound from the reset pins (Exceptions in the timing models).

Refreshing the figures
----------------------

The figures come from the places below. All but the arrivals of the reset
paths in shift are written by make targets on the routed layout, so a new
run refreshes them without hand work beyond copying the numbers. Those
arrivals are read with ``report_checks`` from each reset pin on the routed
layout, with the shift constraints loaded at the slow corner.

.. table:: Sources of the figures

   ========================================== =================================================
   figures                                    source
   ========================================== =================================================
   outline, pins, supply straps, insertion    ``views/summary.txt`` in the build folder
   delay, reset slack                         (``make views``); the same figures head each
                                              timing model
   IR drop, power, clocks, port skew, slack   the sign-off run's ``report.json``
   scan chain lengths                         ``checks/scan/scan_chains_pkg.sv`` (``make scan-sim``)
   reset arrivals in shift                    timing of the views with the shift constraints
   idle power                                 the output of ``make idle-power``
   ========================================== =================================================

For a new run, make and commit the views with the run's name (``make
views-commit HANDOFF_RUN='run N'``), and update the run named in each
caption above. The layout and its views lie in ``layout/`` and ``views/`` of
the build folder.
