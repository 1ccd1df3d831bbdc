.. =============================================================================
.. 28_power_recovery.rst -- power of the cells outside the clock
.. =============================================================================

=============================================
Run 28: power recovery outside the clock
=============================================

Run 28 breaks down the 18.14 mW of sequential and combinational power of
release 1.3 (run 26) by cell kind and by the flow stage that put each cell
in, and recovers what setup slack allows in the global-route stage. Every
build ran with 4 threads from run 26's clock-tree checkpoint, so the
placement and the ``clk`` tree are run 26's. Figures come from
``signoff run signoff/oolong_sic.toml --only power,slack`` at tt on the
sustained workload (power) and at every corner (slack). The power rests on
the SRAM's typical view and is an estimate.

1. Breakdown of run 26
======================

``make power_breakdown`` reads the sign-off power check's list of instances
and its clock group, and finds each cell in the stage netlists from
synthesis to detailed routing. Repair cells carry the prefix of the step
that made them (``rebuffer``, ``remap`` for setup, ``load_slew`` and
``max_cap`` for slew and load, ``hold``, ``input`` and ``output`` for the
port buffers). The cells outside the macros split as follows.

=================  =======  ========
Group              Cells    mW
=================  =======  ========
Clock network      1,408    9.902
Combinational      31,301   9.658
Sequential         6,558    8.486
=================  =======  ========

The largest cell kinds outside the clock are listed below.

===========  ==============  =======  ========
Cell         Group           Cells    mW
===========  ==============  =======  ========
sdfxtp_1     sequential      4,901    5.872
inv_4        combinational   754      1.483
sdfrtp_1     sequential      1,004    1.267
fa_1         combinational   1,434    0.900
inv_2        combinational   1,155    0.898
sdfxtp_2     sequential      342      0.868
inv_1        combinational   2,484    0.816
buf_2        combinational   966      0.470
xor2_1       combinational   1,828    0.467
clkinv_4     combinational   105      0.447
fa_2         combinational   639      0.340
sdfxtp_4     sequential      121      0.321
===========  ==============  =======  ========

By origin and stage the same 18.14 mW split as follows.

========================  ==============  =======  ========
Origin                    Stage           Cells    mW
========================  ==============  =======  ========
Synthesis                 synthesis       29,694   13.148
Setup repair              global place    3,360    3.484
Setup repair              detail place    716      0.441
Setup repair              global route    855      0.268
Port buffers              clock tree      323      0.223
Slew and load repair      detail place    544      0.216
Hold repair               global route    720      0.138
Hold repair               clock tree      484      0.129
Slew and load repair      global route    378      0.054
Antenna repair            both routes     118      0.026
Setup repair              clock tree      76       0.012
Slew and load repair      clock tree      126      0.006
Spares and tie cells      all             465      0.000
========================  ==============  =======  ========

Of the synthesis cells, 3,608 were resized by repair and draw 2.28 mW. The
flops resized to sdfxtp_2 or sdfxtp_4 (441 of them, by placement, clock tree
and global route) draw 1.06 mW, and the full adders sized up to fa_2 (577)
0.30 mW.

Three findings decide what the flow can recover:

1. The flops draw 8.49 mW, 84% of it internal power. Those on ungated
   clocks draw about 2.2 uW each, and those behind the clock gates under
   0.5 uW (section 3). A smaller flop saves little, because most of what a
   sdfxtp_2 draws above a sdfxtp_1 is the switching of the net it drives,
   which stays.
2. The setup buffers of timing-driven placement (3,360 cells, 3.48 mW, among
   them 650 inv_4 at 1.31 mW) draw mostly switching power for the long nets
   they drive. Of the 4.01 mW of every ``rebuffer`` cell, 93% is switching
   power. Taking a buffer out moves that load to the driver before it and
   saves only its input pin and internal power.
3. The 1,204 hold cells draw 0.27 mW in all.

``make hold_offsets`` bins the hold cells of the global routes by the clock
arrivals at the ends they pad, at ff with the flow's estimates. Of run 26's
1,204, 373 sit on input port paths, 126 reach no end that the report times
and 705 pad register paths, binned below by the capture less
the launch clock arrival.

===============  =======  ================
Skew bin (ns)    Cells    Delay (ns)
===============  =======  ================
-0.10 to -0.05   32       2.02
-0.05 to 0.00    143      8.86
0.00 to +0.05    406      25.15
+0.05 to +0.10   123      11.23
+0.10 to +0.15   1        0.10
===============  =======  ================

Only the 124 cells behind a capture clock at least 0.05 ns late (11.3 ns of
delay, about 30 uW) would go with a tree balanced to within 0.05 ns at ff.
The others pad paths that are short at equal arrivals, with the hold
margin of 0.08 ns and the uncertainty of 0.05 ns. The same report on a new
tree's global routes gives its own figure.

2. Recovery
===========

The global-route stage sizes cells down after its setup repair, with the
router's ``repair_timing -recover_power``, and then repairs hold, slew and
load as before. The tries are listed below. Each ran the global-route
stage, and the last two were routed, filled and signed off for power and
slack.

=====  ================================================  ==========================
Try    Change                                            Result
=====  ================================================  ==========================
R1     recovery at a 0.55 ns margin with scan_en free    taken back, scan_en paths
                                                         at +0.18 ns, under the
                                                         margin
R2     as R1, scan_en at 0 during the recovery           600 cones rebuilt, no
                                                         cell resized, area -0.1%
R3     as R2 at a 0.45 ns margin                         125.21 mW, setup +0.367 ns
                                                         (under +0.40)
R4     as R2 at a 0.60 ns margin, sizes only (no pin     125.25 mW, setup +0.646 ns,
       swaps or rebuilt logic)                           kept
=====  ================================================  ==========================

In R3 the worst path ran from ``u_banks.weight_half_q`` to
``u_cancel_even.sum_i[17]``, through a mux2_2 that drove 97 fF with a slew
of 0.78 ns at ss once extracted. On its own estimate R3's stage ended with
the worst ``clk`` path at +0.273 ns, behind a buf_6 that drove 0.31 pF after
the last slew repair, a path that sign-off timed above the worst. Timed with
the maximum rules, R2's global routes read +0.46 ns where run 26 signed off
at +0.685 ns, and a recovery timed that way sized about as many cells up as
down (980 and 1,109), so the margin was raised instead.

R4 resized 1,771 cells (1,311 smaller, 460 larger), and the stage's worst
``clk`` path went from +0.718 to +0.658 ns on its estimate. The stage keeps
the R4 settings, and the committed script made the same global-route
checkpoint again byte for byte (final DEF beginning ``a39637da``, build
``flow``, sign-off folders ``so-r45`` for R3 and ``so-r60`` for R4). No
clock buffer was resized. The recovery works on whatever tree the clock
stage builds, because it times the propagated clocks of that tree and sizes
data cells only.

Taking the 1,527 non-inverting ``rebuffer`` cells out on R4's global routes,
before setup repair, left the worst setup path at -24 ns, and repair put
797 buffers back and sized 1,557 cells up to reach +0.15 ns, so it was
dropped without routing. Building the setup buffers of placement with less
load was not tried, because it changes the placement that the clock tree is
built on.

The figures before and after are listed below.

================================  ===========  ===========  ===========
Figure                            Run 26       R3           R4 (kept)
================================  ===========  ===========  ===========
Total power (mW)                  125.36       125.21       125.25
Clock network (mW)                9.902        9.904        9.907
Sequential (mW)                   8.486        8.473        8.472
Combinational (mW)                9.658        9.518        9.558
Setup, func, ss (ns)              +0.685       +0.367       +0.646
Hold, func, ff (ns)               +0.092       +0.088       +0.092
Cells outside the macros          39,267       39,147       39,281
Cell area (um2)                   410,260      n/a          406,731
================================  ===========  ===========  ===========

By kind, R4 saved 0.04 mW in the full adders (fa_2 from 639 to 162 cells,
2,073 in all), 0.01 mW in the flops (sdfxtp_2 from 342 to 313 and sdfxtp_4
from 121 to 68, with sdfxtp_1 from 4,901 to 4,983) and the rest in small
logic and buffers. The origins keep their shares, with synthesis cells at
13.06 mW and the setup buffers of placement at 3.48 mW. The clock network
kept its buffers and rose by 5 uW. Shift mode kept +11.587 ns of setup and +0.092 ns of hold. The max-slew
reports list the same 145 SRAM address pins against the macro's 0.04 ns
limit as run 26 and no cell pin.

3. Flops on ungated clocks
==========================

The flops on ungated clocks draw about 2.1 to 2.3 uW each, and those behind
the clock gates under 0.5 uW. Of the former, 655 have outputs that did not
switch in the sign-off workload (under 0.01 uW of switching power each), and
they draw 1.74 mW, listed below by unit.

=======================================  =======  ========
Unit                                     Flops    mW
=======================================  =======  ========
``u_align``                              122      0.358
``u_update`` lanes                       181      0.324
``u_regs`` status bits                   68       0.241
``u_bands`` one-lane done bits           64       0.226
``u_bands`` pending and active marks     64       0.213
Other                                    156      0.375
=======================================  =======  ========

The band marks and done bits change only around a CLEAR write (section 8.2
of the block specification). A clock gate on the enables of such registers
would save most of their clock power, but it changes the RTL and the clock
tree, so it was not tried here.

4. Checks
=========

On R4's layout, sign-off's equivalence, DRC, LVS, antenna, electrical and
clock checks passed (``so-eq28``, ``so-chk28``), besides power and slack.
Of the block's own checks, ``make -k checks`` passed utilization, SRAM
margins, scan shift, reset, LEF pins, views, pin table, floorplan and spare
cells. The clock-tree and clock-slew checks failed on the items that
``signoff/pending`` lists for run 26, with other figures, since the clock
nets were routed again and flops of other sizes load them.

===========================================  ==============  ==============
Own clock check at ss                        Run 26          R4
===========================================  ==============  ==============
``clk`` skew (limit 0.35 ns)                 0.371 ns        0.414 ns
``reg_clk`` mean insertion (limit 1.9 ns)    1.911 ns        1.913 ns
Clock pins over 0.200 ns, worst              8, 0.210 ns     14, 0.204 ns
===========================================  ==============  ==============

The skew of this tree rests on pads calibrated against its own routes
(runs 22 and 25), so these figures do not tell how the recovery does on a
tree balanced by construction. The gate-level simulation, the IR drop and
the full sign-off were not run, and R3's layout was not kept. The recovery
was not tried on a new clock tree or a second placement. The RTL was not
changed.
