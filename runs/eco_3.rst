Functional metal-only trial patch
=================================

The metal-only stage took its trial timing patch from a hand-written
description (``eco_2.rst``). A late fix to the function starts from the
RTL instead, so the stage now derives the patch from a changed RTL (the
flow set-up notes, Metal-only changes). This record proves that path on one
change, ``eco/notice.toml``, on release 1.4's base (run 54's layout, in the
working build folder). The release's RTL is not changed, and the trial is
not a release.

The change
----------

The link side's NOTICE flag (``u_link_tx.notice_link``) marks the first
word that leaves after a link reset. The trial sets it again while the link
domain is cleared by a flush, so that the first word after a flush carries
it too (``eco/notice.diff``, four lines of ``scb_link_tx.sv``). It changes
the next state of one register and nothing else.

``make metal-eco-function ECO_PATCH=eco/notice.toml`` ran it (run 57):

.. code-block:: text

   eco_function: 13262 register, macro and port inputs compared, 1 changed
   eco_function: 3 base nets reused, 1 gates of the new netlist rebuilt
   eco_function: u_link_tx.notice_link$_DFFE_PP1P_/D: n0
   (mapping onto the spare types: 2 cells, a21oi_1 and inv_2)
   eco_function: spare_c28_08 (a21oi_1) 139.6 um from the pin it serves
   eco_function: spare_c28_01 (inv_2) 146.0 um from the pin it serves
   eco_function: u_link_tx.notice_link$_DFFE_PP1P_/D moves to eco_notice_r0
   eco: u_link_tx._0585_ has no load left and is removed
   eco: 2 spares used, 7 nets changed
   eco: 7 nets over the used spares routed again

The new next state is the flag held while no word leaves, or the flush's
clear. Its three inputs already existed in the base as nets of the same
function (the flag itself, ``net8991`` and ``net1999``, both repair
buffers' outputs), so one ``a21o`` of the new netlist was rebuilt, and
synthesis mapped it onto the spares as an ``a21oi_1`` and an ``inv_2`` of
cluster c28. The old next-state net lost its only load and was removed, so
its driver stays in place with an open output. The router ended with no
violation and no antenna, and no cell was added, moved or resized. The
spare check of the patched layout, with used spares allowed, passed with 61
of 62 clusters complete. With c28 no longer complete, 704 logic cells of
the link region lie beyond 200 um of a complete cluster (worst 305.4 um,
``u_link_tx.g_entry[6].word[62]``): the west link has four clusters, and a
second fix there would draw on clusters further away.

The whole target took 13 min 50 s: synthesis of the changed RTL 10 s, the
simulation and the mapping under half a minute, the layout stage under two
minutes, and the equivalence of the patched netlist with the changed RTL
the rest. That check ended ``EQUIVALENT (exit 0)`` from the reset, as for
the routed netlist of the release. ``make metal-eco-equiv-fault`` ran the
same check on the base's own netlist against the changed RTL, and it ended
``NOT-EQUIVALENT (exit 1)`` in 1 min 50 s, as it must.

Sign-off of the trial (run 57)
------------------------------

The patch's configuration judges the changed RTL and its netlist, and its
frozen check keeps ports, placement, base layers, pins, pin order and
outline against run 54's routed DEF. The whole run took 38 min 43 s:

.. code-block:: text

   signoff run build/metal_eco/notice/sibuyan_scb_notice.toml -D build=build --record
     --out build/signoff/sibuyan_scb_notice                          (run 57)
   PASS  lock, size, structure, design, grid, crossings, antenna, rebuilt,
         placement, macros, parasitics, electrical, slack, corners, power,
         routing, exceptions, clocks, constrained, sdc, ir, rtl
   PASS  frozen       6 of 6 items passed (each 0 changes)
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   FAIL  bench        11 of 16 items passed
           fail run/test=resets: BENCH FAIL at 1730.000 ns: NOTICE: expected
           c000000000000001, seen c000000000000003
   FAIL  gatesim      14 of 24 items passed (the same five tests, synthesized
                      and routed netlists)
   FAIL  coverage, mutants   the bench does not pass on the changed RTL
   OPEN  goals        die_area_um2, as on the base
   SIGNOFF FAIL sibuyan_scb_notice (not signed off): 26 passed; failed: bench,
   coverage, mutants, gatesim; open: goals

The bench fails, as it should. Its reference model expects the release's
NOTICE word after the flushes of the reset tests (``c000000000000001``) and
reads the flag set as well (``...03``), in the RTL, in the synthesized
netlist and in the patched routed netlist alike. The bench is locked to the
release's function, so a real fix of this kind also changes the model and
the bench, which this trial does not. Every check that judges the layout
passed on the patched layout: the frozen check with 0 cells added, removed,
resized or moved and 15 nets rerouted, equivalence of the routed netlist
with the changed RTL's netlist, DRC, LVS, antennas and the electrical
limits.

.. table:: Run 54 (base) and run 57 (functional trial) at sign-off

   ============================== ============ ============
   figure                         run 54       run 57
   ============================== ============ ============
   setup, func, ss                +2.010 ns    +2.010 ns
   setup, shift, ss               +2.344 ns    +2.361 ns
   hold, ff                       +0.049 ns    +0.049 ns
   ``notice_link`` D, setup, ss   +8.686 ns    +8.122 ns
   power (clock)                  105.32 mW    105.32 mW
                                  (10.30 mW)   (10.31 mW)
   cell area                      442,636 um2  442,636 um2
   cells                          36,473       36,473
   wire length                    3.227 m      3.228 m
   ============================== ============ ============

The changed path runs in the link clock (20 ns) and lost 0.56 ns to the
140 um to the spares. The worst shift path moved by 17 ps, which was not
traced to one of the rerouted nets.

An added register (run 59)
--------------------------

The first version of the script stopped on a change that adds a register.
It now puts such a register on the nearest unused spare flip-flop and
clocks it from the leaf net of the nearest base register that shares its
clock in the new netlist. The second trial, ``eco/notice_flop.toml``,
registers the flush's clear in a new flip-flop beside the flag, which then
sets it:

.. code-block:: text

   make metal-eco-function ECO_PATCH=eco/notice_flop.toml           (run 59)
   eco_function: 13262 register, macro and port inputs compared, 1 changed, 1 registers added
   eco_function: 4 base nets reused, 1 gates of the new netlist rebuilt
   eco_function: u_link_tx.flushed$_DFF_PP0_/D (added): l2
   eco_function: u_link_tx.flushed$_DFF_PP0_/RESET_B (added): l3
   eco_function: spare_c28_15 holds the added register u_link_tx.flushed$_DFF_PP0_
   eco: 3 spares used, 10 nets changed
   eco: 13 nets over the used spares routed again
   equivalence of the patched netlist: EQUIVALENT (exit 0)

The script with this change still writes run 57's cone and patch line for
line. The new register takes the link domain's clear and reset from base nets of
the same function, and its clock from ``clknet_leaf_0_clock_link_leaf_net``.
The target took 11 min 38 s. The whole sign-off run (38 min 59 s) ended
like run 57, with one more failure: the frozen check failed on its own
configuration, ``frozen.except names that match no change: spare_c28_15``.
The configuration script excepted the spare flip-flop as for the timing
trial, but a functional patch keeps no logic item, so nothing counted the
flip-flop as changed. The script now leaves that entry out when the logic
item is not kept, and the frozen check alone was run again on the
corrected configuration (``--only frozen``, its own output folder):
``PASS frozen 6 of 6 items passed``, each item 0 changes, with 0 cells
added, removed, resized or moved and 24 nets rerouted (2 min 36 s). Every other check of the layout passed in the whole run.

.. table:: Run 54 (base) and run 59 (added register) at sign-off

   =============================== ============ ============
   figure                          run 54       run 59
   =============================== ============ ============
   setup, func, ss                 +2.010 ns    +2.013 ns
   setup, shift, ss                +2.344 ns    +2.357 ns
   hold, ff                        +0.049 ns    +0.046 ns
   link port-register spread, ss   0.163 ns     0.155 ns
   power (clock)                   105.32 mW    105.33 mW
                                   (10.30 mW)   (10.31 mW)
   nets rerouted                   n/a          24
   =============================== ============ ============

The new flip-flop's clock arrives at 2.456 ns at ss against the link
registers' mean of 2.515 ns, its data has 16.2 ns of setup slack at ss, and
the flag's data holds by 0.391 ns at ff from it. The base's link spread in
the table is from run 56, which rebuilt run 54's layout unchanged.

Wiring alone (run 60)
---------------------

The third trial, ``eco/credit.toml``, lets the fail logger return a
result's credit whether or not the link is open, so the register's new
next state is the OR of the 14 channels' valid bits, which the base already
computes for its staging queue. Its first build stopped in the mapping:

.. code-block:: text

   eco_function: u_fail_logger.credit_return$_DFF_PP0_/D: 1'b1
   ERROR: [OUT-002] no library cell that may be used gives the constant 1

With even odds on every source, a 14-input OR is 0 on one vector in 16,384,
so all 2,048 vectors read it as constant 1. Had the mapping not stopped,
the final equivalence would have. The sources' random words now hold
blocks of 64 vectors with densities of ones from 1/32 to 31/32, and the
notice trials' cones and patches came out as before. The second build:

.. code-block:: text

   make metal-eco-function ECO_PATCH=eco/credit.toml                (run 60)
   eco_function: 1 base nets reused, 0 gates of the new netlist rebuilt
   eco_function: u_fail_logger.credit_return$_DFF_PP0_/D moves to net4377
   eco: u_fail_logger._03255_ has no load left and is removed
   eco: 0 spares used, 1 nets changed
   equivalence of the patched netlist: EQUIVALENT (exit 0)

The fix is one wire. The register's D pin moved to ``net4377`` and only
that net was routed again. The configuration script refused a patch without
a spare, as a timing patch must use one, and now takes it for a functional
patch. The target took 13 min 52 s.

The change is one the locked bench does not observe, since the engine
clears its credit count whenever the link is closed, so this patch went
through the whole sign-off like a release (40 min 43 s):

.. code-block:: text

   signoff run build/metal_eco/credit/sibuyan_scb_credit.toml -D build=build --record
     --out build/signoff/sibuyan_scb_credit                         (run 60)
   PASS  lock, size, design, structure, bench, rebuilt, crossings, grid,
         placement, antenna, parasitics, electrical, corners, slack, macros,
         coverage, mutants, gatesim, power, routing, exceptions, clocks,
         constrained, sdc, ir, rtl
   PASS  frozen       6 of 6 items passed (0 cells added, removed, resized
                      or moved, 2 nets rerouted)
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        die_area_um2, as on the base
   SIGNOFF OPEN sibuyan_scb_credit (not signed off): 30 passed; open: goals

Setup at ss read +2.008 ns (func) and +2.344 ns (shift), hold at ff
+0.049 ns, against +2.010, +2.344 and +0.049 ns on the base. The credit
register's data has +7.752 ns of setup at ss (+7.665 ns on the base, run
56). The sign-off counts two rerouted nets where the stage routed one. A
comparison of the NETS sections of the base's and the patch's DEF (base
``build/layout/eco.def``, patch ``build/metal_eco/credit/eco.def``) finds
the second: the removed net ``u_fail_logger._03255_``, whose wires are gone.
``net4377`` is the only net present in both whose routing differs.

The three trials' configurations were written before the stage named met5
and via4 among the frozen layers, and before its contact check. That check
was run afterwards on their layouts against run 54's DEF and passed on all
three: 23 contacts added and 22 removed for run 57, 38 and 36 for run 59,
and 1 and 2 for run 60, each on an li1 pin of its net, and no li1 wire.

What the path does not do
-------------------------

A register that is not a rising-edge flip-flop with an active-low reset or
none, or a new macro, stops the script with a message. A changed clock gate
enable would need its copies from the tree stage changed too, and is not
handled. Simulation on 2,048 random vectors chooses what to rebuild and
which base nets to reuse. It can take a net for equal where the function
differs in a state the vectors missed, and then the equivalence check at
the end fails; it never passes a wrong patch. Three changes were tried,
two in the link region, which both drew on cluster c28, and one in the
spine, which needed no spare.
