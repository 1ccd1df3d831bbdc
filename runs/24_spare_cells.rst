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
