.. =============================================================================
.. 06_clean_signoff.rst -- figure record and clean-checkout sign-off
.. =============================================================================

==============================================
Runs 06 and 07: figure record, clean sign-off
==============================================

The layout of run 05 was checked in full once more with the sign-off
command's ``--record`` option (run 06). Every check passed in both modes at
every corner. The record check reported only that nothing failed under the
pending row that run 05 had left for it, and the command wrote its fifteen
main figures to ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record   fail pending/*: nothing fails under the pending row
                  oolong_sic:record: remove the row
                  note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL oolong_sic (not signed off): 29 passed; failed: record

The file was committed and the pending list, which then held nothing, was
removed. ``runs/signoff.csv`` is written by the sign-off command and is not
edited by hand.

Run 07 was one ``make signoff`` in a fresh clone of commit ``54eb9f6``, with
an empty build folder. It rebuilt the restricted library, synthesis, every
stage to fill, the GDS and the hand-off views, ran the sign-off command and
then the project's own checks. The netlist and the final DEF were the same,
byte for byte, as those of runs 05 and 06 (the DEF's SHA-256 begins with
``fe94c66b``), so the flow repeats exactly with its pinned thread counts.
The whole run took 52 minutes. The design rule check, at 46 minutes, was its
longest step. The verdict was:

.. code-block:: text

   PASS  record   17 of 17 items passed
   SIGNOFF PASS oolong_sic: 30 passed; not applicable: frozen, rebuilt,
                levels, faults

The four checks that did not apply have nothing to judge in this block (no
frozen database, no committed view, no hardened partition, no planted
fault). A clean checkout of the commit before, which still held the record
row, gave SIGNOFF OPEN with the record as the only open item.

1. Worst paths
==============

The worst setup and hold path of each mode and corner are listed below, from
the sign-off timing reports of run 07 (extracted parasitics, 5% derate on
cells and wires, 10% on the SRAMs). The SRAMs have a typical view only, so the
hold paths into them are estimates.

=====  ============  =====  ==========  ==============================================
Mode   Corner        Check  Slack (ns)  Path
=====  ============  =====  ==========  ==============================================
func   ss_100C_1v60  setup      +0.590  ``s_axis_ref_tuser[9]`` to ``u_align.u_ref_edge.edge_data[73]``
func   ss_100C_1v60  hold       +0.255  ``u_banks.port0[3].addr_q[7]`` to ``u_banks.u_weight_odd_hi.u_macro``
func   tt_025C_1v80  setup      +2.471  ``s_axis_ref_tuser[9]`` to ``u_align.u_ref_edge.edge_data[73]``
func   tt_025C_1v80  hold       +0.098  ``u_banks.port0[3].addr_q[7]`` to ``u_banks.u_weight_odd_hi.u_macro``
func   ff_n40C_1v95  setup      +3.144  ``s_axis_ref_tuser[9]`` to ``u_align.u_ref_edge.edge_data[73]``
func   ff_n40C_1v95  hold       +0.072  ``u_banks.port0[3].addr_q[7]`` to ``u_banks.u_weight_odd_hi.u_macro``
shift  ss_100C_1v60  setup     +11.461  ``u_regs.read_hold[10]`` to ``u_regs.reg_rdata_q[10]``
shift  ss_100C_1v60  hold       +0.255  ``u_banks.port0[3].addr_q[7]`` to ``u_banks.u_weight_odd_hi.u_macro``
shift  tt_025C_1v80  setup     +12.421  ``u_regs.read_hold[1]`` to ``u_regs.reg_rdata_q[1]``
shift  tt_025C_1v80  hold       +0.098  ``u_banks.port0[3].addr_q[7]`` to ``u_banks.u_weight_odd_hi.u_macro``
shift  ff_n40C_1v95  setup     +12.784  ``u_regs.read_hold[10]`` to ``u_regs.reg_rdata_q[10]``
shift  ff_n40C_1v95  hold       +0.072  ``u_banks.port0[3].addr_q[7]`` to ``u_banks.u_weight_odd_hi.u_macro``
=====  ============  =====  ==========  ==============================================

In the functional mode the reference port's input budget sets the setup
slack: ``s_axis_ref_tuser[9]`` reaches its edge register with 0.590 ns to spare
at ss. The tightest hold path is a port-0 address register into a weight SRAM.
In shift mode the worst setup path is the readback crossing from ``clk`` to
``reg_clk``, held to its 13.333 ns maximum delay.

2. Layout checks
================

The layout checks of run 07 reported the lines below.

.. code-block:: text

   ir       drop/vccd1  0.41361 % (at most 3), 7.45 mV at
                        u_banks.u_weight_odd_hi.u_macro (1150.69, 344.53)
   ir       drop/vssd1  0.40244 % (at most 3), 7.24 mV at
                        u_banks.u_norm_odd_lo.u_macro (1919.35, 344.53)
   drc      deck        ran 236 KLayout rules, 0 markers
   drc      gds/wires   0 shapes of the database are missing from the GDS
   lvs      opens       0 opens
   lvs      shorts      0 shorts
   lvs      ports       0 port faults
   lvs      top         compared 518021 instances, 40911 nets and 333 ports
   antenna  nets        0 nets break an antenna rule
   routing  rules       0 violations

3. Own checks
=============

The project's own checks on the final layout of run 07 gave the results
below. The clock-slew check did not run, because the constraints set no
clock-path slew limit.

.. code-block:: text

   item                 count       area um2
   cells                38246       393692.6
   taps                 50762        63513.4
   macros                   8      2276307.8
   utilization (%)      44.05    45.0 +- 3.0
   aspect (x / y)       1.499   1.50 +- 0.05

   clock    corner        registers  mean ns  min ns  max ns  skew ns
   clk      ss_100C_1v60       6433    4.130   3.997   4.377    0.380
   reg_clk  ss_100C_1v60         84    1.979   1.967   2.004    0.038
   clk      ff_n40C_1v95       6433    1.503   1.439   1.596    0.157
   reg_clk  ff_n40C_1v95         84    0.694   0.689   0.711    0.022

   CHAIN 0 length 919 parity 0 checked 256 errors 0
   CHAIN 7 length 84 parity 0 checked 1091 errors 0
   check_scan_shift: 8 chains shift 256 bits each without error
   check_reset_known: tvalid, tready and reg_ack known in all 267 samples

4. Figures
==========

The main figures of run 05 and run 07 are compared below.

==============================  ===========  ===========
Item                            Run 05       Run 07
==============================  ===========  ===========
Placed cells (no taps, fill)    38,246       38,246
Utilization                     44.1%        44.1%
Setup slack, func ss            +0.589 ns    +0.589 ns
Hold slack, func ff             +0.072 ns    +0.072 ns
Setup slack, shift ss           +11.461 ns   +11.461 ns
Power, IR drop                  125.0 mW,    125.0 mW,
                                0.41%        0.41%
DRC markers, LVS faults         0, 0         0, 0
Verdict                         FAIL (stale  PASS
                                rows)
==============================  ===========  ===========

5. Not checked
==============

The sign-off notes of run 07 name what was left out or estimated:

- The SRAMs are black boxes to the design rule check and LVS, and their
  timing and power rest on a typical view, so the SRAM paths, the power and
  the IR drop are estimates.
- The kit's density rules were not run, because the sign-off configuration
  does not enable them.
- Equivalence and the RTL comparison were run with ``scan_en`` at 0, and the
  scan outputs were not compared. The scan chains are covered by the
  project's shift check instead.
- In the RTL comparison, 10 of 20,135 compare points (bits 10 to 12 of
  ``u_update[0].step_scale_1`` and others) rest on 20,000 random cycles rather
  than a proof.
- Power uses activity from a run without cell delays, so glitch power is left
  out.
