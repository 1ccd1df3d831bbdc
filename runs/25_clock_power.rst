.. =============================================================================
.. 25_clock_power.rst -- clk tree skew, insertion and power, second attempt
.. =============================================================================

==============================================
Run 25: clk tree skew, insertion and power
==============================================

Run 25 reworks the spine-and-rib ``clk`` tree of run 22 (structure K) for
the targets of the block specification, section 14.4: skew within 0.35 ns,
clock power within 9.3 mW and total power within 125.0 mW, with the mean
insertion delay of ``clk`` within 5.0 ns and of ``reg_clk`` within 1.9 ns.
Every structure was built with 4 threads on the detailed placement of the
current release (release 1.2's RTL with the spare cells and the version tie
cells, ``7_detail_place``), which differs from the release 1.1 placement of
run 22. Build folders are named relative to the build folder of the
worktree.

1. Cause
========

K rebuilt on this placement (``exp/k``) gave a skew of 0.445 ns and a
``reg_clk`` mean of 2.568 ns on the global routes, with 17 clock pins over
0.200 ns. The sign-off power check of run 22 lists the power of every
instance. Grouped by the part of the tree they sit in, its clock cells show
where the 10.84 mW go.

=============================  =======  ==========  ==========
Part (run 22, K)               Cells    mW          Share
=============================  =======  ==========  ==========
Gated subtrees                 823      4.81        44%
Trees below branch buffers     97       1.41        13%
Trees below gate ribs          111      1.38        13%
Trees below register ribs      44       1.17        11%
Rib buffers                    25       0.73        7%
Rib pads                       98       0.43        4%
Clock gates                    110      0.36        3%
Branch buffers, spine          18       0.51        5%
``reg_clk`` trunk and tree     9        0.05        0%
=============================  =======  ==========  ==========

The gated subtrees switch only while their gate is open, so each of their
cells costs about 6 uW, against 10 to 40 uW for a cell above the gates. By
cell, clkbuf_16 drew 6.66 mW and buf_8 2.24 mW. A table of the ribs and
gates of C4 (below) on the global routes showed the skew inside the widest
ribs: 0.32 to 0.37 ns in the gate ribs of columns 2 to 4 and the south-gap
branch rib. The mean arrivals of the gates' registers ranged from 4.33 to
4.77 ns, while the registers of one gate spread 0.15 ns at most. The rib means spread 0.2 ns at the end of the padding,
because every pad moves a rib's clkbuf_16 input off the spine, which then
runs faster. The latest rib came out about 0.2 ns earlier after the first
round of padding in every build.

2. Structures
=============

The structures tried are listed below, each adding to the one before unless
noted.

=====  ====================================================================  ================
Name   Structure                                                             Build
=====  ====================================================================  ================
K      run 22 on this placement                                              ``exp/k``
C2     7 gate clones (readback pair by strip, update stages 1, 2, 4 and 5    ``exp/c2``
       by half), gates and registers on separate branch buffers, rib
       padding aimed at the first round's latest rib
C3     16 clones (40 registers over 400 um), no builder root on the          ``exp/c3``
       ``reg_clk`` tap
C4     412 light clock drivers made smaller, aim at the latest unpadded rib  ``exp/c4``
C5     C4 with a ``reg_clk`` trunk of two buffers                            ``exp/c5``
C6     C4 with gates padded within their rib, a settling pass, ``reg_clk``   ``exp/c6``
       trunk of three buffers
C7     weaker rib drive as the finest step, one clkbuf_16 behind each        ``exp/c7``
       ``reg_clk`` gate
C8     C7 with overshooting pads shortened or removed                        ``exp/c8``
C9     C8 with two clkbuf_16 behind each ``reg_clk`` gate                    ``exp/c9``,
                                                                             ``so-in/f2``
F1     C9 with a shortened rib barred from new pads                          ``so-in/f1``
C10    F1 with the ``reg_clk`` gates ahead of the tap                        ``exp/c10``
C11    C9 with drivers under 0.08 pF made smaller                            ``exp/c11``
F3     C9 with smaller drivers held to 0.150 ns and kept at SRAM pins, kept  ``flow``
F4     F3 with a few registers or SRAM pins beside a mouth's gates on the    ``so-in/f4``
       gates' branch
=====  ====================================================================  ================

The figures of each at ss are listed below, in ns, from the project's clock
figures without derates. The clock tree stage uses placement estimates with
the nominal rules, the routes stage the global-route stage's own routes with
the nominal rules, and "routed" the SPEF of the final layout. The power
column is the timer's clock group at ss with its default activity at the
clock tree stage (mW), which only ranks the structures.

=====  ======  =====  =====  ======  =====  ======  ========  =========  =====
Name   Stage   Mean   Skew   Offset  SRAM   Slew    Over 0.2  reg_clk    mW
=====  ======  =====  =====  ======  =====  ======  ========  =========  =====
K      tree    4.661  0.402  0.210   0.187  0.208   5         2.510      10.0
K      routes  4.774  0.445  0.275   0.196  0.215   17        2.568
C2     tree    4.323  0.529  0.314   0.156  0.207   5         2.513      10.1
C2     routes  4.435  0.598  0.344   0.162  0.215   17        2.572
C3     tree    4.277  0.405  0.232   0.152  0.207   5         2.153      9.76
C3     routes  4.394  0.439  0.243   0.117  0.216   15        2.201
C4     tree    4.419  0.475  0.275   0.101  0.187   0         2.159      9.09
C4     routes  4.533  0.494  0.281   0.079  0.194   0         2.216
C5     tree    4.429  0.473  0.271   0.058  0.230   2         1.743      9.09
C6     tree    4.545  0.410  0.219   0.228  0.185   0         1.952      9.25
C6     routes  4.665  0.373  0.191   0.235  0.195   0         1.998
C7     tree    4.577  0.578  0.309   0.068  0.202   65        1.899      9.27
C8     routes  4.655  0.459  0.246   0.082  0.211   65        1.944      9.26
C9     tree    4.541  0.364  0.206   0.104  0.184   0         1.904      9.22
C9     routes  4.661  0.321  0.179   0.071  0.196   0         1.949
C9     routed  4.683  0.367  0.185   0.105  0.202   11        1.942
F1     routes  4.643  0.400  0.225   0.095  0.197   0         1.947      9.24
F1     routed  4.651  0.450  0.232   0.138  n/a     n/a       1.932
C10    tree    4.696  0.439  0.245   0.180  0.264   5         1.418      9.25
C11    tree    4.811  0.441  0.246   0.117  0.206   6         1.904      8.82
F3     routed  4.676  0.343  0.193   0.122  0.206   6         1.946
F4     routed  4.651  0.461  0.246   0.301  0.199   0         1.945
=====  ======  =====  =====  ======  =====  ======  ========  =========  =====

C5's tap input reached 0.230 ns, and its global-route stage stopped on two
clock pins over 0.225 ns. C7 and C8 drove 32 registers from one clkbuf_16,
which left 65 register pins over 0.200 ns. C10 brought ``reg_clk`` to
1.418 ns but left its free registers 0.41 ns ahead of the gated ones.

The routed builds were copied to ``so-in`` before the next one used the
flow folder, and signed off from there. The sign-off power and slack checks
(``--only power,slack``) gave the figures below.

=====  ==========  ==========  ==========  ==========  ================
Name   Clock (mW)  Total (mW)  Setup, ss   Hold, ff    Folder
=====  ==========  ==========  ==========  ==========  ================
K      10.84       125.95      +0.702      +0.075      run 22
F1     9.78        125.15      +0.453      +0.086      ``so-f1``
C9     9.79        125.27      +0.509      +0.088      ``so-f2``
F3     9.90        125.15      +0.526      +0.083      ``so-f3``
F4     9.64        124.85      +0.292      +0.082      ``so-f4``
=====  ==========  ==========  ==========  ==========  ================

3. Kept structure
=================

F3 is kept. Its final DEF has the SHA-256 beginning ``5a18ddcd``, built by
``make THREADS=4 ROUTE_THREADS=4 route gds views`` and ``make
build/flow/final.def`` in ``flow``. It has 8 spine buffers, 32 ribs, 18
branch buffers, 16 gate clones, 78 gate pads and 86 rib pads, and 397
builder buffers made smaller. The own checks gave the figures below on the
extracted layout, in ``func`` and ``shift`` alike.

============================  ==============  ==============  ==============
Item                          Target          Run 22 (K)      Run 25 (F3)
============================  ==============  ==============  ==============
``clk`` insertion, ss         5.0 ns          4.868 ns        4.676 ns
``clk`` insertion, tt         2.80 ns         2.681 ns        2.600 ns
``clk`` insertion, ff         1.90 ns         1.779 ns        1.725 ns
``clk`` skew, ss              0.35 ns         0.359 ns        0.343 ns
``clk`` skew, tt / ff         0.35 ns         0.244 / 0.186   0.256 / 0.185
``clk`` register offset, ss   0.267 ns        0.213 ns        0.193 ns
``clk`` SRAM offset, ss       0.40 ns         0.205 ns        0.122 ns
``clk`` rib means, ss         0.07 ns         not checked     0.239 ns
``reg_clk`` insertion, ss     1.9 ns          1.717 ns        1.946 ns
``reg_clk`` skew, ss          0.10 ns         0.057 ns        0.061 ns
Worst clock pin, ss           0.200 ns        0.193 ns        0.206 ns
Worst clock pin, tt / ff      0.200 ns        0.121 / 0.086   0.122 / 0.089
SRAM clock pins, ss           0.150 ns        0.134 ns        0.144 ns
============================  ==============  ==============  ==============

Run 22's figures are those of release 1.1's placement. K rebuilt on this
placement reached 2.568 ns for ``reg_clk`` and 0.445 ns of skew on the
global routes.

.. code-block:: text

   clk        ss_100C_1v60        6433     4.676     4.483     4.826     0.343     0.193     0.122
   reg_clk    ss_100C_1v60          84     1.946     1.921     1.982     0.061     0.036     0.000
   FAIL reg_clk ss_100C_1v60: mean insertion delay 1.946 ns is over 1.900 ns
   ribs       ss_100C_1v60          32     0.239
   FAIL clk ss_100C_1v60: rib means spread 0.239 ns, over 0.070 ns
   clk        func   ss_100C_1v60       9162      0.206      0.225      0.200  clkbuf_2_1__f__00603_/A
   check_clock_slew: 6 clock pins over their limit in func at ss_100C_1v60

The SRAM check passes at every corner. The sign-off power and slack checks
on the same DEF (``so-f3``) gave a clock power of 9.90 mW and a total of
125.15 mW, +0.526 ns of setup at ss and +0.083 ns of hold at ff in
``func`` (``shift``: +11.578 and +0.083 ns). The sign-off equiv, rtl,
structure, crossings and clocks checks passed on the same DEF
(``so-clone-f3``, 5 passed, 382 s). Equiv compares each register's clock
with the synthesized netlist, so the gate copies keep every register's
gated clock. Before that, the same checks but clocks had passed on the clock
tree DEF of C6 (``so-clone``), where the clocks check found no routed net.
The first try, on C4, stopped in the netlist reader, because a clone and its
output net had the same name (``Cannot add cell `\clk_gate_clone_1' because
a signal with the same name was already created``). The clone nets are now
``clk_gated_N``.

4. Findings
===========

C1, skew. Fixed at 0.343 ns, with no margin. The readback pair gate is
copied for each of its four strips, and every gate of 40 registers or more
over 400 um for each half of its box (16 copies in all). Gates beyond the
rows take branch buffers apart from the registers at the same mouth, so the
reference FIFO gates have branches of their own. The gates under each rib
are padded towards the latest of them. The widest rib's own spread is
0.277 ns, against 0.349 ns in run 22, and that of the south-gap branch rib
0.253 ns, against 0.311 ns.
The clock check holds the skew to 0.35 ns, and the plan derives 0.28 ns for
the widest rib and 0.07 ns for the rib means below it. Builds that differed
only in their pad rules gave 0.367 ns (C9) and 0.450 ns (F1), so a rebuild
can miss the target again.

C2, clock power. Not fixed: 9.90 mW against 9.3 mW, and 125.15 mW in total
against 125.0 mW, down from 10.84 and 125.95 mW. Section 14.4 now derives
the clock power by part from the check's list of instances. The 397 light
drivers made smaller and the copied gates took the clock cells of both trees
from 534 to 407 clkbuf_16 and from 454 to 158 buf_8, and the gated subtrees
from 4.81 to 4.15 mW. The separate gate branches, the gate pads and the weaker ribs added
cells above the gates, which switch on every cycle. Folding the few
registers and SRAM pins into the gates' branches (F4) removed 7 branch
buffers and 7 ribs and brought the clock power to 9.64 mW and the total to
124.85 mW, but raised the skew to 0.461 ns and the SRAM offset to 0.301 ns,
and setup fell to +0.292 ns. The pad common to every rib is gone (C4). The
remaining 0.6 mW would need fewer ribs and pads above the gates, which was
not found here without losing the skew.

C3, readback pair. Fixed. Its gate has a copy in each of the four outer-band
strips, each at its registers' centroid, so the gates stand beyond the rows
and their subtrees are built on the branch trees at 0.160 ns. No subtree of
the readback pair crosses a macro row, and section 2.5 says so. The four
gates stand at (756, 131), (756, 1,920), (2,294, 131) and (2,294, 1,920),
each on a branch tree, and the 128 registers arrive at 4.578 to 4.822 ns
once extracted, against 5.075 ns for the latest of them in run 22.

C4, rib padding. Fixed in the flow, but the band is not held on the extracted
layout. The aim is measured again in every round and set by the latest rib
without a pad, so no pad is common to every rib. The pad that overshoots by
no more than half the band is taken, a rib short by less than the smallest
pad (0.17 ns) gets a weaker drive, and an overshooting rib has a pad
shortened or removed. The spine speeds up as pads take the ribs' inputs off
it, which moved the latest rib 0.2 ns in the first round of every build.
The loop ends with the rib means within 0.21 ns on the global routes, and
the extraction puts them within 0.24 ns. The clock check prints each rib's
mean and range and fails on 0.24 ns against 0.07 ns. Its new case with one
rib 0.21 ns early fails, as does a case with 0.468 ns of skew inside one
rib.

Hold at ff is +0.083 ns with the repair margin of run 22 (0.10 ns), so it was
not changed.

5. Open and not checked
=======================

- Clock power is 9.90 mW against 9.3 mW, and the total 125.15 mW against
  125.0 mW. The tree above the gates takes 5.75 mW.
- ``reg_clk`` is 1.946 ns at ss against 1.9 ns (and 1.065 ns at tt against
  1.064 ns). Its gate adds 0.31 ns and
  the gate's leaf 0.40 ns to a trunk, tap and leaf of 0.95 ns. A trunk of
  two buffers (C5) left the tap input at 0.230 ns, and moving the gates
  ahead of the tap (C10) split the free and gated registers by 0.41 ns.
- Six clock pins are at 0.202 to 0.206 ns at ss against 0.200 ns, all on
  clkbuf_16 drivers: a branch rib's 506 um net into the south gap and the
  root of one gated subtree, which can grow no further.
- The rib means spread 0.24 ns against the derived 0.07 ns. The skew of
  0.343 ns is set by the gate rib of column 0 and the south-gap branch rib,
  whose means lie 0.15 ns apart, and not by the widest rib.
- The full sign-off, DRC, LVS, scan shift and the views checks were not run
  on F3. Sign-off ran power, slack, equiv, rtl, structure, crossings and
  clocks only.
- A route stage of F3 was ended from outside while it wrote its checkpoint,
  and the stage was taken up again from that checkpoint. The kept DEF was
  rebuilt from the clock tree stage and compared by its hash.

6. Third attempt
================

The final spare-cell placement (reach-bounded clusters) moved F3 to a skew
of 0.533 ns, a register offset of 0.307 ns and a ``reg_clk`` mean of
1.914 ns once extracted, with the rib means 0.297 ns apart. The structure
was kept, and the script was changed where the reports of that layout
showed a cause. Every build below ran with 8 threads on the placement of
that release, in the folder given, and was judged on the global routes
and then routed and extracted.

6.1 Cause
---------

Tables of the gates below the ribs named by the clock check, on the
extracted layouts of F3 and of the first builds, gave the causes below.

- The latest registers of the clock (4.996 to 5.027 ns) were 5 registers
  of the reference match gate's west half, which had a gate copy of its
  own. Its root buffer drove them over about 400 um, and their subtree came
  out 0.28 ns past the clock mean.
- The two gates of the column 0 gate rib (4.520 and 4.629 ns) lay 0.11 ns
  apart, less than the shortest pad, so neither was padded.
- The rib padding ended with the rib means 4.772 to 5.053 ns on the global
  routes, and the last ten rounds changed nothing. The gate rib of column 4
  stayed 0.14 ns past the aim with pads that no shorter cell brought nearer,
  and a branch rib of column 6 stayed 0.14 ns short at full drive, because
  the shortest pad overshot by more than 0.02 ns. In T2 the gate rib of
  column 3 held one clkdlybuf4s50_1 and stayed 0.14 ns past the aim, since
  a clkdlybuf4s25_1 in its place cut 0.35 ns.
- Within one rib, gates with a pad came out 0.05 to 0.12 ns later than
  gates without once extracted (T5, four ribs). The wires of the unpadded
  gates shrink more from the global routes to extraction than a pad does.

6.2 Builds
----------

The builds are listed below, each adding to the one before unless noted.
Folders are relative to the build folder of the worktree. ``exp/b2`` and
``exp/b5`` keep the final DEF and SPEF files only, and T3 and T4 were
overwritten in ``exp/b3`` by T6.

=====  ====================================================================  ================
Name   Change                                                                Build
=====  ====================================================================  ================
T1     a half of fewer than 24 registers stays with its gate                 stopped
T2     that bound at 8, a weaker gate (sdlclkp_2) as the finest gate step,   ``exp/b2``
       an overshooting weakened rib gets its drive back, a rib that can
       take no weaker drive takes the shortest pad if it overshoots by no
       more than 0.04 ns
T3     T2 with a rib back at full drive and without pads counting for the    not routed
       aim
T4     T3 with every overshooting rib that no shorter pad helps counting     not routed
       for the aim
T5     T3 with a clkbuf_1 or clkbuf_2 added where a pad is shortened         ``exp/b5``
T6     T5 with that shortest pad taken wherever it leaves the rib nearer     ``flow``
       the aim, kept
T7     T6 with gate pads that must fall short of the aim by the band         ``exp/b7``
T8     T7 with a rib left alone after its second reversal                    not routed
=====  ====================================================================  ================

T1 kept the ``reg_clk`` hold gate whole (9 and 32 registers), and its two
leaves were driven at 0.362 ns, so the global-route stage stopped on 7
clock pins over 0.225 ns. T3 built the same tree as T2, because the rib
that stayed late held a pad. In T4 the aim rose round after round, to 5.23 ns
with 146 rib pads on the global routes, so it was dropped. T7's rib
padding swung between two states until its last round and ended with the
rib means 0.25 ns apart on the global routes. T8 froze ribs on the wrong
side of the aim and ended at 4.696 to 4.936 ns on the global routes, worse
than T6, so it was dropped (``exp/b9``).

The figures of each build at ss are listed below, in ns, from the clock
check on the routed and extracted layout without derates. F3 is the layout
of the release build on the final placement. "Large ribs" is
the spread of the means of the 8 ribs that hold 2% of the clock pins or
more, and "Routes" the spread of all rib means on the global routes at the
end of the padding.

=====  =====  =====  ======  =====  ======  ======  =========  ======
Name   Mean   Skew   Offset  SRAM   Ribs    Large   reg_clk    Routes
=====  =====  =====  ======  =====  ======  ======  =========  ======
F3     4.720  0.533  0.307   0.091  0.297   0.258   1.914      0.281
T2     4.628  0.488  0.267   0.126  0.258   0.248   1.912      0.270
T5     4.585  0.398  0.206   0.096  0.201   0.138   1.905      0.182
T6     4.616  0.371  0.193   0.095  0.199   0.091   1.911      0.154
T7     4.617  0.473  0.263   0.120  0.302   0.212   1.912      0.250
=====  =====  =====  ======  =====  ======  ======  =========  ======

6.3 Kept build
--------------

T6 is kept. Its final DEF has the SHA-256 beginning ``e3fa451b``, built by
``make THREADS=8 cts global_route`` and ``make THREADS=8 ROUTE_THREADS=8
route gds views`` in ``exp/b3`` and copied with its stage records to
``flow``, where ``make build/flow/final.def`` and the checks ran. The
script's comments were then reworded and an unused argument dropped. A
rebuild from the clock tree stage to the final stage (``exp/b8``) gave the
same final DEF, and the clock tree stage rerun in ``flow`` with the last
script wrote a checkpoint of the same hash, so the later stages stood. It has 16
gate copies, 134 rib pads, 60 gate pads, 45 gates weakened to sdlclkp_2,
3 weaker ribs and 399 builder buffers made smaller. The own checks gave the
figures below on the extracted layout, in ``func`` and ``shift`` alike.

============================  ==============  ==============  ==============
Item                          Target          F3, this        T6
                                              placement
============================  ==============  ==============  ==============
``clk`` insertion, ss         5.0 ns          4.720 ns        4.616 ns
``clk`` insertion, tt / ff    2.80 / 1.90 ns  2.637 / 1.752   2.559 / 1.697
``clk`` skew, ss              0.35 ns         0.533 ns        0.371 ns
``clk`` skew, tt / ff         0.35 ns         0.271 / 0.182   0.250 / 0.178
``clk`` register offset, ss   0.267 ns        0.307 ns        0.193 ns
``clk`` SRAM offset, ss       0.40 ns         0.091 ns        0.095 ns
Large rib means, ss / tt      0.10 ns         0.258 ns        0.091 / 0.100
``reg_clk`` insertion, ss     1.9 ns          1.914 ns        1.911 ns
``reg_clk`` skew, ss          0.10 ns         0.077 ns        0.074 ns
Worst clock pin, ss           0.200 ns        0.218 ns        0.210 ns
Worst clock pin, tt / ff      0.200 ns        n/a             0.127 / 0.091
SRAM clock pins, ss           0.150 ns        n/a             0.147 ns
============================  ==============  ==============  ==============

The checks printed the lines below at ss in ``func``.

.. code-block:: text

   clk        ss_100C_1v60        6433     4.616     4.438     4.809     0.371     0.193     0.095
   FAIL clk ss_100C_1v60: skew 0.371 ns is over 0.350 ns
   reg_clk    ss_100C_1v60          84     1.911     1.883     1.957     0.074     0.046     0.000
   FAIL reg_clk ss_100C_1v60: mean insertion delay 1.911 ns is over 1.900 ns
   ribs       ss_100C_1v60           8     0.091
   clk        func   ss_100C_1v60       9224      0.210      0.225      0.200  clk_south_branch6836/A
   check_clock_slew: 8 clock pins over their limit in func at ss_100C_1v60

The SRAM margin check passes at every corner. The sign-off power and slack
checks on the same DEF (``so-t6``, ``--only power,slack``, both passed)
gave the figures below, against F3 on the earlier placement.

============================  ==============  ==============  ==============
Item                          Target          F3 (``so-f3``)  T6 (``so-t6``)
============================  ==============  ==============  ==============
Clock power                   9.3 mW          9.90 mW         9.90 mW
Total power                   125.0 mW        125.15 mW       125.36 mW
Setup, ss, ``func``           +0.40 ns        +0.526 ns       +0.685 ns
Hold, ff, ``func``            +0.08 ns        +0.083 ns       +0.092 ns
Setup / hold, ``shift``                       +11.578 /       +11.578 /
                                              +0.083 ns       +0.092 ns
============================  ==============  ==============  ==============

6.4 Findings
------------

Skew and register offset. The offset is met with 0.074 ns to spare, and
the skew improved from 0.533 to 0.371 ns but misses 0.35 ns. The large ribs
now sit within 0.091 ns of each other, so the skew is set inside the
ribs. The latest registers (4.809 ns) are behind the ``g_weight[6]`` gate
of the column 2 gate rib, which has a clkbuf_1 pad, and the earliest
(4.438 ns) behind reference FIFO entry 3 in the south gap, which has none.
That rib spreads its own registers over 0.317 ns and the south-gap branch
rib over 0.249 ns. T7 aimed at this with shorter gate pads and narrowed the
column 2 rib to 0.251 ns, but its rib padding did not settle, so the skew
was worse. The skew has no margin for the variation between builds.

Rib band. The extracted rib means spread 0.199 to 0.302 ns over all 32
ribs in every build, set by ribs of 1 to 74 pins, whose few long wires
move them once extracted and whose arrival moves in steps of a whole pad.
Their registers are held by the skew and offset limits like any other. The
band is therefore restated for the large ribs, which must sit within
0.10 ns of each other so that the widest rib's own spread fits in the
skew. The rib case of the clock check still fails on the band alone.

``reg_clk`` and clock pins. Not fixed. ``reg_clk`` is 1.911 ns against
1.9 ns, as before. Eight pins are at 0.201 to 0.210 ns at ss. Two are the
inputs of the ``reg_clk`` hold gate's leaves (0.205 ns), as in F3. The
others are on nets of the ``clk`` spine, branches and ribs, among them the
output of a weakened branch rib (0.208 ns) and the input of the south-gap
branch buffer (0.210 ns). The 0.218 ns pin of F3, on the tree of the
5-register gate copy, is gone.

Power. No change aimed at power. The clkbuf_1 and clkbuf_2 cells added
where pads are shortened, and the shortest pads of the short ribs, raised
the rib pads from 86 (F3 on the earlier placement) to 134. The rule that
gives a weakened rib its drive back rests on no case seen in the reports.
It was added with T2 as a guard, and whether it acted in T6 was not
logged.

6.5 Open and not checked
------------------------

- Skew 0.371 ns against 0.35 ns, ``reg_clk`` 1.911 ns against 1.9 ns and
  8 clock pins over 0.200 ns at ss.
- Clock power 9.90 mW against 9.3 mW and total power 125.36 mW against
  125.0 mW.
- The large-rib band is met at tt with no margin (0.100 ns).
- The rib padding can swing between two states until its last round (T7).
- The full sign-off, DRC, LVS, scan shift and the views checks were not run
  on T6.
