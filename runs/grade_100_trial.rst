100 MHz grade: placed trial at 10 ns
====================================

Run 65 takes the sources of commit d1c2c48 (release 1.5's function in
``rtl/``) through synthesis, placement and the clock tree stage with the
core clock at 10 ns, to see which paths the faster grade asks to change
before any of them is touched. The RTL and every flow setting are those of
that commit, and only the functional constraints differ: the flow read
``constraints/func_100.sdc`` through ``FUNC_SDC`` (the flow set-up notes,
Constraints of a speed grade), in a build folder of its own,
``/var/cache/trial100_build``, with four threads (``make place`` and ``make
cts``, ``THREADS=4``). Synthesis to placement took 51 s of wall time and
the tree stage 2 min 33 s.

Each database was then measured with ``make grade-paths`` at the slow
corner against ``func_100.sdc``, with placement's wire estimates. For
comparison the same measurement ran on an 80 MHz placement of the same
sources, built with ``func.sdc`` in ``/var/cache/grade_build``, and timed
there at 10 ns. The measurement agrees with the flow's own reports:
+0.793 ns on the trial's placement and +1.767 ns on the 80 MHz placement
read against ``func.sdc``, both as the placement stage wrote them. After
the tree the measurement reads one corner and gives +0.394 ns, where the
tree stage, with both corners loaded, reported +0.385 ns.

Slack by class
--------------

Register paths count every endpoint that a register reaches inside the
block: data pins, clock gate enables, SRAM inputs and the recovery checks
behind the reset synchronizers. The last row is the worst slack less the
stage's setup margin (1.0 ns placed, 0.6 ns after the tree).

.. table:: Worst setup slack and TNS by class, slow corner, 10 ns (ns;
   run 65 placed and after the tree, and the 80 MHz placement)

   ========================== ======== ====== ======== ====== ======== ======
   class                      placed   TNS    tree     TNS    80 MHz   TNS
   ========================== ======== ====== ======== ====== ======== ======
   register paths             +1.074   0      +0.717   0      -0.733   -3.352
   chain inputs (896)         +1.292   0      +0.394   0      +1.730   0
   chain outputs (924)        +0.793   0      +0.572   0      +0.085   0
   SRAM reads                 +2.225   0      +3.125   0      +1.726   0
   link inputs (66)           +5.983   0      +7.218   0      +6.684   0
   link outputs (66)          +8.822   0      +8.630   0      +8.496   0
   ``rst_core_n``, 10 ns      +8.858   0      +8.863   0      +8.513   0
   ``rst_link_n``, 10 ns      +8.933   0      +8.913   0      +7.685   0
   ``clk_core`` to link       +6.765   0      +6.940   0      +6.705   0
   ``clk_link`` to core       +6.568   0      +6.562   0      +6.793   0
   worst against the margin   -0.207          -0.206          -1.733
   ========================== ======== ====== ======== ====== ======== ======

Nothing fails at 10 ns on the trial's own placement or tree, and the
register paths keep their stage margins. Only the chain ports fall short of
them: the outputs by 0.207 ns at placement, the inputs by 0.206 ns and the
outputs by 0.028 ns after the tree. Against the 0.3 ns margin that the
chain ports keep inside their 2.7 ns, every port still passes (+0.094 ns
at worst, after the tree). The 80 MHz placement misses 10 ns on 26
endpoints, so the grade needs its own placement repair, which is what the
trial gives. The tree stage stopped at its last check, after writing its
database and reports: ``dft_se`` has a net of fanout 66 against the
check's 64 (earlier 80 MHz builds reach 60, and the trial's placement
already 64). ``dft_se`` is a constant in the timing of both modes, so the
check stopped the stage, not the timing.

No unit of the trial has a failing endpoint, so its TNS is 0 throughout.

.. table:: Register paths by unit, worst endpoint (ns)

   ==================== =============== =============== ================================
   unit                 run 65 placed   run 65 tree     80 MHz placement (TNS, failing)
   ==================== =============== =============== ================================
   ``u_decoder``        +1.074          +0.717          -0.733 (-2.184, 4)
   ``u_fail_logger``    +1.250          +1.002          +0.098
   ``u_link_rx``        +1.788          +1.121          +1.009
   ``u_link_tx``        +3.704          +1.390          +1.403
   ``u_engine``         +1.682          +1.574          +0.896
   ``u_pattern_buffer`` +1.784          +1.727          +0.599
   ``g_channel[*]``     +2.461          +1.769          -0.056 (-1.168, 22)
   ``u_row_dist``       +6.003          +3.317          +5.693
   ==================== =============== =============== ================================

The worst register path is the same in all three, the decoder's row count
(``rows_high[15]`` in run 65, ``rows_high[14]`` on the 80 MHz placement):

.. code-block:: text

   run 65, tree stage, slow corner
   Startpoint: u_decoder.size_step[0]$_DFFE_PP0P_
   Endpoint:   u_decoder.rows_high[15]$_DFFE_PP0P_
      0.881    4.581 v u_decoder.size_step[0]$_DFFE_PP0P_/Q
      0.950   10.622 v u_decoder._1939_/COUT (sky130_fd_sc_hd__fa_1)
              11.937   data arrival time
               0.717   slack (MET)

From ``size_step`` the path passes the ``sizing`` compare, the select of
the shift-and-add and a 17-bit ripple sum into ``rows_high``, 8.2 ns from
the clock pin after the tree. The 80 MHz placement's 22 channel failures
are recovery checks of ``g_channel[13]``'s registers, at the far end of the
core reset's buffered net from the west strip. On the trial's placement
every recovery check has +2.510 ns or more.

Chain ports
-----------

A chain port has 2.7 ns of the 10 ns period: the budget of 6.9 ns outside
and 0.4 ns of uncertainty leave that much from the mean clock arrival to an
output, or from an input to its register. In the table, clock is what the
register's own clock arrival costs against the mean, cell is the register's
clock-to-output (outputs) or setup time (inputs), hold is the hold repair's
delay cells, and other is mostly the derate between the late reference
arrival and the mean. Used is 2.7 ns less the slack.

.. table:: Worst chain ports split into their parts (ns)

   ============== ========== ======= ====== ======== ====== ====== ====== ======= =============
   port           stage      slack   clock  cell     wire   hold   other  used    against 2.4
   ============== ========== ======= ====== ======== ====== ====== ====== ======= =============
   ``ch9_ce``     placed     +0.793  0      0.862    1.045  0      0      1.907   +0.493
   ``ch13_ce``    placed     +0.875  0      0.731    1.094  0      0      1.825   +0.575
   ``ch6_so[23]`` placed     +1.292  0      0.346    1.062  0      0      1.408   +0.992
   ``ch10_ce``    tree       +0.572  +0.144 0.695    1.178  0      +0.111 2.128   +0.272
   ``ch13_ce``    tree       +0.628  +0.078 0.880    1.003  0      +0.111 2.072   +0.328
   ``ch6_se``     tree       +0.631  +0.095 0.701    1.161  0      +0.112 2.069   +0.331
   ``ch10_so[2]`` tree       +0.394  +0.288 0.451    0.157  1.249  +0.161 2.306   +0.094
   ``ch9_so[26]`` tree       +0.402  +0.211 0.454    0.207  1.265  +0.161 2.298   +0.102
   ============== ========== ======= ====== ======== ====== ====== ====== ======= =============

The outputs that bind are the channels' ``ce`` and ``se``. Each comes from
one register in the channel, which also drives the busy term
(``clock_enable``) or the shift-out clock gate's enable (``scan_enable``),
and reaches its pin through three to five inverters and buffers, about 1.0
to 1.2 ns. The inputs have their capture register at the pin (0.16 to
0.21 ns of wire) but pass a hold cell: after
the tree, 844 of the 896 inputs carry one, 1.133 ns at the slow corner on
average and 1.265 ns at most. 783 of them are ``dlygate4sd3_1``, which the
tree stage offers the chain inputs for their hold at the fast corner, and
61 are ``dlygate4sd1_1``. At 80 MHz that delay came out of a 5.2 ns window
and did not show.

Changes that the paths call for
-------------------------------

- Chain inputs (``ch10_so[2]``, +0.394 ns after the tree, 0.206 ns under
  the margin): the hold delay. The hold cell takes 1.25 of the 2.7 ns, so
  the hold need at the fast corner must be met with less delay at the slow
  one. A ``dlygate4sd3_1`` gives at most 0.40 ns at the fast corner
  (``flow/setup.tcl``) and 1.25 ns at the slow one here. We should measure
  each input's need at the grade (``make hold-need``) and offer the
  smallest cells that meet it, or move the capture registers' clock
  arrival, which trades hold against setup one for one. No RTL change or
  placement helps, since the register already sits at the pin.
- Chain outputs ``chN_ce`` and ``chN_se`` (``ch9_ce`` +0.793 ns placed,
  ``ch10_ce`` +0.572 ns after the tree): port-only registers. A second copy
  of ``clock_enable`` and ``scan_enable`` in each channel that drives only
  its pin, placed beside it, takes the 1.0 to 1.2 ns of wire and buffers
  off the path. The registers' own clock arrival (up to 0.144 ns late) is
  the smaller part.
- Decoder row count (``size_step`` to ``rows_high``, +0.717 ns after the
  tree, -0.733 ns on the 80 MHz placement): RTL pipelining. A registered
  ``sizing`` flag, set one cycle ahead from the next ``size_step``, takes
  the compare off the adder's select without changing a cycle of the
  function. It keeps 0.117 ns over the tree margin now, which global
  routing can use up.
- The core reset's net to the far channels (``g_channel[13]`` recovery,
  -0.056 ns on the 80 MHz placement): drive and placement, which the
  grade's own placement repair already gives (+2.510 ns). It needs no RTL
  change, but it must be watched at global route.
- The ``dft_se`` buffer tree: the trial's tree stage stopped on it, so the
  grade's flow must rebuild that tree within the fanout of 64 after its
  repairs. This is a flow change, not a timing one.

SRAM reads (+2.225 ns placed), the reset bounds (+8.858 ns at 10 ns), the
crossings (+6.568 ns) and the link ports (+5.983 ns) need nothing.

What was not measured
---------------------

Placement times with ideal clocks and the tree stage with placement's wire
estimates. No run went to global or detailed routing, extraction or the
sign-off timing. The measurement covers setup at the slow corner in the
functional mode only: hold, the fast corner and the shift mode at this
layout were not measured by it (the tree stage's own report gives
+0.080 ns of hold at the fast corner). Run 65 is one run with one seed. The
80 MHz placement was measured at placement alone, since its tree was not
built.
