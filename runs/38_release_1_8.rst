.. =============================================================================
.. 38_release_1_8.rst -- release 1.8, one SMOOTH per beat, clock band
.. =============================================================================

==================================
Run 38: release 1.8
==================================

Release 1.8 mends a fault of release 1.7's update lane and lays the block
out again. A beat in stage 1 of its update lane when CONTROL was written
took the dither's width from the old SMOOTH and the shift from the new one.
Release 1.7's layout had also lost the large rib band and the power goal
that release 1.6 met. The ID version stays 0x04. The flow runs of this
record were made in the development build of the commits named, and the
release run in a fresh clone.

1. SMOOTH read twice for one beat
=================================

``sic_update_lane`` formed the dither mask from ``smooth`` in stage 1 and
registered the masked value into ``dither_1``, while stage 2 shifted by the
live ``smooth``. A beat in stage 1 in the cycle in which a CONTROL write is
performed therefore used the old SMOOTH for the width of D and the new one
for the shift, which section 3.2 of the interface specification does not
allow. Stage 1 now registers SMOOTH (``smooth_1``) and max(E - 12, 0) of the
stored code (``dither_excess_1``), and stage 2 forms D from them and shifts
by ``smooth_1``. The dither register steps as a beat leaves stage 1, so
stage 2 finds the beat's L in bits 34:1, and the 34-bit ``dither_1`` goes:
nine flops stand where 34 stood. FLOOR is read in stage 4 only, the band
settings at the matcher and TIMEOUT in the matcher's wait, so SMOOTH was
the only setting read in two stages. The update lane's unit bench matches
the model on 211,448 bins.

The new bench part ``smooth_in_flight`` runs both ports at full rate with
1,024-beat symbols and references within +-4,096 at TIMEOUT 4,000, and from
the third symbol writes SMOOTH with 0, 15, 0 and so on ten times, 300 to
700 beats apart. Before each write the bench copies the model once for each
beat from which the write may take effect, keeps the copies that the
write's cycle (interface specification 3.1) and the 11 cycles from the
matcher to the update write (block specification 7.1) allow, 13 at full
rate, and drops each copy at its first output beat that it does not give.
The run fails when no copy is left. On the design each write keeps exactly
one copy at one and two lanes, 756 of 11,264 beats are judged by copies,
and the part passes in 1 to 2 s. On release 1.7 (``efda335``) and on the
committed sed case, which shifts by the live SMOOTH in stage 2, it fails at
both lane counts, on each of the five writes to 0:

.. code-block:: text

   output beat 6411 (symbol 6, index 534) fits none of the 6 copies left of
   CONTROL write 2 (SMOOTH 15 to 0 in cycle 3435): seen f9c9fba2f974f4d3,
   copies gave f799fa9cf974f4d3 ...

The part follows ``extremes`` and ``smoothing_drift`` after a core reset,
so the sign-off command runs it without a thirteenth run, and ``make
fault_runs`` requires the failure at one and two lanes. The check has known
limits. A write to 15 changes the stored power by at most one step of its
code and often shows nowhere, so only the writes to 0 catch the fault
reliably. It takes the write to act from one beat on, stricter than the
specification's per-beat wording. It runs with the output always ready and
does not write FLOOR. The same commit builds eight existing failure
messages from one format string each, since the sign-off simulator printed
a joined format as a number.

Section 6.4 of the block specification now says that the dither register
steps once for each matched beat of an enabled band, as built and as the
model does, and section 3.2 of the interface specification that a beat in
flight at a CONTROL or FLOOR write uses one value for every step of its
update.

2. Flow
=======

The new RTL changed the netlist, and release 1.7's flow left its clock
trees far from their limits on the new placement. Each change below was
judged on the layout of the build before it. The table gives the large rib
band of the routing stage's trim, the block's clock check (skew and mean
insertion of ``clk`` at ss) and the sign-off command's power and slack
(``--only power,slack,electrical``) where they were run. Builds g, i and n
ran beside the others in a second build folder. The skew of builds b and d
is the rib table's, over the registers of the large ribs.

=====  ===================================  ==================  ======  =========  ================  ==============
Build  Change                               Large ribs,         Skew,   Insertion  Power (clock),    Setup ss /
                                            ss/tt/ff (ns)       ss      ss (ns)    mW                hold ff (ns)
=====  ===================================  ==================  ======  =========  ================  ==============
a      RTL of ``1b2c60c``, release 1.7's    1.040/0.611/0.414   n/a     n/a        n/a               n/a
       flow
b      two groups of repeaters in the trim  0.273/0.176/0.129   0.522   n/a        n/a               n/a
d      trim aims may rise, delay cells      0.125/0.072/0.058   0.378   n/a        125.28 (10.563)   n/a
       ahead of a chain
e      far trees at 0.145 ns, branch rib    0.084/0.039/0.031   n/a     n/a        125.71 (10.661)   +0.465/+0.101
       repeaters in the clock stage
f      trim repeaters as clkbuf_8           0.085/0.061/0.047   0.298   4.908      125.67 (10.622)   +0.519/+0.086
g      as d, with aim margin 0.20 ns and    0.135/0.081/0.065   n/a     n/a        125.34 (10.534)   n/a
       hold margin 0.08 ns
h      f, power recovery to 0.50 ns         0.064/0.047/0.037   0.298   4.900      125.67 (10.623)   +0.719/+0.102
i      h, aim margin 0.20 ns, hold margin   0.093/0.057/0.048   n/a     n/a        125.58 (10.601)   +0.370/+0.079
       0.08 ns
j      f, drivers made smaller under        0.097/0.051/0.049   n/a     n/a        125.62 (10.616)   +0.594/+0.084
       0.075 pF
n      f, setup repair of failing paths     0.082/0.064/0.048   0.378   4.891      125.69 (10.609)   +0.471/+0.085
       alone, ``scan_en`` at 0
o      f, clock-stage setup repair with     0.076/0.067/0.052   0.341   4.957      125.65 (10.594)   +0.454/+0.089
       ``scan_en`` at 0, only on a miss
=====  ===================================  ==================  ======  =========  ================  ==============

Repeater chain (build a). The trim's slew repair gave a tree root of the
south-gap branch of column 4 a clkbuf_16 halfway to the centre of its five
loads, one of which lay 200 um from the other four. The repeater's own net
stayed over 0.190 ns, and each later pass added another repeater halfway to
the same centre, four in a row, which put that rib 1 ns late. A driver's
loads are now split into two groups where their centres lie more than
100 um apart, each with its own repeater (build b), and the slew closed in
three passes.

Late rib (builds b and d). The slew repair moved the branch buffers of
column 4 towards the spine and then the roots below them, and its repeaters
left the 498-pin south-gap branch rib 0.22 ns after the median, with a
chain of one clkbuf_2 and nothing to take out. The trim's aims may now rise
where that narrows the predicted band, and a chain may take a delay cell
ahead of it (build d: aims 0.18 ns up, band 0.125 ns). The moves had also
spread that rib's registers over 0.254 ns, since the leaves of three gated
subtrees (``_00610_`` to ``_00612_``) were moved back towards their drivers
(skew 0.378 ns).

Far trees (build e). Built to 0.160 ns, six drivers of the gated and branch
trees beyond the macro rows came out over 0.190 ns once extracted. Built to
0.145 ns, and with a clkbuf_16 halfway on each branch rib wire whose branch
buffer was over 0.175 ns on the global routes (three ribs), four drivers
were over and the trim closed the band. The clock stage's aim rose from
4.835 to 5.107 ns on the global routes, and the mean insertion came to
4.900 ns at ss against the 5.0 ns limit. A first form that gave repeaters to
every clkbuf_16 with a pin over its bound in the clock stage (14 drivers,
19 repeaters) put the aim at 5.125 ns and was stopped before routing.

Trim repeaters (build f). A repeater now starts as a clkbuf_8 and takes the
next size in the next pass where it is over. Two of four stayed clkbuf_8.

Power recovery (build h). With a margin of 0.50 ns instead of 0.60 ns the
same power gave +0.719 ns of setup at sign-off instead of +0.519 ns, and
the band closed to 0.064 ns. Build h is the release's flow.

Builds i, j, n and o are power attempts (section 3), not kept. Builds c, k,
l and m were stopped or not measured: c is the first form above, k made
drivers smaller under 0.100 pF (one more than build j, not timed), l held
detailed placement's setup repair to a miss, which changed the placement
and put the clock stage's aim at 5.386 ns, and m was stopped by mistake
with l.

3. Power
========

The release layout draws 125.67 mW at the sign-off workload, 10.62 mW of it
in the clock network (estimates on the SRAM's typical view), against the
goal of 125.0 mW and the 125.35 and 10.54 mW of release 1.7. Both are worse
than release 1.7, and neither target is met. Of the total, 97.32 mW lie in
the macros (64 mW of them the configuration's 8 mW for each macro), 9.79 mW
in combinational cells and 7.94 mW in sequential cells.

The repair of the band costs the difference. Build d, with the far trees at
0.160 ns, drew 125.28 mW (10.56 mW in the clock), and build f, which closes
the band, 125.67 mW (10.62 mW). The instance lists put the 0.39 mW in the
cones of logic that the clock stage's setup repair rebuilt (2,046 cells,
+0.39 mW, against -0.26 mW in the cells of synthesis), hold buffers
(+0.09 mW), the clock (+0.06 mW), setup buffers (+0.06 mW) and slew and load
buffers (+0.04 mW). The clock stage's aim rose by 0.27 ns on the global
routes, and the repairs after it differ from there on.

The attempts on the total and on the clock network are listed below, each
against the build it changed. None reached its target without breaking
another.

=====================================================  ======  ==================  ============================
Attempt                                                Build   Power (clock), mW   Result
=====================================================  ======  ==================  ============================
34-bit stage-1 dither register replaced by 9 flops     d       125.28 (10.563)     -0.07 mW against release
(RTL)                                                                              1.7, band open
Trim repeaters as clkbuf_8, larger only where over     f       125.67 (10.622)     -0.04 mW against e, kept
Power recovery to 0.50 ns                              h       125.67 (10.623)     same power, kept for slack
Clock drivers made smaller under 0.075 pF              j       125.62 (10.616)     64 more drivers, the
                                                                                   0.15 ns slew bound kept the
                                                                                   rest; -0.05 mW, band
                                                                                   0.097 ns, not kept
Rib aim margin 0.20 ns and hold margin 0.08 ns on      i       125.58 (10.601)     setup +0.370 ns and hold
the global routes                                                                  +0.079 ns, under their
                                                                                   targets, not kept
Setup repair of failing paths alone, ``scan_en`` at    n       125.69 (10.609)     skew 0.378 ns, not kept
0 for setup in every stage
Clock-stage setup repair with ``scan_en`` at 0,        o       125.65 (10.594)     -0.03 mW, skew 0.341 ns and
only where an end misses                                                           insertion 4.957 ns near
                                                                                   their limits, not kept
=====================================================  ======  ==================  ============================

The last two rest on the clock stage's log. Timed with ``scan_en`` free at
the func clock, the ``scan_en`` paths into the register half missed by
2.47 ns, and the setup repair resized 10,439 cells, 6,922 of them up. With
``scan_en`` at 0, as sign-off times func, no end missed, yet the repair
still resized 6,589 cells, 4,400 of them up. Power recovery on the global
routes takes most of it back: builds n and o, which leave those cells alone,
drew within 0.03 mW of build f.

Of the macros' 97.32 mW, 33.32 mW is the internal power of their clock
pins, which the clock tree drives in every cycle while the workload selects
port 0 in 11 to 17% of the cycles and port 1 in 29%. Gating them is a
change of the block's clocking that was not attempted here.

A dither register on the stage-1 gated clock, with its asynchronous reset,
was tried in the update lane before any layout and not kept: the lane's
unit bench, whose reset is low from time 0, found 26,608 mismatches, since
the register saw neither a falling reset edge nor a clock edge during
reset. Its saving was estimated at about 0.05 mW and not measured.

4. Release run
==============

The release run was one ``make signoff RELEASE=1`` in a fresh clone of
commit ``2a0d053`` beside the specification's lock, with an empty build
folder. It started at 13:21 and ended at 14:17 UTC. Its final DEF has the
SHA-256 beginning ``3dbdf546``, the same as build h of section 2. The
sign-off command's verdict is below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 297 s
   PASS  slack        42 of 42 items passed, 481 s
   PASS  mutants      2 of 2 items passed, 661 s
         note: survivor 109 (control): rtl/sic_port_align.v:331:
         u_align.index_behind stuck at 0
   PASS  lvs          10 of 10 items passed, 1398 s
   FAIL  goals        4 of 5 items passed, 0 s
         fail power_mw: 125.67 (at most 125)
   FAIL  record       15 of 17 items passed, 0 s
         fail cell_area_um2: 4.2538e+05, recorded as 4.1194e+05
         fail wire_length_um: 2.8847e+06, recorded as 2.7464e+06
   figures: ... power_mw=125.67 setup_slack_ns=0.719288
     hold_slack_ns=0.101572 ...
   SIGNOFF FAIL oolong_sic (not signed off): 28 passed; failed: goals,
     record; not applicable: frozen, rebuilt, levels, faults

The report says ``release: true``. The power goal is missed by 0.67 mW
(section 3). The record check compared the layout with the figures of
release 1.4 in ``runs/signoff.csv``, which the record of release 1.7 had
left in place, and the cell area and wire length lie 3.3 and 5.0% over
them, against its 2%. Commit ``2d66aa8`` records release 1.8's figures.
On that commit, ``signoff run --only
bench,size,placement,routing,power,slack,exceptions,constrained,record`` on
the release build passed the record check, 16 of 16 items, with the same
figures. All 30 mutants were caught, and 19 of 20 in control logic, whose
survivor is the one of run 13, proved to change no output.

The own checks ran after the sign-off command, and every one passed.

=====================================  ==============================================================
Check                                  Result
=====================================  ==============================================================
Clock tree, both modes, ss / tt / ff   large ribs 0.064 / 0.047 / 0.037 ns, skew 0.298 / 0.170 /
                                       0.117 ns, mean insertion 4.900 / 2.705 / 1.796 ns
Clock slew, both modes                 9,596 clock pins within their limits at every corner, worst
                                       0.188 ns at ss
Input edge registers, SRAM margins     within their bounds at ss and ff, and at every corner
Scan shift, four-state reset           8 chains shift 256 bits, 267 samples known
Views, LEF pins, pin table             652 port checks in func and 650 in shift a corner, 0 failed;
                                       331 signal and 2 supply pins read; pin table as release 1.1
Floorplan, spare cells, utilization    PASS; 410 cells in 41 clusters, none used; 44.56%
``bash .ci/run``                       15 of 15 steps passed in 1,391 s at 4 threads, in a fresh
                                       clone of ``2a0d053`` with an empty HOME
=====================================  ==============================================================

Power (125.67 mW, 10.62 mW in the clock network), IR drop (0.41%, 7.45 mV)
and paths through the SRAMs rest on the SRAM's typical-only view, so they
are estimates.

5. Not checked
==============

- The power goal (125.67 mW against 125 mW) and the clock network power
  (10.62 mW against 9.3 mW) stay open in ``signoff/pending``. Both are worse
  than release 1.7's, and the attempts of section 3 are recorded there.
- The clock figures hold on the release placement only. No second
  placement was tried for this release, and the power figures of the
  builds differ by up to 0.4 mW between layouts of the same RTL.
- ``smooth_in_flight`` writes no FLOOR, keeps the output ready, and catches
  the fault only at its writes to 0 (section 1).
- The RTL change was not put through a design review.
- The ECO targets were not run. ``make revision_case`` ran on the release
  build: 22 gate copies merged, and the flipped netlist is equal to version
  0x05 and unequal to 0x04.
