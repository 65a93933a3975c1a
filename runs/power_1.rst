Power and area on the hold cells, the clock network and cell sizing
====================================================================

Release 1.2 (run 33) met every sign-off check but the die-area goal, and
carried power and area that its function does not need. ``make
power-breakdown`` (``scripts/power_breakdown.py``) now books the power of
every cell over the workload window of ``make idle-power`` to a class, from
the same netlist, extraction, activity and typical library, so that its
total equals the idle-power check's figure. It also books each cell to the
stage that added it, by the first stage layout that holds its name, and
splits the switched capacitance of every clock level into wire and pins.

Where the power and area go in run 33
-------------------------------------

.. code-block:: text

   make power-breakdown, run 33 (workload window, typical library)
   class                          count  area um2  internal  switching  total mW  share
   registers                       9279  255751.5    10.318      0.627    10.945  37.1%
   logic from synthesis           14979   99699.4     0.431      1.063     1.495   5.1%
   cells added by repair           6993   40944.3     0.408      3.449     3.857  13.1%
   hold cells                      4340   21897.3     0.344      0.174     0.518   1.8%
   clock network                   1820   31870.6     5.966      6.740    12.706  43.0%
   ties, diodes, taps, fill      225133       n/a     0.000      0.000     0.000   0.0%
   standard cells                                                         29.521

.. code-block:: text

   clock network by level, run 33
   level                      count  total mW  nets  wire pF  pins pF  rate MHz
   root buffer                    1     0.106     1    0.276    0.071     80.0
   root gate and copies          16     0.138    16    0.027    0.118     79.0
   branch buffers                16     1.301    16    3.963    0.185     79.0
   tap buffers                   25     1.276    25    2.785    0.784     79.0
   balance buffers              504     1.530   504    0.474    1.389     79.0
   delay buffers (ECO)           68     0.174    68    0.076    0.249     79.1
   unit clock gates, copies     244     0.683   244    0.463    1.805     10.3
   leaf drivers                  42     0.737    42    0.498    0.172     79.2
   tree builder buffers         809     6.239   809   21.373   20.821     24.8
   link clock                    93     0.520    93    4.942    1.822     13.9

The clock takes 12.71 mW. Its largest part is the tree builder's local
trees, 775 of whose 809 buffers are ``clkbuf_16``, with 2.76 mW of internal
power. The 504 ``clkbuf_2`` that balance early groups come next (1.53 mW,
two thirds of it internal), then the branch and tap wires, which switch
6.7 pF at the full clock rate (1.7 mW). The registers' own 10.3 mW of
internal power is mostly their clock pins, which only fewer or smaller
registers would lower. Repair cells take 3.86 mW, nearly all of it the
switching of the nets that the 3,966 ``rebuffer`` cells of placement drive.
The hold cells take only 0.52 mW but 21,897 um2, 4.9% of the cell area.

So the clock network carries the most (section 3), the hold cells the most
area for their use (section 2), and sizing (section 4) the rest of the area.

Hold on the chain inputs
------------------------

The hold need of the chain inputs is set by the 5% derate on the capture
clock path at the fast corner, the uncertainty and the register's hold time
(0.132 ns on average, 0.191 ns at most, ``make hold-need``). A single
``dlygate4sd1_1`` gives 0.15 ns and a ``dlygate4sd3_1`` 0.38 ns there. The
log of the clock tree stage shows the cause: the repair found 1,127 ends
short by up to 0.41 ns on placement estimates and inserted 4,234 cells.
With the platform's buffers and delay cells on offer it chose
``clkbuf_2`` and ``clkbuf_1``, whose setup cost per unit of hold is the
smallest, and never the delay cell, whatever the buffer pruning of the
repair was set to. Trials of the stage's functional hold repair alone on
run 33's placement:

.. table:: Hold repair at the clock tree stage, by cells offered

   ======================================= ============= =========================================
   cells offered                           cells added   cells by type
   ======================================= ============= =========================================
   buffers and the two small delay cells   4,234         3,287 clkbuf_2, 586 clkbuf_1, 170 dlygate4sd1
   (the same with buffer pruning off)      4,234         the same
   the two small delay cells alone         2,495         2,495 dlygate4sd1_1
   those and dlygate4sd3_1                 971           832 dlygate4sd3_1, 139 dlygate4sd1_1
   ======================================= ============= =========================================

The flow now bars the buffers during hold repair alone
(``repair_hold_delay_cells`` in ``flow/setup.tcl``), and the clock tree
stage also offers ``dlygate4sd3_1``. Run 34 took this from run 33's
placement to the ECO: every chain input has exactly one hold cell (832
``dlygate4sd3_1``, 64 ``dlygate4sd1_1``), 1,018 hold cells in all, and the
chain inputs keep over 3.0 ns of setup at the slow corner after the tree
in the trial above.

Clock network
-------------

The design follows the breakdown. The trunk and the taps stay, since the
branch wires are set by the floorplan and the insertion budget. Below the
taps the local trees are oversized and the balancing is done with many
small buffers, so these two change:

* Groups of sinks before the mean arrival get their local buffers and leaf
  driver one size smaller, kept where the loads stay within the tree's slew
  aim (0.18 ns slow) and the group does not come more than 0.1 ns late.
  Expected: about a third of the 775 ``clkbuf_16`` become ``clkbuf_8``,
  half their internal power, about 0.4 mW.
* A group still early gets one clock delay cell sized to its distance from
  the mean (``clkdlybuf4s15/25/50``, 0.34 to 0.76 ns slow), or a
  ``clkbuf_1``, instead of a chain of ``clkbuf_2``. Expected: under half of
  the 504 cells, about 0.7 mW.
* The 42 root, branch and tap nets are routed at twice the spacing, which
  takes most of the coupling off 6.7 pF of full-rate wire. Expected: about
  0.3 mW, seen only after routing.

The tree stage's power below is ``scripts/stage_power.tcl`` (``make
stage-power``) on the stage's database, with run 33's workload activity
where net names match and the tool's defaults elsewhere, on placement
estimates. It reads lower than the routed figure (11.93 against 12.71 mW on
run 33) but compares trees on the same footing. Each trial starts from the
same placement.

.. table:: Trial trees at the clock tree stage

   ===== ============================================ ========== ========= ========= =====================
   run   tree                                         clock mW   mean ns   port ns   note
   ===== ============================================ ========== ========= ========= =====================
   33    release 1.2                                  11.93      3.351     +0.161
   35    builder given clkbuf_4 and clkbuf_8 only     n/a        3.500     +0.464    port check failed
   36    the same, balancing with clkbuf_1            n/a        3.511     +0.458    port check failed
   37    builder given clkbuf_2 to clkbuf_8           n/a        3.520     +0.649    port check failed
   38    balancing with clkbuf_1                      11.56      3.336     +0.163
   39    early groups sized down, then clkbuf_1       11.22      3.341     +0.167
   40    and delay cells, leaf drivers sized          10.89      n/a       n/a       budget check stopped
   41    and groups before the mean sized too         10.80      n/a       n/a       budget check stopped
   43    run 41 with the new budget and trunk rule    10.75      3.341     -0.176
   47    and trunk cells without sinks removed,       10.52      3.240     -0.165
         SRAM drivers and free stages sized
   49    and gate copies only for 4 or more registers n/a        n/a       +0.776    port check failed
   50    run 47, and taps sized, ``sdlclkp_2`` root   10.46      3.238     +0.165
         gate copies
   ===== ============================================ ========== ========= ========= =====================

Mean is the registers' mean arrival at the slow corner and port the worst
port register's offset from it. A builder without ``clkbuf_16`` left the
large groups late (runs 35 to 37), and balancing only delays the early
ones, so those trees fail the port-register check of 0.3 ns. Runs 40 and
41 stopped at the new check of the clock budget (below) after writing
their database. Run 49 moved the registers of gate copies with fewer than
four of them to the nearest larger copy, which clocked some of them
0.78 ns late. Run 47 found leaf drivers that had no sinks at all, and taps
that drove only those, 19 cells that switched at the full clock rate for
nothing, and SRAM drivers and taps of ``clkbuf_16`` driving one or two
pins. Removing them also shortened the tree by
0.10 ns, the one trial that moved the insertion.

The placement's clock budget put the unit gates 1.20 ns ahead of the
registers, and the built tree puts them 0.79 ns ahead (root gate level
2.59 ns, budget 2.70 ns). The budget now holds the built distances and the
tree stage checks them (tolerance 0.1 ns). Run 50 built them at 2.599 and
0.792 ns.

After routing, runs 48 and 51 showed the cost of balancing on estimates:
sign-off's clock skew, the spread of the registers' arrivals at ss, rose to
0.464 and 0.463 ns, set by decoder registers on a spine leaf driver 0.30 ns
early and a channel group 0.16 ns late. The ECO now delays leaf drivers as
well as gates over 0.15 ns early and sizes up the buffers of groups over
0.15 ns late; run 52 came to 0.352 ns.

Sizing recovery
---------------

The ECO sizes down cells whose slack exceeds what the rest of the flow
needs, to 1.8 ns at the slow corner, then repairs hold and the limits
(``doc/flow_setup.rst``). Run 42 repeated run 34's ECO with it: 1,608
cells were sized down and 311 up, 1,922 cells were placed and routed
again, the cell area fell from 443,913 to 439,650 um2 and the ECO's WNS
from +2.700 to +1.860 ns, with hold at +0.061 ns and no limit or antenna
miss.

In runs 43 and 44 the router's recovery ended 1 ps under its margin and
took back all it had changed (RSZ-9930). The tools' hook now keeps its
first round (run 45: 1,527 cells resized, area 439,832 to 437,032 um2).
The recovery lowers power little: the workload's cells went from 28.133 to
28.096 mW. In run 51 it also took the shift mode's reset bound, which the
functional mode does not time, down to 0.89 ns, and sign-off read 1.42 ns
in the shift mode after the repair that followed. Cells on shift paths
under 3.1 ns now stay out of the recovery, and the shift mode is repaired
back to 2.1 ns (run 52: 58 cells kept out, shift +2.423 ns at sign-off).

Results
-------

Run 52 took run 51's routed database through the final ECO, and run 53
rebuilt it from a clean clone of commit 47607ac with the same layout
(``signoff_7.rst``). Sign-off figures are the whole sign-off run's on run
53; the workload's standard-cell power is ``make idle-power``, and the
breakdown ``make power-breakdown`` on run 52.

.. table:: Targets of release 1.3

   ========================================== ============== ============== ========
   figure                                     target         run 33         run 53
   ========================================== ============== ============== ========
   hold cells                                 at most 1,500  4,340          966
   hold cells a chain input, on average       at most 1      4.64           0.94
   workload clock power                       11.20 mW       12.71 mW       11.17 mW
   ``clk_core`` insertion at ss               3.5 ns         3.649 ns       3.587 ns (miss)
   clock skew at ss                           0.396 ns       0.396 ns       0.352 ns
   port-register spread at ss                 0.180 ns       0.180 ns       0.169 ns
   cell area                                  440,000 um2    451,228 um2    434,429 um2
   workload standard-cell power               28.0 mW        29.52 mW       27.96 mW
   setup at ss, func and shift                at least 1.5   +3.038,        +2.192,
                                              ns             +2.897 ns      +2.423 ns
   ========================================== ============== ============== ========

.. code-block:: text

   make power-breakdown, run 52 (workload window, typical library)
   class                          count  area um2  internal  switching  total mW
   registers                       9279  255672.7    10.315      0.620    10.935
   logic from synthesis           15017   99643.1     0.429      1.093     1.522
   cells added by repair           8115   42978.7     0.461      3.668     4.129
   hold cells                       966    9500.4     0.156      0.055     0.210
   clock network                   1568   25622.1     4.631      6.535    11.167
   standard cells                                                         27.963

   clock network by level, run 52    count  total mW   (run 33)
   root buffer                           1     0.103     0.106
   root gate and copies                 16     0.111     0.138
   branch buffers                       16     1.231     1.301
   tap buffers                          24     1.185     1.276
   balance buffers                     262     0.918     1.530
   delay buffers (ECO)                  57     0.144     0.174
   unit clock gates, copies            244     0.652     0.683
   leaf drivers                         24     0.326     0.737
   tree builder buffers                827     5.980     6.239
   link clock                           93     0.514     0.520

The clock lost 1.54 mW: the balancing (0.61 mW), the leaf drivers
(0.41 mW, most of them without sinks before), the local trees (0.26 mW),
and the trunk (0.19 mW). The double spacing of the trunk nets took their
wire capacitance only from 7.02 to 6.68 pF. The hold cells lost 12,397 um2
and 0.31 mW, the clock network 6,249 um2. The repair cells grew by 2,035
um2 and 0.27 mW: placement now prices the unit gates' enables 0.41 ns less
pessimistically, and its repairs and the ECO's came out differently, which
this record does not break down further.

Left open or unchecked
----------------------

* ``clk_core`` insertion stays over 3.5 ns (3.587 ns). Of the trials only
  the removal of trunk cells without sinks moved it (0.10 ns at the tree
  stage); smaller local buffers made it later (runs 35 to 37). It stays in
  ``signoff/pending``.
* The capacitance correlation fell to 73.5% at both corners against the
  routed extraction (run 33: 76.8% and 77.1%), below the release's floor.
  The correction was fitted on run 24, and the new clock budget changed the
  placement. A fit on a layout of the new placement, tested on another, was
  not made. It stays in ``signoff/pending``, and the check now reads the
  extraction before the ECO (``doc/flow_setup.rst``, Estimates at global
  route).
* The workload power and the clock power meet their targets by 0.04 mW, and
  both rest on a run without cell delays and the typical library.
* The tree-stage power of the trials uses run 33's activity where net names
  match and the tool's defaults elsewhere, so it ranks trees rather than
  predicts the routed figure.
* The sizing recovery gave cell area (2,800 um2 in run 45) but little power
  (0.04 mW). Its rule leaves 1.8 ns, and the flow's ECO ended at 1.820 ns
  against sign-off's 2.192 ns.
