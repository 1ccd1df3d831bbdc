.. =============================================================================
.. 15_integration.rst -- integrated layout, figure record and release run
.. =============================================================================

======================================================
Runs 15 and 16: integrated layout and release sign-off
======================================================

Run 15 is the layout that joins the changes of runs 08 to 14: the SRAM read
and port-0 registers in their strips (run 08), the clock trees from a trunk
(run 09), the SRAM input bound and hold margin (run 10) and the reset cells
(run 11). It was built twice from the same commit, once with 12 threads and
once with the flow's default of 8, and the final DEF was the same byte for
byte (SHA-256 beginning ``3d96c177``). The sign-off command then ran the
groups that carry the main figures with ``--record``, and wrote
``runs/signoff.csv``. The project's own checks were run on the same layout.
Run 16 is ``make signoff RELEASE=1`` from a clean checkout, given in
section 5.

1. Changes made while joining
=============================

Two faults appeared only once the changes were joined.

The readback pair registers, which take dout0 of the two macros of one kind
and parity, were placed anywhere in the centre band, and their worst read
slack at ss was 2.795 ns in run 10, under the 3 ns margin. They are now held
in a 20 um strip along the dout0 pins of both macros, at the midpoint of
their two pins. A first strip across the whole outer band kept the repair
buffers of the port-0 nets out and cost 3.09 ns of setup on a din0 path, so
the strip is as deep as the read registers'. With the registers alone in the
strip their select stayed in the centre band (2.996 ns); with the select
beside the register the worst dout0 slack is 3.686 ns.

An address pin on the port-0 edge (addr1[7] of ``u_norm_even_lo``) reached
0.200 ns of slew at ss against the 0.14 ns bound, behind a clkinv_16. The
flow estimates routes with the nominal extraction rules, and the 20% slew
margin of global routing did not cover the maximum ones. With 35% the worst
SRAM input slew at ss is 0.092 ns.

2. Clock-path slew
==================

On the layout of run 15, 25 inner pins of the ``clk`` tree are over the
0.225 ns clock-path limit at ss, in both modes. Every pin is within it at tt
and ff, and every register clock pin meets the sign-off bar of 150 ps at tt.

.. code-block:: text

   clk        func   ss_100C_1v60       8663      0.270      0.225  clkbuf_1_2__f__00611_/A
   check_clock_slew: 25 clock pins over their limit in func at ss_100C_1v60
   clk        func   tt_025C_1v80       8663      0.158      0.225  clkbuf_1_2__f__00611_/A

The misses are the inputs of the first levels of gated subtrees and of the
north branches, on nets that the tree builder sized on placement estimates.
The attempts below were made on this placement, each carried to the routed
and extracted layout, and none was kept.

=========================================================  ===========  ===========
Attempt                                                    Pins over    clk skew at
                                                           at ss        ss (ns)
=========================================================  ===========  ===========
Tree as built (slew aim 0.180 ns at the registers)         22           0.450
Slew aim 0.165 ns                                          38           0.352
Slew aim 0.150 ns                                          33           0.525
Drivers one size up on the global routes                   21 drivers   not routed
Drivers one size up, full-size buffers split in two        40           1.130
Gated groups delayed by clkbuf_1 to a common mean          54           0.469
=========================================================  ===========  ===========

Upsizing reached only 4 of the 25 drivers, because the others are already
clkbuf_16 or a clock gate of the largest size. Splitting a full-size buffer
doubled the load on its own driver and moved the miss one level up (0.727 ns).
Delaying early groups on placement estimates did not carry to the routed
tree. The miss stands in the pending list under ``check_clock_slew``, and
the block is not signed off while it does.

3. Figures
==========

The routed layout of run 15 is shown below, drawn without taps and fill. The
read registers stand along the inner edges of the macro rows, and the port-0
and readback registers in the outer bands.

.. image:: ../doc/layout_routed.png
   :width: 600
   :alt: routed layout of run 15


The sign-off figures below are from the ``--record`` run of run 15 and the
clock and SRAM figures from the project's checks on the same layout. Run 07
is the signed-off layout before the changes. Figures of paths through the
SRAMs are estimates, because the macro has a typical view only.

=====  ============  ===========  ===========  ==========  ==========
Mode   Corner        Setup 07     Setup 15     Hold 07     Hold 15
=====  ============  ===========  ===========  ==========  ==========
func   ss_100C_1v60  +0.589       +0.501       +0.255      +0.247
func   tt_025C_1v80  +2.471       +2.450       +0.098      +0.114
func   ff_n40C_1v95  +3.144       +3.116       +0.072      +0.057
shift  ss_100C_1v60  +11.461      +11.594      +0.255      +0.247
shift  tt_025C_1v80  +12.421      +12.462      +0.098      +0.114
shift  ff_n40C_1v95  +12.784      +12.795      +0.072      +0.057
=====  ============  ===========  ===========  ==========  ==========

The worst paths of run 15 are listed below.

=============  ===========================================================
Check          Worst path, run 15
=============  ===========================================================
func setup     ``s_axis_ref_tdata[7]`` to ``u_align.u_ref_edge.edge_data[7]``
               (ss, tt), ``s_axis_ref_tdata[47]`` (ff)
shift setup    ``u_regs.read_hold[21]`` to ``u_regs.reg_rdata_q[21]``
hold, both     ``reg_addr[3]`` to ``u_regs.hold_addr[3]``
modes
output setup   ``u_align.u_ref_edge.ready`` to ``s_axis_ref_tready``, +2.564 ns
               at ss
=============  ===========================================================

The clock figures come from the project's clock-tree check (arrivals without
derates, on each corner's extracted parasitics).

==============================  ==========  ======================
Item                            Run 07      Run 15
==============================  ==========  ======================
``clk`` insertion, ss           4.130 ns    6.243 ns
``clk`` insertion, tt           2.264 ns    3.415 ns
``clk`` insertion, ff           1.503 ns    2.265 ns
``clk`` skew, ss                0.380 ns    0.468 ns
``clk`` skew, tt                0.228 ns    0.251 ns
``clk`` skew, ff                0.157 ns    0.175 ns
``clk`` register offset, ss     0.247 ns    0.236 ns (limit 0.267)
``clk`` SRAM offset, ss         0.219 ns    0.309 ns (limit 0.400)
``reg_clk`` insertion, ss       1.979 ns    4.124 ns
``reg_clk`` skew, ss            0.038 ns    0.028 ns
Clock pins over 0.225 ns        360 (ss)    25 (ss), 0 (tt, ff)
==============================  ==========  ======================

The SRAM figures come from the project's SRAM check. Run 07's are from the
same check on its layout (run 10's record).

======================================  ==============  ==============
Item                                    Run 07          Run 15
======================================  ==============  ==============
Worst dout1 read slack, ss              3.619 ns        5.026 ns
Worst dout0 read slack, ss              3.074 ns        3.686 ns
Worst SRAM input slew, ss               1.233 ns        0.092 ns
Worst SRAM pin hold slack without the   not checked     0.338 ns (ff)
margin (bound 0.16 ns)
======================================  ==============  ==============

The remaining figures are listed below.

==============================  ==============  ==============
Item                            Run 07          Run 15
==============================  ==============  ==============
Synthesized cells               30,165          30,150
Placed cells                    38,246          39,377
Utilization                     44.05%          44.26%
Cell area                       0.394 mm2       0.406 mm2
Wire length                     2.714 m         2.742 m
Router violations               0               0
Power (estimate)                125.0 mW        125.4 mW
Worst read register to dout1    894 um          24.8 um
==============================  ==============  ==============

4. Checks run on run 15
=======================

The sign-off groups bench, size, placement, routing, power, slack,
constrained, exceptions and goals passed with ``--record``. The project's
checks of utilization, clock tree, SRAM margins, scan shift (8 chains of
256 bits), four-state reset and views read-back passed, and the clock-slew
check failed as section 2 gives. The floorplan check passed, with the
readback pair registers not among its groups; their placement is held by
the dout0 read slack of the SRAM check instead.

5. Run 16: release sign-off
===========================

Run 16 was one ``make signoff RELEASE=1`` in a fresh clone of commit
``4de378a`` (the commit that recorded run 15's figures), with an empty build
folder. It rebuilt the restricted library, synthesis, every stage to fill,
the GDS and the hand-off views, ran the sign-off command with ``--release``
and then the project's own checks. The final DEF was the same byte for byte
as run 15's. The whole run took 64 minutes, and the sign-off command, whose
longest check is the design rule check, ended 54 minutes after it started.
The verdict was:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 963 s
   PASS  lvs          10 of 10 items passed, 1632 s
   PASS  drc          3 of 3 items passed, 3250 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS oolong_sic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures beyond run 15's are an IR drop of 0.41% (7.45 mV) on vccd1, 0 DRC
markers, LVS with every pin and port on its net, 0 antenna nets, a ``clk``
skew of 0.479 ns and a mean insertion of 6.34 ns at ss with derates, port
registers within 0.210 ns of the mean (limit 0.5 ns), 119.5 ps at the
register clock pins at tt, 100% of lines and 99.4% of branches covered, and
30 of 30 mutants and 19 of 20 in control logic caught. The SRAM figures,
the power and the IR drop are estimates.

The own checks then passed, except the clock-slew check, which failed at ss in
both modes on the 25 pins of section 2, so ``make signoff`` ended with exit
status 2 and the block is not signed off:

.. code-block:: text

   check_clock_slew: 25 clock pins over their limit in func at ss_100C_1v60
   check_clock_slew: 8790 clock pins within their limits in func at tt_025C_1v80
   check_clock_tree: every clock within its limits at ss_100C_1v60
   check_sram_margins: every SRAM pin within its bounds at ss_100C_1v60
   check_scan_shift: 8 chains shift 256 bits each without error
   liberty ss_100C_1v60: 652 port checks compared, 0 failed (bound 0.050 ns)

``make check_cases`` on the same build then showed every own check failing
on its committed bad case. The SRAM check's case first stopped for want of
its read message, because its read slack (6.380 ns) met the 3 ns margin that
replaced 8.1 ns. The case now reads dout1 into a distant register behind the
delayed clock and fails on the read slack at 0.875 ns as well.

Not checked in run 16: the inside of the SRAMs in DRC and LVS (black boxes),
metal density, glitch power, and the shift mode in the Liberty views.
