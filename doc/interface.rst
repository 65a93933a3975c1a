Sibuyan-SCB interface specification
===================================

This is what the controller and the core groups see of the bridge: its
ports, the packets on the link, the registers, the replies, and what happens
when two requests meet on one resource. A testbench written from this
document and the row, ring, phase shifter, mask and compactor rules of the
specification can check every output of the bridge.

Ports
-----

.. table:: Ports (``CHANNELS`` = C, 10 to 14; N = 0 to C-1)

   =========================== ===== ============ ====== ===============================================
   port                        dir   clock        edge   function
   =========================== ===== ============ ====== ===============================================
   ``clk_core``                in                 west   core clock, 80 MHz (100 MHz in the faster grade)
   ``clk_link``                in                 west   link clock, 50 MHz
   ``rst_core_n``              in    async        west   core reset, active low
   ``rst_link_n``              in    async        west   link reset, active low
   ``link_in_valid``           in    clk_link     west   a word is offered on ``link_in_data``
   ``link_in_data[63:0]``      in    clk_link     west   link word, controller to bridge
   ``link_in_ready``           out   clk_link     west   the bridge takes the word at this edge
   ``link_out_valid``          out   clk_link     west   a word is offered on ``link_out_data``
   ``link_out_data[63:0]``     out   clk_link     west   link word, bridge to controller
   ``link_out_ready``          in    clk_link     west   the controller takes the word at this edge
   ``dft_mode``                in    static       west   test mode: reset bypass, SRAMs deselected
   ``dft_se``                  in    both         west   scan enable of the bridge's own chains
   ``dft_si[15:0]``            in    both         west   scan inputs of the bridge's own chains
   ``dft_so[15:0]``            out   both         west   scan outputs of the bridge's own chains
   ``chN_si[63:0]``            out   clk_core     N/E/S  scan-in bits of core group N
   ``chN_so[63:0]``            in    clk_core     N/E/S  scan-out bits of core group N
   ``chN_se``                  out   clk_core     N/E/S  scan enable of core group N
   ``chN_ce``                  out   clk_core     N/E/S  clock enable of core group N
   =========================== ===== ============ ====== ===============================================

Every output is driven from a register. ``chN_se`` and ``chN_ce`` together
are a shift, ``chN_ce`` alone is a capture, and both are low otherwise.
``chN_si`` holds its value between shifts.

Link handshake
~~~~~~~~~~~~~~

A word moves at a rising edge of ``clk_link`` where valid and ready are both
high. ``link_in_ready`` may be high without ``link_in_valid``, and the
controller may raise ``link_in_valid`` without waiting for ready. It may
also lower ``link_in_valid`` before the word is taken and offer another word
later. Once
``link_out_valid`` is high, the bridge holds it and ``link_out_data`` until
the word is taken, except that a link reset closes the port at once and a
core reset at the third ``clk_link`` edge after it falls.

Packets
-------

A packet is a header word, followed by row words for ROWS. The opcode is in
bits 63:60 of the header. Unused header bits must be zero and are ignored.

.. table:: Packets from the controller

   ====== ======== ========================================================== ============
   opcode name     header fields                                              words
   ====== ======== ========================================================== ============
   0x1    WRITE    [47:40] register address, [31:0] data                      1
   0x2    READ     [47:40] register address                                   1
   0x3    START    [41:32] pattern length L in rows, [15:0] pattern count P   1
   0x4    ROWS     [9:0] row count R                                          1 + 4R
   other  (error)  none                                                       1
   ====== ======== ========================================================== ============

A ROWS packet carries R rows of four words each, word 0 of a row first
(bits 63:0 of the row). R = 0 is an error and the packet is then one word
long. An unknown opcode is a one-word packet that gets an error reply.

.. table:: Words from the bridge

   ======= ======== ==================================================================================
   [63:60] name     fields
   ======= ======== ==================================================================================
   0x8     REPLY    [47:40] register address, [31:0] register value
   0x9     ERROR    [59:56] error code, [55:52] opcode of the refused packet, [47:40] address (WRITE, READ)
   0xA     FAIL     [59:44] pattern index, [43:35] shift (row index in the pattern), [34:31] channel,
                    [30:23] failing compactor outputs (mismatch bits 7 to 0)
   0xB     DONE     [47:32] patterns completed, [31:0] fail records of the test
   0xC     NOTICE   [1] link reset not yet reported, [0] core reset not yet reported
   ======= ======== ==================================================================================

Unnamed bits of every reply are zero.

Tests
~~~~~

A START whose length is 17 to 512 and whose count is 1 or more, arriving
while no test is active, starts a test of P patterns of L rows, in the mode
that CONTROL holds at that moment. It is refused with an error reply
otherwise. A test is active from its START until its DONE word has been
queued for the link. The mode is taken from CONTROL when the START is
accepted, so a CONTROL write during a test applies to the next test. The test expects exactly P x L rows. Pattern p (from 0)
consists of rows p x L to p x L + L - 1 in link order.

DONE is sent when the last pattern has finished (with its capture cycle
unless end_of_test was set in its last row) and every fail record of the test
has been queued for the link ahead of it.

Error codes
~~~~~~~~~~~

.. table:: Error codes

   ===== ================ ===========================================================================
   code  name             cause
   ===== ================ ===========================================================================
   1     bad_opcode       unknown opcode
   2     bad_address      WRITE or READ of an address that is not in the register table
   3     bad_length       START with L < 17 or L > 512, or P = 0
   4     test_active      START while a test is active
   5     no_test          ROWS while no test is active, or with R = 0, or with R greater than the rows
                          that the active test still expects; the whole packet is discarded
   6     mid_pattern      WRITE while a test is active and the rows received so far do not end a pattern
   ===== ================ ===========================================================================

Every refused packet gives exactly one ERROR word and changes nothing else.
Once the decoder reaches a discarded ROWS packet, its words are taken from
the link at full rate and dropped, and are never counted in the buffer's
occupancy. An accepted START holds the decoder for 12 core clocks while it
forms the row count P x L, so a packet right behind a START waits in the
receive FIFO, and ``link_in_ready`` can fall for a few link clocks.

Registers
---------

Registers are 32 bits wide. Reset values are zero unless given. Bits outside
the named fields read 0, and writes to them are ignored.

.. table:: Registers

   ======= ============= ======= ===========================================================================
   address name          access  fields
   ======= ============= ======= ===========================================================================
   0x00    ID            R       [31:16] 0x5CB0, [15:12] metal revision, [11:8] base revision (1),
                                 [7:0] CHANNELS; 0x5CB0010E on release 1.4 and 0x5CB0110E on release 1.5
                                 with 14 channels
   0x01    CONTROL       RW      [0] stream mode (0 buffer, 1 stream)
   0x02    STATUS        R/W1C   [0] test active (R), [1] link_abort, [2] core_reset (reset value 1),
                                 [3] error_seen, [4] fail_seen (release 1.5); bits 1 to 4 are sticky and
                                 cleared by writing 1
   0x03    FAIL_COUNT    R       [28:0] fail records of the active or last test
   0x04    PATTERNS_DONE R       [15:0] patterns completed in the active or last test
   0x05    OCCUPANCY     R       [9:0] rows in the pattern buffer
   0x10+N  MASK_LO N     RW      static mask of channel N, chains 31 to 0 (1 masks the chain)
   0x20+N  MASK_HI N     RW      static mask of channel N, chains 63 to 32
   ======= ============= ======= ===========================================================================

FAIL_COUNT, PATTERNS_DONE and OCCUPANCY are cleared by an accepted START and
by either reset. STATUS.error_seen is set by every ERROR word, and
STATUS.fail_seen by every record that FAIL_COUNT counts (see Fail flag
below). PATTERNS_DONE counts a pattern when its capture slot is issued, a
pattern whose last row has end_of_test included, although ``chN_ce`` stays
low in that slot. FAIL_COUNT counts a record when it is written into the fail
buffer. A WRITE to a read-only register or field is accepted and changes
nothing. A mask address of a channel at or above CHANNELS is a bad address.

Where a packet has two faults, one error is sent: bad_address before
mid_pattern for WRITE, and test_active before bad_length for START.

Metal revision
~~~~~~~~~~~~~~

ID bits 15:12 count the functional changes made to the block on metal
alone after its base layers were fixed, and bits 11:8 give the base
revision, whose layers they patch. Both releases have base revision 1. The
metal revision reads 0 on release 1.4 and 1 on release 1.5, whose change is
STATUS.fail_seen, so software tells the two layouts apart by it.
STATUS.fail_seen exists on base revision 1 from metal revision 1 on; on
release 1.4 STATUS bit 4 always reads 0. Software that identifies the block
compares bits 31:16 and 11:8 and reads the channel count from bits 7:0,
rather than the whole word. A metal change that alters no function, such as
a hold fix, leaves ID as it is.

The 100 MHz speed grade has the same function as release 1.5 and reads the
same ID, 0x5CB0110E: metal revision 1 on base revision 1. Its layout is new,
but software sees no difference in the registers, and the part's marking
tells the grade. Software written for release 1.5 therefore runs unchanged on
it, including the check of the metal revision that enables ``fail_seen``.
The controller's timing does not change either: the link runs at 50 MHz in
both grades and the minimum reset lengths are the same.

Fail flag
~~~~~~~~~

STATUS.fail_seen (bit 4, release 1.5) tells software that at least one fail
record has been counted since it last cleared the bit, without reading
FAIL_COUNT after every test. It is set at the edge that ends the cycle in
which a fail record is written into the fail buffer and counted by
FAIL_COUNT (the second of its two buffer entries, in a cycle without the
flush's clear; a START never meets such a write). Like FAIL_COUNT, it reads
1 from the next cycle on, and until software writes STATUS with bit 4
set. Its reset value is 0. It is cleared by a core reset, is kept by a
link reset alone, and is not cleared by START, so it collects the records of
every test since the last clear. A WRITE of STATUS with bit 4 clear leaves it
as it is, and a WRITE of 1 to bits 1 to 4 clears each of them at once.

.. table:: Outcome where requests meet on STATUS.fail_seen

   ============================================== ==========================================================
   case                                           outcome
   ============================================== ==========================================================
   clear (WRITE of STATUS, bit 4) and a new       the set wins: fail_seen reads 1 after that cycle, and
   record in the same cycle                       the record is counted in FAIL_COUNT
   clear written at a pattern boundary while      the WRITE is applied once the engine has no shift in
   records of earlier patterns are still being    flight, which does not wait for the fail logger; a
   written                                        record of an earlier pattern written in or after that
                                                  cycle sets fail_seen again, so after the clear it reads
                                                  1 if any record was counted in or after the cycle in
                                                  which the WRITE was applied
   clear written in the middle of a pattern       refused (mid_pattern), fail_seen unchanged
   READ of STATUS in the cycle of a set           the REPLY carries the value before that cycle's edge
                                                  (0 if the bit was clear); the next READ returns 1
   READ of STATUS and FAIL_COUNT                  each returns its value before the edge at which the
                                                  decoder takes the READ; a record counted between the
                                                  two READs can show in the second and not the first
   core reset, idle or in mid-test                fail_seen is 0 from the reset's assertion on, and stays
                                                  0 until a record of a later test is counted
   link reset alone, idle                         fail_seen kept
   link reset alone, in mid-test                  fail_seen kept; records written into the fail buffer
                                                  before the core side's clear (the handshake's CLEARED
                                                  state, specification, Resets), in its STOP state too,
                                                  have set it, though the clear then discards them and
                                                  FAIL_COUNT is cleared; a record in the clear's first
                                                  cycle is not counted and does not set it
   fail buffer full, ``link_out_ready`` low       failing shifts wait in the staging queue and are not
                                                  yet counted, so fail_seen and FAIL_COUNT can read 0
                                                  while failures are queued; a READ also waits behind
                                                  the blocked link
   both resets together                           as a core reset: 0
   START, accepted or refused                     fail_seen unchanged
   ============================================== ==========================================================

After a link reset in mid-test, fail_seen at 1 with FAIL_COUNT at 0 means
that records of the aborted test were counted before the clear. Some of
them may have reached the link as FAIL words before the reset and some may
have been lost with it, and the bit cannot tell which. A test whose records
must be told apart from the previous test's clears the bit before its
START, after the DONE of the previous test (a DONE is sent only after every
record of its test has been written, so no earlier record can set the bit
again), or after the NOTICE of a link reset that aborted it. A clear at a
pattern boundary in mid-test is legal, but which records it separates
depends on a cycle that software cannot see, so it gives no attribution.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

Every WRITE is a configuration write. When no test is active it is applied as
soon as the engine's pipeline is empty. When a test is active and the rows
received so far end a pattern, the decoder stops taking link words
(``link_in_ready`` falls once the receive FIFO is full) until the engine has
used every earlier row and its pipeline is empty, and then applies it. Rows
therefore always use the configuration that was in force when they were sent.
A WRITE in the middle of a pattern is refused (mid_pattern). A WRITE after a
START and before its first row is at a boundary (no row has been received),
so it waits for the pipeline to empty and is then applied. A WRITE gives no
reply.

Reads
~~~~~

A READ is answered with a REPLY in link order with the other packets: it
sees every earlier WRITE and START applied, and no later one. A READ of
OCCUPANCY or FAIL_COUNT during a test returns the value at the moment the
decoder takes it.

Where requests meet
-------------------

.. table:: Outcome where requests meet on one resource

   ============================================== ==========================================================
   case                                           outcome
   ============================================== ==========================================================
   row write and read of the same buffer row      the engine reads a row only from the cycle after its
                                                  write, so it always gets the new row
   configuration write against queued rows        waits until every earlier row is used (see above)
   configuration write in the middle of a pattern refused, mid_pattern
   START while a test is active                   refused, test_active
   ROWS with no active test or beyond its rows    discarded whole, one no_test error
   pattern buffer full                            decoder waits, ``link_in_ready`` falls when the receive
                                                  FIFO fills; no word is lost
   pattern buffer empty                           engine waits; in stream mode the next shift starts when
                                                  a row arrives, in buffer mode when a whole pattern has
   fail buffer full                               logger waits, staging queue fills, engine stops issuing
                                                  shifts; no record is lost
   ``link_out_ready`` low                         transmit FIFO fills, then fail buffer, then as above;
                                                  replies wait in the decoder, which stops taking words
   replies against fail records on ``link_out``   order between a REPLY or ERROR and FAIL or DONE words is
                                                  free (replies go first when both wait); replies keep
                                                  their order among themselves, FAIL words keep theirs,
                                                  and DONE follows every FAIL of its test; once a
                                                  REPLY or ERROR is formed, at most nine FAIL or DONE
                                                  words (the transmit FIFO's eight and the
                                                  ``link_out`` register) leave ahead of it
   link reset after a DONE is queued and before   the test is no longer active, so link_abort stays 0;
   the controller takes it                        the DONE and any FAIL words still queued are lost,
                                                  and FAIL_COUNT and PATTERNS_DONE are cleared
   NOTICE                                         the first word after every reset handshake; a cause stays
                                                  set until a NOTICE carrying it is taken, so a reset during
                                                  another reset's handshake still reaches the controller
   ============================================== ==========================================================

Resets
------

The resets, their minimum length, the handshake and what a reset of each
domain alone does are given in the specification (Resets). At the ports:

* ``link_in_ready`` and ``link_out_valid`` fall at once when ``rst_link_n``
  falls. After a fall of ``rst_core_n`` alone they fall at the third rising
  ``clk_link`` edge, or at the fourth when the fall comes within the
  synchronizer's resolution time before the first edge. Until then both
  ports work as usual, so a word can still move at the edge where they fall
  and at the edges before it. Both stay low until the handshake has
  finished. ``chN_se`` and ``chN_ce`` are low from the fall of
  ``rst_core_n``, or from the fourth ``clk_core`` edge after ``rst_link_n``
  falls, until the handshake ends. Shifts that the core side has already
  issued still reach the ports up to the third edge.
* After a core reset alone, every packet that was not wholly taken by the
  decoder is lost. Words still in the receive FIFO are emptied with it, and
  the rest of the packet in progress at the link port is taken and
  discarded by the link side (which knows the length of every packet from
  its header), so the next word is taken as a header. Words taken up to
  the close count as taken, and the interrupted packet is the one in
  progress when the ports close. A word offered while ``link_in_ready`` is
  low is not taken, so the controller goes on with the interrupted packet
  after the handshake from the first word that was not taken, and the link
  side drops those words. A word that the controller takes from
  ``link_out`` before the port closes counts as taken, a NOTICE included,
  and a word still waiting when it closes is dropped. The controller sees
  NOTICE with bit 0 set and must send the lost packets again.
* After a link reset alone, a running test is aborted, STATUS.link_abort is
  set if a test was running, configuration is kept, and NOTICE with bit 1
  set is sent. No DONE is sent for the aborted test. STATUS.fail_seen is
  kept (release 1.5). FAIL and DONE words not yet taken are dropped, those
  of a test that has already ended included, and for such a test
  STATUS.link_abort stays 0. A test whose DONE has not arrived by the NOTICE
  is lost and must be run again.
* A core reset clears STATUS.fail_seen (release 1.5).
* After a link reset the first word accepted is a header. After a core
  reset alone the link side first takes and discards the rest of the packet
  that the reset interrupted. A controller that was in mid-packet therefore
  reads the NOTICE before it sends again, and completes that packet first
  if bit 1 is clear.
* ``chN_si`` may take its reset value during a reset or a handshake, and
  holds its value again from the next shift on.
* The ERROR address field is zero for packets other than WRITE and READ.

Timing at the ports
-------------------

.. table:: Port budgets (from the mean clock arrival at the registers)

   ====================== ================== ======================== ==========
   ports                  clock              input and output delay   load
   ====================== ================== ======================== ==========
   ``link_*``             ``clk_link``       8.0 ns                   10 fF
   ``chN_*``              ``clk_core``       6.9 ns                   20 fF
   ``dft_*`` (shift)      both               10 ns                    10 fF
   ====================== ================== ======================== ==========

Inputs are driven by ``sky130_fd_sc_hd__buf_2``.
