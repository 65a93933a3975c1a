Metal-only trial patch
======================

The metal-only stage (the flow set-up notes, Metal-only changes) was proven
on one function-neutral patch, ``eco/trial.toml``, on release 1.4's base
(run 54's layout, in the working build folder, the same DEF as the clean
clone's). ``make metal-eco`` built it in ``build/metal_eco/trial`` in 1 min
31 s, and ``make metal-eco-signoff`` with ``--record`` judged it with its own
configuration, ``build/metal_eco/trial/sibuyan_scb_trial.toml``, in its own
folder (run 55). The trial is not a release.

The patch
---------

- (a) A spare ``dlygate4sd3_1`` on each of the ten endpoints with the least
  hold slack at ff on the base (0.064 to 0.073 ns): two scan inputs of
  registers and eight chain output ports in the north-east corner. On a
  port the delay goes ahead of the port's buffer.
- (b) The fail logger's ``result_shift[0]`` register, with 15 functional
  loads and the next scan cell, cloned into the spare ``dfrtp_1`` of
  cluster c29 on the same data, clock leaf and reset; the eight farthest
  loads moved to the clone.
- (c) Channel 6's NAND ``_0889_`` (``nand2_2``, 15 loads, both inputs from
  ``inv_2`` cells) cloned into the spare ``nand2_1`` of cluster c50, 21 um
  away; the six loads nearest that spare moved to it.

.. table:: Spares used (``used_spares.txt``; um: the detour from the net's driver
   through the spare to the pin, or * the distance to the original plus the
   distance to its moved loads' centre)

   ================ ================= ========================================== ======
   spare            cell              use                                        um
   ================ ================= ========================================== ======
   ``spare_c29_14`` ``dlygate4sd3_1`` ``u_fail_logger.work_mismatch[5]`` SCD     279.5
   ``spare_c28_14`` ``dlygate4sd3_1`` ``u_link_tx.g_entry[7].word[52]`` SCD      259.7
   ``spare_c59_13`` ``dlygate4sd3_1`` ``ch5_si[7]``                              333.5
   ``spare_c60_14`` ``dlygate4sd3_1`` ``ch5_si[18]``                             310.7
   ``spare_c58_13`` ``dlygate4sd3_1`` ``ch4_si[14]``                             124.2
   ``spare_c58_14`` ``dlygate4sd3_1`` ``ch4_si[52]``                             372.5
   ``spare_c60_13`` ``dlygate4sd3_1`` ``ch4_si[51]``                             612.9
   ``spare_c57_14`` ``dlygate4sd3_1`` ``ch4_si[6]``                              701.2
   ``spare_c51_14`` ``dlygate4sd3_1`` ``ch5_si[23]``                             671.0
   ``spare_c59_14`` ``dlygate4sd3_1`` ``ch5_si[11]``                             329.2
   ``spare_c29_15`` ``dfrtp_1``       clone of ``u_fail_logger.result_shift[0]`` 88.9 *
   ``spare_c50_05`` ``nand2_1``       clone of ``g_channel[6].u_channel._0889_`` 34.2 *
   ================ ================= ========================================== ======

What the stage did
------------------

Twelve spares were taken off their ties; 37 nets changed (the twelve new
nets, the nets that the spares now load, the split nets and the tie nets of
the used spares' clusters). Eighteen more nets whose met1 crossed a used
spare lost their wires, so that the spares' pins have access, and 55 nets in
all were routed again. Three are clock nets: the clone's leaf net, which
takes one more sink, and two leaf nets released over used spares. The other
36,336 routed nets were held as they were. The router ended with 0
violations and cured antennas with metal alone; no cell was added, moved,
removed or resized. The spare check on the patched layout, with used spares allowed, found 54
of 62 clusters still complete. The trial took a delay cell from eight
clusters, so 6,516 logic cells (worst 723.5 um, in the north-east corner)
now lie beyond 200 um of a complete cluster: the distance rule holds for the
base, and a later fix on a patched layout has fewer clusters to draw on.

.. table:: Timing before and after, the flow's own extraction
   (base: run 54's ECO database; trial: the patched database)

   ============================================ ========== ==========
   figure                                       base       trial
   ============================================ ========== ==========
   worst setup, func, ss                        +1.809 ns  +0.502 ns
   worst setup, shift, ss                       n/a        +2.393 ns
   worst hold, func, ff                         +0.064 ns  +0.075 ns
   worst hold, shift, ff                        +0.064 ns  +0.079 ns
   hold at ff, ``work_mismatch[5]`` SCD         +0.064 ns  +0.667 ns
   hold at ff, ``ch5_si[7]``                    +0.070 ns  +0.739 ns
   hold at ff, ``ch5_si[18]``                   +0.071 ns  +0.741 ns
   hold at ff, ``g_entry[7].word[52]`` SCD      +0.072 ns  +0.710 ns
   hold at ff, ``ch4_si[14]``                   +0.072 ns  +0.584 ns
   hold at ff, ``ch4_si[52]``                   +0.072 ns  +0.769 ns
   hold at ff, ``ch4_si[51]``                   +0.073 ns  +0.981 ns
   hold at ff, ``ch4_si[6]``                    +0.073 ns  +0.944 ns
   hold at ff, ``ch5_si[23]``                   +0.073 ns  +0.992 ns
   hold at ff, ``ch5_si[11]``                   +0.073 ns  +0.747 ns
   setup at ss, ``ch5_si[23]``                  +4.038 ns  +0.502 ns
   setup at ss, ``ch4_si[51]``                  +4.035 ns  +0.60 ns
   setup at ss, ``ch4_si[6]``                   +4.033 ns  +0.79 ns
   ============================================ ========== ==========

Every one of the ten endpoints rose above the aim of +0.10 ns, by 0.5 to
0.9 ns. In the sign-off run's own timing (``timing/MODE/ff_n40C_1v95/sta.tsv``,
the worst pin of each register) the ten read +0.285 ns
(``work_mismatch[5]``, whose data pin now binds) to +1.146 ns
(``ch5_si[23]``) in both modes. The worst hold moved to ``ch1_si[1]`` (+0.075 ns), which the patch
did not touch. The cost is setup on the delayed chain ports: a
``dlygate4sd3_1`` behind a detour of up to 701 um takes 3.2 to 3.5 ns at ss
from ports whose budget left 4.0 ns. The hold need was 0.03 ns, which a
spare buffer nearby would meet for far less. The aim of the trial was a
spare of each kind, and the plan's delay cells were used as it names them.

Sign-off of the trial (run 55)
------------------------------

.. code-block:: text

   signoff run build/metal_eco/trial/sibuyan_scb_trial.toml -D build=build --record
     --out build/signoff/sibuyan_scb_trial                           (run 55)
   PASS  lock, size, design, structure, bench, grid, rebuilt, crossings,
         antenna, coverage, placement, macros, parasitics, electrical,
         corners, slack, mutants, gatesim, power, routing, exceptions, clocks,
         constrained, sdc, ir, rtl
   PASS  frozen       8 of 8 items passed, 527 s
           note: logic: frozen.except allows 9 changes
   PASS  equiv        6 of 6 items passed, 632 s
   PASS  lvs          11 of 11 items passed, 1561 s
   PASS  drc          3 of 3 items passed, 2249 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 4.5615e+06 (at most 3.47e+06) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sibuyan_scb_trial (not signed off): 30 passed; open: goals;
   not applicable: levels, faults, record

The frozen check held the patched layout to run 54's routed DEF with
ports, logic, placement, base layers, pins, pin order and outline kept.
The worst path of each mode and corner is in ``eco_2_paths.txt``.
The frozen check's items each read 0 changes (ports, logic, placement, base layers, pins,
pin order, outline) and no except name went unmatched, with 0 cells added,
removed, resized or moved and 55 nets rerouted. Equivalence with the
synthesized netlist was proven for all 990 outputs, 9,292 registers' next
states (the clone among them), their clocks and resets, and 529 macro
inputs. The run took 37 minutes, most of it in DRC.

.. table:: Run 54 (base) and run 55 (trial) at sign-off

   ============================== ============ ============
   figure                         run 54       run 55
   ============================== ============ ============
   setup, func, ss                +2.010 ns    +0.452 ns
   setup, shift, ss               +2.344 ns    +2.335 ns
   hold, ff                       +0.049 ns    +0.063 ns
   clock latency                  3.550 ns     3.555 ns
   clock skew                     0.360 ns     0.389 ns
   port-register spread           0.178 ns     0.179 ns
   power (clock)                  105.32 mW    105.34 mW
                                  (10.30 mW)   (10.31 mW)
   cell area                      442,636 um2  442,636 um2
   cells                          36,473       36,473
   wire length                    3.227 m      3.232 m
   ============================== ============ ============

The worst capacitance is a trial delay's output (``spare_c51_14/X``, 96.6 fF
against 100.7 fF at ss). The clone's extra sink on a leaf net raised the
skew by 29 ps, within the 0.396 ns of release 1.3's bar. The die-area goal
is open as on the base; the pending row's key covers the trial's
configuration, with the same reason.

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

The first build
---------------

The first build of the trial took the spares in the patch's order and put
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
