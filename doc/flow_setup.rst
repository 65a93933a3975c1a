Flow set-up for new sky130 blocks
=================================

The layout flow of Sibuyan-SCB takes its cell lists and wire estimates from
the technology set-up (``flow/platform.py``), which builds them from the
installed sky130A kit, and repairs each stage to a setup margin that should
cover what the next stage loses. A new 130 nm block on the same
sky130_fd_sc_hd cells can start from the same set-up. ``make flow-setup``
collects it in one folder of the build, ``flow_setup/``, from the kit and
from this block's last run. Each file says in its first line that
``make flow-setup`` wrote it, from what, and for which run.

.. table:: Files of the flow set-up

   ======================== ==================================================== ==========================
   file                     contents                                             applies to
   ======================== ==================================================== ==========================
   ``dont_use.tcl``         the barred cells of layout and of synthesis          every sky130_fd_sc_hd block
   ``dont_use_reasons.tsv`` each barred cell of the kit's library, with why      every sky130_fd_sc_hd block
   ``rc_max.tcl``           wire and via estimates for the slow corner           Sibuyan-SCB
   ``rc_min.tcl``           wire and via estimates for the fast corner           Sibuyan-SCB
   ``margins.tcl``          the setup margin of each stage                       the flow
   ``stage_margins.tsv``    each margin against the loss this block showed       Sibuyan-SCB
   ``manifest.tsv``         the list above, with the source of each file
   ======================== ==================================================== ==========================

The cell lists follow from the kit and the flow alone. The estimate tables
and the stage losses were measured on Sibuyan-SCB, so a new block takes
them as a first guess and measures its own on its first routed layout.

Cell lists
----------

``dont_use.tcl`` sets two Tcl lists of cell names and patterns. Every layout
step reads the first, as our own steps do:

.. code-block:: tcl

   source $flow_setup/dont_use.tcl
   set_dont_use $dont_use

Synthesis takes every entry of ``dont_use_synth``, which adds the scan and
enable flip-flops and the two delay cells that hold repair uses to the
layout list. Synthesis then maps every register to a plain flip-flop, and
the flow swaps each one for its scan twin after the floorplan. A block that
inserts scan another way can give synthesis the layout list instead.

``dont_use_reasons.tsv`` expands the patterns over the kit's library and
gives a reason for each of the 91 cells that are barred, 28 of them in
synthesis alone (sky130A as installed, run 21). The kit's own exclusion list
covers cells with layout faults and the power-domain cells. Our set-up adds
every other low-power cell (``lpflow``), the probe cells, which carry metal
on every layer, and the clock delay buffers (``clkdlybuf4s*``), because the
tree builder and the repairs use ``clkbuf`` cells alone. The clock tree
script places the delay buffers itself where it balances groups of sinks
(see Clock tree). Hold repair uses the two smallest delay cells
(``dlygate4sd1_1`` and ``dlymetal6s2s_1``), so only synthesis is barred
from them. The four larger ones (``dlygate4sd2``, ``dlygate4sd3``,
``dlymetal6s4s`` and ``dlymetal6s6s``) are barred from every repair,
because their steps are too coarse for hold repair in general and the
excess delay then costs setup. The clock tree stage lifts the bar on
``dlygate4sd3_1`` for its own hold repair (see Hold repair). ``make flow-setup`` stops if the platform
folder's lists are not the ones that ``flow/platform.py`` makes from the kit
today, or if a pattern of its own has no reason.

Estimate tables
---------------

``rc_max.tcl`` and ``rc_min.tcl`` give the resistance and capacitance per
micron of li1 to met5, the resistance of each via, and the layers that
estimates assume for signal and clock wires. They are copies of the tables
in the build's platform folder, so they are the ones the run actually used.
The flow reads them once for each corner, the maximum table for the slow
corner and the minimum one for the fast corner, with ``-corner`` added to
each line:

.. code-block:: tcl

   define_corners slow fast
   foreach {corner rc} {slow max fast min} {
     set file [open $flow_setup/rc_$rc.tcl]
     foreach line [split [read $file] "\n"] {
       if {[regexp {^set_(layer|wire)_rc } $line]} { eval "$line -corner $corner" }
     }
     close $file
   }

The values start from the kit's extraction rules. The capacitance of met1
to met4 is replaced by values per micron that ``scripts/fit_rc.py`` fitted
on a routed layout of this block against its extraction, with via and pin
capacitance folded in. ``flow/rc_fit.json`` holds the fit, and
``flow/platform.py`` writes it into the tables with a header that names the
layout it was fitted on. ``make flow-setup`` repeats that name in the second
line of each file. For run 21 the tables are those fitted on run 16, while
li1, met5 and every resistance are as the kit's rules give them.

.. table:: Fitted wire capacitance (run 16, used for run 21)

   ======== ======================= =======================
   layer    ``rc_max``, fF/um       ``rc_min``, fF/um
   ======== ======================= =======================
   met1     0.197                   0.160
   met2     0.166                   0.133
   met3     0.181                   0.148
   met4     0.172                   0.143
   ======== ======================= =======================

Where a table's header does not name its fit, the make variable
``RC_FITTED_ON`` must, or ``make flow-setup`` stops.

These tables serve placement and the clock tree stage. On global routes
they leave the estimates of single nets far from extraction: on run 24 only
56.1% of the 4,025 nets over 200 um were within 10% of their extracted
capacitance, because the coupling to neighbours, which no per-layer value
can follow, sets most of the spread (``runs/rc_2.rst``).

Estimates at global route
-------------------------

From global route on, the flow estimates through ``estimate_global_routes``
(``flow/setup.tcl``). Where the router can forecast extraction from the
kit's rules files, as ours can (``tools/README.rst``), it does so once with
the max rules for the slow corner and once with the min rules for the fast
one, so that each corner sees its neighbours at its own rules. Repairs that
one corner decides use that corner's estimate: setup repair the slow one,
hold repair the fast one. The forecast is then corrected by a linear fit
for each corner,

.. code-block:: text

   C = a * forecast + per_pin * pins + sum over met1 to met4 of per_um * global route length

with the pins and lengths from ``report_wire_length -global_route``, for
every net over 200 um of global route. ``scripts/correct_estimate.py``
applies it to the forecast's SPEF file and the stage reads the result
back. The stage keeps its final estimate as ``5_grt_slow.spef`` and
``5_grt_fast.spef``, so ``make rc-correlation`` and ``make stage-margins``
judge the figures that the stage repaired with.

.. table:: Correction of the forecast (``flow/estimate_fit.json``, fitted on run 53's routed layout), in fF

   ============ ============ ============ ======= ======= ======= =======
   corner       a            per pin      met1/um met2/um met3/um met4/um
   ============ ============ ============ ======= ======= ======= =======
   slow (max)   0.829        -0.253       0.0325  0.0340  0.0162  0.0292
   fast (min)   0.795        -0.231       0.0299  0.0342  0.0176  0.0273
   ============ ============ ============ ======= ======= ======= =======

Until release 1.3 the correction was the one fitted on run 24: a 0.821 and
0.775, per pin -0.135 fF, and 0.016 to 0.032 fF/um by layer.

The fit is Sibuyan-SCB's own. A new block refits it on its first routed
layout. With ``ESTIMATE_FIT`` empty, the flow uses the plain forecast, and
``make estimate-fit FIT_RUN='run N'`` then estimates that layout's global
routes again without a correction, compares them with its extraction, and
writes ``flow/estimate_fit.json`` with the run's name (``scripts/fit_estimate.py``,
least squares weighted by 1 / extracted over the nets of over 200 um).
``make rc-parts`` splits the remaining error by cause, and
``scripts/estimate_candidates.py`` compares other forms of the correction
on a fit layout and a test layout.

On run 32, release 1.2's layout, the stage's corrected estimates put 76.8%
of the 3,950 nets over 200 um within 10% of extraction at the slow corner
and 77.1% at the fast one (p5 -15.2%, p50 -2.4%, p95 +13.1% at the slow
corner), against 56.1% and 58.7% with the tables on run 24. Measured on
run 26, which the fit did not use, the correction gave 77.1% and 77.0%.
The global route's WNS was 0.094 ns above the extracted one. The check asks
for 90%, so ``make rc-correlation`` still fails. On run 53, whose placement
the new clock budget changed, the same fit put 73.5% of the 4,058 long nets
within 10% at both corners, and the WNS 0.204 ns under the extracted one.
The check now reads the routed database's extraction before the ECO,
because the ECO's power recovery resizes about 1,500 cells and spends setup
slack on purpose. For release 1.4 the correction was fitted again on run
53's routed layout against that extraction (``make estimate-fit``), which
put 75.9% and 76.6% of run 53's long nets within 10% in sample. Judged on
run 54, release 1.4's layout, which shares run 53's floorplan and most of
its placement (of the cells that both placed layouts name, 87.8% stand
where they stood in run 53 and 95.0% within 5 um; of those that both
routed layouts name, 77.3% and 87.6%), it gives 76.9%
and 76.7% of 4,036 nets, and the WNS 0.130 ns under the extracted one. A
fit against the extraction after the ECO gave 68.1% and 68.6%, since the
ECO splits nets that the global route saw whole. Coupling, which depends on
the neighbours that the detailed route places, sets half of what spread is
left, and route length a third (``runs/rc_2.rst``).

Stage margins
-------------

Each layout stage repairs setup to a margin above zero, so that the slack
lost at the next stage does not show as a failure there. ``margins.tcl``
sets the margin that each of our stage scripts repairs to, and
``stage_margins.tsv`` sets it beside the margin that the stage margin check
(``make stage-margins``) asks for and the loss this block showed. A loss is
the slow-corner WNS of a stage less that of the next one, so a negative
loss is a gain.

.. table:: Stage margins and losses (run 54)

   ================ ============= =============== ============== ==========================
   stage            repaired to   check asks for  next stage     loss
   ================ ============= =============== ============== ==========================
   placement        1.00 ns       1.0 ns          clock tree     -1.618 ns, covered
   clock tree       0.60 ns       0.6 ns          global route   +0.496 ns, covered
   global route     0.30 ns       0.3 ns          detailed route -0.129 ns, covered
   ================ ============= =============== ============== ==========================

The slow-corner WNS went from +1.340 ns at placement to +2.958 ns after the
clock tree, +2.462 ns at global route and +2.591 ns after detailed routing
(run 54; run 53 read +2.749, +2.840, +2.403 and +2.607 ns). The ECO's power
recovery then spends slack down to +1.809 ns on
purpose, which the check does not count as a loss. Each stage repairs to
the margin that the check asks for.

Two things made the placement margin hold. Placement times the clock gating
checks of the tree's gate levels before the tree exists: the clock pins of
the root gate and its copies are set early by their distance from the
registers on the built tree, with the gated outputs set back to the ideal
edge (``flow/clock_budget.tcl``). Placement then repairs those enables like
any other path. The distances were first those of the specification's
insertion budget (2.70 and 1.20 ns). The tree of run 33 put the root gate
level 2.59 ns and the unit gates 0.80 ns ahead of the registers, so the
unit gates' budget was 0.40 ns pessimistic. The budget now holds the
distances of the tree as built (2.59 and 0.79 ns, run 41), and the tree
stage measures them again at the slow corner and stops if either differs
from the budget by more than 0.1 ns (``check_clock_budget``, report
``cts_clock_budget.txt``). A change to the tree that moves a level by more
than that must come with a new budget. The clock tree
stage also runs ``repair_design`` as soon as the tree stands, because the
gate copies share their gate's enable net, which then runs to taps all
over the die. Without it, the row pipeline's enable had a 6 ns edge at the
tree stage. In run 24, before both, the tree stage lost 1.057 ns on those
checks (``runs/margins_1.rst``). A block with clock gates high in its tree
should set such a budget for its placement.

The global-route stage is judged on its own estimate, the corrected
forecast above. After its repairs it routes the whole design again,
because the incremental route had sent one repaired net on a 2.5 mm
detour that cost the estimate 2.1 ns of WNS. After each full route, any
net whose guides run over 1.5 times its pins' half perimeter plus 200 um
is routed again together with the nets across its path (the
specification, Clock trees). Such detours of the global route alone, which
the detailed route does not follow, make the estimate pessimistic: an SRAM
read net sent 2.3 mm round a row channel's crowded mouth cost run 84
0.6 ns of estimated WNS. ``make route-detours`` lists them on a routed
layout. A block with macro channels should keep logic out of the channels
that its long nets need. ``make flow-setup`` runs the
check on the run's layout reports and stops if any report is missing.

Constraints of a speed grade
----------------------------

Synthesis and every layout stage read the functional constraints that the
make variable ``FUNC_SDC`` names, ``constraints/func.sdc`` by default, and
the shift constraints as they are. A trial at another grade therefore runs
the same flow in a build folder of its own, for example ``make place
BUILD=build_100 FUNC_SDC=constraints/func_100.sdc`` for the 100 MHz grade,
and no flow setting changes with it. The stage margins stay in ns, so at
10 ns they take a larger share of the period. A layout script started by
hand without the variable reads ``constraints/func.sdc``. ``make
grade-paths`` (with ``GRADE_STAGE=placed`` or ``cts``) then sorts the slow
corner's setup slack of that folder's database by path class against the
same constraints, with each chain port's path split into its parts
(``runs/grade_100_trial.rst``).

Clock tree
----------

The core clock's trunk, its gate copies and leaf drivers come from the
floorplan (``flow/clock_tree.tcl``), and the tree builder makes the local
trees below them from ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``. It
chose ``clkbuf_16`` for nearly every cluster, and in run 33 those 775
buffers took 6.2 of the clock's 12.7 mW. Groups of sinks that arrive
before the mean are then evened out at the slow corner in rounds. A group
first gets its local buffers and leaf driver one size smaller, which is
kept only where their loads stay within the tree's slew aim (0.18 ns at the
slow corner) and the group does not come more than 0.1 ns after the mean.
A group that is still over 0.1 ns early then gets a delay ahead of its gate
copy or leaf driver: the longest of ``clkdlybuf4s50_1``, ``clkdlybuf4s25_1``
and ``clkdlybuf4s15_1`` (0.76, 0.47 and 0.34 ns at the slow corner) that
does not take it past the mean, or a ``clkbuf_1``. Run 33 did the same with
chains of ``clkbuf_2`` alone, 504 cells for 1.5 mW. The root, branch and tap
nets are routed at twice the spacing (``clock_trunk`` rule), because they
switch at the full clock rate and their wires took 1.7 mW in run 33.

Before the tree builder runs, leaf drivers that got no sinks are removed,
and then any tap, branch buffer and root gate copy left driving nothing
(19 cells in run 47). The taps, the SRAM leaf drivers and the free
registers' chain of stages take the smallest ``clkbuf`` whose loads stay
within the slew aim, and the root gate and its copies, which drive one
branch buffer each, are ``sdlclkp_2``. The removal and the smaller drivers
also made the tree faster: the registers' mean arrival after the tree stage
fell from 3.341 to 3.240 ns at the slow corner (runs 43 and 47).

The balance holds on placement estimates, and the routed wires move some
groups again. The ECO delays a gate or leaf driver whose registers come
more than 0.15 ns before the mean on the extracted wires by a
``clkbuf_1``, and gives the clock buffers of a group more than 0.15 ns
after it one size more. Sign-off's clock skew is the spread of the core
clock's register arrivals at the slow corner, and in run 51 decoder
registers on a spine leaf driver 0.30 ns early and a channel group 0.16 ns
late set it at 0.463 ns.

Hold repair
-----------

Hold repair pads only the ends that miss its margin. The router's repair
otherwise also padded ends that already met it, and at global route 31
failing ends drew 1,294 hold buffers (runs record of the clock tree). The
layout scripts call ``repair_hold``, which ``flow/setup.tcl`` defines with
OpenROAD's ``repair_timing`` and which the tools' hooks replace where a tool
has an option for it.

The repair is offered delay cells alone (``repair_hold_delay_cells``). With
the plain and clock buffers also on offer it chose them for their small
setup cost per unit of hold, and padded each of the 896 chain inputs with
four to seven buffers of about 0.04 ns at the fast corner, 4,158 cells in
run 33 for a mean need of 0.132 ns. During hold repair the buffers are
barred, and they are free again for every other repair. At the clock tree
stage the chain inputs miss hold by up to 0.41 ns on placement estimates,
more than ``dlygate4sd1_1`` gives (0.15 ns at the fast corner), so that
stage also offers ``dlygate4sd3_1`` (0.38 ns fast, 1.1 ns slow). The later
stages offer only the small cells, so that a late fix cannot take a whole
nanosecond of setup from a path after its stage margin was spent. The
chain inputs keep more than 2.5 ns of setup at the slow corner with one
large cell each.

The tree stage's estimate overstates the need of some chain inputs, which
then got a second cell there, while global route showed 0.38 ns of hold
slack through both. Global route therefore removes, before its hold
repair, each hold cell ahead of a data pin whose worst hold slack less the
cell's largest fast-corner delay (0.16 ns for ``dlygate4sd1_1``, 0.40 ns for
``dlygate4sd3_1``) still meets the stage's hold margin
(``remove_spare_hold_cells``), and the repair then mends what that leaves
short.

Power and area recovery
-----------------------

The ECO, on the extracted routed database, sizes down cells that earlier
stages sized up or added for slack that routing did not use (``repair_timing
-recover_power``). It leaves 1.8 ns of setup slack at the slow corner:
sign-off must keep 1.5 ns in both modes, so that a faster speed grade stays
open, and 0.3 ns covers the ECO's later changes and the difference between
the flow's extraction and sign-off's. The recovery (``recover_power`` in
``flow/setup.tcl``, replaced by the tools' hooks where the router's repair
needs it) runs in the functional mode. Cells on paths that the shift mode
times under 3.1 ns are kept out of it, because the functional mode does not
time the reset's bound from the port through the test mode's reset mux, and
in run 51 the recovery took that path to 0.89 ns in the shift mode (1.42 ns
at sign-off after the repair below). The shift mode is then timed, and
repaired back to 2.1 ns where it is lower: its worst path read 0.29 ns worse
at sign-off than in the ECO's timing in run 48. Hold is repaired afterwards
at the fast corner to the ECO's 0.03 ns margin in both modes, and the limits
are repaired and counted with the test ports free in the ECO's second round,
which must end with no miss. The ECO legalizes and routes again every cell
that the recovery resized or moved. The recovery sits in the ECO because the
stage margin check judges placement, the tree and global route by the slack
they hand on, and slack spent on purpose there would read as loss.

The shift mode's gap has one cause, the extraction. The ECO times on the
router's own extraction and sign-off on OpenRCX's, both with the kit's
max rules on the same layout. On run 53 the worst shift path (the reset's
bound to the gate copies' enables in ``g_channel[2]``) read 2.600 ns in the
ECO and 2.423 ns at sign-off. The router finds 237 pF of coupling in all
against OpenRCX's 268 pF, and on the reset's long buffered nets up to 30% less
load, which over the path's 33 stages adds up to 0.177 ns of arrival. With
OpenRCX's parasitics read in, the ECO's timing gives 2.420 ns, and with every
timing setting of sign-off instead of the flow's it moves by only 2 to 3 ps.
The flow keeps its own extraction, and the 2.1 ns margin covers the gap.
Run 48's 0.29 ns could not be traced, because its layout is not kept.

Metal-only changes
------------------

A block that may need a late fix carries spare cells (the specification's
Spare cells section gives the mix, the clusters and the rules), and ``make
metal-eco ECO_PATCH=eco/NAME.toml`` makes the change on the signed-off
layout in ``build/metal_eco/NAME``. The patch names, for a timing fix, a
delay cell ahead of a pin or an output port (``[[delay]]``) or a clone of a
gate or register that takes some of its loads (``[[clone]]``), and for a
functional fix the spare pins and the nets they join (``[[connect]]``) and
the base pins that move to new nets (``[[reconnect]]``), which
``scripts/eco_function.py`` writes from a changed RTL as described below. The
stage takes its inputs off the cluster's ties, connects it, and ties unused
inputs back to LO. A clone takes the unused spare of its type nearest to the
original and the moved loads together. The delays take their spares all at
once: the longest detour from a net's driver through the spare to the
delayed pin is made as short as it can be (a bottleneck matching), because
spares taken in the patch's order left the last delays the farthest spares.
On an output port the delay goes ahead of the port's buffer, which keeps
driving the port and its load.

Routing follows the only method that held every other wire here. In a
session from the base's DEF, each routed net that the patch did not change
becomes a special net with its own shapes, which the router keeps clear of
and leaves as they are. A net whose met1 crosses a used spare is routed
again too, because the base routed over the spares' open pins and such a
wire leaves a pin no access (the first trial failed with no access point
for a delay cell's output). The changed nets are then routed on met1 to
met4, and the router's antenna cure is held to metal bridges (its default
adds diodes and ties open gates, which the stage refuses by checking that
no cell was added). ``scripts/splice_routes.py`` puts the changed nets'
wiring into the patched DEF, and a second session writes the database,
netlist and extraction, times both modes and checks antennas. The GDS
follows; the stage fails on any pin over a slew, capacitance or fanout
limit in either mode, which the base meets. Then ``scripts/eco_config.py`` writes a sign-off configuration
whose ``[frozen]`` table holds the patched layout to the base's signed-off
DEF (ports, logic for a function-neutral patch, placement, base layers,
pins, pin order and outline, and the layers met5 and via4), and ``make
metal-eco-signoff`` runs it. li1 cannot be named there, since each new
contact to a pin brings its via's li1 enclosure, which the check counts
as a change of li1 (the frozen check alone on run 61's layout, with li1
named, failed on li1 changes on 44 nets, and each change that it named was
a new contact). The stage checks li1 itself instead:
``scripts/contact_check.py`` compares the contacts of the base's DEF and
the patched one and fails on any contact added or removed off an li1 pin
of its net, or on a changed li1 wire (``reports/eco_contacts.txt``). ``make
metal-eco-contacts-fault`` moves one contact of a new net 1 um east, and
another onto the nearest contact of a net that shares no cell with it, and
must see both fail.

A functional fix starts from the changed RTL. Its patch names a unified
diff from the project's root (``rtl_patch``), and the model's and the
testbench's diffs where the function that they check changes
(``model_patch``, ``bench_patch``). ``make metal-eco-function
ECO_PATCH=eco/NAME.toml`` applies each to a copy of its tree in
``build/metal_eco/function_NAME`` (``scripts/eco_sources.py``, which also
writes a design description naming the copies) and synthesizes the RTL copy
with the release's own script. ``scripts/eco_function.py`` then simulates the new
netlist and the base layout side by side on 2,048 random vectors, from the
registers, input ports and macro outputs, which both name alike, with the
scan enable low. Each block of 64 vectors has its own density of ones
(1/32 to 31/32), because with even odds the OR of the fail logger's 14
valid bits read as constant 1 on every vector. Random words still miss a
change that shows in one rare state. On release 1.5's change every
register's words agreed, because the REPLY register's bits 4 and 12
change only when a READ of one address is loaded, and the flag's hold
term, true unless a WRITE of STATUS with bit 4 set is applied, read as
constant 1, since no vector wrote STATUS, so the first patch could never
clear the flag. So words only propose. Each root whose words agree is proven
equal by an SMT solver (z3, on the two cones from the same registers,
ports and macro outputs), and every reuse of a base net as well, and
whatever is not proven counts as changed (36,794 proofs in about three and
a half minutes on run 63, most of them in the search for literals below).

Every register input, macro input or output port whose function differs is
rebuilt. A changed register's new next state is first sought as its old one
with one term ORed in or ANDed out. The term is the AND of a few literals,
base nets within 300 um of the register or added registers, each proven to
hold wherever the change does, taken rarest first and then dropped one at
a time while the rest still change nothing else. This reuses the base's
logic where synthesis rebuilt it in another shape. The term may also go at
an input of the cell that drives the register alone, which keeps a late
load enable out of the new gates: release 1.5's read of the flag came out
as the REPLY multiplexer's data input ANDed out with three literals, and
ID bit 12 as another input ORed with one, where tracing the new netlist had
rebuilt nine gates. Otherwise its logic is
traced back through the new netlist until a net whose function, or its
complement, some base net is proven to carry, and the base net nearest the
changed pin is reused. What is left is written as a small module, synthesis
maps it onto the spares' logic types alone (``inv_2`` to ``xnor2_1`` of the
mix), timed against a clock of its own with each input arriving by its depth
of logic in the base (``cone.sdc``), so that the latest inputs, a changed
register's old next state and its load enable, pass the fewest new gates.
Placing the gates was the hard part, because one cluster holds two NAND
gates and the decoder's nearest clusters lie 60 and 230 um away. The gate
that drives a changed pin takes the nearest spare of its type and keeps it,
and so do the gates before it that take a late input. The other gates go
to the spares that make the patch's wires shortest, a wire past 150 um
costing the more the longer it is. A new wire of more than 150 um from its
driver, a base cell or a spare, goes through a spare buffer within 100 um of
the driver where there is one. Without these rules the builds failed in
turn: the fail logger's record event, driven by a ``nor2b_1``, read 2.5 ns
of slew at ss with a spare 274 um away; a spare in cluster c28 released
``net687``, a buffer of ``link_out_data[22]`` at its capacitance limit, to
the router, which lengthened it past the limit (the patch now names c28 in
``avoid_clusters``); and with the gates on the nearest spares in turn, the
REPLY register's bit 4 left its pin through two 230 um wires and read
+0.22 to +1.26 ns of setup at ss, against +2.0 ns on the base. The patch
that results connects the spare pins and moves each changed pin to its new
net, and the stage above routes it. A base net that the patch leaves
without a load is removed, so its driver stays in place as dead logic with
an open output.

Simulation and the solver only choose what to rebuild. ``make metal-eco-function`` ends
with the equivalence check of the patched netlist against the changed RTL
(``make metal-eco-equiv``), and ``make metal-eco-equiv-fault`` runs the
same check on the base's own netlist, which must come out unequal. The
sign-off configuration of a functional patch judges the changed RTL and its
netlist, and its frozen check keeps every item but the logic. The locked
testbench checks the release's function, so a functional fix also needs
its bench and the reference model brought up to date before its sign-off
can pass. A register that the changed RTL adds goes on the nearest unused
spare flip-flop, near the base registers that it feeds. Its clock comes
from the leaf net of the nearest base register that shares its clock in the
new netlist, its reset and data are rebuilt like any other logic, and it
stays out of the scan chains (the specification, Spare cells). A register
of another kind than a rising-edge flip-flop with an active-low reset or
none, or a new macro, stops the script with a message.

Four points surprised us on the trial patch (runs/eco_2.rst). The frozen
logic rule takes delay cells and gate clones, but a cloned register is new
logic, and so is every register that reads it through a moved load. The
patch names those registers with a reason. Delay cells are thin where hold
endpoints crowd: the first trial's eight chain ports in the north-east corner (run 55) took their
delay cells from five clusters, and the matched detours still reach 701 um, so the delay on a long detour must drive only the port's buffer, not
the port. The first build of the trial, with the spares taken in order and
the delays after the ports' buffers, broke the slew and capacitance limits
on two far delays and on the inputs of a cloned NAND whose nearest spare
was 110 um away. Choose a gate to clone where a spare of its type lies
close and its inputs come from strong drivers.

Take the endpoints of a hold patch from the sign-off run's timing of the
base (``timing/MODE/ff_n40C_1v95/sta.tsv`` in its output folder), not from
the flow's reports. The first trial (run 55) took them from the flow's
own timing. Sign-off read eight of those ten endpoints, all chain output
ports, at about +0.20 ns, because the flow reads such a port about 0.1 ns
lower than sign-off at the fast corner (``ch1_si[1]``: +0.089 against
+0.193 ns on run 54, rebuilt as run 56). The trial thus delayed ports that
needed nothing and left eight of sign-off's ten worst endpoints as they
were.

The gap is not in the extraction. The chain ports' budgets count from the
clock arrival at a reference register (``at_mean_arrival``), and the
router's timer and sign-off's take that arrival from opposite sides in a
hold check. The router's timer uses the reference register's late arrival,
with the 5% late derate over the whole tree, and gives back the 0.021 ns
that the two clock paths share. Sign-off's uses the early arrival. At the
reference register of run 54 at ff the two arrivals are 0.126 ns apart,
which leaves 0.104 ns, the whole gap; the extraction, port loads and data
paths agree within a few picoseconds. A session that replaced the
reference pin by a plain ``-min`` of minus the late arrival, less the
shared path, gave the flow's figure on seven ports, and minus the early
arrival gave sign-off's within 0.016 ns. Register endpoints are not
affected (the flow reads them 0.010 to 0.015 ns higher), because both
timers time a capturing register from its late arrival. The same holds for
setup at ss in the other direction (``ch13_se``: +2.257 in the flow against
+2.499 ns at sign-off), and the link and ``dft_so`` outputs read 0.04 to
0.18 ns lower too. The flow's reading is pessimistic and so safe, but its
hold repair acts on it: the 32 ``ch1_si`` ports carry a ``dlygate4sd1_1``
of about 0.12 ns and read 0.30 to 0.33 ns at sign-off, so some of these
may be needless. The flow is left as it is in release 1.5, because the
base's stage scripts must rebuild release 1.4's layout. The smallest fix,
for a later base, restates each chain output's ``-min`` in the flow's
constraint reading (``read_constraints`` in ``flow/setup.tcl``) as minus
the fast corner's early arrival at the reference pin; in a scratch session
on run 54 it read ``ch1_si[1]`` at +0.194 ns and left setup and register
endpoints unchanged.

Refreshing
----------

``make flow-setup`` reads the build's platform folder and layout reports,
so after the final run it is run again with ``HANDOFF_RUN`` naming that run,
and the figures of this document are taken from the new files: the cell
counts from ``dont_use_reasons.tsv``, the fit from the second line of
``rc_max.tcl``, the margins and losses from ``stage_margins.tsv``, and the
correlation from ``make rc-correlation``.
