.. =============================================================================
.. 26_release_1_3.rst -- respin of the base layers towards release 1.3
.. =============================================================================

=====================================================
Run 26: respin of the base layers, release 1.3 run
=====================================================

Release 1.3 is a respin of the base layers with release 1.1's outline, pins
and pin order. It folds release 1.2's timeout rule into the RTL, reads the
ID version from tie cells, adds 410 spare cells and rebuilds the ``clk``
tree for power and margin. The builds below were made on the project's
main line as each change joined it, each from synthesis to the extracted
final layout with 4 or 8 threads. Runs 22 to 25 record the clock trees, the
views and the spare cells on their own builds. This record gives the
integrated builds, the release run and the comparison with release 1.2
(run 20).

1. Integrated builds
====================

Build 26a is the folded RTL on release 1.2's flow, before any other change.
Its clock tree is the trunk of run 17 on a new synthesis. The sign-off timing
found one setup miss, on the reference port, where hold repair had put
1.78 ns of delay cells (a dlygate4sd3_1 and a clkdlybuf4s50_1) between
``s_axis_ref_tuser[7]`` and its edge register, because that register's clock
came out late against the mean that the port's hold budget counts from.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.087189 ns (at least 0),
     s_axis_ref_tuser[7] to u_align.u_ref_edge.edge_data[71]$_DFF_P_/D

Build 26b adds the spare cells of their first placement rule, the revision
tie cells and the spine-and-rib tree of run 22 (structure K). Build 26c adds
the reach-bounded spare placement of run 24 (build 24c) and the tree of run
25 (structure F3). Build 26 adds the third attempt at the tree (run 25,
section 6, structure T6) and is the layout of release 1.3. Its final DEF
has the SHA-256 beginning ``e3fa451b``.

The figures of each build at ss are listed below, from the sign-off
command's power and slack checks and from the project's clock checks on
each final layout. Build 26a was timed on the views' SPEF of the router's extraction, before
run 23 changed it, so its clock figures are not comparable to the others.

=====  ========  =======  ========  ========  ========  =======  =======  =========
Build  ``clk``   Skew     Offset    reg_clk   Worst     Setup    Hold     Power,
       mean                                   clock     (ns)     ff       clock
       (ns)      (ns)     (ns)      (ns)      pin (ns)           (ns)     (mW)
=====  ========  =======  ========  ========  ========  =======  =======  =========
26a    6.297     0.458    0.242     1.827     n/a       -0.087   +0.097   127.85,
                                                                          12.17
26b    4.796     0.494    0.333     2.573     0.224     +0.886   +0.104   126.00,
                                                                          10.67
26c    4.720     0.533    0.307     1.914     0.218     +0.493   +0.089   125.24,
                                                                          10.02
26     4.616     0.371    0.193     1.911     0.210     +0.685   +0.092   125.36,
                                                                          9.90
=====  ========  =======  ========  ========  ========  =======  =======  =========

Builds 26b and 26c show how far the spine-and-rib tree moves with the
placement. Run 22 built K on release 1.1's placement with a skew of
0.359 ns, and the same script gave 0.494 ns on the placement with spares.
Run 25 built F3 with 0.343 ns, and the same script gave 0.533 ns once the
spare placement was bounded by reach. The third attempt was therefore made
on the final placement itself.

2. Release run
==============

Run 26 is one ``make signoff RELEASE=1`` in a fresh clone of commit
``625a0c1`` with an empty build folder, 8 threads for the flow and 11 for
the sign-off command. It rebuilt synthesis and every stage, and the netlist
of each checkpoint and the final DEF (``e3fa451b``) came out byte for byte
as in the main build folder.

The run took 47 minutes (2,820 s). The sign-off command passed 29 checks
under the release bars and failed one, so it gave SIGNOFF FAIL. Frozen,
rebuilt, levels and faults had nothing to judge. Its last lines were these.

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 2217 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 125.36 (at most 125) [open: total power 125.36 mW ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL oolong_sic (not signed off): 29 passed; failed: goals;
     not applicable: frozen, rebuilt, levels, faults

The project's own checks then ran on the same layout. The clock-tree check
missed the ``clk`` skew (0.371 ns) and the ``reg_clk`` insertion (1.911 ns)
at ss, and the clock-slew check found 8 pins at ss over the final-layout
limit of 0.200 ns, in both modes. Utilization, SRAM margins, scan shift of
the 8 chains, the four-state reset run, the views at every corner, the LEF
pins, the pin table, the floorplan check on the final layout and the
spare-cell check passed.

.. code-block:: text

   check_clock_tree: 2 limits missed at ss_100C_1v60
   check_clock_slew: 8 clock pins over their limit in func at ss_100C_1v60
   check_scan_shift: 8 chains shift 256 bits each without error
   pin_table: outline and 629 pin shapes as in release 1.1
   check_floorplan: PASS (macros,keepouts,pins,edges,banks,readback,outline,layers,chains)
   check_spare_cells: 410 cells in 41 clusters, complete, tied, open and fixed,
     0 used, every logic cell within 350.0 um

``make check_cases check_floorplan_case list_check_case`` on the same
build then made each of the 19 own layout checks fail on its committed bad
case, and the floorplan and list checks on theirs. CI (``.ci/run``) on the
same commit in a fresh clone with an empty HOME and 4 threads passed all 13
steps in 752 s.

3. Against release 1.2
======================

The targets of the respin are listed below against release 1.2 (run 20,
the ECO layout). Clock figures come from the project's clock checks on the
extracted final layout, the others from the sign-off command. Power and the
SRAM figures rest on the SRAM's typical view and are estimates.

=====================================  ==============  ==============  ==============  =======
Target                                 Limit           Run 20          Run 26          Met
=====================================  ==============  ==============  ==============  =======
``clk`` mean insertion, ss             5.0 ns          6.173 ns        4.616 ns        yes
``reg_clk`` mean insertion, ss         1.9 ns          1.843 ns        1.911 ns        no
``clk`` skew, ss                       0.35 ns         0.432 ns        0.371 ns        no
Every register from the mean, ss       0.267 ns        0.220 ns        0.193 ns        yes
Worst clock pin, extracted, ss         0.200 ns        0.217 ns        0.210 ns        no
Total power, sign-off workload         125.0 mW        126.6 mW        125.36 mW       no
Clock network power                    9.3 mW          10.9 mW         9.90 mW         no
Setup, ss, ``func``                    +0.40 ns        +0.345 ns       +0.685 ns       yes
Hold, ff, ``func``                     +0.08 ns        +0.087 ns       +0.092 ns       yes
Views against sign-off, worst setup    0.10 ns         0.308 ns        0.001 ns        yes
path at ss
Floorplan check on the final layout    passes          bank group      passes          yes
                                                       fails
Outline, pins and pin order            as release 1.1  as release 1.1  as release 1.1  yes
List check, every checkpoint           0               0               0               yes
Utilization                            about 45%       44.5%           44.33%          yes
Scan chains                            8               8               8               yes
IR drop                                3%              0.42%           0.41%           yes
=====================================  ==============  ==============  ==============  =======

The views row compares the worst setup slack at ss of the project's own
timing on the views' SPEF with sign-off's: 0.037 against 0.345 ns on run 20,
0.684 against 0.685 ns on run 26. The pin row is the project's pin-table
check, which compares the LEF view's outline and 629 pin shapes with release
1.1's. The spare cells (410 in 41 clusters, every logic cell within 350 um
of a cluster round the macros) and the revision field (eight tie cells, ID
version 0x01) are new and have no counterpart in run 20.

4. Layout
=========

The picture below shows the final layout of run 26 with only the macros,
the clock network and the spare cells drawn. Each spare cluster is marked
by a square 60 um wider than its cells on every side. The spine runs east
along the middle of the centre band, the ribs and branch trees reach down
the gaps, and the clusters cover the centre band, the gaps and the outer
bands. It was drawn by ``make clock_picture``.

.. image:: ../doc/clock_spares.png
   :width: 600
   :alt: clock tree and spare clusters of run 26

5. Not checked
==============

DRC and LVS inside the SRAMs, metal density and glitch power are not
checked at block level. The variation of the skew between builds is known
only from the builds of runs 22, 25 and 26. A trial ECO that uses a spare cell
was run only at 260 um from its cluster (run 24). The revision field's
metal change (all eight bits swapped) was proved equivalent to the RTL with
the same swap in the review's own run, which is not committed. The third
attempt at the tree aimed at the skew and did not address the clock power
of the parts above the gates.
