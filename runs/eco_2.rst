Metal-only trial patch
======================

The metal-only stage (the flow set-up notes, Metal-only changes) was proven
on one function-neutral patch, ``eco/trial.toml``, on release 1.4's base
(run 54's layout, in the working build folder, the same DEF as the clean
clone's). The trial of record is run 61: ``make metal-eco`` built it in
``build/metal_eco/trial`` in 1 min 27 s, and ``make metal-eco-signoff``
with ``--record`` judged it with its own configuration,
``build/metal_eco/trial/sibuyan_scb_trial.toml``, in its own folder in
39 min 30 s. It replaces run 55, whose hold endpoints came from the wrong
report (below). The trial is not a release.

The patch
---------

- (a) A spare ``dlygate4sd3_1`` ahead of each of the ten endpoints with the
  least hold slack at ff in the sign-off run on the base (run 56, the
  clean-clone rebuild of run 54, ``timing/MODE/ff_n40C_1v95/sta.tsv``:
  +0.049 to +0.076 ns, the same ten in both modes). All ten are scan data
  inputs (``SCD``) fed by the register before them in their chain: three in the link's
  transmit FIFO, three in the fail logger, two in the decoder and two in
  channels 9 and 11.
- (b) The fail logger's ``result_shift[0]`` register, with 15 functional
  loads and the next scan cell, cloned into the spare ``dfrtp_1`` of
  cluster c29 on the same data, clock leaf and reset. The eight farthest
  loads moved to the clone.
- (c) Channel 6's NAND ``_0889_`` (``nand2_2``, 15 loads, both inputs from
  ``inv_2`` cells) cloned into the spare ``nand2_1`` of cluster c50, 21 um
  away. The six loads nearest that spare moved to it.

.. table:: Spares used in run 61 (``used_spares.txt``; um: the detour from the
   net's driver through the spare to the pin, or * the distance to the
   original plus the distance to its moved loads' centre)

   ================ ================= ============================================== ======
   spare            cell              use                                            um
   ================ ================= ============================================== ======
   ``spare_c30_13`` ``dlygate4sd3_1`` ``u_fail_logger.work_mismatch[5]`` SCD         340.2
   ``spare_c28_13`` ``dlygate4sd3_1`` ``u_link_tx.g_entry[7].word[52]`` SCD          266.4
   ``spare_c05_13`` ``dlygate4sd3_1`` ``g_channel[11].u_channel.chain_mask[44]`` SCD 237.6
   ``spare_c36_13`` ``dlygate4sd3_1`` ``u_decoder.rows_open`` SCD                    243.9
   ``spare_c28_14`` ``dlygate4sd3_1`` ``u_link_tx.g_entry[5].word[50]`` SCD          240.8
   ``spare_c36_14`` ``dlygate4sd3_1`` ``u_decoder.row_in_pattern[1]`` SCD            350.4
   ``spare_c09_14`` ``dlygate4sd3_1`` ``g_channel[9].u_channel.chain_mask[11]`` SCD  141.8
   ``spare_c31_14`` ``dlygate4sd3_1`` ``u_fail_logger.stage_mismatch[4][66]`` SCD    172.4
   ``spare_c29_13`` ``dlygate4sd3_1`` ``u_link_tx.g_entry[6].word[18]`` SCD          341.0
   ``spare_c29_14`` ``dlygate4sd3_1`` ``u_fail_logger.result_shift[0]`` SCD          134.2
   ``spare_c29_15`` ``dfrtp_1``       clone of ``u_fail_logger.result_shift[0]``     88.9 *
   ``spare_c50_05`` ``nand2_1``       clone of ``g_channel[6].u_channel._0889_``     34.2 *
   ================ ================= ============================================== ======

What the stage did
------------------

Twelve spares were taken off their ties, and 37 nets changed (the twelve new
nets, the nets that the spares now load, the split nets and the tie nets of
the used spares' clusters). Twenty-one more nets whose met1 crossed a used
spare lost their wires, so that the spares' pins have access, and 58 nets
in all were routed again. Two are clock nets: the clone's leaf net, which
takes one more sink, and one leaf net released over a used spare. The other
36,333 routed nets were held as they were. The router ended with 0
violations and cured antennas with metal alone. No cell was added, moved,
removed or resized. The contact check (``reports/eco_contacts.txt``) found
95 contacts added and 83 removed, each on an li1 pin of its net, and no li1
wire. It was first run by hand on run 61's layout after the build. With
the check in the stage, ``make metal-eco`` then built the trial again end
to end (2 min 5 s), with the same DEF (MD5 ``361e46dc7902...``) and the
check passing. The 58 nets (``changed_nets.txt``):

.. code-block:: text

   changed by the patch (37): eco_trial_net1 to eco_trial_net12, the tie nets
     spare_c05_lo spare_c09_lo spare_c28_lo spare_c29_lo spare_c30_lo
     spare_c31_lo spare_c36_lo spare_c50_hi, and _01621_ _02118_ _02404_
     _03650_ _03690_ _03710_ g_channel\[6\].u_channel._0414_ net4030 net6905
     net7671 u_fail_logger._03064_ u_fail_logger.result_shift\[0\]
     u_link_tx.g_entry\[0\].word\[56\] u_link_tx.g_entry\[5\].word\[52\]
     u_link_tx.g_entry\[6\].word\[50\] u_row_dist.read_first
     clknet_leaf_17_clock_leaf_spine_2_net
   over a used spare (21): _01086_ _02914_ _04139_ _05851_
     clknet_leaf_15_clock_leaf_spine_2_net g_mask_edge\[1\].mask_edge\[25\]
     net1396 net144 net1716 net3558 net407 net5703 net6566 net6717 net7641
     net8858 net8871 u_link_tx._0053_ u_link_tx._0054_ u_link_tx._0321_
     u_link_tx._0521_

The spare check on the patched layout, with used spares allowed, found 54
of 62 clusters still complete. The trial took delay cells from seven
clusters (c05, c09, c28, c29, c30, c31, c36) and a NAND from c50, so
7,136 logic cells (worst 382.9 um, the engine's pattern counter on the
spine) now lie beyond 200 um of a complete cluster. The distance rule
holds for the base, and a later fix on a patched layout has fewer clusters
to draw on.

Sign-off of the trial (run 61)
------------------------------

.. code-block:: text

   signoff run build/metal_eco/trial/sibuyan_scb_trial.toml -D build=build --record
     --out build/signoff/sibuyan_scb_trial                           (run 61)
   PASS  lock, size, design, structure, bench, rebuilt, crossings, grid,
         coverage, placement, antenna, parasitics, electrical, corners,
         slack, macros, mutants, gatesim, power, routing, exceptions,
         clocks, constrained, sdc, ir, rtl
   PASS  frozen       10 of 10 items passed, 546 s
           note: logic: frozen.except allows 9 changes
   PASS  equiv        6 of 6 items passed, 625 s
   PASS  lvs          11 of 11 items passed, 1567 s
   PASS  drc          3 of 3 items passed, 2356 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 4.5615e+06 (at most 3.47e+06) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sibuyan_scb_trial (not signed off): 30 passed; open: goals;
   not applicable: levels, faults, record

The frozen check held the patched layout to run 54's routed DEF with
ports, logic, placement, base layers, pins, pin order and outline kept, and
the layers met5 and via4. Each of its ten items read 0 changes and no
except name went unmatched, with 0 cells added, removed, resized or moved
and 58 nets rerouted. Equivalence with the synthesized netlist was proven.
The ``sibuyan_scb_trial`` rows of ``signoff.csv`` are now run 61's. The
worst path of each mode and corner is in ``eco_2_paths.txt``.

.. table:: The ten endpoints at sign-off, run 56 (base) and run 61 (trial)
   (hold alike in both modes, setup in func)

   ================================================ ========= ========= ========== ==========
   endpoint (``SCD``)                               hold ff   hold ff   setup ss   setup ss
                                                    base      trial     base       trial
   ================================================ ========= ========= ========== ==========
   ``u_fail_logger.work_mismatch[5]``               +0.049    +0.723    +10.838    +8.621
   ``u_link_tx.g_entry[7].word[52]``                +0.061    +0.702    +10.677    +8.385
   ``g_channel[11].u_channel.chain_mask[44]``       +0.065    +0.650    +10.682    +8.662
   ``u_decoder.rows_open``                          +0.066    +0.657    +10.423    +8.509
   ``u_link_tx.g_entry[5].word[50]``                +0.066    +0.665    +10.718    +8.578
   ``u_decoder.row_in_pattern[1]``                  +0.071    +0.740    +10.793    +8.523
   ``g_channel[9].u_channel.chain_mask[11]``        +0.071    +0.591    +10.759    +9.103
   ``u_fail_logger.stage_mismatch[4][66]``          +0.071    +0.590    +10.901    +9.215
   ``u_link_tx.g_entry[6].word[18]``                +0.074    +0.741    +10.684    +8.221
   ``u_fail_logger.result_shift[0]``                +0.076    +0.567    +10.661    +9.047
   ================================================ ========= ========= ========== ==========

Every one of the ten rose above the aim of +0.10 ns, to +0.567 to +0.741
ns, and each still has more than 8 ns of setup slack at ss in ``func`` (the
setup column, and more than 35 ns in ``shift``). The worst hold of the trial is
the eleventh endpoint of the base, ``u_link_tx.g_entry[7].word[30]`` SCD,
at +0.071 ns (+0.077 ns on the base), which the patch did not touch.

.. table:: Run 56 (base) and run 61 (trial) at sign-off

   ============================== ============ ============
   figure                         run 56       run 61
   ============================== ============ ============
   setup, func, ss                +2.010 ns    +2.010 ns
   setup, shift, ss               +2.344 ns    +2.337 ns
   hold, ff                       +0.049 ns    +0.071 ns
   clock latency                  3.550 ns     3.554 ns
   clock skew                     0.360 ns     0.388 ns
   port-register spread           0.178 ns     0.180 ns
   power (clock)                  105.32 mW    105.34 mW
                                  (10.30 mW)   (10.32 mW)
   cell area                      442,636 um2  442,636 um2
   cells                          36,473       36,473
   wire length                    3.227 m      3.230 m
   ============================== ============ ============

The flow's own extraction gave the same picture: setup at ss +1.809 ns on
the base's ECO database and +1.795 ns (``func``) and +2.400 ns (``shift``)
on the patch, hold at ff +0.064 ns and +0.077 ns. The clone's extra sink on
a leaf net raised the skew by 28 ps, within the 0.396 ns of release 1.3's
bar. The die-area goal is open as on the base, and the pending row's key covers
the trial's configuration, with the same reason.

The first trial (run 55)
------------------------

Run 55 put its ten delay cells on endpoints taken from the flow's own
timing of the base (its patch file says the base's ECO timing, 0.064 to
0.073 ns), not from sign-off's. Which report they were read from is not
kept. The flow's extraction times the chain output ports lower than
sign-off does, so eight of the ten were chain output ports (``ch4_si``, ``ch5_si``) in the north-east corner, which
sign-off read at about +0.20 ns, and only two were among sign-off's ten
worst (``work_mismatch[5]`` and ``g_entry[7].word[52]``). The delays on the
ports drew spares from up to 701 um of detour and cost 3.2 to 3.5 ns of
setup on those ports at ss, so the trial's ``func`` setup fell from +2.010
to +0.452 ns at sign-off, and sign-off's worst hold was +0.063 ns
(``g_entry[5].word[50]``). Its whole sign-off run (37 min) ended SIGNOFF
OPEN with the same open goal, the frozen check at 8 of 8 items with 55 nets
rerouted and equivalence proven. It showed the stage, but not the patch
that the plan asked for, so run 61 took the ten endpoints from sign-off's
own timing. The flow's extraction reads a chain output port about 0.1 ns
lower at ff than sign-off's (``ch1_si[1]``: +0.089 ns in a session on run
54's database with its extraction, +0.193 ns at sign-off). On the register
endpoints the two agree within about 0.03 ns, the flow reading higher.

What the frozen check cannot express
------------------------------------

The frozen logic rule accepts delay cells and cloned gates as the same
logic, but a cloned register is a new register, and every register that
reads it through a moved load differs too. The patch therefore excepts the
spare flip-flop and the eight ``u_fail_logger.stage_shift[*][0]`` registers
that the check named, with the reason that the clone takes the original's
data, clock and reset; the equivalence check against the synthesized
netlist proves the function. An except entry names those registers as a
whole, so for them the frozen check would also pass a change that the
patch did not intend; equivalence is what covers them. The plan's rule that
only spares change cannot be written for a cloned register in [frozen]
alone. This is a limit of the rule as the check defines it, not a fault of
the command.

Nor can the plan's rule that li1 stays be written there. With ``li1``
among the frozen layers, the frozen check alone on run 61's layout failed
on li1 changes on 44 nets, and each change that it names is a new contact
(``L1M1_PR new at ...``), because a contact's via
has its own li1 enclosure, even where it lies on the pin. The
configuration therefore names met5 and via4, and the stage's own contact
check stands in for li1 (``scripts/contact_check.py``): it passed on run
61 and on the layouts of the functional trials (runs 57, 59 and 60), and failed as it must on a
copy of run 61's DEF with one contact moved 1 um off its pin (``make
metal-eco-contacts-fault``). The configuration's single ``reason`` covers
the spare flip-flop and the eight registers together, since the check
takes one reason for all its except names.

Run 55's first build
--------------------

The first build of run 55's trial took the spares in the patch's order and put
the port delays after the ports' buffers, and cloned the receive FIFO's
NAND ``u_link_rx._0122_``, whose nearest spare was 110 um away. Its whole
sign-off run failed the electrical check: the NAND's input driver
(``u_link_rx._0121_``, a ``nor2_1``) drove 40.6 fF against 20.2 fF with a
2.75 ns slew over the 114 um wire to the clone, and two delay cells 356 and
373 um from their ports drove the port's load over that wire (119.7 and
104.9 fF against 100.7 fF). The stage now matches delays to spares by the
shortest longest detour, puts a port's delay ahead of its buffer, fails on
any slew or capacitance miss, and the patch clones a gate with a spare
close by and strong input drivers. The new limit check was seen to fail
once: with the port delays ahead of the buffers but the spares still taken
in order, the last two delays came from 701 and 746 um of detour, and the
stage stopped on 6 pins over a limit (``spare_c51_14/X`` at 1.54 ns of slew
and 0.10 pF).
