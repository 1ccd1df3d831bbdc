.. =============================================================================
.. 24_spare_cells.rst -- spare clusters and the version tie cells
.. =============================================================================

==================================================
Run 24: spare cells and the version field
==================================================

Run 24 is the first layout with the 410 spare cells and the eight tie cells
of the version field (Oolong-SIC block specification, sections 10.1 and
14.8). It was built by ``make THREADS=4 ROUTE_THREADS=4 route gds views``
from synthesis on, on the RTL and scripts of release 1.1 with these two
changes. Its final DEF has the SHA-256 beginning ``619205aa``. Two earlier
builds of the same change, 24a and 24b, decided where the clusters go.

1. Placement of the clusters
============================

Build 24a made the clusters at the end of global placement, with one cluster
for every region of 100 logic cells or more and the rest in proportion to
the logic. Its outer bands were cut into one segment per macro, since a band
of 3,050 um with one or two clusters left a macro's port-0 logic far from
any spare. On its final layout the stream edge registers and their port
buffers were still far from a cluster, because their regions held under 100
cells at global placement.

==================  ===========  ===========  ===========
Region, build 24a   Median (um)  95% (um)     Most (um)
==================  ===========  ===========  ===========
Centre band         68.8         277.6        1,248.0
South outer band    124.1        498.3        577.5
North row gap       371.2        654.9        981.3
==================  ===========  ===========  ===========

Build 24b made each stream's edge-register region a region of its own and
lowered the floor to 50 cells. Build 22 then moved the step into detailed
placement, after the first legalization, and made the spare cells legal
with every other cell held, so that they take empty sites only and the logic
is placed as without them. The reach of run 24 is given below, from
``make spare_table``.

==================  ===========  ===========  ===========
Region, run 24      Median (um)  95% (um)     Most (um)
==================  ===========  ===========  ===========
Centre band         76.2         206.6        770.4
South outer band    98.9         358.9        503.6
North outer band    123.7        326.0        503.3
South row gap       96.7         348.9        788.2
North row gap       331.2        653.6        769.1
==================  ===========  ===========  ===========

Every cluster spans at most 36 x 16 um, and no spare or revision cell moved
between detailed placement and the final checkpoint.

2. Checks
=========

The scan shift check first failed on build 24a with
``FAIL 41 scan flops on no chain, first spare_00_sdfrtp_1_0``. It now
leaves out flops whose scan data and clock are on a tie cell, and shifts all
8 chains (7 x 919 and 84 flops) without error. The floorplan check still
fails its chain rule on the same 41 flops, ``spare_00_sdfrtp_1_0 is in no
chain``, and needs the same exception. Its other rules pass.

The figures of run 24 are listed below against release 1.1 (run 17).

==============================  ==============  ==============
Figure                          Run 17          Run 24
==============================  ==============  ==============
Placed cells, taps not counted  40,608          40,576
Utilization                     44.4%           44.33%
Setup slack, func, ss (ns)      +0.410          +0.096
Hold slack, func, ff (ns)       +0.098          +0.082
``clk`` skew at ss (ns)         0.432           0.502
``reg_clk`` mean at ss (ns)     1.843           2.040
==============================  ==============  ==============

The least setup slack is on ``s_axis_ref_tdata[9]`` into its edge register,
which hold repair gave 1.78 ns of delay gates. Sign-off passed design,
structure, equiv, rtl, placement, routing, antenna, electrical, slack,
clocks, LVS and DRC on run 24 (40 minutes), and bench and gatesim on its RTL
and netlists, with 150 Mbin/s and a latency of 6 cycles. Build 24a passed
design, structure, equiv, rtl, placement, routing, LVS and DRC. The same make call in the
default build folder gave the final DEF of run 24 byte for byte. The list check passed at every checkpoint, the
equivalence proof of the detailed-placement netlist passed, and the
project's own clock-slew, SRAM, scan, reset, views and spare-cell checks
passed.

The project's clock tree check fails on run 24, while sign-off's clocks
check passes: the ``reg_clk`` tree has one level
more than planned (2.040 ns against 1.9 ns at ss, and the matching limits at
tt and ff), and the ``clk`` skew is 0.502 ns against 0.45 ns. The trees of
build 24a met every limit (``reg_clk`` 1.797 ns, ``clk`` skew 0.378 ns), and
those of build 24b missed the ``reg_clk`` mean and the ``clk`` register
offset (0.273 ns against 0.267 ns). A build with the version cells but no
spares stopped at global routing with one clock pin over 0.225 ns. The trees
of this block therefore sit at their limits, and a small change of the
placement moves them across. This is open, and the clock tree stage is
where it is mended.

3. Reach round the macros, build 24c
=====================================

The region rule of section 1 put every centre-band cluster at the median of
a group of equal count, so the ends of the band and the SRAM read strips had
none. The spare table measured the distance along x and y straight through
the macros and did not show it. Measured round the macros, on the final
layout of the main branch before this change (DEF ``38a44921``), 272 logic
cells are over 350 um from a cluster. The spare-cell check now gives, on that
layout:

.. code-block:: text

    port1_data_q                  256        515        805        845
    FAIL reach: u_banks.port1_data_q\[231\]$_DFF_P_ at (2578, 567) is 845 um from spare_04 round the macros, over 350 um
    FAIL reach: 262 more logic cells are over 350.0 um

The Oolong-SIC block specification, section 14.8.3, derives a reach bound of
350 um from the slew of the weakest driver (nor2_2, 1.30 ns at 75 fF) and
places the clusters by farthest point, centring and then by logic. Build 24c
was made by ``make THREADS=4 ROUTE_THREADS=4 route gds views`` from synthesis
on, in the build folder ``/var/cache/oolong-wt-spare2``. Its final DEF has
the SHA-256 beginning ``9af4441b``, and a second make call after a change of
a comment in the settings gave the same DEF. The placement log reads:

.. code-block:: text

    spare cover: 36 clusters, worst reach 280 um
    spare cover: 37 clusters, worst reach 265 um
    spare reach: 37 clusters to cover 270 um, 4 shared by logic, median 120 um, worst 265 um

The reach of the final layouts before and after, from the spare-cell check,
is listed below in um. Buffers, inverters, delay cells, ties and taps are not
counted.

=====================  ======  =====================  =====================
Region                 Cells   Before, median / most  24c, median / most
=====================  ======  =====================  =====================
Centre band            25,824  75 / 845               120 / 265
South outer band       976     80 / 420               110 / 260
North outer band       361     135 / 420              75 / 165
South row gap          937     95 / 220               125 / 260
SRAM read registers    256     515 / 845              115 / 265
Cells over 350 um              272                    0
=====================  ======  =====================  =====================

The before column counts 25,880 centre-band cells and 938 in the south row
gap, since the repair of the two builds differs. The median in the packed
centre band rose from 75 to 120 um, because the bound, not the count of
cells, now sets the pitch. The load of a cluster ranges from 2 logic cells
(spare_16 and spare_20, in the sparse east of the centre band) to 2,987
(spare_22, in the packed west), against a mean of 684.

The first build of the change used a cover target of 300 um, which 36
clusters met. It stopped at global routing with 11 clock pins of one
``u_ref_fifo`` leaf over their limit, on a placement that differed only in the
clusters:

.. code-block:: text

    FAIL    0.238    0.225  clkbuf_leaf_0__00613_/X
    Error: global_route.tcl, 157 11 clock pins over their limit on the global routes

With the target at 270 um a 37th covering cluster is added, and build 24c
routes with no clock pin over its limit (highest 0.199 ns). This is the
same sensitivity of the clock trees as noted in section 2, and it was met by
a change of the placement, not mended.

4. Used spares and the chain rule
=================================

A used spare is listed in ``eco/used_spares.txt``, which is empty. The spare
check exempts a listed cell from the tie and open rules, and holds a listed
flop to a scan chain. The floorplan check now leaves a flop with its clock and
scan data on a tie cell out of its chain rule, as the scan shift check does,
and passes on build 24c with ``chain_spares 41 spare flops on no chain``.

``make check_spare_eco_case`` takes copies of the final DEF and netlist and
uses ``spare_00_sdfrtp_1_0``. The stitched copy puts it ahead of the nearest
chained sdfrtp flop. The other copy gives it that flop's clock and reset
only.

The results are listed below. Each check is the project's own, run on
build 24c.

=====================  ==========================  ===================================
Check                  Stitched used flop          Used flop off the chain
=====================  ==========================  ===================================
Spare cells            passes, 1 used              fails, SCE and SCD on the tie
Floorplan, chain rule  passes, chain 0 holds 920   fails, ``is in no chain``
Scan shift             passes, 8 chains, 0 errors  fails, ``1 scan flops on no chain``
=====================  ==========================  ===================================

On build 24c itself, with no used spare, the spare-cell check passes with
the reach above, the floorplan check passes every rule on the placed and on
the final layout, and the scan shift check shifts 7 chains of 919 flops and one of 84 without
error. The committed floorplan and list cases fail as before, and the list
check passed at every checkpoint. The new reach case moves ``spare_09`` 600 um
west of the ``u_norm_odd_hi`` read strip, and the check fails on 24 cells, the
worst ``port1_data_q[252]`` at 590 um.

Timing at global routing is listed below against the same report of the
layout before this change, from the main branch's default build folder,
whose final DEF also begins ``38a44921``.

==============================  ==============  ==============
Figure, global routing          Before          24c
==============================  ==============  ==============
Setup WNS, ss (ns)              +0.539          +0.473
Hold WNS, ss (ns)               +0.368          +0.370
Hold WNS, ff (ns)               +0.097          +0.094
==============================  ==============  ==============

A trial ECO was timed on the global-route checkpoint of build 24c, by a
script kept outside the repository. It takes the sdfxtp_1 of the outer bands
farthest from a cluster, ``u_align.u_ref_fifo.g_entry[5].data[6]`` (260 um
from spare_06 round the macros), and puts ``spare_06_nor2_2_0`` between its
Q and one of its loads, with one wire out to the cluster and one back. With
placement parasitics at ss and no repair, the two wires load their drivers
with 50 fF and 44 fF. The worst slew is 0.75 ns at the flop's Q and 0.78 ns
at the NOR's output, and the timer reports no slew or capacitance violation.
A trial at the full 350 um was not made.

Sign-off, the clock tree check and the equivalence proof were not run on
build 24c.
