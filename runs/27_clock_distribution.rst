.. =============================================================================
.. 27_clock_distribution.rst -- clk distribution built for equal arrival
.. =============================================================================

=================================================
Run 27: clk distribution built for equal arrival
=================================================

Run 27 looks for a ``clk`` distribution that reaches its taps at equal delay
by construction, so that little or no padding is left, and brings
``reg_clk`` and the clock pins to their targets (block specification,
section 14.4). Every structure was built with 4 threads from release 1.3's
detailed placement (run 26, ``7_detail_place``, whose DEF has the SHA-256
beginning ``83dddc80``), called placement 1 below. Placement 2 is the same
flow with the global placement seed set to 2 (``make PLACE_SEED=2``), which
moved the cells and let timing repair place one more buffer. Build folders
are named below without their common prefix ``oolong-``.

1. Cause
========

Run 26 ended with a ``clk`` skew of 0.371 ns, a ``reg_clk`` mean of
1.911 ns, eight clock pins at 0.201 to 0.210 ns and 9.90 mW of clock power.
The spine of structure T6 runs east from the pin, so the arrival at a rib
grows with its column, and 134 rib pads and 60 gate pads cancel that. The
registers are not spread evenly. Of the 6,433 registers of ``clk``, about
4,700 lie in x 390 to 1,916 um and y 553 to 1,265 um, behind gates of 75 to
320 registers, and the east half of the band holds a few hundred.

2. Structures
=============

The structures tried are listed below. H1 to B1 are the structures built
for equal arrival. K1 to K7 keep the spine and ribs of T6, and S1 to S4 feed
that spine at its fourth column.

=====  ======================================================================  ==========================
Name   Structure                                                               Build
=====  ======================================================================  ==========================
T6     run 26                                                                  ``rel-f``
H1     trunk of 5 clkbuf_16 to the middle of the band, H-tree of 38 clkbuf_16  ``bld-clock4-a``,
       to 16 taps on an 8 x 2 grid of 381 x 475 um regions, gates copied by    ``bld-clock4-c``
       region, one builder run over the 16 tap nets, no padding
H3     the trunk of H1 and one builder tree over every band sink               ``bld-clock4-b``,
                                                                               ``bld-clock4-c``
G1     every gate copied per group of at most 24 registers, each gate          ``bld-clock4-a``,
       driving one clkbuf_16 leaf, and one builder tree as in H3                ``bld-clock4-c``
HG1    H1 with the leaf groups of G1; also with 32 taps (8 x 4)                ``bld-clock4-a``,
                                                                               ``bld-clock4-b``
B1     leaf groups of 16, sinks halved by count four times to 16 taps, each    ``bld-clock4-a``
       node midway between its two children, so its two arms are equal; also
       with 32 taps
K2     T6 with the ``reg_clk`` tap at the centroid of the gates and free       ``bld-clock4``
       registers that the pin drives, and branch ribs kept at full drive
K1     K2 with a gate of its own for each half of a ``reg_clk`` gate, and      ``bld-clock4``
       each branch rib midway to its branch buffer
S1     K2 with the trunk running to the fourth spine place and the spine       ``bld-clock4-c``
       fed there, its buffer driving both chains
S2     S1 with one head buffer for each chain beside the feed; fed at the      ``bld-clock4-a``,
                                                                               ``bld-clock4-c``
       third and the fourth column
K3     K2 with the ``reg_clk`` leaves midway between their gate and the        ``bld-clock4``,
       centroid of their half                                                  ``bld-clock4-p2``
S3     S2 at the fourth column with the changes of K3                          ``bld-clock4-s``,
                                                                               ``bld-clock4-p2s``
K4     K3 with one gate rib on each side of the spine in every column          ``bld-clock4``,
                                                                               ``bld-clock4-p2``
S4     S3 with the gate ribs of K4                                             ``bld-clock4-s``
K5     K3 with the gates of a column cut by their y into ribs of about 450     ``bld-clock4``,
       registers                                                               ``bld-clock4-p2``
K6     K5 with clkbuf_8 gate ribs in a cut column and the gates of the south   ``bld-clock4``,
       gap cut onto two branches, kept                                         ``bld-clock4-p2``
K7     K6 with the gates of the south gap on one branch                        ``bld-clock4``,
                                                                               ``bld-clock4-p2``
K8     K6 with a spine step of 345 um (9 spine buffers)                        ``bld-clock4``,
                                                                               ``bld-clock4-p2``
=====  ======================================================================  ==========================

3. Figures at the clock tree stage
==================================

The figures of each structure at ss on placement 1 are listed below, in ns,
from the clock tree checkpoint with placement estimates and the nominal
extraction rules, without derates. The slew is the worst clock pin with the
maximum rules, and the power column is the timer's clock group at ss with
its default activity (mW), which only ranks the structures.

=====  =====  =====  ======  =====  ======  ========  =======  =======  =====
Name   Mean   Skew   Offset  SRAM   Slew    Over 0.2  reg_clk  reg_clk  mW
                                                      mean     skew
=====  =====  =====  ======  =====  ======  ========  =======  =======  =====
T6     4.483  0.442  0.272   0.109  0.211   2         1.873    0.050    9.73
H1     5.621  2.276  1.756   1.045  0.350   23        1.771    0.075    10.2
H3     6.447  0.435  0.242   0.353  0.354   23        1.774    0.076    10.6
G1     6.183  0.307  0.163   0.161  0.458   618       1.765    0.096    10.6
HG1    5.293  1.501  1.084   0.858  0.300   365       1.791    0.054    11.0
B1     4.697  2.653  1.438   1.250  0.385   148       1.790    0.114    12.3
K2     4.485  0.453  0.285   0.133  0.198   0         1.781    0.050    9.73
K1     5.023  0.359  0.181   0.155  0.306   27        1.996    0.089    9.73
S1     4.461  0.366  0.206   0.109  0.291   4         1.779    0.050    9.64
S2     4.567  0.388  0.232   0.095  0.200   0         1.778    0.049    9.73
K3     4.494  0.479  0.266   0.135  0.211   1         1.739    0.041    9.73
S3     4.561  0.404  0.239   0.099  0.200   0         1.741    0.039    9.71
=====  =====  =====  ======  =====  ======  ========  =======  =======  =====

S2 fed at the third column gave a skew of 0.450 ns, and the row above is S2
at the fourth. K5 to K7 were judged routed only (section 5).

4. Structures for equal arrival
===============================

4.1 Tap arrival
---------------

H1 and HG1 reached their 16 taps through 12 clkbuf_16 stages: the root,
four trunk stages and the middle node, then two repeaters and a node on each arm of
762 um, one repeater and a node on each arm of 381 um, a node on each arm
of 237 um and the tap. Each stage took 0.27 to 0.35 ns at ss, about
0.24 ns plus 1.1 ns for each pF that it drives. The taps were reached at
3.30 to 3.51 ns on placement estimates, not at one time. The arms west of
the middle run through the dense part of the band, where the estimates lead
wires round closed rows, so their nodes drove 0.058 to 0.092 pF against
0.043 to 0.070 pF in the east, and the western taps came 0.09 to 0.21 ns
later. On the global routes the taps were reached at 3.45 to 3.68 ns.

4.2 Trees below the taps
------------------------

Below the taps the builder's trees differ with the number of sinks in each
region. On the global routes of H1 the means below each tap ranged from 4.04
ns (a tap of 2 pins) and 4.89 ns (55 pins) to 6.21 ns (2,043 pins), so the
tap means lay 1.3 ns apart with the tap inputs within 0.23 ns. The builder
made 7 to 8 levels below the densest tap, whose tree and gated subtrees took
2.5 ns, against 1.4 ns below a tap of 55 pins. The leaf groups of HG1 made
every gated subtree one clkbuf_16 (each leaf spread 0.06 ns at most), and
the tap means still ranged from 4.41 to 5.81 ns, because the depth of the
builder's tree above the gates grows with the number of its sinks. B1 gave
each tap the same number of sinks, and its tap inputs then lay 2.60 to 3.35
ns (the long arms of the sparse east are slower), and the taps that hold
branch buffers came latest (6.07 and 6.34 ns against 3.66 ns).

One builder tree over the whole band (H3 and G1) balances the sinks by
itself. G1 gave the lowest skew of all, 0.307 ns on estimates, but the
builder needed 15 to 18 levels over the 3,050 um of the band, 4.6 to 4.8 ns
from the middle, so the mean came to 6.18 ns, and 618 clock pins were over
0.200 ns. A longer distance between the builder's cells (300 um) cut only
0.6 ns of that.

4.3 Finding
-----------

A distribution that reaches every tap at one time must reach the farthest
east tap, 3,000 um of wire from the pin, so every tap comes at about
3.4 ns, and the dense taps then need 2.1 to 2.5 ns more. That puts the mean
over 5.0 ns, and the sparse taps 1.2 to 1.4 ns early, which only delay
cells at the sparse taps could make up. Such pads would be larger than the
rib pads of T6, whose spine reaches the dense columns first. No structure
of this kind was carried to routing.

5. Spine and ribs
=================

5.1 Builds
----------

Every build from K2 on keeps the spine, ribs, branches and padding of T6
and changes one cause that the reports of the build before named.

- ``reg_clk``. The tap of T6 stood at the middle of the registers' box,
  190 um east of the gates, so the gate's leaf took 0.40 ns. K2 puts the
  tap at the centroid of the pin's gates and free registers (1.873 to
  1.781 ns on estimates). In K1 each half of a gate got a gate of its own,
  the builder then made one more level for the six gates, and ``reg_clk``
  came to 1.996 ns. K3 keeps the three gates and puts each leaf midway
  between its gate and its half (1.739 ns), since at the centroids the gate
  drove both leaves at 0.203 ns on the global routes.
- Spine fed at its fourth column (S1 to S4). The dense columns then get the
  clock first and the outer ones later, and the pads fell from 225 to 181.
  Driving both chains from the feed buffer left the input of the next spine
  buffer at 0.291 ns (S1), so each chain got a head buffer (S2). Routed, S3
  gave a skew of 0.436 ns and a register offset of 0.267 ns on placement 1,
  and S4 0.393 ns, worse than the spine from the west, so it was dropped.
- Gate ribs. The skew of K3 on placement 1 (0.413 ns) was set inside the
  gate ribs of columns 2 and 3 (0.339 and 0.278 ns of their own spread) and
  the south-gap branch rib (0.235 ns). K4 gave each column one gate rib on
  each side of the spine, which did not cut those ribs, because their
  registers lie south of the spine row. K5 cuts the gates of a column by
  their y into ribs of about 450 registers (39 ribs), and the skew came to
  0.323 and 0.348 ns. A spine buffer then drove up to three more rib
  inputs, and the input of a branch rib came to 0.228 ns on placement 2.
- K6 gives the gate ribs of a cut column a clkbuf_8 and cuts the gates of
  the south gap onto two branches. Its skew was 0.321 and 0.353 ns, but
  sign-off found +0.077 ns of hold at ff on placement 1, from reference FIFO
  entry 1 to entry 2, whose clocks parted at the spine with the two
  branches (capture 0.22 ns later through two pads). K7 keeps the gates of
  the south gap on one branch.
- K8 shortens the spine step from 385 to 345 um, so that each spine net
  carries less wire. The spine buffers then no longer stand over the gap
  mouths, the branch rib nets into the south gap grew longer, and the
  inputs of two branch buffers came to 0.235 and 0.241 ns, over the
  constraints' 0.225 ns.

5.2 Figures
-----------

The figures of the routed builds at ss are listed below, in ns, from the
project's clock checks on the extracted layouts of each placement, without
derates. "Ribs" is the spread of the large rib means and "Over" the number
of clock pins over 0.200 ns.

=====  =====  =====  =====  ======  =====  =====  =======  =======  =====  ====
Name   Place  Mean   Skew   Offset  SRAM   Ribs   reg_clk  reg_clk  Worst  Over
                                                  mean     skew     pin
=====  =====  =====  =====  ======  =====  =====  =======  =======  =====  ====
T6     1      4.616  0.371  0.193   0.095  0.091  1.911    0.074    0.210  8
K3     1      4.635  0.413  0.242   0.117  0.093  1.752    0.055    0.217  12
K3     2      4.491  0.309  0.170   0.115  0.132  1.280    0.100    0.204  11
S3     1      4.712  0.436  0.267   0.101  0.108  1.760    0.052    0.214  8
S3     2      4.637  0.339  0.179   0.153  0.116  1.278    0.101    0.201  1
K4     1      4.581  0.335  0.199   0.083  0.076  1.748    0.068    0.204  12
K4     2      4.508  0.376  0.205   0.103  0.139  1.275    0.096    0.206  8
S4     1      4.718  0.393  0.212   0.079  0.143  1.756    0.069    0.211  15
K5     1      4.637  0.323  0.173   0.143  0.134  1.749    0.067    0.217  15
K5     2      4.587  0.348  0.197   0.092  0.145  1.263    0.098    0.228  12
K6     1      4.657  0.321  0.177   0.100  0.110  1.759    0.071    0.213  18
K6     2      4.573  0.353  0.186   0.086  0.149  1.266    0.100    0.211  12
K7     1      4.646  0.373  0.196   0.088  0.129  1.746    0.063    0.216  13
K7     2      4.542  0.373  0.207   0.091  0.187  1.283    0.101    0.220  16
K8     1      4.868  0.372  0.193   0.091  0.162  1.761    0.061    0.235  3
K8     2      4.728  0.287  0.160   0.127  0.170  1.278    0.098    0.241  3
=====  =====  =====  =====  ======  =====  =====  =======  =======  =====  ====

On placement 2 the ``reg_clk`` tap stands within one trunk step of the pin,
so the trunk has no middle stage, and the mean is about 0.5 ns lower. The
SRAM check failed two bounds on placement 2 for K3 and S3 (a read slack of
2.949 ns against 3.0 ns and an SRAM clock pin at 0.155 ns against
0.150 ns), and passed at every corner for the others.

The sign-off power and slack checks (``--only power,slack``) gave the
figures below, in ``func``.

=====  =====  ==========  ==========  ==========  ==========  ==================
Name   Place  Clock (mW)  Total (mW)  Setup, ss   Hold, ff    Folder
=====  =====  ==========  ==========  ==========  ==========  ==================
T6     1      9.90        125.36      +0.685      +0.092      run 26
K3     1      9.89        125.08      +0.637      +0.085      ``bld-clock4/so-k3p1``
K6     1      9.94        125.52      +0.518      +0.077      ``bld-clock4/so-k6p1``
K6     2      10.07       125.35      +1.239      +0.089      ``bld-clock4-p2/so-k6p2``
K7     1      9.86        125.21      +0.189      +0.087      ``bld-clock4/so-k7p1``
K7     2      9.94        125.08      +0.676      +0.087      ``bld-clock4-p2/so-k7p2``
=====  =====  ==========  ==========  ==========  ==========  ==================

6. Kept script
==============

K6 is kept (``flow/cts.tcl``). K5 held the skew on both placements but
drove one clock pin at 0.228 ns, over the constraints' 0.225 ns, K7 lost
its skew on both placements and its setup on placement 1, and K8 drove two
branch buffers over 0.225 ns. The final DEF of K6 has the SHA-256 beginning
``8f4c5494`` on placement 1 and ``3868e212`` on placement 2, each built by
``make THREADS=4 ROUTE_THREADS=4 cts global_route route gds views`` (with
``FLOW_DIR`` and ``PLACE_SEED=2`` for placement 2) and checked by ``make
check_clock_tree check_clock_slew check_sram_margins``. Rebuilt from the
placement stages with the committed script, whose comments had changed
since, it gave the same final DEFs on both placements. The figures are listed below
against T6 (run 26), in ``func`` at ss unless stated. ``shift`` gives the
same arrivals and slews.

================================  ==============  ==============  ==============  ==============
Item                              Target          T6, run 26      K6, place 1     K6, place 2
================================  ==============  ==============  ==============  ==============
``clk`` insertion, ss             5.0 ns          4.616 ns        4.657 ns        4.573 ns
``clk`` insertion, tt / ff        2.80 / 1.90 ns  2.559 / 1.697   2.602 / 1.727   2.538 / 1.682
``clk`` skew, ss                  0.35 ns         0.371 ns        0.321 ns        0.353 ns
``clk`` register offset, ss       0.267 ns        0.193 ns        0.177 ns        0.186 ns
``clk`` SRAM offset, ss           0.40 ns         0.095 ns        0.100 ns        0.086 ns
Large rib means, ss               0.10 ns         0.091 ns        0.110 ns        0.149 ns
``reg_clk`` insertion, ss         1.9 ns          1.911 ns        1.759 ns        1.266 ns
``reg_clk`` skew, ss              0.10 ns         0.074 ns        0.071 ns        0.100 ns
Worst clock pin, ss               0.200 ns        0.210 ns        0.213 ns        0.211 ns
Worst clock pin, tt / ff          0.200 ns        0.127 / 0.091   0.131 / 0.096   0.130 / 0.094
Clock power (sign-off)            9.3 mW          9.90 mW         9.94 mW         10.07 mW
Total power (sign-off)            125.0 mW        125.36 mW       125.52 mW       125.35 mW
Setup, ss                         +0.40 ns        +0.685 ns       +0.518 ns       +1.239 ns
Hold, ff                          +0.08 ns        +0.092 ns       +0.077 ns       +0.089 ns
================================  ==============  ==============  ==============  ==============

The figures of K6 at each stage are listed below, at ss without derates, in
ns. The clock tree stage uses placement estimates and the routes stage a
global routing of the global-route checkpoint, both with the nominal
rules, and the worst pin is taken with the maximum rules. "Routed" is the
clock check on the extracted layout.

=====  ======  =====  =====  ======  =====  =====  ====  =======  =======
Place  Stage   Mean   Skew   Offset  SRAM   Worst  Over  reg_clk  reg_clk
                                                         mean     skew
=====  ======  =====  =====  ======  =====  =====  ====  =======  =======
1      tree    4.510  0.379  0.193   0.118  0.216  10    1.739    0.041
1      routes  4.493  0.326  0.167   0.127  0.212  12    1.733    0.044
1      routed  4.657  0.321  0.177   0.100  0.213  18    1.759    0.071
2      tree    4.443  0.361  0.202   0.099  0.211  19    1.255    0.101
2      routes  4.422  0.374  0.202   0.099  0.207  9     1.260    0.096
2      routed  4.573  0.353  0.186   0.086  0.211  12    1.266    0.100
=====  ======  =====  =====  ======  =====  =====  ====  =======  =======

The clock check printed the lines below at ss on placement 1.

.. code-block:: text

   clk        ss_100C_1v60        6433     4.657     4.513     4.834     0.321     0.177     0.100
   reg_clk    ss_100C_1v60          84     1.759     1.737     1.808     0.071     0.049     0.000
   ribs       ss_100C_1v60          16     0.110
   FAIL clk ss_100C_1v60: rib means spread 0.110 ns over the large ribs, over 0.100 ns
   clk        func   ss_100C_1v60       9131      0.213      0.225      0.200  clk_spine_36816/A

The sign-off power check put the clock power of placement 1 into the parts
below, from its list of instances, against T6 on the same placement
(run 26, its final layout and sign-off list of instances).

==============================  ===========  ==========  ===========  ==========
Part                            T6 cells     T6 (mW)     K6 cells     K6 (mW)
==============================  ===========  ==========  ===========  ==========
Gated subtrees                  819          4.14        816          4.18
Trees below ribs                130          2.05        115          1.94
Trees below branch buffers      63           1.01        63           1.03
Rib buffers                     32           0.94        40           1.06
Rib pads                        134          0.48        143          0.55
Clock gates                     123          0.41        123          0.41
Branch buffers                  18           0.37        19           0.41
Spine                           8            0.26        8            0.26
Gate pads                       60           0.18        14           0.04
``reg_clk`` trunk and trees     21           0.07        19           0.06
Total                                        9.90                     9.94
==============================  ===========  ==========  ===========  ==========

7. Findings
===========

``reg_clk``. Fixed on both placements: 1.759 and 1.266 ns against 1.9 ns,
with 0.071 and 0.100 ns of skew. The tap at the centroid of the pin's sinks
and the leaves midway to their gates took 0.15 ns off, and no ``reg_clk``
pin is over 0.179 ns, against 0.205 ns at the leaves' inputs in T6.

Skew. Met on placement 1 (0.321 ns) and missed on placement 2 by 3 ps.
Cutting the gate ribs brought the own spread of the widest gate rib from
0.34 to 0.25 ns (placement 1), but the large rib means lie 0.110 and
0.149 ns apart once extracted, over the 0.10 ns that the check holds. The
builds K4 to K7 gave 0.321 to 0.376 ns, and each moved by up to 0.04 ns
between the placements, so the target is not held with margin.

Clock pins. Not fixed. The worst pins are the input of the spine buffer of
column 3 (0.213 and 0.211 ns) and the pad inputs on the spine net of column
2, which drives more ribs since the cut. The clkbuf_8 gate ribs brought the
worst pin from 0.228 to 0.211 ns on placement 2. The other pins over
0.200 ns are on the branch rib nets into the south gap and at the root of
one gated subtree, as in T6. A shorter spine step (K8) left only 3 pins over
0.200 ns, but two of them at 0.235 and 0.241 ns.

Hold. The cut of the south-gap gates onto two branches put reference FIFO
entries 1 and 2 on branches that part at the spine, and their hold path
came to +0.077 ns at ff on placement 1. K7 keeps those gates on one branch,
and its hold came to +0.087 ns on both placements, but its skew to
0.373 ns on both, and its setup on placement 1 to +0.189 ns, on
``s_axis_ref_tvalid`` into the enable of the reference edge gate, whose
clock pin came earlier against the register mean that the port's budget
counts from.

Power. 9.94 and 10.07 mW of clock power against 9.3 mW, about as T6. The
cut adds 8 rib buffers (40 against 32) and 9 rib pads, and the gate pads
fell from 60 to 14, with 60 gates weakened to sdlclkp_2 in their place. The equal-arrival structures drew 10.2 to 12.3 mW on the timer's
estimate against 9.7 mW for T6, so none of them would have closed the
clock power either.

8. Open and not checked
=======================

- ``clk`` skew 0.353 ns on placement 2, the large rib means 0.110 and
  0.149 ns apart, 13 to 18 clock pins at 0.201 to 0.213 ns at ss, clock
  power 9.94 and 10.07 mW, total power 125.52 and 125.35 mW, and hold
  +0.077 ns at ff on placement 1.
- Only the power and slack checks of sign-off were run on the kept layouts.
  DRC, LVS, antennas, IR drop, equivalence, the views checks, scan shift and
  the spare-cell check were not run on them.
- The structures of section 4 were judged at the clock tree stage and on
  the global routes of that stage only, since none came near the insertion
  limit. Their figures are on placement 1 only.
- The figures rest on the SRAM's typical view and are estimates where a path
  touches an SRAM.

9. K10 and later
================

The builds below start from the release 1.4 netlist, which has the two
clock gates of run 31. Placement 3 is its detailed placement with the
global placement seed 1, and placement 4 the same with seed 2
(``make PLACE_SEED=2``). K9 is K6 with a column driver: the ribs of each
column hang on a clkbuf_16 beside the spine buffer, fed from the spine
buffer's input, so that a pad no longer changes the spine's timing.

9.1 Cause
---------

The rib padding of K9 ended with the large ribs 0.267 ns apart on
placement 3 once extracted. Its log shows that the loop settled on two
states and alternated between them until its last round.

.. code-block:: text

   pad round 9: rib means 4.527 to 4.738 ns, aim 4.609 ns
   pad round 10: rib means 4.454 to 4.677 ns, aim 4.609 ns
   pad round 11: rib means 4.527 to 4.738 ns, aim 4.609 ns
   ...
   pad round 14: rib means 4.454 to 4.677 ns, aim 4.609 ns

In the late state the 470-pin south-gap branch rib of column 4
(``clk_rib_4_branch_866317940``) stood 0.13 ns past the aim. The rules
shorten a pad of such a rib, and give a rib that is then early by more than
the band a clkbuf_1 again, so the two states recur. The last round changed
the pads without a measurement after it, and the rib was left in the late
state (4.738 ns on the global routes, 4.601 ns extracted). Apart from that rib the other large ribs were still
0.15 ns apart on the global routes, because the shortest delay cell
(0.17 ns) and the weaker drives moved a rib by more than the 0.04 ns band.

Between the global routes of the clock tree stage and the extracted layout
every large rib came out earlier, by 0.175 to 0.258 ns on placement 3
(K10c below). The spread of these offsets, 0.08 ns, is common to every
build here, so the band on the global routes must be far below 0.10 ns for
the extracted band to meet it.

9.2 Padding by chains
---------------------

K10 replaces the pad-by-pad rules. In each round every rib gets the whole
chain of delay cells whose mean comes nearest the aim. A chain is a run of
clkdlybuf4s50_1 and a tail of up to four cells. The mean of a chain that
the rib has had is taken as measured, and that of any other chain from the
rib's mean before padding, the chain's sum in the table and the rib's own
mean error of the table. The aim is set once, 0.25 ns past the latest rib
before padding, because chains under about 0.5 ns come in steps of 0.15 ns
or more. A rib keeps its chain unless another is 0.01 ns nearer the aim,
and the round with the smallest spread of the large ribs is kept. Every
chain ends in a clkbuf_2 that drives the rib, since a clkbuf_1 drove a
clkbuf_16 rib at 0.201 ns extracted (K9) and a clkdlybuf4s50_1 one at
0.209 ns on the global routes (K10b). The weaker rib drives are gone.

The intermediate builds are listed below with the spread of the large rib
means on the global routes at the end of the clock tree stage, at ss, in
ns.

=====  ====================================================================  =======  =======
Name   Change                                                                Place 3  Place 4
=====  ====================================================================  =======  =======
K9     pads added, shortened or swapped one at a time                        0.211    --
K10a   chains of up to three cells, table from the mean delay of each cell   0.251    --
K10b   runs of clkdlybuf4s50_1 added, each chain's own measured delay        0.145    --
K10c   aim 0.25 ns past the latest rib, no clkbuf_1 driving a clkbuf_16 rib  0.143    0.133
K10d   untried chains from the present chain and the table's difference      --       0.195
K10e   every chain ends in a clkbuf_2                                        --       0.137
K10f   means measured per chain, with the rib's own mean table error         --       0.133
K10g   table taken from cells inside chains, tails of up to four cells       0.103    0.088
K11    K10g with each branch rib midway to its branch buffer                 --       0.115
K12    K10g with each rib aimed 0.02 ns later for each ns of its chain       0.122    0.096
=====  ====================================================================  =======  =======

K10a alternated as the table changed with the pads in place. In K10b to
K10f the table still took a clkbuf_1 at 0.17 ns or 0.05 ns, while in front
of a clkbuf_2 it adds 0.155 ns. K10d swung between 0.21 and 0.66 ns of
spread. K11 was meant for the branch rib nets into the south gap, but it
put the pads of the branch ribs midway too, and the column driver net then
drove their inputs at 0.201 ns on the global routes, so it was not routed.

Once extracted, the large ribs of K10g came out earlier than on the global
routes by about 0.19 ns plus 0.023 ns (placement 3) and 0.014 ns
(placement 4) for each ns of their chain, with 0.02 to 0.03 ns left
around that line. K12 therefore aims each rib later by 0.02 ns for each ns
of its chain, and takes the spread for the kept round from the means so
corrected. On the global routes its band looks wider, but once extracted
it is narrower on both placements. K12 is kept (``flow/cts.tcl``).

9.3 Figures
-----------

The figures of the routed builds are listed below, at ss in ns, from the
project's clock checks on the extracted layouts without derates, with the
sign-off power and slack checks in ``func``. K9 was built in ``bld-k9``
(placement 3) and ``bld-p4`` (placement 4), the others in ``bld-clka``
(placement 3) and ``bld-clka-p4`` (placement 4). K12 was built with the
committed script by ``make THREADS=4 ROUTE_THREADS=4 cts global_route
route views`` and checked by ``make check_clock_tree check_clock_slew
check_sram_margins``. Its final DEFs have the SHA-256 beginning
``093475fd`` (placement 3) and ``5783d88e`` (placement 4).

=======================  =======  =======  =======  =======  =======  =======  =======
Item                     K9, 3    K9, 4    K10c, 3  K10g, 3  K10g, 4  K12, 3   K12, 4
=======================  =======  =======  =======  =======  =======  =======  =======
``clk`` mean             4.409    4.385    4.628    4.668    4.679    4.701    4.716
``clk`` skew             0.503    0.329    0.309    0.323    0.327    0.284    0.332
Register offset          0.332    0.192    0.158    0.184    0.177    0.165    0.170
SRAM offset              0.088    0.125    0.086    0.143    0.081    0.102    0.073
Large rib means          0.267    0.160    0.178    0.112    0.131    0.059    0.111
Large rib means, tt      0.156    0.113    0.075    0.064    0.104    0.112    0.112
``reg_clk`` mean         1.289    1.283    1.286    1.299    1.282    1.288    1.280
``reg_clk`` skew         0.073    0.039    0.075    0.078    0.040    0.078    0.037
Worst clock pin          0.218    0.198    0.201    0.219    0.216    0.220    0.207
Pins over 0.200 ns       6        0        1        5        8        5        6
Setup, ss (sign-off)     +0.454   +0.108   +0.276   +0.598   +0.293   +0.417   +0.536
Hold, ff (sign-off)      +0.091   +0.091   +0.077   +0.090   +0.089   +0.081   +0.073
Clock power (mW)         9.42     9.60     9.56     9.66     9.84     9.66     9.85
Total power (mW)         123.73   123.95   123.92   123.99   124.19   124.02   124.35
=======================  =======  =======  =======  =======  =======  =======  =======

The clock check printed the lines below for K12 on placement 3.

.. code-block:: text

   clk        ss_100C_1v60        6433     4.701     4.582     4.866     0.284     0.165     0.102
   reg_clk    ss_100C_1v60          84     1.288     1.273     1.351     0.078     0.063     0.000
   ribs       ss_100C_1v60          16     0.059
   ribs       tt_025C_1v80          16     0.112
   FAIL clk tt_025C_1v80: rib means spread 0.112 ns over the large ribs, over 0.100 ns

The clock pins over 0.200 ns of K12 are, on placement 3, the output of the
gate ``u_stage2_gate`` and the two builder buffers it drives (0.220 ns),
one branch rib net of column 2 and one south-gap branch buffer input
(0.201 and 0.202 ns), and on placement 4 the three south-gap branch rib
nets of column 4 (0.201 to 0.207 ns). Those of K9 were on the branch rib
nets and on a clkbuf_1 pad in front of the gate rib of column 4, which K10
no longer puts there. The SRAM check failed the clock pin of
``u_weight_even_hi`` on placement 4 for K9 (0.162 ns) and K12 (0.168 ns),
and that of ``u_weight_odd_lo`` on placement 3 for K10g (0.152 ns),
against 0.150 ns. It passed at every corner otherwise.

9.4 Findings
------------

Band. The padding now settles by its sixth round on both placements. At
ss the band of the large ribs fell from 0.267 and 0.160 ns (K9) to 0.059
and 0.111 ns (K12), and at tt it is 0.112 ns on both. Placement 4 and the
tt corner still miss 0.10 ns. The chains aim at ss, and their delay cells
and buffers scale differently to tt. The check keeps its 0.10 ns.

Skew and offsets. Met on both placements (0.284 and 0.332 ns, register
offsets 0.165 and 0.170 ns). The mean rose by about 0.3 ns with the aim
margin and stays 0.28 ns under 5.0 ns.

Clock pins. Not fixed. The pads no longer drive a pin over 0.200 ns, but
the south-gap branch rib nets and one gated subtree still do, and on
placement 4 one SRAM clock pin is over its 0.150 ns.

South-gap cut (review finding D1). The two south-gap branches now part at
the column driver of column 4 and differ only by their pad chains. On K10c
the hold path from reference FIFO entry 2 to entry 1, launched through
``clk_rib_4_branch_866327941`` and captured through
``clk_rib_4_branch_866317940``, came to +0.077 ns at ff. On K10g and K12
the worst hold of sign-off is on other paths, so that path is at least as
large. On K12 the worst hold of placement 4 is this kind of path, from
entry 4 to entry 1, launched through ``clk_rib_4_branch_859906752`` and
captured through ``clk_rib_4_branch_859896751``, at +0.073 ns against
+0.08 ns. Its margin follows the two pad chains, whose delay cells and
buffers scale differently from ss to ff. The cut is kept, because K7
showed that one branch costs skew and setup, and the hold margin of the
global route stage is raised instead (section 9.5).

Reference port (review finding D4). With hold repaired to 0.10 ns the
reference inputs kept their setup. A separate timing run on the extracted
layouts at ss with 5% derates gave +0.76 ns (placement 3) and +0.94 ns
(placement 4) for K12 from the reference inputs into the reference edge
registers and gate enable, against +0.40 ns. The worst setup of sign-off
is elsewhere: on K12 from ``u_align.match_ref_q`` into
``u_cancel_even.sum_i`` on placement 3 (+0.417 ns, launched below the
south-gap branch ribs) and inside ``u_update[0]`` on placement 4.

Power. K12 has 185 and 184 rib pads, against 139 for K9 on placement 3,
and the clock power rose to 9.66 and 9.85 mW, further over 9.3 mW.

9.5 Hold margin
---------------

The global route stage repairs hold to 0.12 ns instead of 0.10 ns (K12h),
since 0.10 ns left +0.073 ns at ff once extracted between reference FIFO
entries on the two south-gap branches (K12, placement 4). The clock tree
stage is the same as K12. Its final DEFs have the SHA-256 beginning
``e6c5207a`` (placement 3) and ``fc662bf1`` (placement 4). The figures
are listed below in the same way as in section 9.3.

=======================  =======  =======  =======  =======
Item                     K12, 3   K12, 4   K12h, 3  K12h, 4
=======================  =======  =======  =======  =======
``clk`` mean             4.701    4.716    4.705    4.716
``clk`` skew             0.284    0.332    0.285    0.346
Register offset          0.165    0.170    0.158    0.174
SRAM offset              0.102    0.073    0.096    0.079
Large rib means          0.059    0.111    0.057    0.131
Large rib means, tt      0.112    0.112    0.114    0.121
``reg_clk`` mean         1.288    1.280    1.287    1.281
``reg_clk`` skew         0.078    0.037    0.073    0.036
Worst clock pin          0.220    0.207    0.216    0.205
Pins over 0.200 ns       5        6        3        3
Setup, ss (sign-off)     +0.417   +0.536   +0.573   +0.516
Hold, ff (sign-off)      +0.081   +0.073   +0.086   +0.095
Clock power (mW)         9.66     9.85     9.66     9.85
Total power (mW)         124.02   124.35   124.02   124.38
=======================  =======  =======  =======  =======

Hold now meets +0.08 ns on both placements, and setup did not fall below
+0.40 ns. The repair of the global route stage moved cells of the clock
trees as well, and on placement 4 the band went from 0.111 to 0.131 ns and
the skew from 0.332 to 0.346 ns, which shows how little margin the band
has. The pins over 0.200 ns of K12h are those of ``u_stage2_gate``
(0.216 ns) on placement 3 and the south-gap branch rib nets of column 4
(0.201 to 0.205 ns) on placement 4. The SRAM clock pin of
``u_weight_even_hi`` stays at 0.167 ns on placement 4. K12h is the kept
build.

9.6 Open and not checked
------------------------

- For K12h, the large rib means 0.131 ns apart at ss on placement 4 and
  0.114 and 0.121 ns at tt, 3 clock pins at 0.201 to 0.216 ns on each
  placement, the SRAM clock pin of ``u_weight_even_hi`` at 0.167 ns on
  placement 4, and clock power 9.66 and 9.85 mW.
- Only the power and slack checks of sign-off were run. DRC, LVS,
  antennas, IR drop, equivalence, the views checks, scan shift and the
  spare-cell check were not run on these layouts.
- The reference port figures come from a separate timing run on K12, not
  from sign-off, and were not repeated on K12h. The hold of the reference
  FIFO path was read out on its own only where it was the worst path.
- The intermediate builds of section 9.2 were judged on the global routes
  of the clock tree stage only.
- The figures rest on the SRAM's typical view and are estimates where a path
  touches an SRAM.

10. Balanced top
================

10.1 Structure
--------------

The balanced top replaces the spine of K9 (K6 with a column driver for each
column) by a trunk and a binary tree, so that the column drivers of the
dense columns switch at one time by construction. It was built on the
release 1.4 netlist, whose placements with seed 1 and seed 2 are called
placement 3 and placement 4 below. The columns, ribs, branches, clock gate
copies, builder runs, resizing rules and repair are those of K9.

- The pin drives a clkbuf_16 at the west core edge, whose net holds every
  sink until the branches and ribs take them. The eight columns keep the x
  positions of the old spine buffers (386 um apart).
- The four adjacent columns with the most sinks (columns 2 to 5 on both
  placements) are the dense columns. The trunk runs along the pin's row
  through two clkbuf_16 repeaters 451 um apart to the root at x 1,362 um,
  midway between columns 2 and 5. Each side of the root has a clkbuf_16 of
  its own, which drives a node midway between its two columns over 386 um,
  and each node drives the column drivers of its two columns over 193 um. A
  dense column driver is the sixth stage from the pin.
- The other columns hang on a chain beside each node, fed from the node's
  arm, with one clkbuf_16 for each column passed. Columns 1 and 6 are one
  stage later than the dense columns, and columns 0 and 7 two stages later.
- Each rib's own delay (its input to the mean of its sinks) is measured on
  the global routes. A rib that would end more than 0.02 ns past the aim
  takes its column driver's input instead of its output, one stage earlier.
  The aim is the latest that a large rib reaches from that earlier tap.

The builds are listed below. Each adds one change to the last build that was
kept. BT4 and BT8 were dropped.

=====  ======================================================================
Name   Change
=====  ======================================================================
BT1    balanced top and rib taps as above, chains fed from the nodes
BT2    a rib once shortened or restored by the padding takes no further pad
BT3    each chain fed from its node's arm by a clkbuf_16 of its own
BT4    a clock gate over 0.175 ns on the global routes gets a clkbuf_16
       beside it
BT5    a gate pad (clkbuf_1 or clkbuf_2) made one size stronger where its
       gate leaves a load over 0.150 ns
BT6    the same rule for rib pads
BT7    a clkbuf_16 beside each sdlclkp_4 whose loads are over 0.150 ns on
       the global routes
BT8    a shortened rib may take a pad that does not overshoot the aim
=====  ======================================================================

10.2 Figures at the clock tree stage
------------------------------------

On the global routes of the clock tree stage (BT1, maximum rules, before any
pad) the dense column drivers switched within 0.097 ns of each other on
placement 3 (2.050 to 2.147 ns) and within 0.118 ns on placement 4, where
the spine put one clkbuf_16 stage (0.27 to 0.35 ns, section 4.1) between one
column and the next. Columns 1 and 6 came at 2.42 to 2.46 ns and columns 0
and 7 at 2.72 to 2.83 ns.

The rib trees below the drivers still differ. The own delays of the large
ribs of placement 3 are listed below, in ns.

==============================  =====  =====
Rib                             Pins   Own
==============================  =====  =====
Gate ribs of columns 2 to 5     336    1.84
                                to     to
                                658    2.29
South-gap branch ribs           368,   2.59,
                                470    2.67
Gate ribs of columns 0, 1, 7    137    1.56
                                to     to
                                152    1.58
==============================  =====  =====

Ribs of about the same size differ by 0.45 ns, because a gate rib is as late
as the deepest gated subtree below it, and the gates below one rib differ in
size (up to 320 registers, section 1). The two south-gap ribs take their
column driver's input, which took 0.15 to 0.25 ns off them. The chains put
the sparse gate ribs of columns 0, 1 and 7 within the range of the dense
ones before padding (4.00 to 4.39 ns against 3.98 to 4.36 ns). The rib
padding then still needed 86 to 123 rib pads (K9 139), because the spread of
the own delays is left to it.

10.3 Figures
------------

The figures of the routed builds at ss are listed below, in ns, from the
project's clock checks on the extracted layouts, as in section 5.2. K9 is
the structure before this work on the same placements.

=====  =====  =====  =====  ======  =====  =====  =======  =======  =====  ====
Name   Place  Mean   Skew   Offset  SRAM   Ribs   reg_clk  reg_clk  Worst  Over
                                                  mean     skew     pin
=====  =====  =====  =====  ======  =====  =====  =======  =======  =====  ====
K9     3      4.409  0.503  0.332   0.088  0.267  1.289    0.073    0.217  4
K9     4      4.385  0.329  0.192   0.125  0.160  1.283    0.039    0.198  0
BT1    3      4.561  0.476  0.306   0.153  0.310  1.293    0.076    0.216  5
BT1    4      4.573  0.419  0.263   0.134  0.212  1.272    0.040    0.206  14
BT2    3      4.497  0.389  0.218   0.126  0.181  1.297    0.074    0.208  2
BT3    4      4.426  0.326  0.177   0.147  0.189  1.280    0.037    0.198  0
BT5    4      4.412  0.308  0.161   0.134  0.187  1.279    0.037    0.201  5
BT7    3      4.414  0.345  0.183   0.152  0.225  1.294    0.075    0.206  2
BT7    4      4.575  0.403  0.205   0.117  0.213  1.279    0.033    0.208  10
=====  =====  =====  =====  ======  =====  =====  =======  =======  =====  ====

BT3 to BT6 stopped at the global-route stage on placement 3, where the
constraints' 0.225 ns was reached: BT3 and BT6 with the output of the clock
gate ``u_stage2_gate`` and its two level-1 buffers at 0.225 ns, BT4 with a
rib pad's net at 0.226 ns as well, and BT5 with a clkbuf_1 rib pad driving
its rib at 0.227 ns. BT1 had the same gate at 0.224 ns. BT8 stopped there on
placement 4, with a leaf of the reference FIFO's gated subtree at 0.245 ns.
The SRAM check missed one bound on placement 4 for BT1 and BT7 (the clock
pin of ``u_weight_even_hi`` at 0.165 and 0.180 ns against 0.150 ns) and
passed at every corner for the others. It also missed one bound for K9 on
placement 4.

10.4 Findings
-------------

Insertion. The mean stays under 5.0 ns on both placements (BT7: 4.414 and
4.575 ns). A dense column driver is the sixth stage from the pin, against
the third to sixth on the spine, and the deepest ribs take the earlier tap,
so the mean is about that of K9.

Top. The dense column drivers of BT7 switched within 0.103 ns of each other
on placement 3 and 0.118 ns on placement 4 on the global routes, against one
clkbuf_16 stage from one column to the next on the spine. The west side is
the later on both placements, as the western arms of H1 were (section 4.1).

Skew. BT7 met it on placement 3 (0.345 ns) and missed it on placement 4 by
0.053 ns (0.403 ns), between the 368-pin south-gap rib at its earlier tap
(earliest register 4.370 ns) and the gate rib of 517 pins in column 3
(latest register 4.773 ns). BT3 and BT5 met it on placement 4 (0.326 and
0.308 ns) but stopped at the global-route stage on placement 3, so no build
has met the skew on both placements.

Large-rib band. Missed on every build (BT7: 0.225 and 0.213 ns against 0.10
ns). The top equalizes the rib inputs, but the rib trees below them differ
by 0.45 ns among gate ribs of 336 to 658 pins, because each is as late as
its deepest gated subtree. The padding then leaves the large ribs 0.19 to
0.21 ns apart on the global routes, since its shortest step is 0.17 ns and a
rib that was shortened takes no further pad (BT8, which allowed one, stopped
at the global-route stage on placement 4). Equal arrival at the rib inputs
therefore does not make the padding a trim. That needs ribs whose trees are
equal below them, for example gates grouped into ribs by the depth of their
subtrees as well as by their y, which was not built. The band of the check
was not changed.

Clock pins. BT7 passes the global-route stage on both placements (worst
0.187 and 0.190 ns). Once extracted, 2 pins on placement 3 are over 0.200 ns
(0.206 ns, the south-gap branch rib's net) and 10 on placement 4 (0.208 ns,
the net of the west node and its two column drivers, and the leaves of one
gated subtree). The clock pin of ``u_weight_even_hi`` is at 0.180 ns on
placement 4, over the SRAM check's 0.150 ns.

``reg_clk``. Unchanged from K9 and within its targets on both placements
(1.294 and 1.279 ns, skew 0.075 and 0.033 ns).

Pads. BT7 used 87 and 96 rib pads, and 81 and 91 gate pads, against 139 rib
pads and 71 gate pads of K9 on placement 3.

10.5 Sign-off figures
---------------------

The sign-off power and slack checks (``--only power,slack``) gave the
figures below for BT7, in ``func``.

=====  =====  ==========  ==========  ==========  ==========  ==================
Name   Place  Clock (mW)  Total (mW)  Setup, ss   Hold, ff    Folder
=====  =====  ==========  ==========  ==========  ==========  ==================
BT7    3      9.47        123.75      +0.628      +0.087      ``so-bt7p3``
BT7    4      9.67        123.92      +0.351      +0.083      ``so-bt7p4``
=====  =====  ==========  ==========  ==========  ==========  ==================

Both checks passed on both placements. Against the specification's targets,
the total power and the hold slack are met on both placements, the setup
slack on placement 3 only, and the clock power on neither. The worst setup
path on placement 4 is the recovery check from the core reset synchronizer
(``u_rst_sync.stage2``, clock at 4.792 ns) to the output FIFO's
``head_valid_q`` (clock at 4.373 ns), which loses 0.42 ns to the skew
between the two.

10.6 Last build
---------------

BT7 was built by a variant of the clock tree script and is not carried into ``flow/cts.tcl``,
which keeps K12h (section 9), because BT7 missed the skew on placement 4
and the setup margin there. The output net of each top stage is named apart
from the stage, which the sign-off power check needs in order to read the
netlist. Rebuilt with that change, both placements gave the clock figures
of section 10.3 again. The final DEFs have SHA-256 values beginning
``0bc00cf4`` on placement 3 and ``0a5f06c1`` on placement 4, each built by
``make THREADS=4 ROUTE_THREADS=4 cts global_route route views`` (with
``PLACE_SEED=2`` and a build folder holding placement 4 for the second) and
checked by ``make check_clock_tree check_clock_slew check_sram_margins``.

10.7 Open and not checked
-------------------------

- The large-rib band is missed on both placements (0.225 and 0.213 ns
  against 0.10 ns), the skew on placement 4 (0.403 ns against 0.35 ns), the
  clock pins on both (2 and 10 pins at up to 0.206 and 0.208 ns), the SRAM
  clock pin of ``u_weight_even_hi`` on placement 4 (0.180 ns against 0.150
  ns), the clock power on both (9.47 and 9.67 mW against 9.3 mW) and the
  setup slack on placement 4 (+0.351 ns against +0.40 ns).
- No build met the skew on both placements. The builds that met it on
  placement 4 (BT3, BT5) stopped at the global-route stage on placement 3.
- BT2 was routed on placement 3 only, BT3 and BT5 on placement 4 only, and
  BT4, BT6 and BT8 were not routed.
- Only the power and slack checks of sign-off were run, on BT7 only. DRC,
  LVS, antennas, IR drop, equivalence, the views checks, scan shift and the
  spare-cell check were not run.
- Section 2.5 of the block specification still describes the spine.
- The figures rest on the SRAM's typical view and are estimates where a path
  touches an SRAM.
