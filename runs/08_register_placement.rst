.. =============================================================================
.. 08_register_placement.rst -- SRAM read and port-0 register placement
.. =============================================================================

=====================================
Run 08: SRAM register placement
=====================================

Section 12 of the block specification registers each write bus in the outer
band beside its macro and places the SRAM read registers within 100 um of the
dout1 pins. The layout of run 07 followed neither rule. Global placement had
pulled the read registers into the logic in the middle of the centre band,
and many port-0 registers into the gaps between macros or the band beside
another macro. No check measured either rule.

1. Cause and fix
================

Placement had no constraint on these registers, and their loads and drivers
sit in the centre band, so wirelength drew them there. The global placement
stage now builds two regions per macro from the macro's own pins. The read
registers, found from the dout1 pins through buffers and inverters, are held
in a strip 20 um deep along those pins, outside the keep-out, and each is
moved level with its pin after global placement. Placement improvement slid
them along the strip towards their loads by up to 170 um, so they are held in
place while it runs. The port-0 registers, found back from din0, addr0, wmask0,
csb0 and web0, are held in a strip 30 um deep along the outer core edge,
across the macro's long-edge port-0 pins.

A first version held the port-0 registers in the whole band below the macro.
The placer keeps other cells out of a region, so the readback multiplexers
and the buffers on dout0 were pushed to the region's ends, and at global route
the readback path from ``u_weight_odd_hi`` missed setup by 1.519 ns through a
chain of 20 buffers. The strip along the core edge leaves the band next to
the macro to that logic.

The floorplan check has a new group, ``banks``, that finds the same registers
from the macro pins in the DEF and fails a read register more than 100 um
from its pin or a port-0 register outside the outer band beside its macro.
On run 07 it reports, among 468 failures:

.. code-block:: text

   FAIL banks  port-0 register u_banks.port0\[5\].addr_q\[0\]$_DFF_P_ of
               u_norm_even_hi/addr0[0] at (1863.2, 1938.0) is not in the north
               band beside u_norm_even_hi
   FAIL banks  read register u_banks.port1_data_q\[0\]$_DFF_P_ stands 860.4 um
               from u_weight_even_lo/dout1[0], over 100 um

``make check_floorplan_case`` runs the group on a committed case with one
register of each kind per macro, which passes, and on a copy with one read
register moved 180 um along its macro and one port-0 register moved beside
the wrong macro, which fails with both messages.

2. Register distances
=====================

The distances below run from each register's centre to the centre of the pin
it serves, as worst and mean in um for runs 07 and 08. They were measured by
the ``banks`` group on the global-route DEF of each run. Detailed routing
moved none of these registers, and the final DEF gives the same figures.

======================  ============  ============  ============  ============
Macro                   Read, 07      Read, 08      Port-0, 07    Port-0, 08
======================  ============  ============  ============  ============
``u_weight_even_lo``    860.4 / 697   24.8 / 17     756.8 / 584   369.5 / 156
``u_weight_even_hi``    453.0 / 363   24.7 / 18     224.1 / 40    395.8 / 157
``u_norm_even_lo``      768.2 / 520   24.7 / 17     298.3 / 53    293.1 / 133
``u_norm_even_hi``      894.3 / 760   24.7 / 17     801.4 / 421   302.9 / 140
``u_weight_odd_lo``     786.4 / 616   23.0 / 17     762.6 / 579   368.7 / 159
``u_weight_odd_hi``     339.0 / 216   23.2 / 18     218.8 / 24    393.9 / 160
``u_norm_odd_lo``       221.2 / 155   23.3 / 22     113.5 / 27    294.0 / 132
``u_norm_odd_hi``       892.7 / 677   23.0 / 17     869.9 / 469   299.2 / 137
======================  ============  ============  ============  ============

Every macro has 32 read and 43 port-0 registers. In run 07 all 256 read
registers stood more than 100 um from their pins, and 212 of the 344 port-0
registers stood outside the band beside their macro: all 43 of each end
macro, and 9 to 13 of each inner one. In run 08 every register meets the
rule. The port-0 registers now stand about 95 to 125 um from the port-0
edge, so their mean distance grew for the inner macros. The worst figures are the
pins on the west face, up to 185 um from the long edge.

3. Timing and routing
=====================

The figures below come from the stage reports and logs of both runs and from
the utilization check. Timing at detailed placement uses ideal clocks, and
at global route the nominal extraction rules without derate. After detailed routing it is the sign-off timing check
(``--only slack,electrical``), with extracted parasitics and 5% derate. The
sign-off rows of run 07 come from its full sign-off run. Paths that touch an
SRAM rest on its typical view and are estimates.

===================================  ==============  ==============
Item                                 Run 07          Run 08
===================================  ==============  ==============
Placed, setup WNS ss (ideal clocks)  +1.537 ns       +1.474 ns
Placed cells                         34,333          34,064
Global route, setup WNS ss           +0.337 ns       +0.442 ns
Global route, hold WNS ss            +0.360 ns       +0.363 ns
Global route, setup WNS ff           +3.132 ns       +2.984 ns
Global route, hold WNS ff            +0.090 ns       +0.108 ns
Gcell edges over adjusted capacity   1,257 (2,225    1,079 (1,672
                                     tracks)         tracks)
Placement HPWL at global route       2,489,651 um    2,550,476 um
Routed wirelength                    2,713,779 um    2,764,016 um
Router violations                    0               0
Antenna violations after routing     0               0
Setup slack, func ss (sign-off)      +0.590 ns       +0.429 ns
Hold slack, func ff (sign-off)       +0.072 ns       +0.092 ns
Setup slack, shift ss (sign-off)     +11.461 ns      +11.587 ns
Cells after routing (no taps, fill)  38,246          39,438
Utilization                          44.05%          44.16%
===================================  ==============  ==============

Every gcell edge over its adjusted capacity still has free tracks, so the
global route has no overflow in either run. The worst setup path at sign-off
is the reference input in both runs:

.. code-block:: text

   setup/func/ss_100C_1v60  0.42877 ns (at least 0), s_axis_ref_tdata[0] to
                            u_align.u_ref_edge.edge_data[0]$_DFF_P_/D
   hold/func/ff_n40C_1v95   0.091867 ns (at least 0),
                            u_update[0].gradient_i_3[10]$_DFF_P_/Q to
                            u_align.match_ref_q[5]$_DFF_P_/SCD

The reference input lost 0.16 ns. Its input delay counts from the mean clock
arrival, which moved with the new tree: the tree now reaches registers at
both core edges, its mean insertion delay at ss grew from 4.13 to 5.39 ns,
and its skew fell from 0.38 to 0.31 ns (0.16 to 0.14 ns at ff). The path was
not compared stage by stage with that of run 07.

The SRAM paths were timed on their own without derate, on the global-route
database of each run (route) and on its final layout with the SPEF of its
hand-off views (final).

===================================  ===========  ===========  ===========  ===========
Path                                 Route 07     Route 08     Final 07     Final 08
===================================  ===========  ===========  ===========  ===========
dout1 to read registers, setup ss    +3.954 ns    +5.126 ns    +3.619 ns    +5.121 ns
Into port-0 pins, setup ss           +9.939 ns    +10.061 ns   +9.936 ns    +9.981 ns
dout0 to readback, setup ss          +3.221 ns    +3.259 ns    +3.074 ns    +3.271 ns
Into port-0 pins, hold ff            +0.081 ns    +0.142 ns    +0.102 ns    +0.147 ns
===================================  ===========  ===========  ===========  ===========

The read path from dout1, which starts after the falling edge, gains 1.5 ns
and keeps well over the 3 ns of slack that section 14.1 asks for. Hold into
the port-0 pins improved, and 80 hold buffers stand on those nets against 36
in run 07.

Run 08 has 1,412 more hold buffers than run 07 (3,843 against 2,431). Only 44
of them are on the port-0 nets. Most of the rest end at the band registers of
``u_bands`` (1,516 against 314). The hold buffers more than account for the
1,192 extra cells, because the clock trees took 116 fewer buffers and the
SRAM outputs needed none of the 89 load buffers of run 07.

4. Sign-off groups
==================

The sign-off groups run on the final layout of run 08 (timing as in
section 3) and the early run on its placed DEF, as in CI, reported the lines
below.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
         rules        0 violations
         opens        0 of 42016 signal nets open
   PASS  macros       7 of 7 items passed
   figures: cell_area_um2=4.0024e+05 wire_length_um=2.764e+06

   early run on build/flow/7_detail_place.def
   PASS  lock         2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  placement    2 of 2 items passed

5. Not checked
==============

Run 08 reran every stage from the floorplan to fill on the synthesized
netlist of run 07, with the region change of commit ``80e44e2`` and 4
threads, then the hand-off views and the sign-off groups of section 4. The
full sign-off command was not run, so the design rule check, LVS, power, IR
drop, the netlist simulations and the figure record were not repeated on this
layout, and run 08 is not signed off. The project's floorplan, utilization
and clock-tree checks passed on it, and the equivalence proof of the placed
netlist passed. The scan shift and four-state checks were not rerun. The
cause of the extra hold buffers in ``u_bands`` was not traced further. The
rest of the logic still forms one cluster in the middle of the centre band,
and this run did not change it.
