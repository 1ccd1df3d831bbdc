.. =============================================================================
.. 32_release_1_4.rst -- release 1.4 run and its targets
.. =============================================================================

=====================================
Run 32: release 1.4
=====================================

Release 1.4 is the respin of release 1.3 (run 26) with a new ``clk``
distribution, a ``reg_clk`` tap at its sinks, two more clock gates in the
RTL and power recovery on the global routes. Its outline, pins and pin
order are release 1.1's. The layout of this run is built from commit
``5f03fbb`` and has a final DEF whose SHA-256 begins ``e6c5207a``.

1. Changes since release 1.3
============================

The changes below were made and judged in runs 27 to 31, each on a build of
its own, and joined on the main line before this run.

=====================================  ======================================================  ===========
Change                                 Effect on release 1.4's layout                          Run
=====================================  ======================================================  ===========
Gate ribs cut by y into ribs of        widest rib's own spread 0.32 to about 0.2 ns            27 (K6)
about 450 registers
Column driver beside each spine        a spine net drives two inputs, pads leave the spine     27 (K9)
buffer                                 alone
Rib pads as whole chains from          large rib means 0.057 ns apart at ss                    27 (K12)
measured rib means
``reg_clk`` tap at its sinks'          ``reg_clk`` 1.911 to 1.287 ns                           27 (K2, K3)
centroid, leaves midway to the gates
Hold repaired to 0.12 ns on the        hold +0.086 ns at ff, against +0.077 ns with 0.08 ns    27 (K12h)
global routes
Cells sized down on paths with slack   0.11 mW on release 1.3's tree                           28
Own view timing reads output budgets   outputs within 0.001 ns of sign-off                     29
as sign-off does
Edge register check, routed bank       new checks with failing cases                           30
bound, revision field case
Clock gates on the band clear marks    sequential and clock power 1.91 mW lower                31
and the status counters (212 flops)
=====================================  ======================================================  ===========

2. Clock structures
===================

Run 27 judged three families of ``clk`` distribution. The figures below
are the best build of each on release 1.4's netlist, at ss on the
extracted layout of each placement (placement 3 is the default seed,
placement 4 the second), from the project's clock checks and the
sign-off power and slack checks.

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Item                   BT7, 3      BT7, 4      K9, 3       K9, 4       K12h, 3     K12h, 4
=====================  ==========  ==========  ==========  ==========  ==========  ==========
``clk`` mean (ns)      4.414       4.575       4.409       4.385       4.705       4.716
Skew (ns)              0.345       0.403       0.503       0.329       0.285       0.346
Large rib means (ns)   0.225       0.213       0.267       0.160       0.057       0.131
Pins over 0.200 ns     2           10          6           0           3           3
Setup, ss (ns)         +0.628      +0.351      +0.454      +0.108      +0.573      +0.516
Hold, ff (ns)          +0.087      +0.083      +0.091      +0.091      +0.086      +0.095
Clock power (mW)       9.47        9.67        9.42        9.60        9.66        9.85
=====================  ==========  ==========  ==========  ==========  ==========  ==========

The structures built for equal arrival at their taps (H1, HG1 and B1 of
run 27) put the mean insertion delay at 5.3 to 5.6 ns on release 1.3's
placement, over the 5.0 ns limit, because every tap waits for the one
farthest east and the trees below the taps grow with their sink count.
BT7 reaches the column drivers of the dense columns at one time by a
balanced top (within 0.10 and 0.12 ns on the global routes), but its ribs
still differ by 0.45 ns in their own delay and it missed the skew on
placement 4. K12h, the spine with column drivers and rib pad chains, is the
only structure that held the skew on both placements, and it is kept.

3. Power
========

The sign-off power check (tt, the testbench workload) split the power of
release 1.3 and release 1.4 as below, in mW. Every figure rests on the
SRAM's typical view and is an estimate.

=====================  ==========  ==========
Part                   Run 26      Run 32
=====================  ==========  ==========
SRAM macros            97.32       97.32
Clock network          9.90        9.66
Sequential             8.49        7.87
Combinational          9.66        9.17
Total                  125.36      124.02
=====================  ==========  ==========

The cells outside the clock draw 17.05 mW, against 18.14 mW in run 26
(run 28). By the stage that put them in, synthesis cells draw 12.50 mW,
setup buffers of global placement 3.06 mW, setup repair at detailed
placement 0.57 mW, port buffers 0.22 mW and hold cells 0.35 mW in all
(``make power_breakdown``). The two new clock gates and the sizing down on
the global routes account for the fall, and the clock network gave back
0.24 mW of run 26's 9.90 mW.

4. Release run
==============

Run 32 is one ``make signoff RELEASE=1`` in a fresh clone of commit
``5f03fbb`` with an empty build folder, 8 threads for the flow and 11 for
the sign-off command. It rebuilt synthesis and every stage, and its final
DEF (SHA-256 beginning ``e6c5207a``) came out byte for byte as the main
build's, on which the figures of ``runs/signoff.csv`` and of the documents
were taken. The run took 2,983 s. The sign-off command gave SIGNOFF PASS
under the release bars, and its last lines were these.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 782 s
   PASS  lvs          10 of 10 items passed, 1193 s
   PASS  drc          3 of 3 items passed, 2381 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS oolong_sic: 29 passed; not applicable: lock, frozen,
     rebuilt, levels, faults

The clone stood in a folder apart from the locked copies of the testbench,
model and limits, so its lock check found nothing to compare. The same
commit, cloned beside them, passed the lock check (``signoff run ... --only
lock``, 3 of 3 items). The static IR drop is 7.39 mV (0.41%) on ``vccd1``
and 7.19 mV (0.40%) on ``vssd1``, an estimate.

The project's own checks then ran on the same layout. The clock-tree check
missed the large rib band at tt and the clock-slew check found three pins
over 0.200 ns at ss, in both modes. Every other check passed.

.. code-block:: text

   check_clock_tree: every clock within its limits at ss_100C_1v60
   FAIL clk tt_025C_1v80: rib means spread 0.114 ns over the large ribs, over 0.100 ns
   check_clock_tree: every clock within its limits at ff_n40C_1v95
   check_edge_registers: every input edge register within its bound at ss_100C_1v60
   FAIL clk func ss_100C_1v60: u_stage2_gate.u_cell/GCLK slew 0.216 ns over the layout limit of 0.200 ns
   check_clock_slew: 3 clock pins over their limit in func at ss_100C_1v60
   check_sram_margins: every SRAM pin within its bounds at ss_100C_1v60
   check_scan_shift: 8 chains shift 256 bits each without error
   pin_table: outline and 629 pin shapes as in release 1.1
   check_floorplan: PASS (macros,keepouts,pins,edges,banks,readback,outline,layers,chains)
   check_spare_cells: 410 cells in 41 clusters, complete, tied, open and fixed,
     0 used, every logic cell within 350.0 um

``make check_cases check_floorplan_case list_check_case`` on the same
build then made each of the 21 own layout checks fail on its committed bad
case (the edge register case and the views' SDC case among them), and the
floorplan and list checks on theirs. The revision field case (run 30) was
not run on this build. CI (``.ci/run``, a fresh clone with an empty
HOME) passed all 13 steps in about 11 minutes on the main line after the
clock gates of run 31 were joined, after the clock tree was joined, and on
commit ``42c0d35``, which adds this record and documents to the release
commit.

5. Against release 1.3
======================

The targets of release 1.4 are listed below against release 1.3 (run 26).
Clock figures come from the project's clock checks on the extracted final
layout, the others from the sign-off command.

=====================================  ==============  ==============  ==============  =======
Target                                 Limit           Run 26          Run 32          Met
=====================================  ==============  ==============  ==============  =======
``clk`` mean insertion, ss             5.0 ns          4.616 ns        4.705 ns        yes
``reg_clk`` mean insertion, ss         1.9 ns          1.911 ns        1.287 ns        yes
``clk`` skew, ss                       0.35 ns         0.371 ns        0.285 ns        yes
Every register from the mean, ss       0.267 ns        0.193 ns        0.158 ns        yes
``reg_clk`` skew, ss                   0.10 ns         0.074 ns        0.073 ns        yes
Large rib means, every corner          0.10 ns         0.091 ns (ss)   0.057 ns (ss),  no
                                                                       0.114 ns (tt)
Worst clock pin, extracted, ss         0.200 ns        0.210 ns,       0.216 ns,       no
                                                       8 pins          3 pins
Total power, sign-off workload         125.0 mW        125.36 mW       124.02 mW       yes
Clock network power                    9.3 mW          9.90 mW         9.66 mW         no
Setup, ss, ``func``                    +0.40 ns        +0.685 ns       +0.573 ns       yes
Hold, ff, ``func``                     +0.08 ns        +0.092 ns       +0.086 ns       yes
SRAM read slack, ss                    3.0 ns          3.864 ns        3.708 ns        yes
SRAM input and clock slew              0.14, 0.15 ns   0.099, 0.147    0.091, 0.140    yes
Utilization                            about 45%       44.33%          44.35%          yes
=====================================  ==============  ==============  ==============  =======

6. Layout
=========

The picture below shows the final layout of this run with only the
macros, the clock network and the spare cells drawn, each spare cluster
marked by a square 60 um wider than its cells. It was drawn by ``make
clock_picture``.

.. image:: ../doc/clock_spares.png
   :width: 600
   :alt: clock tree and spare clusters of run 32

7. Open and not checked
=======================

- The clock power is 9.66 mW against 9.3 mW. Every structure of run 27
  that held the skew drew 9.42 to 9.85 mW, and the rib pad chains (185
  cells) and the cut gate ribs add cells above the gates.
- The large rib means lie 0.114 ns apart at tt against 0.10 ns. The chains
  are aimed at ss, and delay cells and buffers scale differently to tt.
- Three clock pins on the output net of ``u_stage2_gate`` reach 0.216 ns at
  ss against the final-layout limit of 0.200 ns (0.122 ns at tt, within
  the constraints' 0.225 ns).
- Placement 4 measured a skew of 0.346 ns, 4 ps from the limit, and an SRAM
  clock pin at 0.168 ns against 0.150 ns, so the structure holds its
  targets on a new placement with little margin.
- DRC and LVS inside the SRAMs, metal density and glitch power are not
  checked at block level. The power, the SRAM figures and the IR drop rest
  on the SRAM's typical view and are estimates.
