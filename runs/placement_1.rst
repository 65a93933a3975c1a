First floorplan and placement
=============================

Runs 1 to 3 took three successive RTL drops from synthesis through
floorplan, scan swap, global placement, chain stitching, repair and legal
placement. The floorplan did not change between them.

.. image:: placed.png
   :width: 400

Outline
-------

The die is 1991.3 x 1999.2 um (aspect 1.004), with the core 11 um inside.
The eight pattern macros stand in two columns of four east of a west strip
of 519.8 um, which is as wide as the fail macro plus 20 um on each side.
The fail macro sits at the strip's south end. The three channels between
macro rows are 75.6 um each, because 200 nets meet at each mouth against
2.65 usable horizontal tracks per micron on met1 and met3. The north, south
and east strips came out at 43.1, 40.0 and 43.0 um.

.. table:: Outline against utilization (run 3)

   ======================================= ==============
   figure                                  value
   ======================================= ==============
   standard cells and taps, placed         412,000 um2
   macros                                  2,467,000 um2
   core                                    3,894,000 um2
   core less macros                        1,427,000 um2
   utilization                             28.9%
   core that 46% would give                3,363,000 um2 (1,834 um square)
   ======================================= ==============

At 46% the core would be 1,834 um on a side, but the macro array alone
needs 1,969 um across (west strip, two columns of 683.1 um and the east
strip) and 1,977 um from north to south (four rows of 416.5 um, three
channels and two strips). The outline is therefore the smallest that holds
the macros, and utilization is listed as a miss at 28.9% with that cause.

Timing
------

All three runs met the placement margin with room to spare. In run 3 the
worst setup slack was +2.956 ns with no negative slack, which is 1.956 ns
beyond the 1.0 ns placement margin. The worst paths were chain port paths
and the decoder's reply register:

.. code-block:: text

   ch12_ce (output)                    5.20    2.24    2.96 (MET)
   u_decoder.reply_value[9]/D         11.41    8.44    2.97 (MET)
   g_channel[7].u_channel.captured[51] 11.66   8.65    3.01 (MET)

Global placement overflow ended at 0.099. Repair added 830 buffers for
slew and capacitance and 941 for timing, and resized 6,791 cells. The 16
scan chains were 15 of 552 to 553 flip-flops on ``clk_core`` and one of 632
on ``clk_link``.

Checks run
----------

The floorplan check passed on the placed DEF and failed, as it should, on a
copy with ``ch0_si[5]`` moved to the east edge. Equivalence of the stitched
netlist against the RTL was proved with ``dft_se`` held low. The early
sign-off run on the placed DEF passed lock, taps, exceptions, constrained
and sdc once the port drivers and loads were given in the configuration.
Nothing after placement was run for these records.
