.. =============================================================================
.. plan.rst -- Oolong-SIC block specification
.. =============================================================================

======================================
Oolong-SIC upstream ingress canceller
======================================

1. Design
=========

Oolong-SIC is the upstream spatial ingress canceller of a remote-PHY node ASIC.
It receives the 2,048-bin FFT output of a main port and of a reference port,
two bins per beat. From each main bin it subtracts the reference bin times an
adaptive complex weight, and it adapts that weight by normalized LMS from the
a-priori error. The block is one flat level, ``oolong_sic``, built on the
sky130_fd_sc_hd library restricted to the approved cell list (section 15), with
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. The ASIC carries two copies,
one per upstream OFDMA channel.

The main figures are listed below.

================================  ==========================================
Item                              Value
================================  ==========================================
Core clock ``clk``                75 MHz (13.333 ns) at ss_100C_1v60
Register clock ``reg_clk``        25 MHz (40 ns), asynchronous to ``clk``
Throughput                        2 bins per ``clk`` cycle (150 Mbin/s)
Latency                           6 cycles, transfer to transfer (limit 7)
Bins per symbol                   2,048 (1,024 beats)
Bands                             32 of 64 bins
Update lanes                      ``UPDATE_LANES`` (section 4)
Memories                          8 x 512 x 32 two-port SRAM
================================  ==========================================

The port and register details, enough to verify the block from, are in the
Oolong-SIC interface specification.

2. Clocks, resets and modes
===========================

The block has two clock domains and two modes. The names below are used
unchanged by the RTL, the constraints and the sign-off configuration.

=============  ==================================  ==================  ============
Name           Kind                                ``func``            ``shift``
=============  ==================================  ==================  ============
``clk``        core clock                          13.333 ns           50 ns
``reg_clk``    register clock, async to ``clk``    40 ns               50 ns
``rst_n``      core reset, active low              free                inactive
``reg_rst_n``  register reset, active low          free                inactive
``scan_en``    scan enable                         0                   1
``test_mode``  test mode                           0                   1
=============  ==================================  ==================  ============

Setup uncertainty is 0.40 ns and hold uncertainty 0.05 ns on every clock in
both modes. Timing is signed off at ss_100C_1v60 with maximum RC, at
ff_n40C_1v95 with minimum RC, and at tt_025C_1v80.

2.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in ``clk``. It empties every pipeline and FIFO, returns every
core register to its reset value, returns the matcher to searching (section 9)
and marks every band for clear (section 8). No output after a core reset
therefore depends on SRAM contents from before it.

A second synchronizer in ``reg_clk`` asserts at once with ``rst_n`` and
releases two ``reg_clk`` edges after it. It resets the request toggle and the
acknowledge synchronizer of the register half of the bridge together with the
core half, so the two toggles restart equal (section 10).

While ``rst_n`` or its synchronized copy is asserted, ``s_axis_main_tready``
and ``s_axis_ref_tready`` are low, ``m_axis_out_tvalid`` is low and
``reg_ack`` stays low. A register request made in that time waits and is
performed after the core leaves reset.

2.2 Register reset
------------------

``reg_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in ``reg_clk``. It returns the register port state machine and
``reg_ack`` to idle. It does not reach the core, the core half of the bridge,
the request toggle, the acknowledge synchronizer or the address and data
holding registers. The core keeps running with its configuration.

A request that had already crossed (its toggle had changed) before
``reg_rst_n`` was asserted is performed exactly once by the core, and its
acknowledge is discarded. A request that had not crossed is not performed. The
register half accepts a new request only when its request toggle equals the
synchronized acknowledge toggle, so a write is never repeated.

2.3 Minimum reset length
------------------------

Each reset must be held low for at least four ``reg_clk`` periods (160 ns,
12 ``clk`` periods). This covers the two-flop synchronizer of the other
domain, the one-cycle output registers of every port and the longest
handshake in flight. Both resets may be asserted together, in either order.

2.4 Scan mode
-------------

In ``shift`` mode ``scan_en`` and ``test_mode`` are high. ``test_mode``
bypasses the reset synchronizers so that both resets are controlled from
their pins. Each bypass is one sky130_fd_sc_hd__mux2_1 inside
``sic_reset_sync``, and the register half joins ``reg_rst_n`` and its copy of
the core reset in one sky130_fd_sc_hd__and2_1 inside ``sic_reset_and``.
Synthesis keeps these cells, so every asynchronous reset passes through a
known cell and never through gates that synthesis chose. Layout may change
their drive strength only. The function is defined only with ``scan_en`` and
``test_mode`` low.

2.5 Clock trees
---------------

Both clock pins are at the middle of the west edge. The ``clk`` tree is a
spine along the centre band with ribs into each column. The pin drives a
clkbuf_16 at the west core edge, and the spine continues east along the pin's
row (y about 1,050 um) through seven more clkbuf_16 stages about 386 um
apart. The last spine buffer stands 345 um short of the east core edge, at
x about 2,715 um. A column holds every sink whose x is nearest to its spine
buffer. A column has gate ribs, which drive its clock gates, a register rib,
which drives its free registers, and one branch rib for each branch buffer
in the column. The gates of a column are cut by their y into gate ribs of
about 450 registers each, so that no rib tree spans the whole height of the
band. A rib is a clkbuf_16 two rows above its spine buffer, and the gate
ribs of a cut column are clkbuf_8.

A column with fewer than 8 free registers has no register rib. Its
registers join the gate rib whose gates lie nearest in y, and the tree
builder balances them with the registers below the gates. A rib of one to
six registers had been padded from the spine by up to 4.3 ns, and the 13
such ribs of release 1.9 drew about 0.34 mW in their pads alone.

The ribs of each column hang on a column driver, a clkbuf_16 two rows below
the spine buffer and fed from the spine buffer's input. A spine net
therefore drives exactly two inputs, the next spine buffer and the next
column driver, and a pad in front of a rib does not change the spine. The
last column has no next stage and keeps its ribs on the last spine buffer.
On the layout of release 1.10 (run 40) the tree has 8 spine buffers, 7
column drivers, 10 branch buffers and 28 ribs (15 gate ribs, 3 register
ribs and 10 branch ribs).

Clock wiring on met3 and met4 cannot cross a macro. Every sink beyond the
inner edge of a macro row (port-0 gates and registers, the readback pair
gates, the reference FIFO gates in the south gap and the eight SRAM port-0
gates, which stand beside ``clk0`` on the macros' west faces) is therefore driven by a branch buffer at the
inner mouth of the nearest gap or end channel of that row. The gates and the
other sinks at one mouth take separate branch buffers, so that the deep gated
subtrees do not share a tree with the registers beside them, and the gates at
one mouth are cut by their y in the same way as the gate ribs. Fewer than 8
registers at a mouth (the port-0 select and closing registers of a macro)
join its gates instead, on the branch of nearest y, as the few free
registers of a column do. The gates of
the south gap below column 4 are cut onto two branches in this way. A branch
rib drives its branch buffer over about 450 to 500 um and keeps its full
drive.

The eight SRAM port-1 gates stand in the centre band beside ``clk1`` on the
macros' inner long edges and hang on the gate ribs of their columns. Each
SRAM clock pin is driven by its gate alone.

A clock gate (sdlclkp) whose registers lie beyond a macro row in more than
one strip gets a copy for each further strip, and a gate of 40 registers or
more spread over more than 400 um in x a copy for its second half, split at
the middle of its registers' box. A strip that would hold fewer than 24
registers stays with the largest one, and a half of fewer than 8 registers
stays with the other half. The registers of a gate in an outer band keep a
copy of their own, apart from those in the macro gap beside them, once they
are 8 or more. Hung on the gap's subtree, the 13 band registers of the
reference match gate were reached through the gap by one clkbuf_16 at
0.225 ns on the global routes of one placement. Every copy is fed from the clock, enable and
test-enable nets of its original, so each register keeps its gated clock.
On the layout of release 1.10 the flow makes the 25 copies listed below,
and no gated subtree crosses a macro row or runs from a gap into an outer
band.

===============================  ======  =======================================
Gate                             Copies  Registers of each gate
===============================  ======  =======================================
Readback pair                    3       32 in each outer-band strip, beyond the
                                         gaps at x 766 and 2,304 um, north and
                                         south
Update stages 1 to 8             8       33 to 187 in each half
Matcher                          1       132 and 12
Main FIFO head                   1       71 and 10
Reference FIFO head              1       61 in the south gap and centre band,
                                         15 in the south band
Reference FIFO entries 0 to 6    7       50 or 51 in the south gap and centre
                                         band, 25 or 26 in the south band
Reference match                  1       51 and 13, the same way
Reference edge                   1       40 and 36, the same way
``u_stage3`` and ``u_stage4``    2       43 and 41, 46 and 38
===============================  ======  =======================================

Every clock gate is placed at the centroid of the clock pins that it drives
and is sized to drive 4, unless the padding below weakens it. The tree
builder grows each gated subtree from a root buffer of its own. The gated
subtrees are built first, then the branch trees, then the rib trees, each
with the insertion delay of the trees below it counted. The gated subtrees
beyond the macro rows and the branch trees are built to a slew of 0.145 ns,
and all others to 0.175 ns (section 14.4).

The trees are then routed globally and timed at ss with the maximum extraction
rules. A driver with a pin over 0.175 ns takes the next larger size, and a
branch rib whose branch buffer is over it drives that buffer through a
clkbuf_16 halfway along the wire. A branch buffer or a clkbuf_16 or buf_8 of
the builder's trees that drives under 0.05 pF takes a clkbuf_8, and under
0.025 pF a clkbuf_4, unless a pin that it drives then goes over 0.150 ns or it
drives an SRAM clock pin (368 cells on the layout of release 1.10).

The builder balances the gates of one rib tree against each other only
coarsely. On the same routes every gate is therefore padded with a delay
cell one row above it until the mean arrival of its registers is within
0.04 ns of the latest unpadded gate of its rib. The gate pads are
clkdlybuf4s50_1 (about 0.8 ns), clkdlybuf4s25_1 (0.45 ns), clkbuf_2
(0.22 ns) and clkbuf_1 (0.17 ns), and the largest that overshoots by no
more than 0.02 ns is taken. A gate short by less than the smallest pad is
weakened to sdlclkp_2, as long as the pins it drives stay within 0.150 ns.
On the layout of release 1.10 the gate padding pads or weakens 99 gates in
24 ribs.

The columns reach the spine at different times, and the rib trees below
them differ in depth, so every rib is then given a chain of delay cells
between its column driver (in column 7 the last spine buffer) and its
input, one row below the rib. A chain is a run of clkdlybuf4s50_1 and a
tail of up to four cells from the table below, and it always ends in a
clkbuf_2 that drives the rib. The aim is set once, 0.25 ns past the latest
rib mean before padding, because chains under about 0.5 ns come in steps of
0.15 ns or more, and at most 5.13 ns at ss, since the extracted layout comes
out 0.18 to 0.21 ns earlier and the mean insertion delay must stay within
5.0 ns. In each round every rib takes the whole chain whose mean
comes nearest the aim. The mean of a chain that the rib has had is taken as
measured. Any other chain is predicted from the rib's mean before padding,
the chain's sum in the table and the rib's own mean error of that table on
the chains it has had. A rib is aimed later by 0.02 ns for each ns of its
chain, because once extracted a rib comes out earlier than on the global
routes by about 0.19 ns plus 0.014 to 0.023 ns for each ns of its chain. A
rib keeps its chain unless another comes 0.01 ns nearer the aim. The
padding runs for at most ten rounds and stops when no chain changes. The
round whose large ribs (section 14.4.3) spread least, on means corrected in
the same way, is kept.

The delays of the table are those of cells inside chains on the global
routes at ss.

==================  ==========
Cell                Delay (ns)
==================  ==========
clkdlybuf4s50_1     0.850
clkdlybuf4s25_1     0.490
clkdlybuf4s18_1     0.360
clkdlybuf4s15_1     0.340
clkbuf_2            0.175
clkbuf_1            0.155
==================  ==========

Every rib carries a chain, the latest one included, so every path from the
pin passes at least 0.347 ns of pads (a clkbuf_1 and a clkbuf_2 in front
of the two 74-pin branch ribs of column 6, section 14.4.3). On the layout of
release 1.10 the clock stage leaves 110 rib pads in chains of 3 to 7 cells,
after five rounds of measurement.

``reg_clk`` keeps a trunk. Its pin drives a clkbuf_16 at the west core
edge, and clkbuf_16 stages at most 700 um apart take it to a tap at the
centroid of the gates and free registers that the pin drives. On the
release layout the tap stands at about (495, 873), within one step of the
pin, so the trunk is the root and the tap alone. The builder grows the tap
tree without a root buffer of its own. Each of the two gates of
``reg_clk`` (``u_hold_gate`` and ``u_reg_rdata_gate``) drives two
clkbuf_16 in place of a builder tree, one for each half of its registers,
placed midway between the gate and the centroid of that half.

The levels of each tree are listed below.

================  =========================  ======================================
Level             Cells                      Placement
================  =========================  ======================================
Root              clkbuf_16                  at the pin, on the west core edge
Spine (``clk``)   7 clkbuf_16                east along the pin's row, about 386 um
                                             apart
Column driver     7 clkbuf_16                two rows below the spine buffer of
(``clk``)                                    columns 0 to 6, fed from its input
Rib pad chain     clkdlybuf4s50_1,           one row below its rib, 2 to 8 cells
                  clkdlybuf4s25_1,           ending in a clkbuf_2
                  clkdlybuf4s18_1,
                  clkdlybuf4s15_1,
                  clkbuf_1, clkbuf_2
Rib               clkbuf_16, or clkbuf_8     two rows above its spine buffer,
                  for the gate ribs of a     gates cut by their y into ribs of
                  cut column                 about 450 registers
Rib tree          clkbuf_4, 8 and 16, buf_8  by the tree builder, to the gates
                                             and free registers
Branch            clkbuf_16, or clkbuf_8     inner mouth of a macro gap or end
                  and 4 where lightly        channel
                  loaded
Branch tree       clkbuf_4, 8 and 16, buf_8  by the tree builder, to the sinks
                                             beyond the macro row and the SRAM
                                             clock pins
Gate pad          clkbuf_1, clkbuf_2, or a   one row above its gate
                  delay cell
Trunk, tap        clkbuf_16                  ``reg_clk`` only, to the centroid
(``reg_clk``)                                of its pin's sinks
Clock gate        sdlclkp_4 or sdlclkp_2     centroid of its registers
Gated subtree     clkbuf_4, 8 and 16, buf_8  by the tree builder, from its own
                                             root buffer beside the gate; two
                                             clkbuf_16 on ``reg_clk``
================  =========================  ======================================

The nets of the spine, the column drivers, the ribs, the branches, the
``reg_clk`` trunk, the rib pads and the gate outputs are marked as clock nets,
so that timing repair leaves every net of the trees to the tree builder.
The slew targets, the insertion delay, the skew and the clock power are
derived in section 14.4.

The trees are the same in both modes. The block has no clock multiplexer,
and in ``shift`` mode every clock gate is open, because ``scan_en`` drives its
SCE pin. The arrivals are therefore those of ``func`` mode, and the clock
checks of section 14.4 are run in both modes. ``scan_en`` is held by case
analysis in each mode and is not timed to the gates. It must settle with the
clocks stopped before the first edge of a shift or capture sequence.

3. Interfaces
=============

Three AXI4-Stream ports share one beat format. TDATA bits 31:0 hold the lower
(even) bin and bits 63:32 the upper (odd) bin, each as signed 16-bit I in the
low half and Q in the high half. TUSER bits 10:0 hold the lower bin's index,
which is even, and bit 11 marks the start of a symbol. A symbol has 1,024
beats with indices 0, 2, ... 2,046.

The register port is a level handshake in ``reg_clk`` with 8-bit word
addresses and 32-bit data. Port tables, the handshake and the register map
are in the interface specification.

Every stream input is captured in a flop beside its pin, and every stream
output and ready is driven from a flop. The one exception is
``m_axis_out_tready``, which drives the output head's load enable directly,
because the head must advance in the cycle of a transfer. A registered copy
feeds the credit count.

4. Units
========

The five units of the block map onto the modules below.

======================  =====================  =====================================================
Instance                Module                 Contents
======================  =====================  =====================================================
``u_align``             ``sic_port_align``     edge registers and skid buffers, 8-beat FIFO per
                                               input, stream checkers, matcher, weight prefetch,
                                               output buffer with credits
``u_cancel_even``,      ``sic_cancel_lane``    16 x 16 complex multiply, round, saturating
``u_cancel_odd``                               subtract
``u_update[i]``         ``sic_update_lane``    power, smoothing, reciprocal, 10-bit rounding, step
                                               multiply, weight add
``u_banks``             ``sic_state_banks``    eight SRAM wrappers, read and write registers,
                                               readback port
``u_bands``             ``sic_band_control``   32 band registers, shadow copies, clear marks
``u_regs``              ``sic_reg_bridge``     register port, clock-crossing bridge, global and
                                               status registers
======================  =====================  =====================================================

SRAMs, clock gates, synchronizers and reset cells sit behind the wrappers
``sic_sram_512x32``, ``sic_clock_gate`` (sky130_fd_sc_hd__sdlclkp, test enable
on ``scan_en``), ``sic_sync``, ``sic_reset_sync`` and ``sic_reset_and``
(section 2.4).

``UPDATE_LANES`` (1 or 2) sets the size. With two lanes, lane 0 adapts even
bins and lane 1 odd bins in every symbol. With one lane, it adapts even bins
in even symbols and odd bins in odd symbols (section 6.8). The value is set
from the first synthesis, to come nearest 37,000 placed cells.

5. Pipeline and latency
=======================

Latency is counted from the edge at which the later of the two matching beats
is transferred at its port (cycle 0) to the edge at which the cancelled beat
is transferred at the output with ``m_axis_out_tready`` high. The weight read
is addressed from the main beat's index as it leaves the main edge register
(the FIFO is bypassed when empty), so a late reference beat finds its weight
already read.

=====  =============================================================  ===========
Cycle  Stage                                                          Place
=====  =============================================================  ===========
0      later beat captured in its edge register                       west, south
1      reference transport register; weight address latched           centre band
2      match; weight captured from dout1 in the read register         centre band
3      complex multiply, partial products in carry-save form          centre band
4      final adder with the main bin, round, saturate                 centre band
5      output buffer head loaded, driving ``m_axis_out_*``            east edge
6      output transfer                                                east pins
=====  =============================================================  ===========

This gives six cycles against the limit of seven. The limit holds without
contention. A readback (section 7.1) takes one cycle from the matcher, so
the beats behind it leave a cycle later until the main stream has an idle
cycle. The datapath after the matcher never stalls. The matcher fires only while the output buffer has room
for every beat in flight, so output back-pressure reaches the inputs through
the matcher alone, and full rate is sustained with ``m_axis_out_tready`` high.

The update lane takes the error and the reference from cycle 4, reads the
previous power and reciprocal from the normalizer macro (address issued at
cycle 2), and writes the new weight and normalizer word through the write
registers about 12 cycles after the weight read. In a symbol of full length a
bin is read again at the earliest 1,024 beats later. Section 9.5 covers short
symbols.

6. Number formats and arithmetic
================================

Every operation below is exact integer arithmetic. ``floor`` rounds towards
minus infinity, ``>>>`` is an arithmetic shift, and ``satN`` clamps to the
signed N-bit range.

6.1 Formats
-----------

The block uses the formats below.

=====================  ================================================================
Quantity               Format
=====================  ================================================================
bin (main, reference,  signed 16-bit I (bits 15:0) and Q (bits 31:16)
output)
weight                 signed Q2.14 I (bits 15:0) and Q (bits 31:16)
power code             16-bit unsigned float ``{E[15:11], M[10:0]}`` (section 6.2)
reciprocal code        16-bit unsigned float ``{E[15:11], M[10:0]}`` (section 6.2)
normalizer word        power code (bits 15:0), reciprocal code (bits 31:16)
step size              unsigned 8-bit, in units of 1/256
=====================  ================================================================

6.2 Floating codes
------------------

A power code has value 0 when E is 0, and ``(2048 + M) * 2^(E - 12)``
otherwise, so E = 1 covers [1, 2) and E = 31 covers [2^30, 2^31). Codes with
E of at least 1 order like their values when compared as unsigned integers.

An unsigned integer n is encoded by truncation. n = 0 gives code 0. n of
2^31 or more gives 0xFFFF. Otherwise, with k = floor(log2 n), E = k + 1 and
M = (n >> (k - 11)) & 0x7FF when k >= 11, or (n << (11 - k)) & 0x7FF when
k < 11.

A power code is decoded to an integer by truncation:
``int(c) = ((2048 + M) << (E - 1)) >> 11`` for E >= 1, and 0 for E = 0.

A reciprocal code has value ``(2048 + M) * 2^(-E - 11)``, that is 1.M times
2^-E.

6.3 Cancellation
----------------

For a main bin x, its reference bin r and weight w, the output bin y is:

.. code-block:: text

   acc_I = 2^14 * x_I - w_I * r_I + w_Q * r_Q + 2^13
   acc_Q = 2^14 * x_Q - w_I * r_Q - w_Q * r_I + 2^13
   y     = sat16(acc >>> 14)        for each of I and Q

A bin that is passed unchanged (unmatched beat, disabled band, band in its
clear pass) uses w = 0, which gives y = x. The output bin y is also the
a-priori error e of the update.

6.4 Instantaneous and smoothed power
------------------------------------

The reference power is ``p = r_I^2 + r_Q^2`` (0 to 2^31). With P = {E, M}
the stored power code, s the SMOOTH field of CONTROL (0 to 15) and D the
dither below:

.. code-block:: text

   Pn_int = int(P) + ((p - int(P) + D) >>> s)     adapted or frozen pass
   Pn_int = p                                     clear pass
   Pn     = code(Pn_int)

   D      = L mod 2^(s + E - 12)                  E > 12
   D      = L mod 2^s                             E <= 12

The difference is taken as a signed 36-bit value. L is bits 33:0 of the
lane's dither register, a 39-bit shift register with feedback
x^39 + x^35 + 1 (the new bit 0 is bit 38 xor bit 34). A core reset sets it
to all ones, and it steps once for each matched beat of an enabled band,
after L is read. With ``UPDATE_LANES = 2`` each lane has its own register,
and the two step together.

The shift and the code's truncation both round down, to a step of
2^max(E - 12, 0) near P. At large s most smoothing steps are smaller than
that, so without D a rise would be lost and a fall kept, and P would settle
far below the mean of p. D lies uniformly below 2^s times the step, so while
Pn_int stays between the same powers of two as int(P) the code equals
int(P) + (p - int(P)) / 2^s on average, and P follows the mean of p at every
s. Where Pn_int crosses a power of two the code can be off by up to one
step on average.

6.5 Reciprocal
--------------

The reciprocal is formed from the new power, bounded below by the floor. With
FLOOR the register of that name, ``Pf = max(Pn, FLOOR, 0x4000)`` compared as
unsigned integers (0x4000 is a power of 128). With ``Pf = {E_P, M_P}``:

.. code-block:: text

   x  = 2048 + M_P                                   12 bits
   T  = TABLE[M_P[10:5]]                             13 bits
   t  = x * T                                        25 bits
   d  = 2^25 - t                                     26 bits
   y  = (T * d) >> 22, then clamped to [2^14, 2^15 - 1]
   Rn = {E_P, (y >> 3) - 2048}

``TABLE[k] = floor(2^24 / (2048 + 32k + 16) + 1/2)`` for k = 0 to 63. One
Newton step refines it, so y equals floor(2^26 / x) or lies one or two units
below it (two below for 32 of the 2,048 mantissas, x = 2048 among them). The
mantissa 2048 + M of Rn is then floor(2^23 / x) or one below. Rn has the
exponent of Pf, because 2^26 / x lies in (2^14, 2^15]. Since E_P is at least 8,
every reciprocal written has E of at least 8.

6.6 Weight step
---------------

The step uses the error e = y of section 6.3, the reference r, the band's step
size mu and the reciprocal code R = {E_R, M_R} read from the normalizer word,
which was written the previous time the bin was adapted.

.. code-block:: text

   e10   = sat10((e + 32) >>> 6)              for I and Q
   r10   = sat10((r + 32) >>> 6)              for I and Q
   g_I   = e10_I * r10_I + e10_Q * r10_Q      e times conj(r)
   g_Q   = e10_Q * r10_I - e10_I * r10_Q
   q     = g * mu * (2048 + M_R)              for I and Q, 41 bits signed
   sh    = max(E_R, 7) - 7
   delta = q                                   when sh = 0
   delta = (q + 2^(sh - 1)) >>> sh             when sh > 0
   w_new = sat16(w + delta)                    for I and Q

In weight units this is ``mu/256 * e * conj(r) / P`` at Q2.14, with e and r
rounded to 10 bits.

6.7 Pass kinds
--------------

Each matched bin that its update lane takes in this symbol (section 6.8) is
handled by one of the pass kinds below, decided by its band's active settings
and clear mark at the time the beat is matched.

===========  ========================  ==================  ====================  =================
Pass kind    Condition                 Weight for cancel   Weight written        Normalizer written
===========  ========================  ==================  ====================  =================
clear        band enabled, marked      0                   0                     Pn = p, Rn
adapted      enabled, not marked,      stored w            w_new                 Pn smoothed, Rn
             not frozen
frozen       enabled, not marked,      stored w            not written           Pn smoothed, Rn
             frozen
disabled     band disabled             0                   not written           not written
===========  ========================  ==================  ====================  =================

A bin of a matched beat that its lane does not take this symbol is cancelled
with the weight its pass kind gives, and nothing is written for it. An
unmatched main beat is passed unchanged and nothing is written.

6.8 Lane schedule
-----------------

The core keeps a symbol parity that is 1 after reset and flips at every main
start-of-symbol beat that leaves the matcher, so the first symbol after reset
is even. With ``UPDATE_LANES = 2`` both bins of every matched beat are taken.
With ``UPDATE_LANES = 1`` the even bin is taken in even symbols and the odd
bin in odd symbols.

7. Memories
===========

The eight macros are banked by bin parity and bin half. Each macro gets at
most one read on port 1 and one access on port 0 in a cycle. Port 1 is read
only. Port 0 writes updates and reads for readback. The word address of bin b
is b[9:1], the half is b[10] and the parity is b[0].

==========================================  ===========================  ===========  ======================
Macro                                       Holds                        Port 1       Port 0
==========================================  ===========================  ===========  ======================
``u_weight_even_lo``, ``u_weight_even_hi``  weights of even bins         cancel read  update write, readback
``u_weight_odd_lo``, ``u_weight_odd_hi``    weights of odd bins          cancel read  as above
``u_norm_even_lo``, ``u_norm_even_hi``      normalizer words, even bins  update read  as above
``u_norm_odd_lo``, ``u_norm_odd_hi``        normalizer words, odd bins   update read  as above
==========================================  ===========================  ===========  ======================

Read data leaves the macro after the falling edge of its clock and is captured
in a read register at the next rising edge. The macros power up with unknown
contents. No output depends on a word that has not been written since the
band was last cleared (section 8).

A port-1 read never meets a port-0 write of the same word in one cycle. The
hold of section 9.5 keeps that true for short symbols, and an assertion in
``sic_state_banks`` checks it in simulation.

7.1 Readback
------------

A write to RB_ADDR starts the readback of one bin's weight or normalizer word.
The cycle after the one in which the write is performed counts at the matcher
as a cycle without output credit (section 9.6), so no beat leaves the matcher
in it. The pipeline after the matcher never stalls, so 11 cycles later no
update write reaches any macro. The readback uses port 0 of its macro in the
first cycle without a write to that macro, which comes then at the latest,
and DONE is set 4 cycles after that. DONE is therefore set at most 16 cycles
after the cycle in which the write is performed, whatever the traffic. The
word is read as stored at some moment between the RB_ADDR write and the
setting of DONE, so its order against an update write of the same bin is
free. A bin of a band that is marked for clear (pending or active) reads back
as zero.

8. Band control
===============

The 2,048 bins form 32 bands of 64 bins. Bin b is in band b[10:6], and both
bins of a beat are in the same band. Each band has an enable, a freeze bit and
an 8-bit step size (register BAND, interface specification).

8.1 Settings
------------

A write to a BAND register goes to a shadow copy. Every shadow copy is loaded
into the active copy when a main start-of-symbol beat leaves the matcher,
before that beat is handled, whether the beat is matched or passed unchanged. The beats of one symbol therefore see one set of
settings. A register read returns the shadow copy.

8.2 Clear marks
---------------

Writing a one to bit n of CLEAR sets the pending mark of band n. When a main
start-of-symbol beat leaves the matcher, every pending mark becomes active and
the pending marks are cleared. A core reset sets every active mark.

While band n is actively marked, its matched beats are handled as clear passes
(section 6.7). The active mark drops only when one complete pass of the band
has ended in a single symbol: all 32 beats of the band, in order, matched,
with the band enabled. With ``UPDATE_LANES = 1`` the mark drops after a
complete pass in an even symbol and one in an odd symbol, in either order.
A pending mark that becomes active restarts that record, so both parities are
cleared again after every CLEAR write.
A band whose mark drops still reads as marked in CLEAR, and reads back as
zero, for 24 ``clk`` cycles after its last beat leaves the matcher. By then
the write of its last bin has landed. A disabled, unmatched or incomplete
pass keeps the mark.

A freeze does not stop a clear pass. Writing CLEAR for a band that is already
actively marked sets its pending mark again, which adds a second clear pass
after the first.

9. Sequence rules
=================

9.1 Stream checkers
-------------------

Each input stream has a checker in the state UNKNOWN, IN (with the next
expected index) or END. It starts in UNKNOWN after reset. Each beat, in
arrival order, is judged as follows.

==========================  ===========  ======================  =============
Beat                        State        Result                  Next state
==========================  ===========  ======================  =============
start flag, index 0         any          start of symbol         IN, next 2
start flag, index not 0     any          sequence error          UNKNOWN
no flag, index = next       IN           in sequence             IN, or END
                                                                 after 2,046
no flag, index not next     IN           sequence error          UNKNOWN
no flag                     END          sequence error          UNKNOWN
no flag                     UNKNOWN      unsynchronized          UNKNOWN
==========================  ===========  ======================  =============

A start of symbol that arrives in IN ends a short symbol. That is not an
error. Each stream counts its starts of symbol, and an in-sequence beat has
the position (symbol count, index), ordered by symbol count first. A start
flag on a nonzero index is a sequence error and not a start of symbol: it
loads no settings, does not flip the symbol parity and does not count in
SYMBOLS.

Each beat is judged, and its error counted, when it enters its FIFO. The
matcher leaves the locked state, and passes or drops the beat, once the beat
is at the head of its FIFO and the matcher can act (section 9.6.1). A
reference beat out of sequence counts as a reference sequence error only, not
as a drop.

A main beat with a sequence error, or an unsynchronized main beat, is passed
unchanged. A reference beat with a sequence error, or an unsynchronized one,
is dropped. A sequence error on either stream, while locked, returns the
matcher to searching. Each stream's errors set a sticky status bit and count
in a counter.

9.2 Locked
----------

While locked, the head beats of the main and reference FIFOs are compared by
position.

=======================================  ============================================
Case                                     Action
=======================================  ============================================
positions equal                          match: cancel and adapt both bins
reference behind main                    drop the reference beat, count a drop
reference ahead of main                  pass the main beat unchanged, keep the
                                         reference beat
no reference beat                        the main beat waits
=======================================  ============================================

Each action above takes place only in a cycle with output credit, and a
reference beat behind or out of sequence is kept until credit returns
(section 9.6.1).

A reference beat that is ahead is held, however far ahead, and the reference
port is back-pressured when its FIFO is full. It is dropped only once the main
stream has passed its position. Main beats are never dropped, and a cycle
without output credit changes nothing at the matcher, so while locked output
back-pressure only delays data.

The reference timeout (TIMEOUT, default 256) bounds the wait of the main beat
at the matcher. The beat counts every cycle with output credit in which it
does not leave, that is every cycle with no reference beat at the matcher and
every cycle in which a reference beat behind or out of sequence is dropped.
It expires in its TIMEOUT-th counting cycle. It is then passed unchanged, a
timeout is counted and the matcher returns to searching. Idle main cycles of
a cyclic prefix leave no beat waiting, and stalls of the output do not count.
Section 9.6 gives the count cycle by cycle.

9.3 Searching
-------------

While searching, main beats without a start pass unchanged at once, and
reference beats without a start are dropped (not counted as drops). A start
is a start of symbol as section 9.1 defines it, so a flagged beat of a nonzero
index is handled as a beat without a start. Starts are paired as follows.

==============================================  =======================================
Case                                            Action
==============================================  =======================================
main start and reference start at both heads    match them, equal the symbol counts,
                                                lock
main start at its head, no reference start      the main beat waits, for at most
                                                TIMEOUT counting cycles, then passes
                                                unchanged
reference start at its head, no main start      the reference beat waits, for at most
                                                TIMEOUT counting cycles, which are the
                                                cycles with no main beat at the matcher
                                                and those in which a main beat out of
                                                sequence passes, then is dropped
reference start waiting, a main beat with no    the reference beat is dropped in the
flag and an index below 1,024 passes            same cycle
==============================================  =======================================

A main start at the matcher is the waiting beat, and a reference start is the
waiting beat only while no main start is there. A waiting main start counts
every cycle with output credit in which no reference start is at the matcher,
including the cycles in which a reference beat without a start is dropped.

A waiting reference start counts the cycles in which no main beat is at the
matcher, with or without output credit, and the cycles in which a main beat
out of sequence passes. A main beat out of sequence has a sequence error (a
flagged beat of a nonzero index included) or is unsynchronized (section 9.1),
and it passes in every cycle with output credit. The reference start does not
count while a main beat in sequence (a start of symbol or an in-sequence
beat) is at the matcher. Nor does it count in a cycle without output credit
in which any main beat is at the matcher, so an output stall holds its count
as it holds the wait of a main beat. Each expiry counts a timeout.

A main beat without a flag and with an index below 1,024 that passes drops
the reference start in the same cycle (last row of the table). If that cycle
is also the start's TIMEOUT-th counting cycle, which needs a beat out of
sequence, the start expires in it and the timeout is counted. The main beats
in sequence that pass without dropping the start or counting for it are the
beats of index 1,024 to 2,046 of one symbol, at most 512, and a main start
ends the wait by a match. Section 9.6.6 gives the bound that follows for the
reference port.

A waiting start lets the other stream's beats without a start go by, so the
streams can lock again at the next symbol. After a lag of the reference
stream they do if TIMEOUT exceeds the lag, counted in counting cycles of the
waiting main start (at full rate, one for each reference beat dropped). After
a lag of the main stream in sequence, for example when a main start expired,
they do if the lag is at most half a symbol and holds fewer than TIMEOUT idle
main cycles, because the reference start waits without counting while main
beats in sequence of index 1,024 and above pass. The last rule of the table
lets a reference start that arrives after the main symbol began (a lost main
flag, or a core reset between the two start beats) be dropped at once instead
of holding the reference port. The beats that these rules compare are the
ones at the matcher in the same cycle, as section 9.6 states.

The rule has a cost whenever main beats are unsynchronized ahead of a main
start, because a reference start that waits for that start counts them as
they pass. The main stream is unsynchronized after a core reset until the
first main start, after a main sequence error until the next main start, and
through the whole symbol whose start flag was lost. After a lost flag the
reference start of that symbol is dropped by the first main beat below index
1,024 that passes beside it (section 9.6.5), and the next reference start is
the one that waits.

With both streams at full rate, the output ready and the main stream L beats
behind the reference, the reference start counts those L beats and the H
cycles in which the main start is held in the edge register behind them
(section 9.5). H is 0 when L is 0 or when the symbol before the start reached
index 126 in sequence, as for a lost start flag after a long symbol. It is 1
after a core reset and after a symbol that a sequence error cut short before
index 126, such as an index error at its fifth beat. These values assume no
match in an enabled band within the 12 edges before the main start (section
9.6.3). The starts meet when L + H is below TIMEOUT. The cases are listed
below, as the reference model gives them, with the earlier behaviour of
releases 1.2 to 1.4 (section 9.6.8) at a TIMEOUT of 2 or more beside them.

================================  ========================================  ===============
Main lag L (beats)                Outcome                                   Releases 1.2
                                                                            to 1.4
================================  ========================================  ===============
0 to TIMEOUT - 1 - H, 512 max     the starts meet and the streams lock at   the same
                                  that symbol
TIMEOUT - H to 511                the reference start expires, the main     the starts meet
                                  start expires against the reference
                                  beats dropped behind it (two timeouts),
                                  and the streams lock at the next symbol
512, H of 0, TIMEOUT 512 or less  as in the row above                       the starts meet
512, H of 1, TIMEOUT 513 or less  the two expiries leave the main stream    the starts meet
                                  more than half a symbol behind. Later
                                  reference starts are then dropped at
                                  once (section 9.6.5) and later main
                                  starts expire, each expiry adding about
                                  TIMEOUT beats to the lag, until a main
                                  start meets a reference start
513 to 1,023                      the first reference start is dropped at   the same
                                  once, and the streams lock when a main
                                  start meets the next reference start
                                  within TIMEOUT counting cycles, as after
                                  a lag of the reference stream
================================  ========================================  ===============

At TIMEOUT 256 the edge between the first two rows lies between lags of 254
and 255 beats after an index error at the fifth main beat, and between 255
and 256 beats after a lost start flag behind a long symbol.

After a core reset and a main lag of 512 beats the number of main symbols
that pass before the lock depends on TIMEOUT, as listed below for the
reference model with 16 symbols on each stream. The lock then pairs each main
symbol with the reference symbol after it.

================  ==============================
TIMEOUT           Main symbols before the lock
================  ==============================
512, 513          1
300, 400, 511     2
200, 256          3
128               5
64                9
2, 16             all 16, no lock
================  ==============================

Idle main cycles within the lag count as well, and cycles without output
credit in which a main beat is at the matcher do not. A TIMEOUT of at least
L + H + 1 plus those idle cycles lets the starts meet, so 514 covers every lag
up to half a symbol at full rate.

9.4 Transaction view
--------------------

Apart from the timeout, the outcome depends only on the order of beats within
each stream, not on their timing or on back-pressure. A reference beat that is
still to come is treated as present. The timeout adds one condition, a wait
that reaches TIMEOUT counting cycles. A reference beat that is dropped while a
main beat waits is dropped in a counting cycle of that beat. A main beat that
meets TIMEOUT or more reference beats to drop ahead of its equal beat
(locked) or ahead of the reference start (searching) therefore expires, at
the TIMEOUT-th drop at the latest, whatever the timing. Only the counting
cycles with no reference beat at the matcher depend on timing. While
searching, the outcome also depends on the main beat that is at the matcher
when a reference start gets there.

9.5 Short symbols
-----------------

A main start of symbol that ends a short symbol of fewer than 64 beats waits
in the main edge register, ahead of its weight read, until the main FIFO, the
matcher and the cancel and update pipelines hold no beat of the earlier
symbol. No bin is then read before its previous write lands. After a symbol
of 64 beats or more, the beats of the earlier symbol still in flight (at most
8 in the FIFO and 16 in the pipelines) have indices of at least 80, and the
new symbol has read only indices below 48 by the time they are written.

A symbol counts as long once its beat of index 126 has entered the main FIFO
in sequence, and it stays long until the next start of symbol enters. Main
beats out of sequence do not change this. The first start after a core reset
is therefore held in the same way, and so is the start after a symbol that a
sequence error cut short before index 126. A start after a long symbol is not
held, even when beats out of sequence or a lost start flag came between. At
full rate a start held behind a beat reaches the matcher one cycle after that
beat has left. After a match in an enabled band the hold lasts longer (section
9.6.3).

9.6 Matcher timing
------------------

The matcher takes one decision in every cycle of ``clk``, from the two FIFO
heads, the output credit and the timeout count as they stand at the start of
the cycle. At most one main and one reference beat leave it in a cycle. The
figures below place a beat at the matcher from the transfers seen at the
ports, counted in rising edges of ``clk``, and cycle c is the cycle that ends
at edge c.

==================================  ================================================
Item                                Value
==================================  ================================================
Port to matcher, FIFO empty         transfer at edge n, at the matcher in cycle
                                    n + 2
FIFO of each input                  8 beats, the head included
Edge and skid registers             2 beats, with TREADY low after an edge that
                                    leaves both full
Output credits                      5 beats, the credit of an output transfer at
                                    edge n usable by the matcher in cycle n + 1
Readback (section 7.1)              no output credit in the cycle after a write
                                    to RB_ADDR is performed
Matcher to output transfer          the first edge with ``m_axis_out_tready`` high
                                    that is at least 4 edges after the beat left
                                    the matcher and after the beat before it
Short-symbol hold (section 9.5)     the start stays in the edge register while the
                                    main FIFO holds a beat, and for 12 edges after
                                    a match in an enabled band leaves the matcher
==================================  ================================================

A beat enters its FIFO one edge after its transfer unless the FIFO is full or
the hold keeps it, and it reaches the matcher one edge after it entered and
not before the beat ahead of it has left. A full FIFO takes no beat at the
edge at which its head leaves. Beats transferred in the same cycle at the two
ports therefore reach the matcher together while both FIFOs are empty.

A beat that leaves the matcher at the end of cycle c is transferred at edge
c + 4 at the earliest, and its credit is usable in cycle c + 5. The five
credits cover the beats that leave in cycles c to c + 4, so with
``m_axis_out_tready`` high the matcher can act in every cycle but the
readback's (section 7.1), and full rate is sustained (section 5).

9.6.1 Waiting beat
~~~~~~~~~~~~~~~~~~

The timeout count belongs to the waiting beat, which is given below for each
state. When no entry applies, no beat waits.

==========  ===================================================================
State       Waiting beat
==========  ===================================================================
locked      the main beat at the matcher (head of the main FIFO)
searching   a main start at the matcher, or if there is none, a reference start
            at the matcher
==========  ===================================================================

While a main beat is at the matcher (locked) or a main start is at the
matcher (searching), the matcher takes no action in a cycle without output
credit. No beat is matched, passed or dropped and the state does not change,
so a reference beat behind or out of sequence is kept until credit returns.
With the main FIFO head empty while locked, a reference beat out of sequence
is dropped and the matcher goes to searching. While searching with a main beat
without a start at the matcher, reference beats without a start are dropped
in every cycle, with credit or without.

9.6.2 Counting cycles
~~~~~~~~~~~~~~~~~~~~~

A waiting beat counts the cycles given below.

=====================  ==========  ============================================
Waiting beat           State       A cycle counts when
=====================  ==========  ============================================
main beat in sequence  locked      output credit is available and the beat
                                   does not leave by a match or a pass, that
                                   is no reference beat is at the matcher, or
                                   the reference beat there is behind or out
                                   of sequence and is dropped in that cycle
main start             searching   output credit is available and no
                                   reference start is at the matcher (a
                                   reference beat without a start is then
                                   dropped, and the cycle counts)
reference start        searching   no main beat is at the matcher, with or
                                   without output credit, or a main beat out
                                   of sequence is there and output credit is
                                   available, so that the beat passes
=====================  ==========  ============================================

A main beat out of sequence at the matcher while locked does not count. It
passes in its first cycle with output credit and returns the matcher to
searching. A reference beat out of sequence at the matcher is dropped in the
same cycle.

The count restarts, and TIMEOUT is read with 0 acting as 1, after every cycle
at whose end the waiting beat leaves, or after which another beat or no beat
waits. A reference drop therefore does not restart the count of a waiting
main beat. A main start that stays at the matcher across a change from locked
to searching keeps its count. A main beat without a start that stays across
that change stops waiting, and a reference start that then reaches the
matcher begins a count of its own. A cycle without output credit neither
counts nor restarts the count of a waiting main beat.

A main start that reaches a waiting reference start is the one exception to
these rules. The main start is then the waiting beat, but neither beat counts,
and the count is held rather than restarted. The two match in the first cycle
with output credit, and that match restarts the count, so the held value is
never read.

9.6.3 Expiry
~~~~~~~~~~~~

The waiting beat expires in its TIMEOUT-th counting cycle. It leaves the
matcher at the end of that cycle and one timeout is counted. A main beat is
passed unchanged and a reference start is dropped. While locked, an expiry
returns the matcher to searching. A reference beat behind or out of sequence
at the matcher in the expiring cycle is dropped in the same cycle, with a
drop counted for a beat behind, so one main and one reference beat leave
together.

A main beat therefore waits at the matcher for at most TIMEOUT counting
cycles in total, in either state, whatever reference beats are dropped
meanwhile. A cycle in which a reference start is at the matcher is not a
counting cycle of a main start, so a main start that has counted
TIMEOUT - 1 cycles matches a reference start that reaches the matcher in any
later cycle with credit. The cases at the edges of the count are listed
below.

===================================  ===========================================
Case                                 Outcome
===================================  ===========================================
reference start reaches a waiting    matched, because that cycle does not count,
main start after TIMEOUT - 2 or      with credit in that cycle or in the first
TIMEOUT - 1 counting cycles          cycle with credit after it
equal reference beat reaches a       matched, with credit, in the same way
locked main beat after TIMEOUT - 1
counting cycles
reference beat behind or out of      the main beat expires in that cycle and
sequence dropped in the TIMEOUT-th   both beats leave, with one timeout and,
counting cycle                       for a beat behind, one drop
reference start after the main       the main start has passed unchanged, and the
start expired                        reference start is dropped when the next
                                     main beat, of an index below 1,024, passes
TIMEOUT written during a wait        the wait keeps the value read at its
                                     restart, and the new value acts from the
                                     next restart
TIMEOUT of 0 or 1                    a main beat must meet its partner in its
                                     first counting cycle, and one drop expires
                                     it in that cycle. A reference start
                                     expires as one main beat out of sequence
                                     passes, or in one idle main cycle
TIMEOUT of 65,535                    the count stays within 16 bits, and one
                                     wait holds the main port for at most
                                     65,536 cycles with output credit (0.87 ms)
                                     and the reference port for at most 66,048
                                     (section 9.6.6)
idle main cycles of a cyclic prefix  no main beat is at the matcher, so none
                                     waits, and a waiting reference start counts
                                     these cycles as it counts passing main
                                     beats out of sequence
idle reference cycles                a waiting main beat counts them when output
                                     credit is available
output stall                         while a main beat is at the matcher no main
                                     beat counts, restarts or acts, and a
                                     waiting reference start neither counts nor
                                     leaves, whatever the sequence class of
                                     that main beat
main beats out of sequence that      a waiting reference start counts each
never stop                           cycle in which one passes and expires in
                                     its TIMEOUT-th, and the reference beats
                                     behind it are then dropped. An output
                                     stall delays the expiry by its length
late drop in the TIMEOUT-th          a main beat out of sequence, without a flag
counting cycle of a reference start  and below index 1,024, passes in that
                                     cycle, and the start is dropped, expires
                                     and counts one timeout
main start held behind main beats    each held cycle has the main FIFO head
out of sequence (section 9.5)        empty and counts for a waiting reference
                                     start. At full rate a start after a core
                                     reset, or after a symbol cut short before
                                     index 126, is held for one cycle, so
                                     TIMEOUT - 2 counted beats are the most
                                     that still allow a match. A start after a
                                     long symbol, or with no beat ahead of it,
                                     is not held, and TIMEOUT - 1 are
short-symbol hold (section 9.5)      the held start is not at the matcher and
                                     does not wait, the FIFO beats ahead of it
                                     wait as usual, and a waiting reference
                                     start counts the cycles with the main FIFO
                                     empty or a beat out of sequence passing
short-symbol hold after a match in   the start is held until 12 edges after
an enabled band                      the match. When at full rate one flagged
                                     main beat unlocks the matcher after the
                                     matched last beat of a short symbol, the
                                     next reference start counts 12 cycles
                                     before the main start reaches it, and
                                     expires at a TIMEOUT of 12 or less
===================================  ===========================================

After a lag of the reference stream the matcher locks again only if TIMEOUT
exceeds the lag (section 9.3). At TIMEOUT 1 an expiry leaves the reference one
or two beats behind the main stream, and the matcher does not relock while
that lag lasts.

9.6.4 Main port bound
~~~~~~~~~~~~~~~~~~~~~

With output credit, ``s_axis_main_tready`` is low for at most TIMEOUT + 1
cycles in a row for one wait. While TREADY is low the main FIFO is full,
unless the short-symbol hold keeps a start in the edge register, and the head
of a full FIFO is at the matcher. That beat leaves by the end of its
TIMEOUT-th cycle with credit. A full FIFO takes no beat at the edge at which
its head leaves, so the beat in the edge register enters at the next edge,
and TREADY, driven from a flop, is high in the cycle after it. Cycles without
output credit lengthen the hold by their number.

During a short-symbol hold the FIFO drains ahead of the held start, and each
of its 8 beats can wait up to TIMEOUT - 1 counting cycles and then match. With
a reference that delivers each matching beat just in time, TREADY is then low
for about 8 x TIMEOUT + 14 cycles, which is 2,062 cycles at TIMEOUT 256 and
about 524,300 cycles (7 ms) at 65,535.

9.6.5 Late reference starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While searching, a reference start at the matcher is dropped at the end of
any cycle in which a main beat without a start flag and with an index below
1,024 passes. No event is counted, unless the beat is out of sequence and the
cycle is the start's TIMEOUT-th counting cycle, in which the start also
expires and one timeout is counted. With both FIFOs empty and the output
ready, a reference start transferred in the same cycle as the main beat of
index 1,022 is dropped at once, and one transferred with the main beat of
index 1,024 waits. When the main FIFO holds beats, the reference start meets
an earlier main beat than the one at the main port in that cycle.

9.6.6 Reference port bound
~~~~~~~~~~~~~~~~~~~~~~~~~~

While searching, a reference start leaves the matcher within TIMEOUT counting
cycles, at most 512 cycles in which a main beat in sequence passes, and the
cycles without output credit in which a main beat is at the matcher. Every
other cycle of its wait counts (section 9.6.2). The main beats in sequence
that pass beside it are those of index 1,024 to 2,046 of one symbol, because a
lower one drops it (section 9.6.5) and the next beat in sequence after them is
a main start, which matches it in its first cycle with output credit. With
output credit in every cycle the start therefore stays at the matcher for at
most TIMEOUT + 512 cycles, either TIMEOUT counting cycles and 512 passes or
TIMEOUT - 1 counting cycles, 512 passes and the match.

While ``s_axis_ref_tready`` is low with a beat offered, the reference edge and
skid registers are full and so is the reference FIFO, whose head is at the
matcher. While searching with output credit, a head beat without a start is
dropped in its first cycle there, so the head that stays is a waiting
reference start. A full FIFO takes no beat at the edge at which its head
leaves, so the beat in the edge register enters at the next edge, and TREADY,
driven from a flop, is high in the cycle after it. With output credit,
``s_axis_ref_tready`` is therefore low for at most TIMEOUT + 513 cycles in a
row for one wait. The figures are listed below.

=========  ==================  ========
TIMEOUT    Cycles              Time
=========  ==================  ========
256        769                 10.3 us
65,535     66,048              0.88 ms
=========  ==================  ========

Cycles without output credit in which a main beat is at the matcher, in
sequence or out of it, lengthen the hold by their number. A main start without
output credit also keeps the reference beats behind it (section 9.6.1), so an
output stall can hold the reference port for as long as it lasts. While
locked, a reference beat ahead of the main stream is held until the main
stream reaches its position (section 9.2), and this bound does not cover that
wait.

9.6.7 Release 1.1
~~~~~~~~~~~~~~~~~

Release 1.1 counted a cycle for a waiting main beat only when no reference
beat was at the matcher and output credit was available. Its count restarted
after every cycle in which any beat left the matcher, a reference drop
included, and after every cycle in which both FIFO heads were empty, except
that a main beat passing while a reference start waited left that count
running. A waiting reference start counted every cycle without a main start
at the matcher. Two faults followed from the restart at a drop. While
searching, a main start that met a reference symbol without its start flag
waited about 1,024 reference beats for the next reference start. While locked,
a main start whose stream had lost part of a symbol waited while up to a
symbol of reference beats behind it was dropped. In both cases the main port
was held for about a symbol.

9.6.8 Releases 1.2 to 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.2 to 1.4 counted a cycle for a waiting reference start only when no
main beat at all was at the matcher, with or without output credit. A main
beat out of sequence at the matcher neither counted nor restarted the count as
it passed, and neither did a passing main beat below index 1,024 that dropped
the start, so that drop never counted a timeout. An output stall with a main
beat at the matcher held the count, as it does now. Main beats out of
sequence that kept coming, such as unsynchronized beats of index 1,024 and
above or flagged beats of a nonzero index, therefore held a reference start,
and with it ``s_axis_ref_tready``, without limit. After a core reset, a main
sequence error or a lost main start flag, a main lag of up to 512 beats locked
at the next main start at any TIMEOUT of 2 or more. Release 1.5 brought the
count of section 9.3 as a metal-only ECO on the layout of release 1.4, and
release 1.6 holds it in the RTL.

9.7 Alignment state
-------------------

``symbol_lead`` holds the lead of the reference over the main stream in
starts of symbol, as a signed 3-bit count. It is read only through
``symbol_difference``, and every user of that acts only while the matcher is
locked. A match loads the lead with 0 as the matcher locks. While locked, the
starts of the two streams leave together or the matcher returns to searching,
so the lead stays 0. This is the lemma ``lemma_lead``, proved by k-induction
on release 1.1 and on the patched design (runs 13 and 19).

While searching the lead is not read, and it can wrap. The covers of the
proof reach the pattern 100 from +3 and back, and a lock taken with the
wrapped value starts from 0. With ``locked_state`` held at 0, synthesis
removes the lead as unread logic. The lead therefore never reaches +4 or -4
where it is read, and 3 bits suffice.

10. Register bridge
===================

Every register lives in the core domain. A request crosses by a toggle
through ``sic_sync`` into ``clk``, with address and data held stable in
holding registers by the handshake (a qualified crossing). The acknowledge and
read data return by a toggle the other way.

The register half starts a transfer when ``reg_req`` is high, the core is out
of reset and its request toggle equals the synchronized acknowledge toggle. It
loads the holding registers and changes the request toggle. The core half
performs the access once and changes its acknowledge toggle. The register half
raises ``reg_ack`` for one cycle when the synchronized acknowledge toggle
equals its request toggle again, with ``reg_rdata`` valid in that cycle.

Section 2 gives the behaviour under each reset. Registers are written, or
cleared by writing one, never by reading.

10.1 Revision field
-------------------

The version byte of the ID register (bits 15:8) is not a constant of the
logic. It names the layout revision, and its values are listed below.

=============  =======  ==================================================
Release        Version  Set by
=============  =======  ==================================================
1.1 and 1.2    0x01     a constant of the register bridge
1.3 and 1.4    0x01     the tie cells below, on the base layers
1.5            0x02     the tie cells of bits 8 and 9, moved in metal by
                        the metal-only ECO on the layout of release 1.4
1.6            0x03     the tie cells below, on the base layers
1.7            0x04     the tie cells below, on the base layers
=============  =======  ==================================================

The byte comes from ``sic_revision``, which holds one sky130_fd_sc_hd__conb_1
for each bit and wires the bit to the cell's HI or LO output as the value
requires (``VERSION`` of ``u_regs.u_revision``). The cells are the only
conb_1 instances of the RTL. Synthesis keeps them and treats their outputs as
unknown, so the read logic has a real input from each cell. The flow places
each cell beside the read hold register of its bit and fixes it there.

The cells are listed below with their outputs at 0x04 and at the next value.

=========  =========================================  ==============  ==============
ID bit     Cell                                       Output at 0x04  Output at 0x05
=========  =========================================  ==============  ==============
8          ``u_regs.u_revision.g_bit[0].u_cell``      LO              HI
9          ``u_regs.u_revision.g_bit[1].u_cell``      LO              LO
10         ``u_regs.u_revision.g_bit[2].u_cell``      HI              HI
11 to 15   ``u_regs.u_revision.g_bit[3..7].u_cell``   LO              LO
=========  =========================================  ==============  ==============

A later revision changes any bit by moving the wire of that bit from one
output of its cell to the other. The change lies in the metal and via layers
over the cell, so the base layers stay those of the revision before it.
Release 1.5 set 0x02 in this way, by moving the wire of bit 8 from HI to LO
and that of bit 9 from LO to HI, in the same metal-only ECO as its matcher
change. Releases 1.6 and 1.7 are built again from their RTL, so their values
stand in the wiring of the base layers.

The change is checked on a copy of the final netlist in which the cell of
ID bit 8 has its wires swapped (version 0x05). The copy must be proved equal
to the RTL at version 0x05 and found unequal to the RTL at 0x04. The clock tree's copies of the clock gates (section 2.5) are merged
back into their originals in the copy first, because the equivalence
checker pairs no register with them.

11. Scan and clock gating
=========================

All flops are scan flops (sky130_fd_sc_hd__sdfxtp and sdfrtp). Latches other
than the clock gate are not on the approved list, so there are no lockup
latches and every chain stays in one clock domain: chains 0 to 6 on ``clk``
and chain 7 on ``reg_clk``, each within 10% of its domain's mean length. Flops
are swapped after the floorplan and stitched by placement after global
placement. No chain ends on a synchronizer's first stage. ``scan_in[7:0]`` and
``scan_out[7:0]`` are on the north edge.

FIFO entries, pipeline stage banks and band registers are clock gated by their
valid or write enable through ``sic_clock_gate``. ``scan_en`` enables every
gate during shift.

Each SRAM port's clock pin is gated through a ``sic_clock_gate`` in
``sic_sram_512x32``. The gate is open in the cycle of the port's select (the
inverse of its ``csb``), in the cycle after it and while the core reset is
asserted. The macro's view charges 13.8 pJ of internal power at every edge of
a clock pin, selected or not, which was 33.3 mW for the 16 pins of release 1.8
(run 38), clocked in every cycle, while port 1 is selected in about 29% and
port 0 in 11 to 17% of the workload's cycles.

The macro keeps the wordline and the write or sense enable of an access on
while its clock is low, and ends the access only at the port's next rising
edge. The edge after each select, taken with the port deselected, closes the
access, so no access is left open when the other port reaches the same word
or row. The edges in reset close an access that a core reset cut short, since
the reset clears the register that holds the select for the closing edge. The
port-0 select comes from a register on ``clk``, and the port-1 select is formed
from the read request and the address half, as ``csb1`` was. The macro's
outputs hold while its port is not clocked, and each read register takes
``dout1`` only in the cycle after a read.

Registers that change only on rare events are gated in groups. The pending
and active clear marks and the one-lane done bits of band control share one
gate, which opens at a start of symbol, a CLEAR write and the last beat of a
complete band pass. The status bits, event counters and SYMBOLS counter of the
register bridge share another, which opens at a STATUS write, an event and a
start of symbol. Each enable covers every cycle in which a register behind the
gate can change, and a gate in front of flops with an asynchronous reset is
also open while that reset is asserted. The edge and skid data registers
and the holding, capture and read-data registers of the clock crossing are
gated by their load enables. Synchronizers, reset synchronizers, the valid
and ready flops of the edge registers and the toggles of the crossing are not
gated.

An unused spare flop of section 14.8 is on no chain and takes no clock. A
spare flop taken by a fix is stitched into the chain of its clock domain in
metal, as section 14.8.2 describes.

12. Floorplan
=============

The first outline is a core of about 3,050 x 2,035 um (6.2 mm2, 45% counting
cells, taps and macros over the core, aspect 1.5:1). The macros alone fill
37.3% of it. The outline is set again from the measured cell area and fixed
at RTL freeze (section 14).

The macro's pins lie on all four faces. On the port-1 long edge are dout1,
clk1 and addr1[1:0]. On the port-0 long edge are din0, dout0, wmask0,
addr0[1:0] and addr1[8:7]. The west face (in R0) holds clk0, csb0, web0 and
addr0[8:2], and the east face holds csb1 and addr1[6:2].

The macros stand in two rows of four, with a channel of about 30 um between
each end macro and the west or east core edge and gaps of about 86 um between
macros, so every face can be reached. The north row is mirrored (MX) and the
south row is not, so both rows turn the port-1 edge towards a centre band of
about 960 um and the port-0 edge towards an outer band of about 120 um at the
north and south core edges. Even-bin macros are in the north row, odd-bin
macros in the south row, weight macros in the western half of each row and
normalizer macros in the eastern half.

.. code-block:: text

    north  +-------------------------------------------------------------+
    band   |  write registers (even)          scan ports                 |
           | [W even lo][W even hi]   [N even lo][N even hi]   port 0 up |
    centre |  main in   matcher  cancel even  update even   output buffer|
    band   |  reg port  bridge   cancel odd   update odd    -> east pins |
           | [W odd lo] [W odd hi] ^^ [N odd lo] [N odd hi]  port 0 down |
    south  |  write registers (odd)  reference edge registers            |
    band   +-------------------------------------------------------------+
                                      reference pins

Data flows west to east through the centre band. The reference pins sit at
the middle of the south edge, below the gap between the second and third
south macros, and the reference transport stage carries beats through that
gap. Write buses reach port 0 through the gaps and are registered in the outer
band beside their macro. The SRAM read registers stand within 100 um of the
dout1 pins.

Only buffers and inverters may stand between a port-0 or read register and
its SRAM pin, at most 7 on one chain of the placed layout. The repairs at
the clock tree stage and on the routes add more of them, and the bound of a
routed layout follows from their rules.

* Setup repair adds buffers only on paths under its margin (0.05 ns). A
  write path into port 0 keeps over 9 ns of slack at ss and a read path
  over 3 ns (section 14.5.1), so it may size the cells of a chain but adds
  none.
* Hold repair adds buffers and delay cells, and makes cells smaller, until
  the hold slack of a path at ff reaches its margin.
* Slew and load repair cuts a net whose slew or load is over its limit less
  the margin. On a chain only the last net can be, because of the 0.14 ns
  limit of the SRAM pin, and it fails again when a later repair has made
  its driver smaller.

The hold need of a chain at ff is at most the SRAM's hold uncertainty
(0.21 ns), the hold margin of the clock tree stage (0.10 ns), the derates
(0.19 ns, 5% of twice the 1.9 ns insertion limit at ff) and the SRAM clock
pin arriving later than the register (0.40 + 0.267 ns, the offsets that the
clock check allows), less the register's clock-to-output delay (0.19 ns), or
0.98 ns. Every buffer or delay cell that a repair adds gives at least
0.045 ns at ff (clkbuf_1 into 2 fF with the early derate), so up to the
last hold repair the repairs leave at most 22 cells on one chain beyond the
placed ones.

The slew and load repairs after the last hold repair, the second on the
global routes and the one on the detailed routes, can add more. Each meets
the 0.14 ns limit of the SRAM pin less its margin, 0.091 ns on the global
routes (35%, nominal extraction rules) and 0.126 ns on the detailed routes
(10%, maximum rules), with a cell placed about 30 um from the pin. Over
that wire at ss a buf_4 gives 0.097 to 0.099 ns and a buf_6 0.079 ns, so
the repair on the global routes needs a buf_6 and the one on the detailed
routes a buf_4. On the global routes it puts two clkbuf_1 in front of the
buf_6, and one more cell where the wire or a small last cell of the chain
calls for it. On the detailed routes it puts at most one cell in front of
the buf_4. The rest of the wire only has to meet the 1.5 ns limit of a
cell input less the margin. A port-0 register stands in the band beside
its macro, so its wire from the pin is at most 993 um long (Manhattan,
from ``addr0[8]`` on the west face to the far corner of the band). The
table below gives the most cells that one repair put in series in trials
up to that length.

==================  ============  ============  ==========
Repair              Pin limit     Cell at the   Cells in
                    less margin   pin           series
==================  ============  ============  ==========
Global routes       0.091 ns      buf_6         4
Detailed routes     0.126 ns      buf_4         2
==================  ============  ============  ==========

These counts come from the two repairs repeated on one chain of release 1.4
(``din0[22]`` of ``u_weight_even_lo``, whose three repair cells were taken
out first), with the chain's last cell sized from clkbuf_1 to buf_8 and
placed 32 to 992 um from the pin. The repair on the detailed routes was
stood in for by the same repair on placement estimates with the maximum
rules and its own margins. A chain whose last cell already meets the limit
gets none. The repairs after the last hold repair therefore add
at most 4 + 2 = 6 cells, and a routed layout may hold 7 + 22 + 6 = 35
buffers on one chain.

The bound is loose, because the clock check lets the SRAM clock pin and
the register part by up to 0.667 ns. The longest chains of release 1.4
hold 11 cells, among them ``din0[22]`` of ``u_weight_even_lo``, whose three
cells beside the pin are the group of the second repair on the global
routes. The port-0 pins keep at least 0.129 ns of hold slack at ff in
``func`` beyond the SRAM's uncertainty. The register's place is held on the routed layout
by the band and distance rules above, as on the placed one.

Each readback pair register takes dout0 of the two macros of one kind and
parity, which stand side by side, through a 2:1 select. The register and its
select stand in a strip in the outer band along the dout0 pins of both
macros. The strip is 20 um deep and starts at the edge of the macros' 6 um
keep-out. It runs from the first connected dout0 pin of the western macro to
the last of the eastern one. The outline of every pair register and select
lies wholly inside its strip. The flow places each register midway between
its two pins, with its select beside it.

The pins follow the edges of the statement of work: main and register ports
and the clock and reset pins on the west, the output on the east, the
reference port on the south, and scan pins on the north. The committed pin
order fixes their sequence along each edge.

13. Power grid
==============

The grid has met1 rails, met4 vertical straps over the bands and gaps, and
met5 horizontal straps across the whole core, which join each macro's met4
supply ring (vccd1, vssd1). The block is fed from met5 pins at the west and
east edges. Signals use met1 to met4 only, so nothing crosses a macro.

The static IR drop limit is 3% of the supply per rail (54 mV at tt), with
8 mW drawn in each macro.

14. Sizes and margins
=====================

14.1 Timing per stage
---------------------

At ss_100C_1v60 a stage has 13.333 ns less 0.40 ns of uncertainty and 5% of
on-chip variation, about 12.3 ns, of which 0.18 ns goes to the scan mux. The
clock paths carry the same 5% early and late derates, so two registers lose up
to 10% of the insertion delay below their common point, less the
reconvergence credit. Registers of two columns part at a spine buffer, and
the rib and gate pads lie below that point, so their delay counts in the
loss. In the sign-off timing of run 26 at ss, without derates, the latest
register of ``clk`` arrives at 4.81 ns, 4.48 ns after the output of the root
buffer, so the loss is at most 0.45 ns.

The worst register-to-register path of run 26, from
``u_banks.weight_half_q`` to ``u_cancel_odd.sum_i[22]``, parts at the third
spine buffer. Below it the launch clock passes seven rib pads, the register
rib of column 2 and two builder buffers (3.66 ns with the late derate), and
the capture clock two rib pads, the gate rib of column 2, a clock gate and
its subtree (3.42 ns with the early derate). The path loses 0.35 ns this way
and keeps 0.685 ns of slack (run 26 sign-off).

The SRAM has a typical timing view only. Its delays carry a 10% derate, and its
read paths and pins keep the margins of section 14.5. Placed WNS at ss may be
at most -0.67 ns (5% of the period) at the trial netlist, and must be met at
sign-off.

14.2 Reference input
--------------------

The reference port's 8.7 ns input budget leaves 13.333 - 8.7 - 0.40 = 4.2 ns
from pin to flop, less derate and setup. The reference edge registers stand
within 150 um of their pins, and the ready output register beside its pin.
A port that feeds a clock-gate enable has less, because the gate's clock pin
arrives ahead of the registers behind it while the port delay counts from the
register mean. On the paths that the sign-off timing of run 26 reports at
ss, the clock pins of 11 ``clk`` gates arrive 0.59 to 1.51 ns before their
registers (derated arrivals), and that of the reference edge gate 1.09 ns
before the edge registers. ``s_axis_ref_tvalid`` into the enable of that
gate keeps 1.37 ns, the least of any port into a gate enable, and
``m_axis_out_tready`` into the enable of the output head gate 1.83 ns. These
paths are signed off with the other gating checks.

14.2.1 Input edge registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input budget counts from the mean clock arrival of the registers,
while an edge register captures at its own arrival. The input delay starts
at a reference register whose clock is taken late (+5%), and the edge
register's clock is taken early (-5%). The timer gives no reconvergence
credit between the two, so a port path loses 5% of both insertion delays,
0.50 ns at the 5.0 ns limit of ``clk`` at ss and 0.19 ns at its 1.9 ns
limit at ff.

An edge register clocked early at ss loses that much of its setup budget.
One clocked late at ff needs that much more hold delay, which hold repair
adds as delay cells on the port path. The delay cells are up to 2.9 times
slower at ss than at ff (dlygate4sd3_1 gives 0.38 ns at ff and 1.10 ns at
ss), so a register late by ``a`` at ff costs up to 2.9 ``a`` of setup at ss.
No credit is taken for the same register arriving late at ss as well.

At the mean, the hold need of the shortest reference path (pin, port buffer
and the skid register) is the hold uncertainty (0.05 ns), the repair margin
at the clock-tree stage (0.10 ns), the derates at ff (0.19 ns) and the
register's hold time (-0.09 ns), less the path itself (0.08 ns), or about
0.17 ns. Hold repair meets it in whole cells near the pin, so the edge
register's longer path through the load-enable select carries them too. On
release 1.4 a reference data path holds up to three such cells, most of
them one clkbuf_1 or one dlygate4sd3_1. The longest,
``s_axis_ref_tdata[13]``, holds a dlygate4sd3_1 and a clkbuf_1 (1.33 ns at
ss without derates).

The setup room of a port path at ss is the period less the input delay,
the setup uncertainty (0.40 ns), the edge register's setup time, the
derates, the setup target (0.40 ns) and the pin-to-register delay. That
delay runs from the input delay to the register's data pin, so it holds
the port's own wire and the hold cells of registers near the mean, and it
carries the 5% late derate of the constraints. The setup time is the
library's for the register at the end of the path, with the slew it sees
there. Each group is bound by its path with the largest sum of delay and
setup time, which is measured on release 1.4's final layout (run 32) with
the sign-off parasitics at ss, where the edge registers lie within
0.071 ns of the mean (0.082 ns at ff). The room is the share left to the
clock. An edge register may be early at ss by the room, or late at ff by
the room divided by 2.9. Both bounds are rounded down to 0.01 ns. The
table below gives the binding path and the bounds of each input port
group.

=============================  ============  ========================================  =========  ======  ======  ========  =========  =======  ============  ==========
Group                          Clock         Binding path                              Register   Input   Setup   Derates   Pin to     Room     Early at ss   Late at ff
                                                                                       cell       delay                     register
=============================  ============  ========================================  =========  ======  ======  ========  =========  =======  ============  ==========
Main (``s_axis_main_*``)       ``clk``       ``s_axis_main_tdata[34]`` to              sdfxtp_1   6.0     0.426   0.50      2.869      2.738    2.73          0.94
                                             ``u_align.u_main_edge.edge_data[34]``
Reference (``s_axis_ref_*``)   ``clk``       ``s_axis_ref_tdata[19]`` to               sdfxtp_2   8.7     0.478   0.50      2.519      0.336    0.33          0.11
                                             ``u_align.u_ref_edge.edge_data[19]``
Ready (``m_axis_out_tready``)  ``clk``       ``m_axis_out_tready`` to                  sdfrtp_1   5.3     0.693   0.50      4.143      1.898    1.89          0.65
                                             ``u_align.u_out_fifo.write_pointer[1]``
Register port (``reg_*``)      ``reg_clk``   ``reg_req`` to                            sdfrtp_1   20.0    0.645   0.19      1.433      16.932   16.93         5.83
                                             ``u_regs.port_ready``
=============================  ============  ========================================  =========  ======  ======  ========  =========  =======  ============  ==========

All figures are in ns. For the reference port the room is 13.333 - 8.7 -
0.40 - 0.478 - 0.50 - 0.40 - 2.519 = 0.336 ns. The longest pin-to-register
delays of the four groups are 2.869, 2.549, 4.143 and 1.433 ns, and only
the reference port is bound by a shorter path, whose register is a
sdfxtp_2 with a longer setup time. The reference port binds the block,
because its input delay leaves the least, and the hold cells of its skid
registers take much of the rest. An edge register later at ff makes hold
repair add more, as in build 26a of run 26, where 1.78 ns of hold cells on
``s_axis_ref_tuser[7]`` missed setup by 0.087 ns. Release 1.3 (run 26) had
longer port paths (3.11, 2.58, 4.26 and 2.28 ns) and tighter bounds
(0.29 ns early and 0.10 ns late for the reference port).

The clock check measures the arrival of every register at the end of a
timed path from an input port of each group, without derates, against the
mean of its clock in ``func``. It fails on a register earlier than its
bound at ss or later than its bound at ff. Clock-gate enables and SRAM pins
are left to the gating and SRAM checks. The pin-to-register delays are
those of release 1.4, so the bounds are derived again when a layout
lengthens them.

14.3 Outline
------------

The core width follows from the macro row: four macros of 683.1 um, three
gaps of 85.8 um and two end channels of 30 um give 3,049.8 um. The height
follows from the two macro rows of 416.54 um, the centre band and the two
outer bands, and is set to 2,034.6 um for an aspect of 1.50:1.

The first routed layout (run 04) measured the areas below.

=========================  ==============
Item                       Area (mm2)
=========================  ==============
Macros                     2.276
Standard cells             0.399
Tap cells                  0.064
Core                       6.205
Utilization                44.1%
=========================  ==============

A core of exactly 45% would be 6.086 mm2, or 3,021 x 2,014 um at 1.5:1. That
would narrow the macro gaps from 85.8 to about 76 um, which the pin access of
section 12 does not allow, while gaining only 0.9 points. The outline is
therefore fixed at 3,049.8 x 2,034.6 um (die 3,070.0 x 2,056.3 um) at RTL
freeze.

14.4 Repair margins and clock trees
-----------------------------------

Timing repair works to the margins below, so that the extracted sign-off
timing keeps positive slack after the estimates of each stage.

===================  ===========  ===========  ===============
Stage                Setup (ns)   Hold (ns)    Slew and load
===================  ===========  ===========  ===============
Clock tree           0.05         0.10         20%
Global route         0.40         0.12         35% and 20%
Detailed route       0.40         0.10         10%
===================  ===========  ===========  ===============

The routes are estimated with the nominal extraction rules, while sign-off
extracts the slow corner with the maximum ones, so the slew margin at global
route is 35%. With 20%, a long net to an SRAM address pin on the port-0 edge
came out at 0.200 ns against the bound of section 14.5.2.

Hold is repaired to 0.12 ns on the global routes because the hold of
registers whose clocks part below the spine shrinks once extracted. The
reference FIFO entries of the south gap hang on the two south-gap branch
ribs of column 4, whose clocks part at the column driver and differ by
their pad chains, and those chains scale differently from ss to ff. With a
margin of 0.08 ns a path between two of these entries kept +0.077 ns at ff
once extracted (K6, whose branches parted at the spine), and with 0.10 ns
+0.073 ns (K12), both under the 0.08 ns target (run 27). With 0.12 ns the
worst hold of sign-off on release 1.5's layout is +0.086 ns at ff in both
modes, from reference FIFO entry 0 to entry 3.

Setup is repaired to 0.40 ns on the global routes, the setup target itself.
With 0.02 ns one placement of release 1.4 kept +0.573 ns at sign-off and
another +0.108 ns, so the margin rested on the placement.

After setup repair on the global routes, cells on paths with slack are sized
down for power to a setup margin of 0.50 ns, timed in ``func`` with
``scan_en`` at 0. The margin covers the difference between the stage's
estimate and sign-off on the heaviest nets. A margin of 0.45 ns left
+0.367 ns at sign-off, against the 0.40 ns that the setup target requires,
before the repair on the detailed routes below restored the target there.
On release 1.8's placement 0.50 ns left +0.719 ns and 0.60 ns +0.519 ns,
at the same power (run 38).

The hold repair on the global routes leaves the input port buffers at their
size, and puts the delay ahead of them. Sized up to delay cells, the buffers
were sized back by the slew repair that follows, which left a main data pin
at +0.015 ns of hold at ff on release 1.7's first placement.

On the detailed routes, setup, slew and load are repaired once more on the
router's extraction with the maximum rules. A flop net into a cancel lane's
multiplier took 78 fF once routed and kept +0.295 ns at sign-off, so setup
is repaired to 0.40 ns there as well. After the clock trim, which moves rib
clocks, the layout is extracted as for sign-off and the hold ends under
0.10 ns are repaired. Reference FIFO entries on the south-gap ribs of column
4 came to +0.077 ns at ff without it. A hold repair on the router's own
extraction had added over a thousand buffers for no failing end, so hold is
repaired only on the sign-off extraction, where few ends lie under the
margin.

Paths into the SRAMs carry their own hold margin in the constraints (section
14.5.3), so repair adds these margins on top of it.

14.4.1 Clock slew
~~~~~~~~~~~~~~~~~

The sign-off bar for clock-pin slew is 150 ps at tt_025C_1v80. The table
below gives, for each clock buffer of the tree, the load at which it drives
150 ps at tt (150 ps in, rising output) and its slew into the same load at
the other corners, from the restricted library's views.

==============  ==========  ==========  ==========  ==========
Cell            Load (pF)   tt (ns)     ss (ns)     ff (ns)
==============  ==========  ==========  ==========  ==========
clkbuf_4        0.047       0.150       0.239       0.114
clkbuf_8        0.081       0.150       0.235       0.114
clkbuf_16       0.133       0.150       0.227       0.116
==============  ==========  ==========  ==========  ==========

Falling outputs give 0.245 to 0.266 ns at ss. The constraints therefore limit
every pin of the clock trees to 0.225 ns in both modes, which holds the
typical bar with each cell at ss and is not binding at ff. The limit is
checked at every corner.

The tree builder sizes its cells on nominal placement estimates, while
sign-off extracts ss with the maximum wire corner. On the inner pins of the
run 15 tree the extracted slew was a median 1.15 and at most 1.43 times the
estimate. The builder is therefore given 0.175 ns for every pin of the trees,
both the register pins and, through a clock-path limit set for the build
alone, the nets inside. Beyond the macro rows the clock nets run through the
gaps, where the routes detour most, and nets that the builder had sized to
0.175 ns there came out at 0.201 to 0.206 ns once extracted, and built to
0.160 ns six of their drivers still came out over the routing stage's 0.190 ns
on one placement. The gated subtrees of the gates beyond the rows and the
branch trees are therefore built to 0.145 ns. After the build the trees are
routed globally and timed at ss with the maximum extraction rules, and a
driver with a pin over 0.175 ns there takes the next larger size. A branch rib
drives the branch buffer at its gap mouth over one wire from the spine, and
where that buffer's pin is over 0.175 ns, a clkbuf_16 is put halfway along the
wire before the pads, which take up its delay. A driver that is made smaller
for power (section 2.5) must keep every pin it drives within 0.150 ns there,
and a driver of an SRAM clock pin keeps its size. The global-route stage times
every clock pin again on its own routes and stops the flow if one is over
0.225 ns. The final layout is held to 0.200 ns at every clock pin, below the
constraints' 0.225 ns, by the block's own clock-slew check.

A clock gate has no larger size. An sdlclkp_4 drives 0.152 ns at 23.8 fF
and 0.413 ns at 86.5 fF at ss, so a gate output net is held to 0.150 ns on
the global routes, the bound of a driver made smaller for power. A gate over
it gets a copy for each builder buffer it drives beyond the first, each copy
beside its buffer and sharing the original's clock, enable and test-enable
nets, and a gate with one buffer moves beside it. The copies are made
before the upsizing on the global routes, so their clock inputs are judged
there too. The gates of ``reg_clk`` keep their two leaves midway by design
and are left out. In release 1.5 ``u_stage2_gate`` drove two clkbuf_16
124 um apart at 0.224 ns on the global routes and 0.216 ns once extracted.
A gate made weaker in the gate padding (section 14.4.3) that ends over
0.175 ns once the pads are in takes sdlclkp_4 again.

The global routes put some long clock nets off their extracted slew by up
to 1.24 times, most of them through the gaps. The routing stage therefore
extracts the routed layout at each corner as the hand-off views are
extracted, and holds every clock pin to 0.190 ns at ss and every SRAM clock
pin to 0.140 ns, 0.01 ns inside each limit. A driver over it takes the next
size. A driver at its largest size that drives up to four buffers has each
of them moved halfway back towards it, each taking the next size, which
shares the wire between the two nets at about the same delay. Moving the
driver instead overloaded its input net (0.239 ns), and a clkbuf_16 put
halfway into a branch rib net delayed the rib by 0.25 ns, more than its
pads could give back. Any other driver at its largest size drives its loads
through a repeater halfway to them, or through one for each of two groups
of loads whose centres lie more than 100 um apart. A single repeater
halfway to one centre left a net over the bound where one load lay 200 um
from the others. A repeater is a clkbuf_8, and takes the next size in the
next pass if it is over. A buffer moved halfway back has a longer output
net, which can be over the bound in turn, down to the leaf buffers, so up
to six passes are made, one for each level of a branch tree and one to
spare. The rib pads are then trimmed (section 14.4.3).

A spine net drives only the next spine buffer and the next column driver. On
release 1.8's layout the nine gates over 0.150 ns took seven copies in the
clock stage, which also put a repeater on three branch rib wires, and the
routing stage upsized two drivers, moved five buffer loads back and gave one
tree root two repeaters, one of which took a clkbuf_16. Every clock pin is
then within 0.188 ns at ss, 0.114 ns at tt and 0.080 ns at ff (the input of
the south branch buffer ``clk_south_branch6431``), every SRAM clock pin within
0.138 ns and every ``reg_clk`` pin within 0.143 ns at ss.

14.4.2 Insertion delay
~~~~~~~~~~~~~~~~~~~~~~

A tree that only had to reach the farthest register (port 0 of the
south-east normalizer macro, 3,583 um from the pin) would need about nine
stages of 400 um and the gate with a leaf behind it, about 3.8 ns at ss. The
insertion delay of the tree as built is set instead by the aim of the rib
padding. Before padding, the latest rib on the global routes of the release
layout was a south branch rib of column 6 (74 pins) at 4.643 ns, so the aim
was 4.893 ns. Once extracted the ribs come out about 0.19 ns earlier, which
puts the mean near the latest unpadded rib plus 0.06 ns. The mean of all
registers is 4.705 ns at ss on release 1.5's layout.

The latest register is ``u_banks.port0[3].enable_q`` at 4.863 ns, the only
register of a branch rib of column 2 that also drives two SRAM clock pins.
The table below gives the cells of its clock path, read on the extracted
release layout at ss without derates, as the clock check reads it.

===============  =====  =============================================  =========
Part             Cells  Reason                                         ss (ns)
===============  =====  =============================================  =========
Root, spine      2      the root at the west core edge and the spine   0.69
                        buffer of column 1
Column driver    1      clkbuf_16 of column 2, fed from the input of   0.28
                        the spine buffer of column 2
Rib pad chain    6      three clkbuf_1, two clkdlybuf4s50_1 and the    2.24
                        clkbuf_2 into the rib
Branch rib       1      clkbuf_16 two rows above the spine buffer      0.34
Branch           1      clkbuf_8 at the mouth of the south gap         0.35
                        between the two odd weight macros
Branch tree      3      the builder's root and two levels to one       0.96
                        register and two SRAM clock pins
Total            14                                                    4.86
===============  =====  =============================================  =========

A small rib is not held in the band of the large ribs (section 14.4.3), so
the latest register can sit on one. Its rib of 3 pins has a mean of
4.785 ns, 0.08 ns after the register mean. The
earliest register, ``u_align.u_ref_fifo.head[54]`` behind the gate rib of
column 4 and a gate copy, passes 16 cells, four of them pads (4.578 ns).
The mean insertion delay of ``clk`` is held to 5.0 ns at ss, which leaves
0.30 ns over the mean that the aim gives for the variation between builds
and placements. K12h gave 4.705 and 4.716 ns on the two placements of
run 27.

``reg_clk`` needs its root (0.32 ns), the tap (0.30 ns), a gate (0.35 ns)
and the gate's leaf (0.30 ns), or 1.272 to 1.288 ns for its 73 gated
registers on release 1.5's layout. The 11 free registers hang on three levels
of the tap tree and arrive at 1.341 to 1.346 ns, and the mean of its 84
registers is 1.287 ns at ss. It is held to 1.9 ns, which also covers a
placement whose tap needs a middle trunk stage (1.759 ns on release 1.3's
placement, run 27).

At tt and ff every delay of a tree scales about as a spine stage does, so
the insertion limits there are 0.56 and 0.38 of those at ss. The release
layout measures 0.552 and 0.366 of its ss mean for ``clk``. The skew and
the rib alignment do not shrink in that proportion, so their limits are the
same at every corner.

The insertion delay rests on the latest rib before padding, which the
placement sets. Releases 1.9 and 1.10 are built on placement 2 of global
placement (``PLACE_SEED``). On placement 1 of its netlist the south-gap branch rib of
column 4 came 0.88 ns after the next rib before padding, and the clock stage
left the large ribs 0.445 ns apart. On placement 3 the mean insertion came
to 5.119 ns, and with the aims capped the trim left the large ribs 0.123 ns
apart at ss (run 39). The flow is not shown to close every placement.

14.4.3 Skew
~~~~~~~~~~~

The skew of ``clk`` comes from the alignment of the ribs and from the
spread of the registers inside each rib. Every register of ``clk`` lies
below one of the ribs, 41 on release 1.5's layout and 28 on release 1.10's. The large ribs are those holding 2% of the clock
pins below the ribs or more (16 ribs of 137 to 658 pins, 5,820 of the
6,449 pins, on release 1.5's layout), and the other 25 are the small ribs
(1 to 74 pins). The table below gives the range of each level at ss on the
release layout, without derates. The driver output (in column 7 the last
spine buffer), the rib input and the rib mean are arrivals from the pin, and the pad chain and the rib tree are
the delays of those levels alone.

==============================  ==================  =======  ==================  =======
Level                           16 large ribs (ns)  Spread   All 41 ribs (ns)    Spread
==============================  ==================  =======  ==================  =======
Column driver output            0.294 to 2.585      2.292    0.294 to 2.585      2.292
Rib pad chain                   0.386 to 2.911      2.525    0.347 to 4.179      3.832
Rib input                       2.060 to 3.227      1.167    2.060 to 4.472      2.412
Rib tree, rib input to mean     1.499 to 2.666      1.167    0.233 to 2.666      2.433
Rib mean                        4.680 to 4.737      0.057    4.661 to 4.791      0.131
==============================  ==================  =======  ==================  =======

A spine stage takes 0.29 to 0.35 ns at ss and a column driver 0.23 to
0.27 ns, so the columns reach their ribs one stage apart, and column 7
hangs on the last spine buffer. The rib trees of the large ribs differ by
1.17 ns, from the gate ribs of columns 0, 1 and 7 (137 to 152 pins) to the
470-pin south-gap branch rib, which passes a branch buffer and a branch
tree before its gates. The chains take up both, so the large rib means lie
within 0.057 ns.

Release 1.5's layout has 185 rib pads in chains of 2 to 8 cells. The
shortest chains are a clkbuf_1 and a clkbuf_2 in front of each of the two
74-pin branch ribs of column 6, 0.347 and 0.350 ns at ss (0.188 and
0.190 ns at tt, 0.126 and 0.127 ns at ff). The shortest chain of a large
rib is the two clkbuf_2 in front of the 470-pin south-gap branch rib
(0.386 ns at ss). The longest is the chain of eight cells in front of the
2-pin register rib of column 0 (4.179 ns at ss).

Inside a rib the spread comes from the gates. A gate takes 0.27 to 0.45 ns
and its subtree 0.24 to 1.18 ns to the mean of its registers, which lie
within 0.15 ns of each other. The gate padding holds the gates of one rib
within 0.04 ns on the global routes, but once extracted the gate means of
one rib spread up to 0.21 ns (gate rib 3 of column 2 and gate rib 2 of
column 3), because the wires of the unpadded gates shrink more from the
global routes to extraction than a pad does (run 26). Gate ribs of 137 to
658 pins spread their own registers over 0.08 to 0.23 ns at ss.

Two registers on ribs A and B differ by the difference of the two rib
means plus the offset of each register from its own rib mean. The skew
budget over every register is therefore the spread of all 41 rib means,
the latest register after its rib mean and the earliest register before
its rib mean. A rib mean is taken over every clock pin below the rib, the
SRAM clock pins included, as the clock check takes it. The widest rib's
own spread does not cover two ribs, because the latest offset and the
earliest offset can lie on different ribs, as they do at ss (gate ribs 3
and 2 of column 3). Release 1.5's layout measures the terms below in
``func``, and ``shift`` gives the same arrivals.

=======  ========  ========  ========  ========  ========  ========  ======  =======  =======
Corner   Large     All rib   Widest    Latest    Earliest  Budget    Limit   Skew     Mean
         rib       means     rib       after     before
         means                         its rib   its rib
                                       mean      mean
=======  ========  ========  ========  ========  ========  ========  ======  =======  =======
ss       0.057     0.131     0.231     0.157     0.122     0.409     0.35    0.285    4.705
tt       0.114     0.178     0.116     0.076     0.061     0.314     0.35    0.245    2.595
ff       0.091     0.138     0.073     0.043     0.042     0.223     0.35    0.178    1.720
=======  ========  ========  ========  ========  ========  ========  ======  =======  =======

All figures are in ns. The widest rib is gate rib 2 of column 3 (359 pins)
at ss and tt, and gate rib 3 of column 3 (396 pins) at ff. The budget does
not close at ss. Its terms sum to 0.409 ns, over the 0.35 ns limit of the
specification, so the structure does not hold the skew by construction.
The skew measured over every register remains the check, and the clock
check holds it to 0.35 ns at every corner. Over the 16 large ribs alone the
terms sum to 0.336 ns at ss. The small ribs widen the spread of the rib
means from 0.057 to 0.131 ns at ss. Their chains are aimed like the others,
but the kept round is chosen on the large ribs alone, and a few long wires
move a small rib once extracted. The latest register at ss,
``u_banks.port0[3].enable_q`` (4.863 ns), lies on the 3-pin branch rib of
column 2, whose mean of 4.785 ns is 0.048 ns after the latest large rib
mean. Summing the widest rib and the spread of all rib means instead gives
0.362 ns at ss, which also misses the limit.

The clock check holds the large rib means within 0.10 ns of each other at
every corner. In release 1.5 the chains were chosen at ss alone, and the
band missed at tt by 0.014 ns, since a clkdlybuf4s50_1 keeps 0.58 of its ss
delay at tt against 0.50 to 0.53 for the other pads and 0.55 for the
clkbuf_16 stages. The clock stage therefore loads tt as a third corner and
chooses each chain on its predicted mean at ss, tt and ff, with the share
of its ss delay that each pad cell keeps at tt and ff in the library (table
below). At ss the aim stays 0.25 ns past the latest unpadded rib, at tt and
ff it is the mean of the large ribs in the round before, and a rib takes the
chain whose largest miss over the three corners is smallest. The kept round
is the one whose largest band over the corners is narrowest.

=================  ==========  ==========
Pad cell           tt share    ff share
=================  ==========  ==========
clkbuf_1           0.50        0.32
clkbuf_2           0.52        0.34
clkdlybuf4s15_1    0.52        0.335
clkdlybuf4s18_1    0.53        0.345
clkdlybuf4s25_1    0.52        0.335
clkdlybuf4s50_1    0.58        0.385
=================  ==========  ==========

The global routes put single ribs up to 0.14 ns off their extracted means (row
H1 of the design review), so the band is closed on the routed layout. After
the clock slew repair of section 14.4.1 the routing stage extracts each corner
with its own rules, measures the mean delay of each pad cell inside the chains
at each corner, and fixes an aim for each corner, the median of the large
ribs. Every aim may first rise, by up to 0.30 ns at ss and in proportion at tt
and ff, where that narrows the band that the chains predict, since the slew
repair can leave a large rib late with nothing in its chain to take out (0.22
ns after the median on one placement). The ss aim is then moved by up to 0.06
ns to where the chains predicted best for the large ribs lie in the narrowest
band. Neither step takes the ss aim past 4.95 ns, because the extracted mean
follows the aim to within 0.02 ns. A rib more than 0.025 ns from an aim at any corner then takes the option
predicted nearest the aims at every corner, if it gains more than 0.010 ns. An
option swaps the masters of up to two of its delay cells among
clkdlybuf4s15_1, s18_1, s25_1 and s50_1, which share one footprint, and may
also put a clkbuf_1 or one of these delay cells ahead of the chain or take a
clkbuf_1 or clkbuf_2 out of it. Each cell keeps its place in the chain, and
only the nets of the changed cells are routed again, since routing a long
branch rib net again moved its rib by up to 0.18 ns. The prediction takes the
mean delay of each cell measured in the chains, and the mean error of a rib's
earlier changes is not added, since it sent two ribs past their aims. The trim
runs up to five rounds, stops once the large ribs lie within 0.06 ns at every
corner, and keeps the round with the narrowest band.

On release 1.8's layout the chains chosen at three corners left the large
ribs 0.101, 0.096 and 0.075 ns apart at ss, tt and ff once routed and
extracted, with the aims at the medians, and the trim brought them to
0.064, 0.047 and 0.037 ns in two rounds. The skew is 0.298, 0.170 and
0.117 ns at ss, tt and ff, and the largest register offset from the mean
0.152 ns at ss.

No limit holds the small rib means, and their registers are held by the
skew and offset limits like every other register.
``reg_clk`` measures 0.073, 0.053 and 0.037 ns of skew at ss, tt and ff,
and is held to 0.10 ns.

Each tree is held to the limits below. The first is the sign-off check and
the others are the block's own clock checks, which run in both modes.

=====================================  ==========================================
Item                                   Limit
=====================================  ==========================================
Registers on port paths                within 3% of the period or 0.5 ns of the
                                       mean, whichever is larger
Every register                         within 2% of the period of the mean
SRAM clock pins                        within 3% of the period of the mean
Mean insertion delay at ss             5.0 ns (``clk``), 1.9 ns (``reg_clk``)
Mean insertion delay at tt and ff      0.56 and 0.38 of that at ss
Skew                                   0.35 ns (``clk``), 0.10 ns (``reg_clk``)
Large rib means (``clk``)              within 0.10 ns of each other
Every clock pin on the global routes   0.225 ns at ss, maximum extraction rules
Every clock pin of the final layout    0.200 ns at every corner, extracted
=====================================  ==========================================

For ``clk`` 2% is 0.267 ns. Setup and hold are signed off with the real
arrivals, so the skew is counted in every slack. Registers on two ribs
share their clock only up to a spine buffer or column driver, and the
derates act on the rest. Each SRAM clock pin hangs one gate below the tree,
the port-0 gates on the branch trees and the port-1 gates on the centre gate
ribs (section 2.5). Before release 1.9 the pins hung on the branch trees
directly, and the padding counted them with the
registers below each branch rib, so they come within 0.096 ns of the
register mean at ss on release 1.5's layout (0.119 ns at tt and 0.093 ns at
ff). On release 1.9's layout the gated pins lie within 0.146 ns of the
register mean at ss (0.078 ns at tt and 0.048 ns at ff, run 39). Their slew
is given in section 14.5.2.

14.4.4 Clock power
~~~~~~~~~~~~~~~~~~

The clock power is that of the cells of the trees and of the wires they
drive. The sign-off power check gives it at tt on the sustained workload,
in which the gates of the update stages, the FIFOs and the bands are open
only part of the time. It rests on the SRAM's typical view, so it is an
estimate. The table below gives the clock power of release 1.5's layout by
part, from the check's list of instances, grouped by instance name.

==================================  =======  ==========
Part                                Cells    mW
==================================  =======  ==========
Spine                               8        0.235
Column drivers                      7        0.120
Rib pads                            185      0.779
Ribs                                41       1.136
Trees below ribs                    128      1.630
Branch buffers                      19       0.353
Trees below branch buffers          72       1.083
Clock gates                         128      0.417
Gate pads                           10       0.028
Gated subtrees                      761      3.838
``reg_clk`` trunk, tap tree and     10       0.032
leaves
Antenna repair cells on clock nets  8        0.006
Total                               1,377    9.66
==================================  =======  ==========

The parts from the pin to the gates switch on every cycle and take
5.82 mW, the gated subtrees 3.84 mW. Against the target of 9.3 mW the tree
must lose 0.36 mW. The rib pads that align the ribs and the column drivers
take 0.90 mW between them. The cells that drive under 0.05 pF are already
clkbuf_8 or clkbuf_4 where their slew allows, so a saving must come from
fewer cells above the gates. Folding the pairs of branch rib and branch
buffer that serve only a few registers or SRAM clock pins into the gates'
branches saves their cells but moved the skew to 0.461 ns (run 25). The
clock power is held to the target, 9.3 mW, which release 1.5's layout misses
at 9.66 mW.

On release 1.5's layout sign-off gives 124.02 mW in total, of which 97.32 mW
in the macros, 7.87 mW in sequential cells and 9.17 mW in combinational
cells. On run 26 the cells outside the clock drew 18.14 mW, of which
13.15 mW in the cells of synthesis and 3.48 mW in the setup buffers of
timing-driven placement, whose power is mostly the switching of the long
nets they drive. The flops on ungated clocks draw about 2.2 uW each, and
those behind the clock gates under 0.5 uW. Sizing down on the global routes
saves 0.11 mW (run 28).

On release 1.6's layout the clock network draws 10.16 mW. With the same
clock stage the tree builder made 1,167 buffers on its placement against
965 on release 1.4's, 976 of them in the gated subtrees against 761, since
the registers of one gate lie further apart there. ``u_stage2_gate``'s 21
registers take 14 buffers and 2,040 um of tree wire against 4 and 1,353 um.
The builder's buffers draw 7.01 mW against 6.56 mW, the gate copies of
section 14.4.1 add 0.02 mW and the two clkbuf_16 of the routing stage's
trim 0.05 mW. A builder aimed at 0.190 ns, and 0.175 ns beyond the macro
rows, made 911 buffers and 9.76 mW on the same placement but left the skew
at 0.578 ns and hold at -0.042 ns at ff.

On release 1.8's layout the clock network draws 10.62 mW and the block 125.67
mW. The trees beyond the macro rows built to 0.145 ns and the three branch rib
repeaters hold the large rib band. A layout of the same RTL with the far trees
at 0.160 ns and no branch rib repeaters draws 10.56 and 125.28 mW, with the
band at 0.125 ns (build d of run 38).

The macros' 16 clock pins drew 33.32 mW of release 1.8's 97.32 mW in the
macros, since they switched in every cycle. From release 1.9 on each SRAM
port is clocked only in the cycle of its select, the cycle after and during
reset (section 11). On release 1.9's layout the block draws 100.10 mW, of
which 71.45 mW in the macros (64 mW of them the 8 mW per macro that
sign-off adds to the view) and 10.78 mW in the clock network (run 39). The
clock network of four layouts of the same RTL drew 10.72 to 11.43 mW, and
10.14 mW on a layout of the gates without their closing edges, so the
placement moves it by more than the gates do.

On release 1.10's layout, built on release 1.9's placement, the clock
network draws 10.19 mW and the block 99.37 mW (run 40). The few free
registers of a column and the port-0 select and closing registers at a gap
mouth join the gates' ribs and branches (section 2.5), which takes 12 ribs,
75 rib pads and 7 branch buffers out of the part that switches on every
cycle, and the band registers of the reference FIFO, match and edge gates
take gate copies of their own. The skew comes to 0.243 ns at ss. Joining the
27 reference check registers of the south band as well gave 10.11 mW but a
spine net of column 4 at 0.205 ns, over the 0.200 ns clock-pin limit, and
joining the column register ribs of 57 to 75 registers gave 10.03 mW with
the skew at 0.420 ns (run 40). The clock network stays 0.89 mW over its
target.

14.4.5 Structures for equal arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trees that reach every tap or column at one time were built and not kept
(Run 27: clk distribution built for equal arrival, sections 4 and 10). An
H-tree to 16 taps must reach the farthest east tap, so every tap came at
about 3.4 ns, and the builder's trees below the dense taps needed 2.1 to
2.5 ns more, which put the mean at 5.3 to 5.6 ns, over 5.0 ns, with the
sparse taps 1.2 to 1.4 ns early. A balanced top that fed the dense column
drivers within 0.12 ns of each other (BT7) still left the rib trees below
them 0.45 ns apart, so the padding stayed. It missed the band of the large
ribs on both placements (0.225 and 0.213 ns) and the skew on one
(0.403 ns). The H-trees drew 10.2 to 12.3 mW on the timer's estimate
against 9.7 mW for the spine, and BT7 drew 9.47 and 9.67 mW at sign-off,
so none of them would have met the clock power either.

14.5 SRAM margins
-----------------

The macro's only timing view is characterized at tt, 25 C and 1.8 V, for
input slews up to 0.04 ns. The margins below cover the distance from that view
to the signed-off corners, so every figure that rests on them is an estimate.
They are checked on the final layout at every corner, for each macro.

14.5.1 Read path
~~~~~~~~~~~~~~~~

A read path starts at the falling edge, at which dout0 or dout1 is given, and
ends in a register at the next rising edge, so it has half a period. The
macro's view gives at most 0.529 ns from clock to dout, which the timer counts
as 0.58 ns with the derate. How much slower the macro is at ss_100C_1v60 is
estimated from the kit's own cells, which are built from the same devices as
the macro's periphery. The table below gives their delay at the middle of
their tables.

=====================  ============  ============  ========
Cell                   tt (ns)       ss (ns)       Factor
=====================  ============  ============  ========
buf_4                  0.080         0.148         1.85
inv_2                  0.026         0.041         1.58
nand2_1                0.035         0.056         1.60
dfxtp_1, clock to Q    0.281         0.589         2.10
=====================  ============  ============  ========

The kit also has corner views of a smaller macro of the same compiler
(sram_1rw1r_32_256_8_sky130). They are not used here, because they disagree
with the kit's cells. Its 100 C view multiplies every delay of its 25 C view
by 13.2, while its setup and hold times stay exactly as at 25 C and the kit's
cells change by under 5% between those temperatures. Its ss view is only 1.10
times slower than its tt view.

Every read path of either port therefore keeps at least 3 ns of slack at ss
as timed on the view. That covers a macro 6.8 times slower than its view, over
three times the kit's worst cell factor, with room for the slower dout edge in
the first cell behind the pin. The margin is an estimate, and a view
characterized at ss_100C_1v60 would replace it. The port-1 read registers
stand beside the dout1 pins, and the readback pair registers stand in a
strip along the dout0 pins of their two macros (section 12).

14.5.2 Input slew
~~~~~~~~~~~~~~~~~

The view's delay and check tables are flat over their slew range, and the
timer extends them flat beyond 0.04 ns. What it leaves out is where in the
edge the macro's input switches. On a linear edge with a 10-90% slew S, any
threshold between 10% and 90% of the swing is crossed within S/2 of the 50%
point that is timed, so beyond the table the error is at most (S - 0.04)/2.
The bound sets that error equal to the hold uncertainty of 0.05 ns:

.. code-block:: text

   S = 0.04 + 2 x 0.05 = 0.14 ns

Every address, mask, data and control pin must have a slew of at most
0.14 ns at every corner. This can be met at ss, where a buf_4 gives 0.128 ns
into 24 fF (the pin and about 100 um of wire). The flow's run-time copy of the
view carries 0.14 ns as the maximum transition of those pins, so repair meets
it. The clock pins are held to 0.15 ns at every corner, the clock edge that
section 14.5.3 assumes. On the release layout the tree gives them at most
0.140 ns at ss, 0.082 ns at tt and 0.059 ns at ff.

14.5.3 Hold margin
~~~~~~~~~~~~~~~~~~

The view's hold checks are used without derate at every corner. Its hold time
of -0.056 ns is a typical figure, which moves towards zero at the fast corner,
so no credit is taken for it. The edges beyond the table add the error of
section 14.5.2 once for the data pin and once for the clock pin. The margin is
the sum below, taken at the slews of ss, where they are largest, so that one
figure holds at every corner.

==============================================  ==========
Term                                            Hold (ns)
==============================================  ==========
View's hold time, not credited                  0.056
Data edge beyond the table, (0.14 - 0.04)/2     0.050
Clock edge beyond the table, (0.15 - 0.04)/2    0.055
Margin, rounded                                 0.16
==============================================  ==========

Every path into an SRAM pin keeps at least 0.16 ns of hold slack beyond its
clock's uncertainty, at every corner. The constraints raise the hold
uncertainty of the SRAM clock pins by this margin to 0.21 ns, so repair and
sign-off both time it.

14.6 RTL freeze
---------------

The RTL is frozen at the commit named in the README, with one update lane.
A later RTL change needs a reason from a report, a review or a failing test,
and is recorded in the run records.

One change has been made since the freeze. The reset bypass was an RTL
choice that synthesis built of general gates, and the register half joined
its two resets with an RTL AND. Both are now single kit cells (section 2.4),
so that an asynchronous reset passes through a known cell. The behaviour of
sections 2 and 10 is unchanged, and the equivalence proof, the testbench and
the crossing and reset checks were run again after the change (run 11).

14.7 ECO of release 1.2
-----------------------

Release 1.2 changed the matcher's timeout rule (section 9.6) as a functional
ECO on the routed database of release 1.1. At its commit the RTL, testbench,
model and scripts stood as release 1.1 had them, the RTL change was a patch
that the build applied to a copy, and the ECO stage worked on a copy of
release 1.1's final database. The rule now stands in the RTL, and the
figures of this section are those of release 1.2.

The patched copy is synthesized with the frozen script and library. Every
endpoint of the two synthesized netlists (register and clock-gate inputs,
macro inputs and output ports, 15,109 in all) is compared by SAT on its
cone, cut at registers, macros and ports. The table below gives the cone of
the patch.

===========================================  ==========
Item                                         Value
===========================================  ==========
Endpoints proved unchanged                   14,887
Endpoints changed                            222
Cells of the patched netlist in their cones  1,959
Cells of the frozen netlist in their cones   1,967
===========================================  ==========

The changed endpoints are the matcher's own registers, the pointers, fill
counts and clock-gate enables of both input FIFOs, the output credits, the
match and event registers, the band marks and pass registers of band
control, and the first update stage, since all of them read ``main_go`` or
``ref_go`` in the same cycle. The ECO copies the 1,959 cells into the
database by register name, moves each changed endpoint onto them and
removes the start cells that then drive nothing. Only new cells are placed,
with every start cell fixed, and repair may size and buffer only new cells.
No register is added, so the scan chains and their lengths are those of
release 1.1.

The ECO's own targets bound what it may change, from the cone above and the
growth of the flow. Repair, hold buffers and antenna diodes took the frozen
design from 30,150 synthesized to 40,608 placed cells, 35% more.

==================  ==========  ===========================================
Figure              Bound       Derivation
==================  ==========  ===========================================
Cells added         2,940       the 1,959 cells of the cone and half as
                                many again for repair, hold and diodes
Cells removed       2,660       the 1,967 frozen cells of the same cones,
                                grown by 35% as in the flow
Cells resized       0           start cells keep their sizes
Cells moved         0           start cells keep their places
Nets rerouted       11,700      four nets for each cell that may be added,
                                one for each signal pin of a three-input
                                cell
==================  ==========  ===========================================

14.8 Spare cells
----------------

Spare cells let a metal-only ECO add logic with the base layers unchanged.
They stand in clusters, each holding the cells of one small fix, spread over
the standard-cell area in proportion to the logic.

14.8.1 Count
~~~~~~~~~~~~

The spares are 1% of the logic cells. Release 1.1 placed 40,608 cells
besides 50,762 tap cells and the 8 macros (run 17). Tap cells hold only the
well and supply contacts, and no fix can use them, so they are not counted.
Counting them would more than double the spares without adding a usable
cell. One percent of 40,608 is 406 cells, or 40.6 clusters of the content
below. The block therefore has 41 clusters and 410 spare cells (1.01%).

14.8.2 Cluster content
~~~~~~~~~~~~~~~~~~~~~~

Every cluster holds the cells below, all on the approved list.

====================  =====  ===================================================
Cell                  Count  Use
====================  =====  ===================================================
nand2_2               2      a two-input term; two NANDs and an inverter make
                             an AND-OR
nor2_2                2      a two-input term; two NORs make an OR-AND
inv_2                 2      polarity, and with a NAND or NOR an AND or OR
mux2_2                1      a select between an old and a new value, or a
                             bypass
sdfrtp_1              1      a register stage or a sticky bit, reset by an
                             asynchronous reset like the design's registers
buf_4                 1      a longer net from the fix, or a slew repair
conb_1                1      LO ties the cluster's inputs, HI is a spare
                             constant 1
====================  =====  ===================================================

The gates have drive 2 because a fix may have to drive the wire from its
cluster, up to the reach of section 14.8.3. A cluster is 31.74 um of cells
wide (86.3 um2), and the 41 clusters take 3,540 um2, or 0.06% of the core.

Every input of a cluster, the flop's clock, reset, scan enable and scan data
included, is tied to the LO output of the cluster's conb_1. Every output is
open, but for that LO output. The gates then hold constant outputs, and the
flop is held in reset with Q at 0, takes no clock and is on no scan chain. A
fix that uses a spare cuts its inputs from the tie net, wires them in metal
and adds the cell to the ECO's committed list of used spares (section 14.9).
A release built from its own sources has no such list and uses no spare.

A used flop must keep full scan, so it is stitched in metal into the chain of
its clock domain, ahead of a chained flop nearby. SCE goes to that flop's scan
enable net, SCD takes the chain net that fed that flop, and Q drives that
flop's SCD. RESET_B goes to the reset of the registers beside it. The chain
grows by one flop, well within the balance of section 11.

14.8.3 Reach and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix wires a spare into the logic with one wire out to the cluster and one
back. The longer of the two sets the slew at the spare and at the logic it
drives, and so bounds the reach, the distance from a logic cell to the nearest
cluster. The reach is measured as the shortest path along x and y round the
macros, because the signal layers (met1 to met4) cannot cross a macro.
Buffers, inverters, delay cells, ties and taps are not counted, since a fix
taps a net at the logic that drives or loads it.

The table below gives the worst delay and output slew of each spare gate,
and of sdfxtp_1, the weakest register of the design, from the ss_100C_1v60
Liberty at 0.3 ns of input slew. The load is a met2 wire of 0.2 fF/um and
5 fF of pins.

==========  ===================  ===================  ===================
Driver      130 um, 31 fF (ns)   350 um, 75 fF (ns)   500 um, 105 fF (ns)
==========  ===================  ===================  ===================
nand2_2     0.36, slew 0.29      0.61, slew 0.62      0.78, slew 0.86
nor2_2      0.60, slew 0.57      1.14, slew 1.30      1.51, slew 1.80
inv_2       0.31, slew 0.25      0.54, slew 0.55      0.69, slew 0.76
mux2_2      0.92, slew 0.28      1.09, slew 0.62      1.18, slew 0.85
buf_4       0.41, slew 0.16      0.51, slew 0.34      0.60, slew 0.46
sdfxtp_1    1.02, slew 0.47      1.47, slew 1.10      1.78, slew 1.54
==========  ===================  ===================  ===================

At 500 um the nor2_2 and the sdfxtp_1 exceed the 1.5 ns slew limit of the
constraints. At 350 um the worst slew is the nor2_2's 1.30 ns, which leaves
0.2 ns for the resistance of the wire. The reach bound is therefore 350 um
for every logic cell in every region. Within it a fix needs no buffer for its
reach, and the cluster's buf_4 remains for a longer net or a slew repair, so
the content and count of sections 14.8.1 and 14.8.2 are unchanged. The delay
of a spare gate is taken as that of the slowest gate it could be, 1.14 ns
(nor2_2) at the bound, or 1.09 ns for the mux2_2, against the 12.3 ns of a
stage. The bound covers slew only. A fix may chain gates, join clusters or
hang a wire on a weak driver of the logic, so a mapping is accepted on the
frozen layout's timing with its new wires estimated (section 14.9), and on
the sign-off timing of the ECO layout.

The clusters are placed in three steps on the first legal placement.

1. Cover. Farthest-point placement puts the first cluster at the median of
   the logic cells and each further cluster on the logic cell farthest from
   every cluster so far, until no cell is farther than the 350 um bound.
2. Centring. Farthest-point placement leaves clusters on the outermost cells.
   In each of six passes every cluster moves to the cell of its group (the
   cells nearest to it) that lies closest to the middle of the group's
   extremes along the diagonals, and the set with the smallest worst reach is
   kept. While that reach is over the cover target of 270 um, the set takes
   one more farthest point and is centred again. The 80 um between target and
   bound is kept for the legalization of the clusters and the moves of later
   repair.
3. Share. The remaining clusters follow the logic. Each is placed on the
   farthest cell of the cluster that serves the most logic cells.

The reach is computed on a grid of 5 um with the squares under a macro
closed. The bound, not the count of logic cells, then sets the pitch. The
outer bands, the read strips of the SRAMs and the sparse east of the centre
band have clusters near them, and the clusters in the packed west of the
centre band serve the most cells. The run record "Run 24: spare cells and
the version field", section 3, gives the reach and the load of the clusters.

The clock stage then moves every clock gate to the centroid of the pins
that it drives, and an SRAM port-0 gate of a west macro ends beside
``clk0`` in the west end channel, out of reach of the clusters placed
before it. The routing stage also adds and moves cells in its repairs. The
reach is therefore taken again on the routed layout, once the clock trim
and the hold repair are done, and a cluster is moved for each logic cell
over the bound, farthest first.

4. Repair. The cell takes the cluster nearest to it that can move the least
   part of the way from its place to the cell and leave no other cell
   uncovered. Each fifth of the way is tried for the eight clusters nearest
   to the cell, and the whole way for every other one. A place inside a
   macro row, in a gap or an end channel, goes three rows out of the row on
   the nearer side, so that the cluster leaves the channel to the routes.
   The cluster keeps its shape and moves by whole rows.

On release 1.10's layout the repair moves two clusters, each towards the west
end channel in which its SRAM port-0 gate stands.

=========  ===============================  ==============  ======================
Cluster    Logic cell over the bound        Reach before    Cluster moved to
=========  ===============================  ==============  ======================
spare_00   ``u_weight_odd_lo.u_p0_gate``    415 um          (254.8, 74.8) um
spare_38   ``u_weight_even_lo.u_p0_gate``   370 um          (219.0, 1980.2) um
=========  ===============================  ==============  ======================

14.8.4 Flow
~~~~~~~~~~~

The clusters are made in the detailed placement stage, once the logic is
legal. Each cell is named ``spare_CC_CELL_N``, with CC the cluster and N the
copy. The spare cells, and the revision cells moved beside their registers,
are then made legal with every other cell held, so that they take only empty
sites and leave the logic where it was. They are fixed at once, so that no
later legalization moves them. Every spare cell but the flop is marked
dont_touch, so that repair neither sizes nor removes it. The flop is left
free, since a dont_touch flop stops the tree builder. It is on no timed path,
so repair does not change it. The scan chains are stitched before the
clusters exist, and the stitching leaves any spare flop out.

The repair of section 14.8.3 runs in the routing stage after the hold
repair. A moved cluster is made legal on empty sites with every other cell
held and fixed again, and the nets of its cells are routed again. The stage
fails when a logic cell is still over the bound after four moves, or when no
cluster can cover a cell without uncovering another.

The project's spare-cell check reads the final layout and the list of used
spares. It fails when the count is not 410 in 41 clusters, when a cluster
lacks a cell of the content above, or when a spare cell is not fixed. For an
unused spare it fails when an input is not on its cluster's tie net, when an
output other than the tie is connected, when the flop's clock or scan data
come from anything but the tie, or when its output feeds a scan input. A
used spare fails when every input is still on the tie, and a used flop fails
when its clock, scan enable or scan data are on the tie, or its Q reaches no
scan input or scan output. Last, it fails when a logic cell is beyond the
reach bound of section 14.8.3, and it reports the reach of each band and of
the SRAM read registers (``port1_data_q``).

The scan-shift and floorplan checks leave a flop off the chain rule when its
clock and scan data are both on a tie cell. An unused spare is thereby exempt,
and a used one is held to the chains like every other flop.

14.9 Metal-only ECO
-------------------

A change that must keep the base layers of a release is made as a metal-only
ECO on that release's routed database. The RTL, testbench, model and scripts
stay as the release has them, the changes are patches in ``eco/`` that the
build applies to a copy (named by ``ECO_PATCHES``), and the ECO reconnects
only spare cells, the revision tie cells (section 10.1) and the nets around
them. Release 1.5 was made in this way on release 1.4, and release 1.6 holds
its change in the sources, so the tree carries no patch.

The patched copy is synthesized with the frozen script and library. Its
netlist is the reference of the patch, but its cells are not copied: a metal
change cannot add a cell, and synthesis restructures the logic, so that few
of its nets have an equal in the routed netlist. The patch is instead
searched on the release's routed netlist. Every endpoint of that netlist
(register, clock-gate and macro inputs and output ports, with the scan
enable and test mode at 0 and the scan outputs left out) is evaluated with
the patched netlist on the same random register and port values, and the
endpoints that differ are the changed ones. A rectification point is a net,
or one load pin of a net, in the cones of the changed endpoints whose value,
set by some function, makes every endpoint that it reaches equal. Single
points are tried first, then pairs. The function of each point is the
cheapest tree of spare gates (nand2, nor2, inv and mux2, a mux2 counted as
2.5 gates for its delay) over up to three existing nets, or the point's own
value joined with a cube of up to four existing nets. A later point may use
the gates of an earlier one. The candidates are ranked by gates plus moved
loads. A changed revision tie cell is taken as an edit of its own.

Each candidate is mapped onto the cluster with the shortest longest path,
round the macros, to the pins that it connects, within the reach of section
14.8.3, and its setup slack at ss is estimated from the slack of the
release's pins and the delay per load of each driver that gains a wire. The
first candidate estimated at 0.6 ns or more is taken. The patched routed
netlist is then compared with the patched synthesized netlist at every
endpoint on random values, and the sign-off equivalence check proves it.
The spares that the patch takes are committed as the ECO's list of used
spares, which the spare-cell check reads.

The edit stage applies the patch to a copy of the release's final database
and fails if a cell is added, removed, resized, moved or turned. The route
stage routes the touched nets again on met1 to met4, with antennas mended by
metal alone, since a diode or repeater would be a new cell. The project's
own checks then run on the ECO's layout, and its final netlist must be
proved equal to the patched RTL and unequal to the release's RTL.

The ECO has a sign-off configuration of its own with the limits of the
block, a frozen table that holds its layout to the release's final DEF, and
targets that bound what it may change. No cell is added, removed, sized or
moved. The nets rerouted are bounded by the nets that the edits route again
and one neighbouring net at each pin that they connect, whose pin access the
router may shift. Only met1 to met4 and the vias below via4 may change, with
the cells, fill and pins as they were. The run record "Runs 33 to 35:
metal-only ECO and release 1.5" gives the patch of release 1.5, its mapping
and its figures.

15. Approved cell list
======================

The restricted library is derived at build time from the installed
sky130_fd_sc_hd Liberty and LEF, by removal only. Removed are:

* nand4 and nor4 in every variant;
* every and-or and or-and cell with four or more inputs, inverting or not;
* mux4;
* every lpflow cell, isolation cell and level shifter;
* every latch except dlclkp and sdlclkp;
* buf, inv, bufbuf and bufinv at drives 12 and 16 (clock buffers stay).

The wider reading of the and-or rule can only cost area, while the narrow one
could leave an instance outside the approved list. The list check reads every
checkpoint's netlist and fails on any instance of a removed cell.
