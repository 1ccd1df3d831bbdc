.. =============================================================================
.. 37_release_1_7.rst -- release 1.7, readback slot and power dither
.. =============================================================================

=====================================
Run 37: release 1.7
=====================================

Release 1.7 mends two faults of release 1.6's RTL and lays the block out
again from its sources. A readback could starve under sustained two-lane
traffic, and the smoothed reference power settled below the mean of p at
large SMOOTH. The ID version is 0x04. The flow runs of this record were made
in the development build of the commits named, and the release run in a
fresh clone.

1. Readback under sustained traffic
===================================

With two update lanes every matched beat writes the weight and normalizer
words of both its bins, so with symbols inside bins 0 to 1,023 each
lower-half macro has a port-0 write in every cycle. ``sic_state_banks``
issued a readback only in a cycle without a write to its macro, so under
full-rate traffic DONE stayed 0 until the streams stopped. Any mend must
free a port-0 cycle, and the pipeline after the matcher never stalls, so
the cycle after an RB_ADDR write is performed now counts at the matcher as a
cycle without output credit (``readback_slot`` in ``sic_port_align``).
Eleven cycles later no update write reaches any macro, and DONE is set at
most 16 cycles after the write (block specification 7.1). The cycle delays
the beats behind it until the main stream idles, which the interface
specification now states (sections 2.3, 2.4 and 3.2).

The model gives that cycle no credit when the bench calls
``readback_slot_next()``, and the bench calls it at the fifth clk edge after
the second reg_clk edge with reg_req high, the timing of a write in section
3.1 of the interface specification. A probe found the bench's cycle equal
to the RTL's for 78 writes at one lane and 74 at each lane count of the new
run, at clock periods of 6.2, 10.2 and 15.4 ns as well.

The new run ``readback_full_rate`` gives the issue's traffic (both ports
every cycle, 256-beat symbols, TIMEOUT 4,000) and symbols of 64, 100 and
512 beats, and requires DONE at the first RB_ADDR read after the write's
acknowledge, for weight and normalizer words of held and unheld bins. On
release 1.6's behaviour, restored by two committed sed scripts, it fails at
two lanes with its first message:

.. code-block:: text

   readback of bin 470 weight: DONE not set at the first RB_ADDR read after
   the write's acknowledge ... 35 cycles after the write was performed

On the design DONE is set 16 cycles after the write and the first read is
performed at 24 cycles. The run follows ``readback`` in the sign-off set,
and ``make bench_two_lanes`` runs it at two lanes.

2. Smoothed power at large SMOOTH
=================================

``Pn_int = int(P) + ((p - int(P)) >>> s)`` was encoded by truncation to the
stored code's step, 2^-12 to 2^-11 of the value. At large s most
corrections are below that step, so a rise was lost and a fall kept. The
first mend (commit ``40fe440``) ORed a dither below the code's step into
int(P). The review (section 4) showed that the shift by s also rounds down,
which left P about 2^(s - 1) below the mean, and that below exponent 13
there was no dither: at a mean power of 20,000 P settled at 0.22 of the
mean at SMOOTH 15. Commit ``ea83bbc`` adds the dither ahead of the shift
instead, below 2^s times the code's step, from bits 33:0 of a 39-bit shift
register (x^39 + x^35 + 1) that steps once for each beat that its lane
takes (block specification 6.4).

The model's self-check runs the issue's sequence, 400 updates at SMOOTH 4
and 2,000 at SMOOTH 15, on 32 bins at three powers. The stored power after
the SMOOTH 15 updates against its SMOOTH 4 value is listed below.

==================  ===========  ===========  ===========
Arithmetic          sigma 3,000  sigma 100    sigma 30
==================  ===========  ===========  ===========
Release 1.6         0.699        not run      not run
Release 1.7         1.003        0.998        1.000
==================  ===========  ===========  ===========

The new run ``smoothing_drift`` gives the issue's traffic (64-beat symbols
at full rate, Gaussian references of sigma 3,000) and reads the normalizer
words of 32 bins of bands 0 and 1 after each phase. Every read equals the
model's, and the stored power after the SMOOTH 15 phase lies at 0.999 of
its SMOOTH 4 value and 1.009 of the mean power at one lane (0.998 and 1.013
at two). Without the dither, restored by two committed sed scripts, it
fails with ``smoothed power drifted to 0.6984 of its SMOOTH 4 value``. The
update lane's unit bench matches the model on 211,448 bins.

3. Version and earlier ECOs
===========================

ID reads version 0x04 from the tie cells of the base layers. The version
fault case restores release 1.6's 0x03, and the revision case flips the
tie cell of bit 8 to give 0x05. The patches, designs, spare lists and
sign-off configurations that releases 1.2 and 1.5 removed from the tree are
back under ``eco/release_1_2`` and ``eco/release_1_5``, as at the commits
that run them (``791d2cd`` and ``d812cff``). Nothing in the build or CI
reads them.

4. Design review
================

The two mends were reviewed after they were written and before the layout
was built (section 11 of the design review). Its findings and what covers
each are listed below.

====  ======  ===============================================  ==========================================
Row   Sev.    Finding                                          Run 37
====  ======  ===============================================  ==========================================
I1    high    the bench gave the model no credit-less cycle    every bench run, and the new runs with
              and expected version 0x03                        their fault cases, passed
I2    medium  each readback adds a cycle of latency until the  stated in both specifications
              main stream idles
I3    medium  the first dither left P 2^(s - 1) low and did    dither ahead of the shift, model check
              nothing below exponent 13                        and ``smoothing_drift`` passed
I4    low     rounding biased where Pn_int crosses a power of  stated in block specification 6.4
              two
I5    low     stale revision case and version text             corrected
====  ======  ===============================================  ==========================================

5. Flow
=======

The new RTL changed the netlist, and the first layouts missed the margins
of section 14.4 of the block specification. Each fix below was judged on
the layout of the build before it, and the table gives the sign-off
command's slack (``--only slack,electrical``) and the block's clock checks
on four of the eight builds. Builds b, d, f and g tried the steps between
them.

=====  =====================================  ===========  ===========  ============  ===========
Build  Change                                 Setup, ss    Hold, ff     Large ribs,   Clock slew
                                                                        ss (ns)
=====  =====================================  ===========  ===========  ============  ===========
a      RTL of ``40fe440``                     +0.295       +0.001       not run       not run
c      port buffers held in hold repair,      +0.622       +0.077       0.108         not run
       routed setup margin 0.40
e      hold repair after the trim, root       +0.642       +0.085       0.098         2 drivers
       swaps at the band's edges                                                      over
h      six clock slew passes, no swaps at     +0.622       +0.086       0.108         passed
       the band's edges
=====  =====================================  ===========  ===========  ============  ===========

Hold. The worst hold of build a was ``s_axis_main_tdata[56]`` into its skid
register at ff. The hold repair on the global routes had sized the port
buffer up to a dlygate4sd3_1, and the slew repair after it sized it back to
a buf_2. With the input port buffers held at their size through the hold
repair, the delay goes ahead of them, and the stage's hold at ff went from
+0.015 to +0.120 ns. Once extracted, reference FIFO entries on the
south-gap ribs of column 4 came to +0.077 ns (build c), since the trim
moves rib clocks after every repair. The routing stage now extracts the
layout as for sign-off after the trim and repairs the hold ends under
0.10 ns, which took 2 to 4 buffers.

Setup. The worst setup of build a was ``u_align.match_ref_q[38]`` into the
odd cancel lane's multiplier (+0.295 ns). The flop's output net took 78 fF
once routed, with a slew of 1.15 ns at ss, against the global routes'
estimate. The repair on the extracted routes now aims at 0.40 ns, and its
first round took the router's estimate from +0.357 to +0.475 ns.

Clock slew. On this placement the slew repair moved a south branch buffer
halfway back to its driver, which left the buffer's own net over the bound,
and each pass moved the problem one tree level lower. Two, three and four
passes left a driver over, and the fifth and sixth reached the leaf
buffers, which took repeaters. The repair now runs up to six passes.

Large rib band. The trim left the large ribs 0.108 ns apart at ss (0.063
and 0.049 ns at tt and ff). Gate rib 0 of column 7, whose chain ahead of
its root is a clkbuf_2 alone, lay 0.099 ns early, and a clkbuf_1 in front
took it to 0.048 ns late. Gate rib 2 of column 3 (clkdlybuf4s50_1, s18_1,
clkbuf_2) and gate rib 0 of column 5 (three clkbuf_1 and a clkbuf_2) lay
0.060 and 0.055 ns early, and their chains move in steps of 0.12 ns or
more. Two attempts missed:

- A clkbuf_2 offered ahead of a chain as well as a clkbuf_1. The trim chose
  the same options, and the band stayed 0.108 ns.
- Swapping the root buffer or a clkbuf pad of the rib at each edge of the
  band, one cell at a time, kept only where the band narrowed. A smaller
  root on column 3's gate rib 2 and column 5's gate rib 0 gave 0.098 ns
  (build e), but column 5's root then drove its net at 0.245 ns at ss, over
  the clock slew limit. With that swap refused the best was 0.103 ns, and
  in a later build the same first swap gave 0.110 ns, since each edit
  routes its nets again. The swaps were taken out of the flow.

The band stays open in ``signoff/pending``. The skew (0.320 ns at ss)
meets its limit of 0.35 ns, and setup and hold are met at every corner with
the real arrivals.

6. Release run
==============

The release run was one ``make signoff RELEASE=1`` in a fresh clone of
commit ``8cbc4fa`` beside the specification's lock, with an empty build
folder, and took 3,637 s (61 min). Its final DEF has the SHA-256 beginning
``dbef21e2``, the same as the development build of the same commit. The
sign-off command's verdict is below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 212 s
   PASS  slack        42 of 42 items passed, 360 s
   PASS  mutants      2 of 2 items passed, 648 s
         note: survivor 6 (all): rtl/sic_reg_bridge.v:378: bit 0 of a
         constant inverted in 'readback_ready <= 1'b0;'
   PASS  lvs          10 of 10 items passed, 1323 s
   FAIL  goals        4 of 5 items passed, 0 s
         fail power_mw: 125.35 (at most 125)
   figures: bench_throughput_mbin_s=150 bench_latency_cycles=6 ...
     power_mw=125.35 setup_slack_ns=0.62221 hold_slack_ns=0.086087
   SIGNOFF FAIL oolong_sic (not signed off): 29 passed; failed: goals;
     not applicable: frozen, rebuilt, levels, faults

The report says ``release: true``. The power goal is missed by 0.35 mW.
Against release 1.6 (124.57 mW) the block draws 0.78 mW more: the update
lane's power dither (its shift register and stage-1 register are 73 cells
at 0.218 mW, besides its adder), six clock slew repeaters of the trim
(0.167 mW, against two at 0.054 mW), and a clock network of 10.54 mW
against 10.16 mW. No attempt to recover it was made in this run, and
``signoff/pending`` lists it.

The mutation check caught 29 of 30 mutants. The survivor sets DONE at the
RB_ADDR write instead of clearing it. Since a readback now completes within
16 cycles of its write and the next register read is performed at least
about 19 cycles later at the bench's clocks, no run could see DONE at 0.
The bench was given a part, at the end of ``readback_full_rate``, that runs
``clk`` at 40 ns after a core reset. There a read of RB_ADDR is performed
10 cycles after the write, while the model shows the readback's memory
written in every cycle, so DONE must read 0 then and 1 from 16 cycles on
(interface 3.1, block specification 7.1). On a copy with the mutant it
fails with ``readback of bin 470 weight: RB_ADDR reads 800001d6 in a read
performed 10 cycles after the write, before the readback can have
completed``. After the release run, ``signoff run --only
lock,design,bench,coverage,mutants`` on commit ``47a8baa`` caught 30 of 30
mutants and 19 of 20 in control logic, whose survivor is the one of run 13
(``u_align.index_behind`` held at 0, proved to change no output).

The own checks ran after the sign-off command. They are listed below.

=====================================  ==============================================================
Check                                  Result
=====================================  ==============================================================
Clock tree, both modes, ss / tt / ff   large ribs 0.108 (over 0.100) / 0.063 / 0.049 ns, skew
                                       0.320 / 0.190 / 0.133 ns, every other limit met
Clock slew, both modes                 9,502 clock pins within their limits at every corner
Input edge registers, SRAM margins     within their bounds at ss and ff, and at every corner
Scan shift, four-state reset           8 chains shift 256 bits, 267 samples known
Views, LEF pins, pin table             652 port checks in func and 650 in shift a corner, 0 failed;
                                       331 signal and 2 supply pins read; outline and 629 pin shapes
                                       as release 1.1
Floorplan, spare cells, utilization    PASS; 410 cells in 41 clusters, none used; 44.43%
``make revision_case``                 failed at ``8cbc4fa``: the gate-copy merge took a bufinv_8 of
                                       the scan enable tree for a buffer and found no original for
                                       ``clk_gate_clone_5``; with that mended (``bc95b8b``), 18 copies
                                       merged, the flipped netlist equal to version 0x05 (exit 0) and
                                       unequal to 0x04 (exit 1), on the development build of the
                                       same layout
``bash .ci/run``                       15 of 15 steps passed in 1,261 s at 4 threads, in a fresh clone
                                       of ``8cbc4fa`` with an empty HOME, and in 1,326 s on
                                       ``47a8baa``, with the bench's new part
=====================================  ==============================================================

Power (125.35 mW, 10.54 mW in the clock network), IR drop (0.41%, 7.45 mV)
and paths through the SRAMs rest on the SRAM's typical-only view, so they
are estimates.

7. Not checked
==============

- The power goal (125.35 mW against 125 mW), the large rib band of
  ``clk`` at ss (section 5) and the clock network power stay open in
  ``signoff/pending``, and no attempt was made on the power goal.
- The clock figures hold on the release placement only. No second
  placement was tried for this release.
- The bench gives the model the readback's cycle from the write timing of
  interface section 3.1. No run writes RB_ADDR with a kept request or
  across a reset under traffic, where the bench stops rather than guess.
- The derivation that DONE is set by the first read after the write takes
  a read to cross as a write does, which section 3.1 does not state.
- The ECO targets were not run, and their committed failing cases name
  nets of release 1.4's layout.
