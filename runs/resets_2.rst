Link ports at a core reset, and the clock tree of the new netlist (runs 75 to 84)
=================================================================================

Two things were wrong with the sources laid out as run 73. The link ports
fell with ``rst_core_n`` between ``clk_link`` edges, and run 73's clock tree
had lost the skew, chain-port spread and power figures that release 1.5's
layout met.

The link ports
--------------

At run 73 ``link_ports_open`` was the product of the second stages of the
link domain's two reset synchronizers, and the one of ``rst_core_n`` clears
at once when the pin falls. ``link_in_ready`` and ``link_out_valid`` could
therefore fall anywhere in the link period. The test access controller is
not reset with the core and samples both flags at its own edges, through up
to 8 ns of wire and logic, so a fall 2 ns before an edge let it count a word
as taken that the bridge had not taken. The link side then took the next
READ as the interrupted packet's last word and dropped it, and every reply
after the NOTICE answered the packet before.

The ports now close on a core reset only through the flush handshake: the
core side's stop flag is set at the fall, crosses to ``clk_link`` through
its synchronizer, and the ready register and ``link_out``'s valid register
fall at the third ``clk_link`` edge. Words taken up to then go into the
tracker and are discarded with the interrupted packet. A link reset still
closes both ports at once. The link domain's synchronizer of ``rst_core_n``
marks the NOTICE's core cause and nothing else.

The bench's link driver now fails any change of either flag that no rising
``clk_link`` edge made while ``rst_link_n`` is high, in every run, and
``core_reset_edge`` samples the flags 4 ns before each edge as a controller
does, with the fall 0.5 to 3 ns before the edge of a refused ROWS packet's
words and the READs behind it (54 points). On commit 21e121b the edge rule
failed 6 of the 12 runs at each grade and ``core_reset_edge`` all 54 points,
48 of them on the words (``reply: expected 800000005cb0110e, seen
8000010000000000``, the CONTROL reply where ID's was due). With the repair
every run passed at both grades (run 84 for 12.5 ns). ``make
timed-fifo-check`` passes on the present FIFOs, whose receive side the
harness now closes through the handshake alone, as the block does.

The clock tree
--------------

Run 73's worst register, ``u_fail_logger.stage_mismatch[7][28]``, came
0.368 ns after the mean. The fail logger's staging registers had moved: the
spine's second leaf driver carried 873 of them and the first 916, and the
tree builder gave each a third level of buffers where every other group has
two. Run 75 split those groups in parts of at most 250 and split every tap
over 16 loads. That fixed the spine (insertion 3.439 ns) but left the north
strip's channel groups 0.24 ns late and cost 0.23 mW of clock.

The strips are late by the trunk's structure. Their branches are the
longest, the slow edge at the far end slows each tap, and a tap with 18 to
21 loads took 0.65 ns. Balancing only delays, so it can't bring them in,
and the spine and row groups must come up towards them instead. The layout
now does the following, each step from one of the runs below:

* A leaf group of more than 250 registers hangs from its branch, one trunk
  level up, with its leaf driver at its centre (run 76).
* A strip tap with more than eight loads is split in two ``clkbuf_16`` on
  the same branch wire, and strip taps are never sized down (runs 78 to
  80). An east tap made ``clkbuf_8`` by the sizing took 0.70 ns.
* The balancing delay of a gated group goes below its gate copy, where it
  switches only while the gate is open. Ahead of the gates, 179 delay cells
  switched at the full rate for 0.85 mW (run 77), and below them 217 took
  0.05 mW (run 78). The unit gates' clock budget became 1.01 ns.
* The balancing target is 0.10 ns after the mean (run 80).
* The ECO leaves the root gate's copies alone. In run 78 it delayed the
  spine's south copy for its early leaf group and clocked the whole branch's
  gated groups 0.2 ns late.
* The ECO delays groups more than 0.07 ns early, with a ``clkbuf_1`` below
  the gate (runs 80, 82 and 83 compare 0.15, 0.10 and 0.07 ns).

Two branches were routed round the macros by the global router's
congestion passes: the west row 1 branch took 2.5 mm for 0.7 mm in run 76,
which clocked its groups 0.4 to 0.6 ns late and failed hold at ff by
0.020 ns, and the west strip's north branch 2.8 mm for 1.6 mm in run 78.
Both leave the spine through the west row 1 channel's mouth, where met3 is
at 136% of what detailed routing can fill. The global route stage now
checks every branch's guides against its pins' half perimeter and routes a
detoured branch again in an incremental pass, together with the signal
nets whose guides cross its pins' box. The router takes clock nets first
there, so the branch finds its channel free. Routing all signal nets
incrementally after the branches (runs 78 to 83) kept the branches
straight too, but left about a hundred signal nets on detours of 2 to
3 mm.

.. table:: Clock figures at sign-off (ss) and the workload's cell power

   ===== =========================================== =========== ========== ========== ============== =========== =========
   run   change                                      insertion   skew       port       power, clock   setup       hold
                                                     (ns)        (ns)       spread     (mW)           (ns)        (ns)
   ===== =========================================== =========== ========== ========== ============== =========== =========
   73    record of the repaired sources              3.629       0.648      0.368      28.228, 11.407 +1.784      +0.037
   75    large leaf groups and taps split            3.439       0.473      0.239      28.311, 11.438 +1.768      +0.037
   76    large leaf groups on their branch           3.517       0.802      0.517      28.131, 11.261 +1.646      -0.020
   77    new spare plan, branch check                3.557       0.393      0.201      27.990, 11.107 +1.824      +0.051
   78    delays below gates, north and south taps    3.450       0.536      0.282      27.751, 10.688 +1.503      +0.039
   79    ECO leaves the root copies, all strips      3.414       0.471      0.276      27.849, 10.832 +1.962      +0.031
   80    strip taps kept ``clkbuf_16``, target +0.10 3.393       0.381      0.186      27.704, 10.705 +1.786      +0.013
   81    as run 80, target +0.14                     3.408       0.405      0.205      27.709, 10.667 +1.845      +0.040
   82    run 80's routes, ECO at 0.10 ns             3.412       0.366      0.173      27.722, 10.728 +1.718      +0.017
   83    run 80's routes, ECO at 0.07 ns             3.418       0.364      0.162      27.735, 10.738 +1.682      +0.024
   84    the present sources (record)                3.384       0.354      0.136      27.507, 10.646 +1.935      +0.060
   ===== =========================================== =========== ========== ========== ============== =========== =========

Targets: insertion at most 3.5 ns, skew at most 0.396 ns, chain-port
register spread at most 0.180 ns (both at ss), workload cell power at most
28.0 mW and its clock part at most 11.20 mW. Runs 75 to 83 were built in
the working folder, with the sign-off command's timing, electrical and
clock checks alone and ``make idle-power``. Runs 78 to 83 routed every
signal net after the branches. Run 84 is a clean clone with the whole
sign-off.

Run 84
------

A clean clone of commit f03c36f ran ``make signoff SIGNOFF_FLAGS=--record``
in 27 min 22 s. Its routed DEF equals the working folder's (MD5
cc4c6756...), and its views equal the committed ones.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   OPEN  goals        2 of 3 items passed
   SIGNOFF OPEN sibuyan_scb (not signed off): 30 passed; open: goals
   port_skew/func/ss_100C_1v60/clk_core 0.13579 ns (at most 0.5),
     g_channel[12].u_channel.scan_in[44]$_DFF_PP0_/CLK at 3.52, mean 3.384

Setup is +2.013 ns in ``func`` and +1.935 ns in ``shift``, hold +0.060 ns,
and the die 2148.20 x 2121.60 um (4,557,621 um2, the open goal). The
sign-off power is 104.65 mW with 9.72 mW of clock. Of the project's own
checks, the equivalence of the three netlists, scan, four-state, idle power
(5.1%), the spare rule (181.1 um, 1.94% of the cell area), antennas and the
floorplan check passed, and the hold and clock-level reports were written. The CI run on the same commit (run 86) passed the function checks
of both grades: coverage 99.7% of lines and 99.3% of branches, mutants 29 of
30 and 19 of 20 at each grade, and the stream figure 7.0 and 8.667 clocks a
shift.

Left open or unchecked
----------------------

* The estimate correlation's WNS part and the clock tree stage's margin
  fail: the global route read +1.407 ns where the routed extraction read
  +2.031 ns, and the tree stage's 0.6 ns margin did not cover the 1.356 ns
  lost at global route. The worst path at global route is an SRAM read
  (``g_macro[2]`` to ``u_row_dist.row_field[83]``) whose net the global
  route sends round the crowded mouth of the west row 1 channel by the
  die's west edge, 2,263 um of guides and 0.41 pF, where the detailed route
  takes 520 um. The same mouth sent two clock branches round in runs 76
  and 78. The crowding there was not relieved. Both misses are listed in
  ``signoff/pending``, with the capacitance correlation (77.2% and 77.3%).
* The branch check covers the sixteen branches alone. Tap nets and the root
  buffer's net are not checked for detours.
* The balancing target, the ECO's early limit and the strip taps' split
  limit were each set from two or three runs on this one placement.
* Hold at ff is +0.060 ns. Run 80 came to +0.013 ns with another ECO limit,
  so hold has little headroom at this corner.
* The spare plan comes from run 75's routed layout. The spare rule passed
  on run 84 (181.1 um), but the plan was not drawn again from run 84.
* The 100 MHz grade is not laid out. Its planted faults were caught on the
  present sources in run 87 (the sign-off command's faults check alone).
* ``make metal-eco`` has not been run on run 84's layout.
