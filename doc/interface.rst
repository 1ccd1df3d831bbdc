.. =============================================================================
.. interface.rst -- Oolong-SIC ports, handshakes and registers
.. =============================================================================

=====================================
Oolong-SIC interface specification
=====================================

1. Ports
========

The block ``oolong_sic`` has the ports below. Budgets apply in ``func`` mode
and count from the mean clock arrival at the registers. Every input is driven
by sky130_fd_sc_hd__buf_4 (clocks by clkbuf_8) and every output is loaded
with 10 fF.

=======================  =====  ===  =========  =====  ================
Port                     Width  Dir  Clock      Edge   Budget
=======================  =====  ===  =========  =====  ================
``clk``                  1      in              west
``reg_clk``              1      in              west
``rst_n``                1      in              west   asynchronous
``reg_rst_n``            1      in              west   asynchronous
``s_axis_main_tdata``    64     in   clk        west   6.0 ns input
``s_axis_main_tuser``    12     in   clk        west   6.0 ns input
``s_axis_main_tvalid``   1      in   clk        west   6.0 ns input
``s_axis_main_tready``   1      out  clk        west   6.0 ns output
``reg_req``              1      in   reg_clk    west   20 ns input
``reg_write``            1      in   reg_clk    west   20 ns input
``reg_addr``             8      in   reg_clk    west   20 ns input
``reg_wdata``            32     in   reg_clk    west   20 ns input
``reg_ack``              1      out  reg_clk    west   20 ns output
``reg_rdata``            32     out  reg_clk    west   20 ns output
``m_axis_out_tdata``     64     out  clk        east   5.3 ns output
``m_axis_out_tuser``     12     out  clk        east   5.3 ns output
``m_axis_out_tvalid``    1      out  clk        east   5.3 ns output
``m_axis_out_tready``    1      in   clk        east   5.3 ns input
``s_axis_ref_tdata``     64     in   clk        south  8.7 ns input
``s_axis_ref_tuser``     12     in   clk        south  8.7 ns input
``s_axis_ref_tvalid``    1      in   clk        south  8.7 ns input
``s_axis_ref_tready``    1      out  clk        south  8.7 ns output
``scan_en``              1      in              north  static in func
``test_mode``            1      in              north  static in func
``scan_in``              8      in   clk, reg   north  40% of shift period
``scan_out``             8      out  clk, reg   north  40% of shift period
=======================  =====  ===  =========  =====  ================

``scan_in[6:0]`` and ``scan_out[6:0]`` belong to chains on ``clk``, and
``scan_in[7]`` and ``scan_out[7]`` to the chain on ``reg_clk``. In the RTL
``scan_out`` is tied low. The chains are stitched after placement.

2. Streams
==========

2.1 Beat format
---------------

The three streams share one beat format.

=========  =======  ==============================================
Field      Bits     Meaning
=========  =======  ==============================================
TDATA      15:0     lower (even) bin, I, signed
TDATA      31:16    lower bin, Q, signed
TDATA      47:32    upper (odd) bin, I, signed
TDATA      63:48    upper bin, Q, signed
TUSER      10:0     index of the lower bin (even, 0 to 2,046)
TUSER      11       start of symbol
=========  =======  ==============================================

A beat is transferred at a rising edge of ``clk`` at which TVALID and TREADY
are both high. A source holds TDATA and TUSER stable while TVALID is high and
TREADY low. The block never drops TVALID on ``m_axis_out`` before a transfer.

2.2 Output stream
-----------------

Every main beat leaves on ``m_axis_out`` exactly once, in the order of
arrival, with its TUSER unchanged. Its TDATA holds the cancelled bins, or the
main bins unchanged where the beat was not matched or its band is disabled or
being cleared. The rules that decide this are sections 6 and 9 of the
Oolong-SIC block specification.

2.3 Flow control
----------------

``s_axis_main_tready`` and ``s_axis_ref_tready`` are low during a core reset
and rise within four cycles after it ends. Both are driven from flops, so a
source may see TREADY high for one cycle after the block has become full; the
skid registers take that beat. The reference port is back-pressured while its
FIFO is full. That happens while the reference stream is ahead of the main
stream, while the output stalls the main stream, while readbacks under
sustained traffic have filled the FIFOs (section 3.2), and while the matcher
searches and a reference start waits for the main start. Such a wait ends
after TIMEOUT counting cycles at the latest, also while main beats out of
sequence keep passing, and section 3.2 bounds the time for which it holds
``s_axis_ref_tready`` low.

``m_axis_out_tready`` may be low for any number of cycles. Main beats then
wait in the main FIFO and at the main port. No beat is lost or repeated.

2.4 Latency and throughput
--------------------------

With ``m_axis_out_tready`` held high and both streams offering beats, the
block transfers one beat on each port in every cycle. A matched beat leaves
the output 6 cycles after the later of its two input transfers (limit 7).
A readback adds one cycle to the beats behind it, as described in section
3.2.

3. Register port
================

3.1 Handshake
-------------

The register port is a level handshake in ``reg_clk``. The master raises
``reg_req`` with stable ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds
them until ``reg_ack`` is high for one cycle. ``reg_rdata`` is valid in that
cycle and zero otherwise. After the cycle with ``reg_ack`` the master may drop
``reg_req`` or present the next request. Addresses are word addresses.
Unmapped addresses read zero, ignore writes and are acknowledged.

A transfer takes 5 or 6 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``.
A transfer raised after the cycle with the previous ``reg_ack``, outside
resets, is performed in the core in the ``clk`` cycle that ends at the fourth
rising edge of ``clk`` after the second rising edge of ``reg_clk`` at which
``reg_req`` is high. A read returns the register as it stands in that cycle.
A request that meets the end of a reset is acknowledged at most 12 cycles
after the later of the request and the end of the reset. While ``rst_n`` or
``reg_rst_n`` is asserted the port does not acknowledge. The master drops
``reg_req`` while ``reg_rst_n`` is asserted. A request that is high after the
release is a new transfer.

3.2 Register map
----------------

The registers are listed below. Fields not named read zero and ignore writes.
RW is read-write, RO read-only, W1C cleared by writing one, W1S set by
writing one.

=======  ============  ======  ==========  =================================================
Address  Name          Bits    Access      Meaning (reset value)
=======  ============  ======  ==========  =================================================
0x00     ID            31:16   RO          0x051C
                       15:8    RO          version, 0x04
                       7:0     RO          ``UPDATE_LANES``
0x01     CONTROL       3:0     RW          SMOOTH, smoothing shift s (4)
0x02     TIMEOUT       15:0    RW          reference timeout, in counting cycles of a
                                           wait (256); 0 acts as 1
0x03     FLOOR         15:0    RW          power floor code (0x5000, a power of 512);
                                           codes below 0x4000 act as 0x4000
0x04     STATUS        0       W1C         main sequence error seen
                       1       W1C         reference sequence error seen
                       2       W1C         timeout seen
                       3       W1C         reference beat dropped while locked
                       8       RO          matcher locked
0x05     MAIN_ERRORS   15:0    RO          main sequence errors, saturating; cleared
                                           with STATUS bit 0
0x06     REF_ERRORS    15:0    RO          reference sequence errors; cleared with bit 1
0x07     TIMEOUTS      15:0    RO          timeouts; cleared with bit 2
0x08     REF_DROPS     15:0    RO          reference beats dropped while locked;
                                           cleared with bit 3
0x09     CLEAR         31:0    W1S / RO    write: set the pending clear mark of band n;
                                           read: band n marked, pending or active
                                           (all ones after a core reset)
0x0A     RB_ADDR       10:0    RW          bin to read back (0)
                       16      RW          SELECT: 0 weight, 1 normalizer word (0)
                       31      RO          DONE, cleared by the write, set when
                                           RB_DATA is valid (0)
0x0B     RB_DATA       31:0    RO          word read back (0)
0x0C     SYMBOLS       15:0    RO          main starts of symbol that have left the
                                           matcher, wrapping (0)
0x20 +   BAND n        0       RW          ENABLE (1)
n                      1       RW          FREEZE (0)
                       15:8    RW          STEP, step size mu (0x10)
=======  ============  ======  ==========  =================================================

The version field of ID names the layout revision. It reads 0x04 in release
1.7, read 0x03 in release 1.6, 0x02 in release 1.5 and 0x01 up to release
1.4. Each bit is wired from its own tie cell, so a metal-only ECO can set the
field to any value. Release 1.5 set 0x02 by moving the wires of the cells of
bits 8 (HI to LO) and 9 (LO to HI) in the metal layers, and releases 1.6 and
1.7 set their values in the wiring of the base layers. A metal-only ECO that changes what is seen at the
ports or registers sets the field to the next value, so that software can
tell the revisions apart. The code and the lane count in the other bits do
not change in such an ECO.

A write to a W1C bit of STATUS clears the bit and its counter in the same
cycle; an event in that cycle is lost. Counters stop at 0xFFFF.

A write to RB_ADDR takes one cycle from the streams. In the cycle after the
write is performed the matcher acts as in a cycle without output credit, so
that the readback finds its memory free (block specification, section 7.1).
DONE is set at most 16 ``clk`` cycles after the write is performed, with or
without traffic. The beats behind that cycle leave one cycle later, until
the main stream has an idle cycle. Under traffic without idle cycles the
delays of several readbacks add up, until the FIFOs are full and both input
ports are held for a cycle at each further readback. Readbacks in a
cyclic-prefix gap cost nothing.

CONTROL and FLOOR act at once, without a shadow copy. A beat in flight when
one of them is written may use the old or the new value, and uses the same
one for every step of its update, so they should be written while no beat is
passing, for example in a cyclic-prefix gap.

TIMEOUT bounds the wait of a beat at the matcher. A main beat waits there for
at most TIMEOUT counting cycles, in either matcher state and whatever
reference beats are dropped meanwhile, and is then passed unchanged with one
timeout counted. The matcher reads TIMEOUT when the count of a waiting beat
restarts, and a wait in progress keeps the value read at its restart. A write
therefore acts from the next wait, whether the new value is above or below the
running count. A reference start that waits for the main start counts the
cycles with no main beat at the matcher, with or without output credit, and
the cycles in which a main beat out of sequence passes. It waits without
counting while a main beat in sequence is at the matcher, and while an output
stall holds any main beat there. With output credit, ``s_axis_main_tready`` is
low for at most TIMEOUT + 1 cycles in a row for one wait, and
``s_axis_ref_tready`` for at most TIMEOUT + 513 while searching. Section 9.6
of the Oolong-SIC block specification states which cycles count, when a beat
reaches the matcher and the longer hold after a short symbol.

The timeout behaviour seen at the ports differs from release 1.1 as listed
below.

==========================  ===========================  ===========================
Case                        Release 1.1                  Release 1.2
==========================  ===========================  ===========================
Main beat waiting while     every drop restarted the     the drops count, and the
reference beats are         count, so the start could    start passes after at most
dropped                     wait about a symbol with     TIMEOUT counting cycles
                            the main port held
Reference beats behind a    dropped without credit       kept until output credit
main beat, output stalled                                returns, and each drop
                                                         then counts
TIMEOUT written during a    read at the next restart,    read at the next restart,
wait                        which every reference drop   which a reference drop
                            caused                       does not cause
Reference start waiting     counted every cycle without  counts only cycles with no
                            a main start at the          main beat at the matcher
                            matcher, including main
                            passes and output stalls
==========================  ===========================  ===========================

Release 1.5 differs from release 1.4 as listed below.

==========================  ===========================  ===========================
Case                        Release 1.4                  Release 1.5
==========================  ===========================  ===========================
Reference start waiting     counts only cycles with no   also counts the cycles in
                            main beat at the matcher,    which a main beat out of
                            so main beats out of         sequence passes, so it
                            sequence that keep coming    leaves the matcher within
                            hold it and the reference    TIMEOUT + 512 cycles with
                            port without limit           output credit
Late reference start        dropped with no timeout      dropped, and a timeout is
dropped in its TIMEOUT-th                                counted, when the main beat
counting cycle                                           is out of sequence
Main lag of L beats, up to  locked at the next main      locked at the next main
half a symbol, after a      start at TIMEOUT 2 or more   start only while L + H is
core reset, a main                                       below TIMEOUT (H, the held
sequence error or a lost                                 cycles of that start, 0 or
main start flag                                          1), otherwise one symbol
                                                         later or more
ID version                  0x01                         0x02
==========================  ===========================  ===========================

4. Requests that meet
=====================

The outcome is defined below wherever two requests can meet on one address or
resource.

=====================================  ===============================================
Requests                               Outcome
=====================================  ===============================================
BAND write while the band's bins       The write goes to the shadow copy. The beats of
are passing                            the current symbol keep the active settings; the
                                       next start of symbol loads the new ones.
CLEAR write while the band's clear     The pending mark is set and becomes active at
pass is running                        the next start of symbol. If the running pass
                                       completes, the active mark drops and the pending
                                       mark adds a second clear pass.
CLEAR write while the band is being    As above: the adapted pass of this symbol
adapted                                finishes; the clear pass starts at the next
                                       start of symbol.
Readback against an update write of    Order free: RB_DATA holds the word before or
the same bin                           after that update.
Readback of a marked band              Reads zero, whatever the SRAM holds.
Two register writes in a row           Performed in order; each takes effect before
                                       its ``reg_ack``.
STATUS clear against a new event       The clear wins in that cycle; later events set
                                       the bit again.
``rst_n`` alone during traffic         Beats in flight are lost; the output stream
                                       stops at a beat boundary (TVALID drops with no
                                       partial beat); after reset every band is
                                       marked, the matcher searches, and registers hold
                                       their reset values.
``rst_n`` during a register transfer   The transfer is not acknowledged until the core
                                       leaves reset. A write that had crossed before
                                       the reset may be lost; the core then performs
                                       the held request after reset, so a write is
                                       performed once after the reset ends.
``reg_rst_n`` alone during traffic     Stream traffic and the configuration are
                                       unaffected.
``reg_rst_n`` during a register        No ``reg_ack`` for that transfer. A write that
transfer                               had crossed is performed exactly once; one that
                                       had not is not performed. No write is repeated.
Both resets together                   As ``rst_n``; the port accepts a request once
                                       both have ended.
=====================================  ===============================================
