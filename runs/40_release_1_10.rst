.. =============================================================================
.. 40_release_1_10.rst -- release 1.10, spare reach and clock ribs
.. =============================================================================

==================================
Run 40: release 1.10
==================================

Release 1.10 lays out release 1.9's RTL again with two changes to the flow.
Release 1.9's spare-cell check failed on two SRAM port-0 gates beyond the
reach of the spare clusters, and its clock network drew 10.78 mW, over the
10.16 mW of release 1.6. The ports, the registers and the ID version (0x04)
are those of release 1.9, and so is the placement. The flow runs of this
record were made in separate build folders of the commits named, and the
release run in a fresh clone.

1. Spare reach
==============

The spare cover is taken at detailed placement. The clock stage then moves
every clock gate to the centroid of the pins it drives, and the SRAM port-0
gates of the two west macros end beside ``clk0`` in the west end channel,
415 and 370 um from the nearest cluster round the macros. The routing stage
also adds and moves cells in its repairs. Commit ``77c1df3`` takes the reach
of every logic cell again in the routing stage, once the clock trim and the
hold repair are done. The farthest cell over 350 um takes the nearest
cluster that can move part or all of the way towards it without leaving
another cell uncovered. A place inside a macro row goes three rows out of
the row, so that the cluster leaves the channel to the routes, and the nets
of the moved cells are routed again. The stage fails when a cell stays over
the bound. With one move allowed it failed on release 1.9's routed layout:

.. code-block:: text

   spare repair: u_banks.u_weight_odd_lo.u_p0_gate.u_cell at 415 um from
     its cluster, spare_00 moved to (254.8, 74.8) um
   Error: ... spare repair: 1 logic cells over 350.0 um after 1 moves

With the four moves of the flow it moved two clusters, each about 60 um
towards its end channel. Twenty cells moved and two nets were routed again
with no routing violation.

=========  ==============================  ============  ====================
Cluster    Logic cell over the bound       Reach before  Moved to
=========  ==============================  ============  ====================
spare_00   ``u_weight_odd_lo.u_p0_gate``   415 um        (254.8, 74.8) um
spare_38   ``u_weight_even_lo.u_p0_gate``  370 um        (219.0, 1980.2) um
=========  ==============================  ============  ====================

On release 1.9's layout with the repair alone (build s) every own check
passed and the sign-off figures did not change (100.10 mW, setup
+0.686 ns, hold +0.086 ns).

Moving the whole spare placement to the end of the clock stage, with the
gates at their final places, was tried first. It changed the detailed
placement, and that placement missed the clock checks without any other
change (build a: skew 0.371 ns at ss). Placing all clusters again at the end
of the clock stage on release 1.9's placement moved every cluster, and the
branch net through the south gap of column 4 then came to 0.952 ns of slew
on the global routes, so the global routing stage stopped (build x0). Its cause
was not traced.

2. Clock network
================

The power of the clock network was broken down by instance from the
sign-off power check of release 1.9. Of its 10.78 mW, 6.23 mW were in the
cells from the pin to the clock gates and the free registers, which switch
in every cycle, and 4.54 mW in the gates and the gated subtrees. The 13 ribs
of one to six registers drew 0.34 mW in their pad chains alone, padded
from the spine by up to 4.3 ns, and the branches beyond the macro rows
1.94 mW for 70 registers and gates. Those small ribs held the few free
registers of columns 0, 1 and 5 to 7 and the port-0 select and closing
registers of the macros in the outer bands.

Commit ``3191577`` lets a group of fewer than 8 registers, in a column or
at a gap mouth, join the clock gates of that column or mouth, and the tree
builder balances them with the registers below the gates. The registers of
a gate in an outer band also get a gate copy of their own, apart from those
in the gap beside them, once they are 8 or more. Without that, the 13 band
registers of the reference match gate hung on its gap subtree through a
clkbuf_16 at 0.225 ns on the global routes of one placement, and a repeater
there left them 0.43 ns late.

The table gives the builds of this run. Power and slack come from the
sign-off command (``--only power,slack,electrical``) on each final layout,
and the clock figures at ss from the block's clock check, or where marked
from the trim's last extraction. Builds a, d, r1 and r2 ran on the detailed
placement that follows when the spare clusters are placed after the clock
stage, the others on release 1.9's.

=====  =========================================  =================  ======  ================  ==============
Build  Change                                     Large ribs,        Skew,   Power (clock),    Setup ss /
                                                  ss/tt/ff (ns)      ss      mW                hold ff (ns)
=====  =========================================  =================  ======  ================  ==============
s      release 1.9 with the spare repair          0.087/0.069/0.040  0.321   100.10 (10.778)   +0.686/+0.086
a      spares placed after the clock stage        0.086 (trim, ss)   0.371   100.63 (10.755)   +0.540/+0.090
d      a, small groups joined, repeaters on       0.158/0.091/0.056  n/a     99.46 (10.120)    +0.442/+0.080
       builder buffers at the clock stage         (trim)
r1     a, small groups joined, repeater at the    0.064/0.060/0.045  0.648   99.19 (10.091)    +0.530/+0.080
       routing stage
r2     a, small groups joined, band copies        0.093/0.065/0.056  0.387   99.27 (10.064)    +0.340/+0.070
x2     small groups joined, spares placed after   0.119/0.055/0.044  n/a     n/a               n/a
       the clock stage                            (trim)
x3     small groups joined, band copies, spare    0.096/0.065/0.052  0.243   99.37 (10.189)    +0.439/+0.098
       repair (kept)
v30    x3, groups under 30 joined                 0.097/0.070/0.057  0.314   99.60 (10.109)    +0.667/+0.095
v80    x3, groups under 80 joined                 0.100/0.062/0.038  0.420   99.16 (10.033)    +0.479/+0.093
=====  =========================================  =================  ======  ================  ==============

Build x3 is kept: the clock network draws 10.19 mW, 0.59 mW less than
release 1.9, with 28 ribs and 110 rib pads against 40 and 185, and the
skew narrows from 0.321 to 0.243 ns at ss. Build v30
drew 10.11 mW but missed the clock-pin slew limit on the spine net of
column 4 (0.205 ns at ss against 0.200 ns), which the trim leaves to the
clock stage. Build v80, with the column register ribs of 57 to 75 registers
joined too, missed the skew. On placement a the south-gap branch rib of
column 4 came 0.25 ns later before padding than without the joining (d), and
the band copies left the south band registers 0.37 ns after the gap's
(r2).

Three more ideas were judged at the clock stage, on the router's power
report of the clock stage's checkpoint with its global routes and the gate
activities of release 1.9's sign-off workload. That estimate read 11.03 mW
on placement a and 10.60 mW on build x3, which drew 10.19 mW at sign-off.

- Closing registers clocked by their port's gated clock, which the register
  cannot tell apart, since the gate is open whenever the register would
  change: 0.16 mW less on placement a and 0.06 mW less with the groups
  joined. It needs an RTL change, and it was not made.
- Clock gates of low activity (under 0.3 of the cycles on the workload) put
  beside the spine or at their gap mouth: 0.11 mW less, but one rib came
  0.75 ns later than before and the large ribs 0.328 ns apart. Not kept.
- Pad chains chosen by the power of their cells (0.001 ns for each uW
  against the aim): 0.005 mW less on build x3's placement. Not kept.

3. Release run
==============

The release run was one ``make signoff RELEASE=1`` in a fresh clone of
commit ``ca34b66`` beside the specification's lock, with an empty build
folder. It started at 22:35 and ended at 23:35 UTC. Its final DEF has the
SHA-256 beginning ``359be06a``, the same as build x3 of section 2, whose
checkpoints from the clock stage on it matched. The sign-off command's
verdict is below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 346 s
   PASS  bench        16 of 16 items passed, 392 s
   PASS  power        4 of 4 items passed, 455 s
   PASS  clocks       16 of 16 items passed, 543 s
   PASS  mutants      2 of 2 items passed, 636 s
         note: survivor 109 (control): rtl/sic_port_align.v:331:
         u_align.index_behind stuck at 0
   PASS  ir           2 of 2 items passed, 806 s
   PASS  lvs          10 of 10 items passed, 1297 s
   PASS  drc          3 of 3 items passed, 2441 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=99.37 ... setup_slack_ns=0.438687
     hold_slack_ns=0.098063 ...
   SIGNOFF PASS oolong_sic: 30 passed; not applicable: frozen, rebuilt,
     levels, faults

The report says ``release: true``. The own checks ran after the sign-off
command, and every one passed.

=====================================  ==============================================================
Check                                  Result
=====================================  ==============================================================
Clock tree, both modes, ss / tt / ff   large ribs 0.096 / 0.065 / 0.052 ns, skew 0.243 / 0.169 /
                                       0.121 ns, mean insertion 4.923 / 2.731 / 1.814 ns
Clock slew, both modes                 9,521 clock pins within their limits at every corner, worst
                                       0.193 ns at ss
Input edge registers, SRAM margins     within their bounds at ss and ff, and at every corner (read0
                                       3.742 ns at ss)
Scan shift, four-state reset           8 chains shift 256 bits, 267 samples known
Views, LEF pins, pin table             652 port checks in func and 650 in shift a corner, 0 failed;
                                       331 signal and 2 supply pins read; pin table as release 1.1
Floorplan, utilization                 PASS; 44.50%
Spare cells                            410 cells in 41 clusters, none used, every logic cell within
                                       350 um
``bash .ci/run``                       15 of 15 steps passed, 1,355 s of steps at 4 threads, in a
                                       fresh clone of ``ca34b66`` with an empty HOME
=====================================  ==============================================================

``make revision_case`` ran on build x3, whose final DEF is the release's: 34
gate copies merged, and the flipped netlist is equal to version 0x05 and
unequal to 0x04. Power (99.37 mW, 10.19 mW in the clock network, 71.45 mW
in the macros), IR drop (0.31%, 5.63 mV) and paths through the SRAMs rest
on the SRAM's typical-only view, so they are estimates.

4. Not checked
==============

- The clock network draws 10.19 mW against 9.3 mW and stays open in
  ``signoff/pending``, with the attempts of section 2. It is 0.03 mW over
  the 10.16 mW of release 1.6.
- The clock figures hold on release 1.9's placement only. The placement of
  build a missed the skew with release 1.9's clock flow.
- The clock-stage power estimate of section 2 is not part of the flow. It
  ran on each checkpoint in a separate build.
- The ECO targets were not run.
