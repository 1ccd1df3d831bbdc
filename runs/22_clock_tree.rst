.. =============================================================================
.. 22_clock_tree.rst -- clk rebuilt as a spine with ribs
.. =============================================================================

==========================================
Run 22: clk tree as a spine with ribs
==========================================

Run 22 rebuilds the ``clk`` tree of release 1.1 for less insertion delay,
skew and clock power. Every structure below was built on the same detailed
placement, the release 1.1 layout (``7_detail_place``), with 4 threads, and
judged at the clock tree stage and on the global routes before any was
routed. The kept structure was built by ``make route gds`` and the SPEF views
in ``build/flow``, and its final DEF equals that of the trial build
``build/exp/cand4`` byte for byte (SHA-256 beginning ``7582e86a``). Build
folders are named below relative to the build folder of the worktree.

1. Cause
========

On the run 17 tree the latest path passes 20 cells. A trace of the latest
register at the clock tree stage showed where the time goes (names
shortened).

.. code-block:: text

   clk_tap/A                       clkbuf_16  (1518.9, 1020.0)  arr 1.240
   clkbuf_0_clk_trunk/A            clkbuf_16  (1558.9,  933.0)  arr 1.507
   clkbuf_2_1_0_clk_trunk/A        clkbuf_8   (2117.8, 1025.4)  arr 2.141
   clkbuf_4_4_0_clk_trunk/A        clkbuf_16  (1528.6,  922.1)  arr 2.818
   clkbuf_7_12__f_clk_trunk/A      clkbuf_4   (1585.6,  990.1)  arr 3.738
   u_update[0].g_stage[2].u_gate/CLK sdlclkp_4 (1609.1, 979.2)  arr 4.242
   gate_root__00579_/A             clkbuf_16  (1610.0,  984.6)  arr 4.567
   clkbuf_0__00579_/A              clkbuf_16  (1597.6,  987.4)  arr 4.788
   gradient_i_sum_2[8]/CLK         sdfxtp_1   (1583.8,  992.8)  arr 6.019

The tap tree took 3.0 ns to reach a gate 130 um from the tap. The builder
grows one two-way tree over all 471 sinks of the tap, wanders 600 um east and
back on the way, and pads every branch to the deepest gated group, so the
deep groups wait behind the same levels as the free registers. Behind the
gate, the flow's gate root and the builder's own root stood side by side, two
clkbuf_16 where one serves.

2. Structures
=============

The structures tried are listed below. "Trunk" is the run 17 tree: a trunk of
clkbuf_16 to a tap at the core centre, a builder tree from the tap, branch
buffers in the middle of the gaps and a gate root behind every gate. "Spine"
is a row of clkbuf_16 from the pin along the pin's row to 345 um short of the
east edge, with ribs into each column (section 2.5 of the block
specification).

=====  ==================================================================  =====================
Name   Structure                                                           Build
=====  ==================================================================  =====================
A      trunk, run 17                                                       ``exp/base17``
B      A without gate roots, the gate drives the builder's root            ``exp/noroot``
C      B with gated subtrees of clkbuf_4 and clkbuf_8 only                 ``exp/small8``
D      spine, gate, register and branch ribs, branches at the gap mouths,  ``exp/spine5``
       ribs padded on placement estimates with the nominal rules
E      D with every gate padded, gated subtrees aimed at 0.08 ns of skew   ``exp/gpad08``
F      D with the ribs padded on global routes with the maximum rules      ``exp/gr0b``
G      F with drivers over 0.190 ns on those routes resized                ``exp/cand2``
H      G at 0.175 ns                                                       ``exp/cand3``
K      H with the gated and branch trees beyond the macro rows built to    ``exp/cand4``,
       0.160 ns, kept                                                      ``flow``
K2     K with a hold margin of 0.12 ns in the repair after the tree        ``exp/k2``
=====  ==================================================================  =====================

The figures of each at ss are listed below, in ns, from the project's clock
figures without derates: mean insertion of ``clk``, skew, worst register
offset from the mean, worst SRAM clock pin offset and worst clock pin slew.
The clock tree stage uses placement estimates with the nominal rules, the
global routes the maximum rules, and "routed" the SPEF of the final layout.

=====  ========  ======  =====  ======  =====  ======  ============
Name   Stage     Mean    Skew   Offset  SRAM   Slew    Over 0.200
=====  ========  ======  =====  ======  =====  ======  ============
A      tree      5.893   0.344  0.218   0.361  0.187   0
A      routes    6.111   0.365  0.192   0.336  0.203   6
A      routed    6.131   0.381  0.198   0.340  0.200   0 (run 17)
B      tree      6.341   0.369  0.191   0.218  0.188   0
B      routes    6.549   0.383  0.205   0.245  0.203   9
C      tree      6.567   0.499  0.293   0.322  0.211   12
D      tree      4.671   0.363  0.199   0.218  0.182   0
D      routes    4.794   0.399  0.232   0.182  0.199   0
D      routed    4.815   0.422  0.261   0.186  0.204   6
E      tree      4.837   0.288  0.152   0.167  0.204   2
E      routes    4.969   0.426  0.222   0.166  0.214   18
F      routes    4.820   0.363  0.217   0.181  0.206   3
G      tree      4.770   0.306  0.154   0.186  0.181   0
G      routes    4.896   0.349  0.200   0.167  0.199   0
G      routed    4.911   0.382  0.210   0.181  0.201   7
H      routes    4.896   0.343  0.195   0.158  0.196   0
H      routed    4.909   0.364  0.190   0.157  0.202   4
K      tree      4.743   0.268  0.139   0.250  0.177   0
K      routes    4.861   0.318  0.186   0.194  0.193   0
K      routed    4.868   0.359  0.213   0.205  0.193   0
K2     routed    4.867   0.405  0.254   0.211  0.197   0
=====  ========  ======  =====  ======  =====  ======  ============

The clock cells of ``clk`` of each are listed below, gates left out.

=====  ==========  =====  ========  ========  ========  ================
Name   clkbuf_16   buf_8  clkbuf_8  clkbuf_4  clkbuf_2  Delay cells
=====  ==========  =====  ========  ========  ========  ================
A      677         280    78        147       2         none (8 buf_6)
B      401         568    86        213       0         none
C      131         1,559  100       202       3         none
D      496         448    56        75        61        8 s25, 36 s50
E      430         582    62        90        101       36 s25, 122 s50,
                                                        105 clkbuf_1
K      527         452    76        59        49        11 s25, 38 s50
=====  ==========  =====  ========  ========  ========  ================

Removing the gate roots (B) saved 0.12 ns below each gate and 108 clkbuf_16,
but the tap tree then padded the path to the deep gates harder, so B alone
gained nothing. Gated subtrees without clkbuf_16 (C) took 1,559 buf_8
and were worse in every figure. The spine (D) cut the mean by 1.3 ns, because
the gates no longer wait behind the free registers' levels. A first spine
with one rib a column had its deep gates behind four builder levels padded
for the free registers (4.9 to 5.0 ns at the latest rib before padding),
which the separate gate ribs removed.

Padding on placement estimates aligned the ribs within 0.12 ns at the tree
stage, but the ribs made mostly of delay cells came out up to 0.24 ns early
once routed, because the wires of the other ribs slow more with the maximum
rules and the routes than the cells do. Padding every gate (E) held 0.288 ns
at the tree stage and lost it on the routes (0.426 ns). Padding on global
routes with the maximum rules (F to K) brought the routed skew to 0.36 to
0.38 ns. The pins over 0.200 ns of D, G and H sat in gated and branch trees
in the gaps (the reference FIFO entries and the port-0 groups), where the
routed slew was up to 1.3 times the estimate. Building those trees to
0.160 ns (K) removed them.

Three ideas were dropped at the tree stage. Aligning the ribs by the middle
of their range instead of their mean gave 0.47 ns on the routes
(``exp/mid5n``). The builder's ``-clone_clock_gates`` made no copy of a gate
(``exp/clone4``). Downsizing leaf clkbuf_16 to clkbuf_8 where the slew stays
under 0.135 ns found 18 of 275 leaves and left the skew on the routes at
0.336 ns (``exp/cand5``). Leaf clusters of clkbuf_8 (``exp/leaf8``) and of 30
registers (``exp/clus30``) made more buf_8 and raised the clock power on
the estimates by 0.7 and 0.8 mW.

3. Kept structure
=================

K is kept: 8 spine buffers, 25 ribs (7 gate, 8 register and 10 branch ribs),
10 branch buffers at the gap mouths and 98 pad cells, the latest rib being
the gate rib of column 4. The own checks gave the figures below on the
extracted layout. ``shift`` mode gives the same arrivals and slews.

============================  ==============  ==============
Item                          Run 20          Run 22
============================  ==============  ==============
``clk`` insertion, ss         6.173 ns        4.868 ns
``clk`` insertion, tt         3.379 ns        2.681 ns
``clk`` insertion, ff         2.239 ns        1.779 ns
``clk`` skew, ss              0.432 ns        0.359 ns
``clk`` skew, tt              0.275 ns        0.244 ns
``clk`` skew, ff              0.190 ns        0.186 ns
``clk`` register offset, ss   0.220 ns        0.213 ns
``clk`` SRAM offset, ss       0.332 ns        0.205 ns
``reg_clk`` insertion, ss     1.843 ns        1.717 ns
``reg_clk`` skew, ss          0.037 ns        0.057 ns
Worst clock pin, ss           0.217 ns        0.193 ns
Worst clock pin, tt           0.129 ns        0.121 ns
Worst clock pin, ff           0.090 ns        0.086 ns
SRAM clock pins, ss           not listed      0.134 ns
============================  ==============  ==============

.. code-block:: text

   clk        ss_100C_1v60        6433     4.868     4.722     5.081     0.359     0.213     0.205
   check_clock_tree: every clock within its limits at ss_100C_1v60
   clk        func   ss_100C_1v60       9092      0.193      0.225      0.200  clkbuf_6_5_0__00553_/A
   check_route_clock_slew: 9207 clock pins, 0 over their limit
           0.193    0.225  clkbuf_2_0__f__00610_/A

The clock-tree check now holds ``clk`` to 5.0 ns of mean insertion and
0.42 ns of skew, the limits that section 14.4 of the block specification
derives, and the clock-slew check holds every clock pin of the final layout
to 0.200 ns. The committed cases of both checks fail as they must, the new
one with a clock-path limit of 2.0 ns so that only the layout limit fails it.
The SRAM check passes at every corner (read slack 5.078 ns from dout1 and
3.834 ns from dout0 at ss, clock pins 0.134 ns).

The sign-off command's power check (``--only power``) gave the figures below
at tt on the sustained workload.

=====================  ==========  ==========  ==========  ==========
Figure (mW)            Run 20      D routed    H routed    K routed
=====================  ==========  ==========  ==========  ==========
Clock network          10.85       10.76       10.78       10.84
Total                  126.6       125.9       126.0       126.0
=====================  ==========  ==========  ==========  ==========

They come from ``so-power-spine`` (D, the first route in ``flow``),
``so-power-cand3`` and ``so-power-cand4``. By the check's own list of
instances for D, 8.3 mW of the clock network sit in the builder's trees
below the ribs and gates (275 leaf clkbuf_16 2.8 mW, 196 inner clkbuf_16
2.6 mW, 450 buf_8 2.2 mW), 1.3 mW in the spine, ribs and branches and
0.4 mW in the pad cells. The structure above the gates was never the cost.

The sign-off timing (``--only slack``) gave the worst slack below, in ns, in
``func``. ``shift`` mode has the same hold and more setup.

=====  ==============  ==============  ==============================
Name   Setup, ss       Hold, ff        Folder
=====  ==============  ==============  ==============================
A      +0.410          +0.098          run 17
G      +0.921          +0.092          ``so-slack-cand2``
K      +0.702          +0.075          ``so-slack``
K2     +0.740          +0.095          ``so-slack-k2``
=====  ==============  ==============  ==============================

The worst setup path of K runs from ``s_axis_ref_tdata[3]`` to its edge
register, as in run 17, and gains because every port budget counts from a
mean clock arrival 1.3 ns earlier. The worst hold path at ff is a scan path
between two reference FIFO entries in the south gap
(``g_entry[4].data[40]`` to ``g_entry[0].data[21]/SCD``). Raising the hold
margin of the repair after the tree to 0.12 ns (K2) gave +0.095 ns, but the
placement around the builder's trees in the gap changed and the skew rose to
0.405 ns, so K keeps 0.10 ns.

4. Open and not checked
=======================

- Hold at ff is +0.075 ns in ``func``, 5 ps short of the aim of +0.08 ns
  (sign-off passes at 0). K2 shows the fix and its cost in skew.
- Clock power is 10.84 mW against 9.3 mW and the total 126.0 mW against
  125.0 mW. The leaves and inner levels of the builder's gated subtrees carry
  most of it, and no builder setting tried here made them smaller.
- The skew of 0.359 ns is over the aim of 0.35 ns, and a rebuild may move
  it by 0.05 ns (K2), which the limit of 0.42 ns allows for. Its cause is the spread
  inside the widest ribs (0.31 to 0.35 ns), from the widest gated groups and
  the builder's balance of gates of unequal depth in one rib tree. Gate clones
  split by region were not built by hand, because the sign-off equivalence
  check compares each register's clock and was not run on such a netlist.
- Sections 14.1 and 14.2 of the block specification still quote the run 17
  tree (0.49 ns of derate below the tap, gates 1.0 to 1.4 ns ahead of their
  registers). On run 22 the gates of ``clk`` stand 0.55 to 2.64 ns ahead of
  the register mean.
- The layout is release 1.1's RTL. The full sign-off, DRC, LVS, the
  equivalence, scan shift and view checks were not run on it, and no layout
  picture of the new tree was drawn.
