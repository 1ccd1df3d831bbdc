.. =============================================================================
.. 04_first_signoff.rst -- first routed layout and full sign-off run
.. =============================================================================

=====================================
Run 04: first routed layout, sign-off
=====================================

The one-lane design of run 03 was taken through the clock trees, hold repair
at ff, global and detailed routing on met1 to met4, antenna repair, fill and
the GDS stream, and the sign-off command was run on it in full, in both modes
at every corner.

The main figures are listed below. SRAM paths rest on the macro's typical
view, so their slacks and the IR drop are estimates.

==============================  ===================
Item                            Run 04
==============================  ===================
Placed cells (no taps, fill)    38,339
Utilization                     44.1%
Setup slack, func ss            +0.561 ns
Hold slack, func ff             +0.082 ns
Setup slack, shift ss           +11.479 ns
``clk`` latency / skew, ss      4.44 / 0.46 ns
``reg_clk`` latency, ss         2.03 ns
Router violations               0
Power (workload)                124.9 mW, 97.4 mW in macros
Static IR drop                  0.41% (7.5 mV)
Verdict                         27 passed, 3 failed
==============================  ===================

Every function, logic and timing check passed, with lvs, routing, grid, ir
and power. Three checks failed:

.. code-block:: text

   FAIL  antenna   17 nets break an antenna rule: net2143 on met4 at
                   antbuf10591/A (ratio 3085.22, at most 2952.08) ...
   FAIL  drc       rule/npc.2: 68 markers at (1558.10, 923.18) ...
   ERROR record    runs/signoff.csv has no row for oolong_sic

The router's own antenna check counted none of the 17 nets. Each failing net
carried exactly one inserted diode, and the kit's LEF gives the diode's DIODE
pin a gate area as well as its diffusion area, so the router took the diode as
gate and the net as repaired. The restricted LEF now drops that one line, as
the flow platform's LEF does. The npc.2 markers stand beside tie cells and
and2_0 cells that lost their placement padding in a later legalization; the
padding is now set before every legalization. Both fixes are not yet confirmed
by a full sign-off run, and the items stand in the pending list.

The project's own checks were run on the layout rebuilt from the same netlist
with the later back-end scripts, and passed: utilization 44.05%, skew and
insertion of both clocks at every corner, the register offset from the mean
within 2% of the period, a 256-bit shift through each of the eight chains on
the final netlist, and no unknown control output after reset in a four-state
run. The clock-slew check did not run, because the constraints set no
clock-path slew limit. Each check failed on its committed bad case.

Run 05
======

The layout was rebuilt from the restricted library onwards with both fixes,
on the same RTL, and the sign-off command was run in full again. Antenna and
DRC then passed, with the SRAM LEF copy that states the macro's antenna gate
areas named for the macro. The two pending rows of run 04 were left in for
this run, so both checks reported only that nothing failed under them:

.. code-block:: text

   FAIL  drc      fail pending/rule/npc.2: nothing fails under the pending
                  row oolong_sic:drc:rule/npc.2: remove the row
   SIGNOFF FAIL oolong_sic (not signed off): 27 passed; failed: antenna,
                drc; open: record

Both rows are removed. The figure record is the one item left open, because
runs/signoff.csv is written only by a run with --record.

==============================  ===========  ===========
Item                            Run 04       Run 05
==============================  ===========  ===========
Placed cells (no taps, fill)    38,339       38,246
Utilization                     44.1%        44.1%
Setup slack, func ss            +0.561 ns    +0.589 ns
Hold slack, func ff             +0.082 ns    +0.072 ns
``clk`` latency / skew, ss      4.44 / 0.46  4.19 / 0.43
Power, IR drop                  124.9 mW,    125.0 mW,
                                0.41%        0.41%
Antenna nets                    17           0
npc.2 markers                   68           0
==============================  ===========  ===========
