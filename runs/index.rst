Runs
====

Each row is one run of the flow on the full design. Slack is at the slow
corner (ss, 1.60 V, 100 C, maximum RC from the kit's extraction rules) in
``func`` mode, with 5% derates and 0.4 ns of setup uncertainty. Area is the
standard-cell area with taps. The records below the table explain the runs
that decided something.

.. table:: Releases, each buildable from its commit

   ======= ========= ============= =========================================================
   release commit    runs          record
   ======= ========= ============= =========================================================
   1.0     bac7fcb   21, 22        ``release_1.rst``
   1.1     cf4c06c   23, 24        ``release_2.rst``
   1.2     6b2c01d   32, 33        ``release_3.rst``
   1.3     47607ac   52, 53        ``release_4.rst``
   1.4     a172f41   54, 56        ``release_5.rst``
   1.5     cdc99f1   63, 64        ``eco_4.rst``
   ======= ========= ============= =========================================================

.. table:: Runs

   ===== =============== ========== ========= ========= =========== ========== ========== ===================
   run   stage reached   WNS (ns)   TNS (ns)  hold (ns) overflow    DRC        area (um2) record
   ===== =============== ========== ========= ========= =========== ========== ========== ===================
   1     placed          +2.212     0         n/a       n/a         n/a        423,000    placement_1.rst
   2     placed          +2.790     0         n/a       n/a         n/a        n/a        placement_1.rst
   3     placed          +2.956     0         n/a       n/a         n/a        412,000    placement_1.rst
   4     global route    +2.748 cts 0         +0.080    171,510     n/a        n/a        routing_1.rst
   5     global route    n/a        n/a       n/a       65,129      n/a        n/a        routing_1.rst
   6     detailed route  +1.581     0         +0.063    0 (29,490)  0          n/a        routing_1.rst
   8     ECO             +1.301     0         +0.057    0 (25,502)  0          n/a        routing_1.rst
   9     ECO             +1.441     0         +0.067    0           0          n/a        routing_1.rst
   10    ECO             +1.766     0         +0.039    0 (26,152)  0          n/a        routing_1.rst
   11    global route    +2.736 cts 0         +0.080    failed      n/a        n/a        routing_2.rst
   12    ECO, sign-off   +1.352     0         +0.053    0 (34,013)  0          464,587    signoff_2.rst
   13    ECO             +1.190     0         +0.068    0 (34,013)  0          n/a        eco_1.rst
   14    ECO             +2.287     0         +0.096    0 (16,411)  0          n/a        closure_1.rst
   15    detailed route  +1.521     0         +0.095    0 (15,643)  0          n/a        closure_1.rst
   16    ECO, sign-off   +2.390     0         +0.060    0 (15,698)  0          462,059    signoff_3.rst
   17    global route    +1.394     0         +0.099    0 (15,799)  n/a        n/a        outline_3.rst
   18    ECO             +1.420     0         +0.091    0 (15,296)  0          n/a        outline_3.rst
   19    ECO             +1.420     0         +0.091    0 (15,296)  0          n/a        clock_1.rst
   20    ECO             +1.682     0         +0.092    0 (15,539)  0          n/a        clock_1.rst
   21    ECO, sign-off   +2.168     0         +0.066    0 (16,009)  0          458,422    signoff_4.rst
   22    release         +2.168     0         +0.066    0 (16,009)  0          458,422    release_1.rst
   23    ECO             +2.956     0         +0.044    0 (16,918)  0          451,606    clock_2.rst
   24    release         +3.154     0         +0.033    0 (16,918)  0          451,606    release_2.rst
   25    global route    +2.948     0         +0.066    n/a         n/a        n/a        margins_1.rst
   26    ECO             +2.953     0         +0.065    0 (15,472)  0          n/a        margins_1.rst
   27    ECO             +2.692     0         +0.071    n/a         0          n/a        rc_2.rst
   28    ECO             +2.766     0         +0.068    n/a         0          n/a        rc_2.rst
   29    ECO             +2.923     0         +0.065    0 (16,067)  0          n/a        rc_2.rst
   30    ECO             +2.923     0         +0.065    0 (16,067)  0          n/a        rc_2.rst
   31    release         n/a        n/a       n/a       0 (16,067)  0          n/a        release_3.rst
   32    ECO             +2.922     0         +0.065    0 (16,067)  0          451,228    release_3.rst
   33    release         +3.038     0         +0.050    0 (16,067)  0          451,228    release_3.rst
   34    ECO             +2.700     0         +0.063    n/a         0          443,913    power_1.rst
   35    clock tree      +2.088     0         +0.065    n/a         n/a        n/a        power_1.rst
   36    clock tree      +2.819     0         +0.070    n/a         n/a        n/a        power_1.rst
   37    clock tree      +2.858     0         +0.070    n/a         n/a        n/a        power_1.rst
   38    clock tree      +2.967     0         +0.075    n/a         n/a        n/a        power_1.rst
   39    clock tree      +2.967     0         +0.072    n/a         n/a        n/a        power_1.rst
   40    clock tree      +2.913     0         +0.072    n/a         n/a        n/a        power_1.rst
   41    clock tree      +2.849     0         +0.076    n/a         n/a        n/a        power_1.rst
   42    ECO             +1.860     0         +0.061    n/a         0          439,650    power_1.rst
   43    ECO             +2.569     0         +0.060    n/a         0          439,832    power_1.rst
   44    ECO             +2.569     0         +0.060    n/a         0          439,832    power_1.rst
   45    ECO             +1.855     0         +0.058    n/a         0          437,032    power_1.rst
   46    ECO             +1.767     0         +0.063    n/a         0          435,660    power_1.rst
   47    clock tree      +2.734     0         +0.081    n/a         n/a        n/a        power_1.rst
   48    ECO             +1.641     0         +0.053    n/a         0          435,105    power_1.rst
   49    clock tree      +2.925     0         +0.080    n/a         n/a        n/a        power_1.rst
   50    clock tree      +2.840     0         +0.081    n/a         n/a        n/a        power_1.rst
   51    ECO             +1.730     0         +0.061    n/a         0          434,280    power_1.rst
   52    ECO             +1.820     0         +0.069    n/a         0          434,429    power_1.rst
   53    release         +2.192     0         +0.053    n/a         0          434,429    signoff_7.rst
   54    ECO, sign-off   +2.010     0         +0.049    n/a         0          442,636    spares_1.rst
   55    metal-only ECO  +0.452     0         +0.063    n/a         0          442,636    eco_2.rst
   56    release         +2.010     0         +0.049    n/a         0          442,636    signoff_8.rst
   57    metal-only ECO  +2.010     0         +0.049    n/a         0          442,636    eco_3.rst
   58    placed          +2.749     0         n/a       n/a         n/a        n/a        spares_1.rst
   59    metal-only ECO  +2.013     0         +0.046    n/a         0          442,636    eco_3.rst
   60    metal-only ECO  +2.008     0         +0.049    n/a         0          442,636    eco_3.rst
   61    metal-only ECO  +2.010     0         +0.071    n/a         0          442,636    eco_2.rst
   62    placed to GDS   +2.010     0         +0.049    n/a         0          442,636    eco_4.rst
   63    metal-only ECO  +1.890     0         +0.049    n/a         0          442,636    eco_4.rst
   64    release         +1.890     0         +0.049    n/a         0          442,636    eco_4.rst
   65    tree, 10 ns     +0.394     0         +0.080    n/a         n/a        463,330    grade_100_trial.rst
   66    function only   n/a        n/a       n/a       n/a         n/a        n/a        bench_grades.rst
   67    function only   n/a        n/a       n/a       n/a         n/a        n/a        bench_grades.rst
   68    timed sweeps    n/a        n/a       n/a       n/a         n/a        n/a        resets_1.rst
   69    function only   n/a        n/a       n/a       n/a         n/a        n/a        resets_1.rst
   70    placed to GDS   +1.879     0         +0.034    n/a         0          445,033    resets_1.rst
   71    placed to GDS   +1.771     0         n/a       n/a         0          n/a        resets_1.rst
   72    placed to GDS   -0.027     -0.027    +0.045    n/a         0          444,797    resets_1.rst
   73    placed to GDS   +1.784     0         +0.037    n/a         0          444,807    resets_1.rst
   74    function only   n/a        n/a       n/a       n/a         n/a        n/a        resets_1.rst
   75    placed to GDS   +1.768     0         +0.037    n/a         n/a        n/a        resets_2.rst
   76    tree to GDS     +1.646     0         -0.020    n/a         n/a        n/a        resets_2.rst
   77    placed to GDS   +1.824     0         +0.051    n/a         n/a        n/a        resets_2.rst
   78    placed to GDS   +1.503     0         +0.039    n/a         n/a        n/a        resets_2.rst
   79    tree to GDS     +1.962     0         +0.031    n/a         n/a        n/a        resets_2.rst
   80    tree to GDS     +1.786     0         +0.013    n/a         n/a        n/a        resets_2.rst
   81    tree to GDS     +1.845     0         +0.040    n/a         n/a        n/a        resets_2.rst
   82    ECO to GDS      +1.718     0         +0.017    n/a         n/a        n/a        resets_2.rst
   83    ECO to GDS      +1.682     0         +0.024    n/a         n/a        n/a        resets_2.rst
   84    placed to GDS   +1.935     0         +0.060    n/a         0          446,571    resets_2.rst
   85    FIFOs only      n/a        n/a       n/a       n/a         n/a        n/a        resets_2.rst
   86    function only   n/a        n/a       n/a       n/a         n/a        n/a        resets_2.rst
   87    function only   n/a        n/a       n/a       n/a         n/a        n/a        resets_2.rst
   88    placed to ECO   +2.509 rt  0         n/a       12,868      0          n/a        routing_3.rst
   89    placed to GDS   +1.818     0         +0.062    11,719      0          n/a        routing_3.rst
   90    global route    n/a        n/a       n/a       11,719      n/a        n/a        routing_3.rst
   91    tree to GDS     +1.785     0         +0.065    10,239      0          n/a        routing_3.rst
   92    routing to ECO  +2.461 rt  0         n/a       10,239      0          n/a        routing_3.rst
   93    global route    n/a        n/a       n/a       10,239      n/a        n/a        routing_3.rst
   94    placed to GDS   +2.005     0         +0.031    10,239      0          n/a        routing_3.rst
   95    placed to GDS   +2.005     0         +0.031    10,239      0          443,175    routing_3.rst
   96    function only   n/a        n/a       n/a       n/a         n/a        n/a        routing_3.rst
   97    function only   n/a        n/a       n/a       n/a         n/a        n/a        routing_3.rst
   ===== =============== ========== ========= ========= =========== ========== ========== ===================

Hold is at the fast corner (ff, 1.95 V, -40 C, minimum RC) and is first
judged after the clock tree. Overflow is the count of global-route tracks
over the adjusted capacity; a figure in parentheses left every global cell
with free tracks and routed. DRC is the router's violation count after
detailed routing. Slack after routing is on extracted parasitics. Runs 4 to
10 kept the cell area of run 3 within a few per cent before hold buffers.
Runs 12, 16 and 21 give the sign-off command's figures (area of every cell
in the final netlist), and the other runs the flow's own extracted figures.
Run 14 stopped on the ECO's port-register check and run 15 on a legalization
check in the ECO. Run 17 is the spine outline judged at global route; its
first trial overflowed. Runs 18 to 21 share the spine floorplan; run 19
rebuilt run 18 from an empty build folder at the default thread count and
gave the same figures, and runs 20 and 21 changed the hold repair's delay
cells. Run 22 is the release run, which rebuilt run 21 from a clean clone of
release 1.0 (commit bac7fcb). Run 10 was also judged by a whole sign-off run
(``signoff_1.rst``).

Run 23 replaced the tree builder's core clock tree with one built from the
floorplan (``clock_2.rst``, where trials T1 to T10 on run 21's placement
are recorded), and its figures are the flow's own extraction. Run 24
rebuilt run 23 from a clean clone of release 1.1 (commit cf4c06c) with the
same layout. Its whole sign-off run with ``--record`` is ``signoff_5.rst``
and its release run ``release_2.rst``, and its figures are the sign-off
command's. Run 23's area is run 24's sign-off figure, from the same layout.

Runs 25 to 29 start from run 24's synthesis, floorplan, global placement
and scan netlist. Run 25 added the clock budget at placement and stopped
after detailed routing, run 26 the tree stage's ``repair_design``
(``margins_1.rst``). Run 27 estimated the global routes with the router's
forecast from each corner's rules, run 28 corrected it with the fit on run
24 and showed an incremental-route detour, and run 29 routed the design
again after the global-route repairs (``rc_2.rst``). Run 30 rebuilt run 29
from scratch in the working build folder with the same layout, and run 31
rebuilt it from a clean clone of commit bc8150f, pulled to 7e36a70 for its
sign-off run. Run 31's sign-off run failed the electrical check on the scan
enable's slew, which the ECO of run 32 repairs. Run 32 is release 1.2
(commit 6b2c01d) built in the working build folder, and run 33 rebuilt it
from a clean clone with the whole sign-off run and the release run
(``signoff_6.rst``, ``release_3.rst``). The figures of runs
25 to 32 are the flow's own extraction, and run 33's the sign-off
command's. Run 32's area is run 33's sign-off figure, from the same layout.

Runs 34 to 53 recover power and area (``power_1.rst``). Runs 34 to 42
start from run 33's placement: run 34 took the hold repair with delay cells
alone to the ECO, runs 35 to 41 tried clock trees at the tree stage, and
run 42 repeated run 34's ECO with the power recovery. Run 43 placed again
with the clock budget of the built tree and ran to the ECO, and runs 44 to
46 repeated its ECO, or its stages from global route, with the recovery
hook and the removal of spare hold cells. Runs 47, 49 and 50 tried trees
on run 43's placement, and runs 48 and 51 ran them to the ECO. Run 52 took
run 51's routed database through the final ECO, and run 53 rebuilt it from
a clean clone of release 1.3 (commit 47607ac) with the same layout
(``signoff_7.rst``).
The tree-stage rows give that stage's WNS and hold, the ECO rows the
flow's own extraction and its cell area without taps, which is how the
sign-off command counts it, and run 53 the sign-off command's figures.

Run 54 is release 1.4's base with the spare cells, built first in the
working build folder and then from an empty folder in a clean clone of
commit e02ff79 with ``make signoff SIGNOFF_FLAGS=--record``, with the same
layout (``spares_1.rst``). Its area includes the 7,757 um2 of spares.
Run 55 is the metal-only trial patch on run 54's routed layout, built with
``make metal-eco`` in the working build folder and judged by a whole
sign-off run with its own configuration and ``--record`` (``eco_2.rst``).
Run 56 rebuilt run 54's layout from a clean clone of release 1.4 (commit
a172f41) with ``make signoff SIGNOFF_FLAGS=--record``, followed by the
release run (``signoff_8.rst``, ``release_5.rst``). The three rows give the
sign-off command's figures. Run 57 is the functional trial patch, a changed
RTL put on the same base by metal alone (``eco_3.rst``); its whole sign-off
run failed on the bench, which checks the release's function, and passed
every check of the layout. Run 58 rebuilt run 53's placement stage from
commit 47607ac to trace run 54's lower placed-stage slack, with scratch
placement stages from the same scan database beside it (``spares_1.rst``).
Run 59 is a second functional trial that adds a register on a spare
flip-flop, and run 60 a third that is wiring alone and passed its whole
sign-off with only the die-area goal open (``eco_3.rst``). Run 61 is the
trial patch again, with its hold delays on the ten endpoints that sign-off
reads worst on the base, where run 55 had taken them from the flow's own
timing. It passed its whole sign-off with only the die-area goal
open and replaces run 55 as the trial of record (``eco_2.rst``).
Run 62 rebuilt release 1.4's base from placement after a comment in the
spare settings changed, with run 54's routed DEF as the result, so its row
repeats run 54's figures. Run 63 is release 1.5's patch on that base, built
in the working build folder with ``make release-patch``; its row gives a
sign-off run of the timing, electrical, clock, frozen and equivalence checks
alone. Run 64 rebuilt the base and the patch from a clean clone of release
1.5 (commit cdc99f1) with ``make signoff SIGNOFF_FLAGS=--record`` and ran
both whole sign-offs, followed by the release run on the patched layout,
which failed on the die-area goal alone (``eco_4.rst``).
Run 65 is a trial of the 100 MHz grade that only measures: the sources
after release 1.5 (its function in ``rtl/``) through synthesis, placement
and the clock tree stage with ``constraints/func_100.sdc``, timed at 10 ns.
Its slack and hold are the tree stage's at the slow and fast corner with
placement's wire estimates, and its area is the cell area after the tree
(``grade_100_trial.rst``). Runs 66 and 67 are the sign-off command's function
checks of the testbench for both grades (lock, design, bench, coverage,
mutants and the planted faults), at 12.5 ns and at 10 ns, with no layout
(``bench_grades.rst``). Run 68 is the timed gate-level sweep of both link
FIFOs before and after the reset repairs (``make timed-fifo-check``), and run
69 the function checks of both grades on the repaired RTL. Runs 70, 72 and
73 laid the repaired sources out from clean clones of commits 1b06458,
adb1757 and 7636793 with ``make signoff SIGNOFF_FLAGS=--record`` and give
the sign-off command's figures; run 72's slack is its one failing path, in
``shift`` (``func`` +1.804 ns). Run 71 is a layout in the working build
folder with a trial spare plan, judged by the own checks alone (its slack
is the flow's). Run 73 is the layout of the present sources. Run 74 is the
100 MHz configuration's function checks and planted faults on commit
7636793 (``resets_1.rst``). Runs 75 to 83 are layouts of the sources that
close the link ports at a clock edge, built in the working folder while the
clock tree was rebalanced, each judged by the sign-off command's timing,
electrical and clock checks and ``make idle-power``. Runs 76 and 79 to 81
started from an earlier run's placement, and runs 82 and 83 from run 80's
routed layout. Run 84
laid the present sources out from a clean clone of commit f03c36f with
``make signoff SIGNOFF_FLAGS=--record``. Run 85 is ``make
timed-fifo-check`` on the present FIFOs, and run 86 the function checks of
both grades in CI on a clean clone with an empty home folder. Run 87 is
the 100 MHz configuration's planted faults on commit 645ded7
(``resets_2.rst``). Runs 88 to 94 are layouts in the working folder that clear the
row channels of logic, move the spine's clock taps above the fail macro
and route detoured nets again, each judged at global route and on the
flow's routed extraction (``rt``, before the ECO, for runs 88 and 92), and
runs 89, 91 and 94 also by the sign-off command's timing, electrical and
clock checks. Their overflow is what the global route stage's first full
route left over the adjusted capacity. Run 90 gave detoured nets a length
bound alone, and run 93 repeated the detour pass three times; both were
judged by the global route's detours alone. Run 95 laid the present
sources out from a clean clone of commit 8a177c5 with ``make signoff
SIGNOFF_FLAGS=--record``, run 96 is CI on the same commit, and run 97
CI on commit 629f1fd (``routing_3.rst``).
