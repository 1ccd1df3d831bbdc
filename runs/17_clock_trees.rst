.. =============================================================================
.. 17_clock_trees.rst -- clock trees rebuilt at the cause of the slew miss
.. =============================================================================

==================================================
Runs 17 and 18: clock trees and release 1.1
==================================================

Run 17 is the layout with the clock trees rebuilt at the cause of the
clock-slew miss of run 15, the supply pins made once, shift-mode timing
views, and the readback pair registers in the floorplan check. It was built
by ``make route gds views`` from the power grid on, with 8 threads, and the
same tree built with 4 threads gave the same final DEF byte for byte
(SHA-256 beginning ``c86f6a16``). The project's own checks and the sign-off
command were run on it, the sign-off with ``--record``. Run 18 is
``make signoff RELEASE=1`` from a clean checkout, given in section 6.

1. Cause
========

On the layout of run 15, 19 input pins and 6 driver outputs of the ``clk``
tree were over the 0.225 ns clock-path limit at ss. The input pins are
listed below by net, with the slew extracted at ss, the driver, the number
of loads and the net's routed length.

==================================  ==========  ===================  =====  ======
Net (loads)                         Slew (ns)   Driver               Loads  Length
                                                                            (um)
==================================  ==========  ===================  =====  ======
``_00611_`` (reference FIFO entry   0.270       sdlclkp_4            4      121
3)
``_00556_`` (main FIFO entry 0)     0.227       sdlclkp_4            2      167
first level of north branch 6983    0.231       buf_8                2      473
first level of north branch 6981    0.229 to    buf_8                2      466
                                    0.230
first level of ``_00609_``          0.229       clkbuf_16            4      489
first level of ``_00576_``          0.226       clkbuf_16            5      578
==================================  ==========  ===================  =====  ======

There were two causes. Two clock gates drove the first level of their
subtrees themselves, four clkbuf_16 and buf_8 inputs in one case, which is
more than a drive-4 gate carries within the limit on any wire. The other
13 pins sit on nets that the tree builder had sized against the constraints'
0.225 ns on nominal placement estimates. On the inner pins of that tree the
extracted slew at ss was a median 1.15 and at most 1.43 times the
estimate, so nets sized to the limit ended over it.

2. Changes
==========

Every clock gate now drives one clkbuf_16 placed one row above it, and its
subtree is grown from that root buffer. The builder is given 0.175 ns for
every pin of the trees, the register pins and, through a clock-path limit
set for the build alone, the nets inside. The nets of the trunks, taps,
branches and gate roots are marked as clock nets. On run 15 the repair on
the global routes had put two buffers into each trunk net, 0.4 ns on
``clk`` and 0.8 ns on ``reg_clk``, which are now gone. The ``reg_clk`` trunk
ends at the middle of its registers, at (514, 817), rather than at the middle
of the core.

The global-route stage now times every clock pin at ss on its routes with the
maximum extraction rules, and stops the flow before detailed routing if one
is over its limit. The clock-tree check holds each clock to the insertion
delay and skew that section 14.4 of the block specification derives, in
both modes, and has a second failing case, a balanced tree behind 14 delay
cells. The SRAM check holds the SRAM clock pins to the 0.15 ns that their
hold margin assumes.

3. Attempts
===========

The structures and targets below were each built on the same placement and
carried to the routed, extracted layout. The figures are those of the
project's clock checks at ss.

=============================================  =========  =======  ========  ==========
Tree                                           Insertion  Skew     Worst     Kept
                                               (ns)       (ns)     pin (ns)
=============================================  =========  =======  ========  ==========
Run 15                                         6.243      0.468    0.270     no
Gate roots, 0.180 ns target                    5.935      0.450    0.216     no
Gate roots, 0.175 ns target                    6.131      0.381    0.200     yes
Gate roots, 0.170 ns target                    6.077      0.475    0.198 GR  no
Built from the pin, no trunk or branches       6.120      0.476    0.238     no
Trunk without branches                         7.332      0.366    0.315 GR  no
Gates moved out of the macro rows              7.077      0.425    0.248     no
=============================================  =========  =======  ========  ==========

"GR" marks a figure from the global routes. The 0.180 ns target left 9 ps
of slew margin at ss, 1 ps on the global routes, and a skew at the limit
then in force. Without branch buffers, nets to the SRAM clock pins detoured
round the macros (0.315 ns on the global routes). Moving gates that lie in a
macro row to the centre-band side of it, so that no gated subtree starts in
a gap, made the tree deeper.

Three ideas were tried on placement estimates only and dropped there. Regions
of the centre band with chains of repeaters from the tap lowered the
insertion to 5.65 ns but left 0.67 ns of skew, because the builder balanced
the chain heads poorly. Sizing each gate root to bring its group's mean to
the register mean moved 33 group means and changed the skew by less than
0.01 ns. The builder's gate cloning made no copies.

4. Figures
==========

The routed layout of run 17 is shown below, drawn without taps and fill.
The clock trunk runs east along the middle of the centre band, and the
reference FIFO entries, the latest registers of ``clk``, sit in the gap of
the south row below the middle of the core.

.. image:: ../doc/layout_routed.png
   :width: 600
   :alt: routed layout of run 17

The clock figures below come from the project's clock checks on the
extracted parasitics of each corner, in ``func`` mode. ``shift`` mode gives
the same arrivals and slews.

============================  ==============  ==============
Item                          Run 15          Run 17
============================  ==============  ==============
``clk`` insertion, ss         6.243 ns        6.131 ns
``clk`` insertion, tt         3.415 ns        3.358 ns
``clk`` insertion, ff         2.265 ns        2.227 ns
``clk`` skew, ss              0.468 ns        0.381 ns
``clk`` skew, tt              0.251 ns        0.233 ns
``clk`` skew, ff              0.175 ns        0.171 ns
``clk`` register offset, ss   0.236 ns        0.198 ns
``clk`` SRAM offset, ss       0.309 ns        0.340 ns
``reg_clk`` insertion, ss     4.124 ns        1.843 ns
``reg_clk`` insertion, tt     2.269 ns        1.005 ns
``reg_clk`` insertion, ff     1.513 ns        0.673 ns
``reg_clk`` skew, ss          0.028 ns        0.036 ns
Worst clock pin, ss           0.270 ns        0.200 ns
Worst clock pin, tt           0.158 ns        0.122 ns
Worst clock pin, ff           0.113 ns        0.090 ns
Pins over 0.225 ns, ss        25              0
SRAM clock pins, ss           not checked     0.138 ns
============================  ==============  ==============

.. code-block:: text

   clk        func   ss_100C_1v60       9051      0.200      0.225  clkbuf_1_0_0__00577_/A
   check_clock_slew: 9174 clock pins within their limits in func at ss_100C_1v60
   check_route_clock_slew: 9173 clock pins, 0 over their limit
           0.203    0.225  clkbuf_1_0_0__00577_/A

The worst setup and hold slack of each mode and corner are listed below, from
the sign-off timing (extracted parasitics, 5% derates on cells and wires,
10% on the SRAMs). Paths through the SRAMs are estimates.

=====  ============  ===========  ===========  ==========  ==========
Mode   Corner        Setup 15     Setup 17     Hold 15     Hold 17
=====  ============  ===========  ===========  ==========  ==========
func   ss_100C_1v60  +0.501       +0.410       +0.247      +0.466
func   tt_025C_1v80  +2.450       +2.312       +0.114      +0.197
func   ff_n40C_1v95  +3.116       +2.964       +0.057      +0.098
shift  ss_100C_1v60  +11.594      +11.376      +0.247      +0.466
shift  tt_025C_1v80  +12.462      +12.381      +0.114      +0.197
shift  ff_n40C_1v95  +12.795      +12.753      +0.057      +0.098
=====  ============  ===========  ===========  ==========  ==========

The worst setup path at ss runs from ``s_axis_ref_tdata[21]`` to its edge
register, as in run 15. At tt and ff it ends at the enable of the reference
edge gate, whose clock pin arrives 1.0 to 1.4 ns before its registers
(section 14.2 of the block specification). The worst register-to-register
path at ss (``u_align.u_ref_fifo.stored[1]`` to ``u_align.index_behind``)
keeps 1.091 ns and loses 0.22 ns to the clock derates after the
reconvergence credit.

The SRAM figures at ss are 4.949 ns of read slack from dout1 and 3.585 ns
from dout0 (margin 3 ns), 0.096 ns of input slew (bound 0.14 ns) and
0.138 ns at the clock pins (bound 0.15 ns). Every SRAM pin keeps the
0.16 ns hold margin at every corner. These are estimates.

The sign-off command, run on the same layout with ``--record``, gave SIGNOFF
PASS with 29 checks passed, DRC, LVS and antennas included, and wrote
``runs/signoff.csv``. It gives 126.3 mW of power (125.4 mW in run 15, the
clock network 10.7 mW against 10.2 mW), 0.42% of static IR drop on vccd1
and 2.751 m of signal wire, all estimates where the SRAMs count. The
project's own checks all passed, with their failing cases failing as they
must.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 431 s
   PASS  drc          3 of 3 items passed, 2296 s
   figures: ... setup_slack_ns=0.40956 hold_slack_ns=0.097973 ...
   SIGNOFF PASS oolong_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

5. Design review
================

The new structure and section 14.4 were reviewed as the block
specification's process asks, by a reviewer with no part in them, on the
run 17 tree built with the 0.180 ns target. The reviewer worked the farthest
sink, the reference FIFO groups across the south macro row, the SRAM clock
pins and shift mode at ss. The findings, their failing cases and their
fixes are rows T1 to T13 of the design review, section 5. The derivation of
section 14.4 was rewritten from the reviewer's counts, the skew premise was
replaced by measured parts, and the global-route figure became a check that
stops the flow.

6. Release 1.1
==============

Run 18 is one ``make signoff RELEASE=1`` in a fresh clone of commit
``8791cfb`` with an empty build folder, with 8 threads, and took 53 minutes. It rebuilt synthesis,
every stage to fill, the GDS and all hand-off views, and the final DEF was
run 17's byte for byte (SHA-256 beginning ``c86f6a16``). The sign-off command
passed under the release bars, and every own check passed. The figures are
those of run 17.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       16 of 16 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS oolong_sic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_clock_slew: 9174 clock pins within their limits in func at ss_100C_1v60
   check_clock_tree: every clock within its limits at ss_100C_1v60

``make check_cases`` on the same build made every own check fail on its
committed bad case, with the expected message. An earlier run of the same
commit, in a clone where the sign-off had no lock to compare, gave the same
DEF and the same verdict with the lock check not applicable (59 minutes).
The continuous-integration test passed on the release commit in a fresh
clone with an empty home folder (11 steps, 669 s with 4 threads).

7. Open and not checked
=======================

- The insertion delay is that of the balanced tree, 2.3 ns above what a tree
  that only had to reach the farthest register would need. No structure
  tried here came closer with the limits met.
- The widest gated groups spread their registers over up to 0.24 ns, which
  the builder's 0.15 ns aim does not hold.
- ``scan_en`` is held by case analysis in each mode and is not timed to the
  clock-gate SCE pins.
- The SRAM figures rest on the macro's typical view and are estimates.
