.. =============================================================================
.. 10_sram_margins.rst -- SRAM read, hold and slew margins
.. =============================================================================

==========================
Run 10: SRAM margins
==========================

The SRAM margins of the block specification (section 14.5) were derived
anew, and a check of them was added that reads the final layout with each
corner's SPEF. Run 10 is the flow from the restricted library to the GDS and
the hand-off views with the two changes below, followed by that check and by
the sign-off command's timing, layout, structure and equivalence groups. The
SRAM has a typical view only, so every SRAM figure here is an estimate.

1. Cause
========

Nothing recorded the read-path margin that section 14.1 asked for. The new
check, run on the layout of run 07, found every read path between 3.074 and
4.778 ns of slack at ss. The 3 ns margin was therefore met, but it rested on
no figure. The kit's corner views of a smaller macro of the same compiler put
the slow corner at about 16 times the typical clock-to-dout delay, almost all
of it from the temperature of 100 C. The margin that follows is 8.1 ns, which
a half-period read path cannot give.

The flow's copy of the SRAM view had no slew limit on the address and mask
pins, and the view's default of 0.5 ns on the data and control pins was not
used by the timer, so every SRAM input was held only to the 1.5 ns of the
constraints. At ss the address pins reached 1.233 ns, 31 times the 0.04 ns up
to which the view is characterized.

The worst hold path of run 07 ended at an SRAM address pin, on hold checks
that are typical figures without derate, with no margin for the slews beyond
the view's tables.

2. Fix
======

The run-time copy of the SRAM view now holds addr0, addr1, wmask0, din0,
csb0, csb1 and web0 to 0.14 ns, so repair buffers every SRAM input to the
bound. The constraints raise the hold uncertainty of the SRAM clock pins from
0.05 to 0.21 ns, which gives every path into the macro the 0.16 ns hold
margin of section 14.5.3. The timer honours it in both places. The flow's
hold reports of the clock tree and global route stages show
``0.210 clock uncertainty`` on the paths that end at a macro, and so does
the sign-off hold report (section 3).

The check fails on the committed bad case (``make check_sram_margins_case``),
an SRAM whose address register stands 1.2 mm away, whose port 0 is clocked
through three delay cells and whose constraints set no margin:

.. code-block:: text

   FAIL u_sram.u_macro read1 ss_100C_1v60: read slack 6.380 ns is under the 8.1 ns margin
   FAIL u_sram.u_macro address ss_100C_1v60: hold slack -0.301 ns is under the 0.16 ns margin
   FAIL u_sram.u_macro address ss_100C_1v60: slew 4.366 ns is over 0.140 ns
   FAIL ss_100C_1v60: the constraints carry 0.000 ns of hold margin at the SRAM clock pins, not 0.16 ns
   check_sram_margins: 8 bounds missed at ss_100C_1v60

3. Figures
==========

The check's figures for run 07 and run 10 are compared below, each the worst
over the eight macros and over the address, data and control pins. Hold slack
is given beyond the clock's own 0.05 ns of uncertainty, that is without the
SRAM margin, and is held to 0.16 ns. The mask pins are tied high and have no
timed path. The SRAM clock pins are reported but not bounded, at 0.139 ns
(run 07) and 0.128 ns (run 10) at ss.

============  ======  ========  ========  =========  ========  ========  ==========
Corner        Run     dout1     dout0     Pin setup  Pin hold  Pin slew  Bounds
                      (ns)      (ns)      (ns)       (ns)      (ns)      missed
============  ======  ========  ========  =========  ========  ========  ==========
ss_100C_1v60  07      3.619     3.074     3.963      0.329     1.233     40
ss_100C_1v60  10      3.728     2.795     3.266      0.717     0.115     16
tt_025C_1v80  07      4.653     4.376     8.495      0.146     0.718     25
tt_025C_1v80  10      4.753     4.191     8.108      0.381     0.068     0
ff_n40C_1v95  07      5.080     4.892     10.134     0.102     0.496     25
ff_n40C_1v95  10      5.138     4.788     9.913      0.249     0.049     0
============  ======  ========  ========  =========  ========  ========  ==========

In run 10 the worst pin setup path ends at ``csb1`` of ``u_weight_odd_hi``,
the read select of port 1, the worst hold is on the data pins at ff
(0.249 ns) and the worst slew is on the address pins at ss (0.115 ns).

The read slack of each macro at ss is listed below. Every one misses the
8.1 ns margin, and in run 10 one readback path (dout0) also falls under the
3 ns of the first plan.

==================  ===========  ===========  ===========  ===========
Macro               dout1 07     dout1 10     dout0 07     dout0 10
==================  ===========  ===========  ===========  ===========
u_weight_even_lo    4.071        4.192        3.232        2.795
u_weight_even_hi    4.666        4.143        3.954        3.612
u_weight_odd_lo     4.364        4.043        3.074        3.320
u_weight_odd_hi     4.391        4.318        3.916        4.214
u_norm_even_lo      4.062        3.728        3.435        3.550
u_norm_even_hi      4.165        4.086        3.160        2.837
u_norm_odd_lo       4.778        4.612        3.963        3.579
u_norm_odd_hi       3.619        4.491        3.146        3.366
==================  ===========  ===========  ===========  ===========

The worst readback path of run 10 runs from ``dout0[7]`` of
``u_weight_even_lo`` through the readback multiplexer to
``u_banks.readback_pair_q[7]``:

.. code-block:: text

   6.666   clock clk (fall edge)
  11.452 ^ u_banks.u_weight_even_lo.u_macro/dout0[7]
  12.002 ^ rebuffer585/X (sky130_fd_sc_hd__buf_4)
  12.681 ^ _30717_/X (sky130_fd_sc_hd__mux2_2)
  13.878 ^ u_banks.readback_pair_q[7]$_DFF_P_/D
  16.673   data required time
   2.795   slack (MET)

The buffers of the slew bound and the extra hold buffers took the block from
38,246 to 40,227 placed cells and its utilization from 44.05% to 44.23%.
Global route inserted 1,542 hold buffers, against 1,845 in run 07.

The sign-off command's timing, placement, routing, antenna, structure and
equivalence groups passed on the layout of run 10 (SIGNOFF PARTIAL, 13
checks passed, the rest not run). Its worst slacks are compared below with
those of run 07. Hold slack at an SRAM pin now includes the 0.16 ns margin.

=====  ============  =====  ===========  ===========
Mode   Corner        Check  Run 07 (ns)  Run 10 (ns)
=====  ============  =====  ===========  ===========
func   ss_100C_1v60  setup  +0.590       +1.572
func   ss_100C_1v60  hold   +0.255       +0.446
func   tt_025C_1v80  hold   +0.098       +0.172
func   ff_n40C_1v95  setup  +3.144       +3.413
func   ff_n40C_1v95  hold   +0.072       +0.070
shift  ss_100C_1v60  setup  +11.461      +11.462
shift  ff_n40C_1v95  hold   +0.072       +0.070
=====  ============  =====  ===========  ===========

The worst hold path of run 10 ends at an SRAM data pin, with the margin in
the clock uncertainty:

.. code-block:: text

   hold/func/ff_n40C_1v95  0.069992 ns (at least 0),
       u_banks.port0[1].data_q[12]$_DFF_P_/Q to u_banks.u_weight_even_hi.u_macro/din0[12]
   1.7839 ^ u_banks.u_weight_even_hi.u_macro/clk0
   0.2100    1.9939   clock uncertainty
   0.0700   slack (MET)

The worst setup path at ss moved from the reference input to
``u_align.match_ref_q[54]`` into ``u_cancel_odd.carry_i[19]``. The view copy
and the constraints are inputs of every stage, so synthesis and every stage
ran again. The netlist of synthesis and the results of floorplan and global
placement were the same as those of run 07, and the layout differs from
detailed placement on, whose repair now buffers the SRAM inputs.

A first sign-off run of this work timed the final DEF of run 07 with the new
constraints, because ``make route gds views`` does not write that DEF. Its
hold check failed at -0.088 ns on the path of run 07 into
``u_weight_odd_hi``, 0.16 ns below the +0.072 ns of run 07, which showed that
sign-off times the margin.

4. Not met and not checked
==========================

The read margin of 8.1 ns is missed by every macro at ss, by 3.9 to 5.3 ns.
It stands in the pending list under ``check_sram_margins``, so ``make
signoff`` fails on it. No layout change can meet it. A view of the macro
characterized at ss_100C_1v60, from the kit's netlist, would replace the
estimate, and a read pipeline that gives dout more than half a period would
meet it. Both are changes of the architecture.

The project's other checks were run on the layout of run 10. Utilization,
the scan shift of all eight chains and the four-state reset check passed. The
clock-tree check failed at ss, where one branch of ``clk`` is now 11 ps
further from the mean than the 2% of the period that it allows:

.. code-block:: text

   clk        ss_100C_1v60        6433     4.152     3.996     4.430     0.434     0.278     0.254
   FAIL clk ss_100C_1v60: register offset from the mean 0.278 ns is over 0.267 ns (2% of 13.333 ns)

The latest registers are those of ``u_align.u_ref_check``, at 4.430 ns behind
``clkbuf_leaf_104_clk``, against 4.377 ns for the latest of run 07. The tree was built
on the changed placement. The clock tree's own settings were not changed here, and the miss stands in
the pending list. Sign-off's clock checks, which hold the port registers to
0.5 ns, passed with 0.211 ns.

The SRAM check times the functional mode only. The shift mode has the same hold
paths into the macros and is timed by sign-off with the same margin. The
clock pins of the macros are reported, but not bounded. The design rule
check, LVS, power, IR drop, the RTL comparison and the testbench on the final
netlist were not run on this layout.

5. Later change
===============

The 8.1 ns read margin was not kept. The sibling macro's 100 C view
multiplies every delay of its 25 C view by 13.2, while its setup and hold
times stay as at 25 C, and the kit's own cells are only 1.6 to 2.1 times
slower at ss_100C_1v60 than at tt. Section 14.5.1 of the block specification
therefore keeps the 3 ns margin, with that derivation, and the SRAM check
holds it. The readback pair registers and their selects were then placed in
a strip along the dout0 pins, and the worst dout0 read slack at ss of the
integrated layout is given in the record of run 15. The clock-tree miss of
this run was overtaken by the trees of run 09.
