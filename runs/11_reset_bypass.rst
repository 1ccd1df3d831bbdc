.. =============================================================================
.. 11_reset_bypass.rst -- reset bypass and reset join from kit cells
.. =============================================================================

==============================================
Run 11: reset bypass and reset join as cells
==============================================

1. Reason
=========

The test-mode bypass of ``sic_reset_sync`` was an RTL choice, and synthesis
built it of general gates, with a warning that such a choice in front of an
asynchronous clear can turn twice when its select and an arm change together.
The register half of ``sic_reg_bridge`` also joined ``reg_rst_n`` and its copy
of the core reset with an RTL AND. An asynchronous reset must pass through a
known cell, so this RTL change was made after the freeze (section 14.5 of the
block specification).

2. Change
=========

The bypass is now one sky130_fd_sc_hd__mux2_1 instance in
``sic_reset_sync``, and the reset join is one sky130_fd_sc_hd__and2_1 in the
new wrapper ``sic_reset_and``. The synthesis script keeps the four
instances (three bypasses and one join), which reach the synthesized netlist
under their RTL names. In the final layout two bypasses are still mux2_1,
and repair resized the register-half bypass to mux2_8 and the join to
and2_0, each still one cell of the same function. The unit benches, the
reset check and the testbench read simulation models of the two cells from
``tb/models``. The behaviour of sections 2 and 10 of the block specification
is unchanged.

The second warning, that ``test_mode`` reaches the reset of five registers of
the register half (``port_ready``, ``port_send``, ``port_wait``,
``reg_ack_q`` and ``reg_rdata_q``) by two paths, remains. One path runs
through the core-reset bypass and the join into the port reset synchronizer,
and the other through the select of that synchronizer's own bypass. Both are
needed, because in shift mode the port reset must follow both pins while the
synchronizer flops hold scan data. ``test_mode`` is static in each mode. A new
warning names ``bin_parity`` of ``oolong_sic``, which has no reset, as a
source of x at ``m_axis_out_tdata`` after power-up. That RTL did not change,
and the gate-level testbench runs from random starts pass. The messages are
listed in the tools README.

3. Before and after
===================

The synthesis and placement figures are compared below. The "before" column
is the frozen RTL synthesized again with the same scripts, which gave run 07's
netlist byte for byte, and then placed with the same flow. Timing is at
ss_100C_1v60 with ideal clocks.

===============================  ===========  ===========
Item                             Before       Run 11
===============================  ===========  ===========
Choice built of gates (warning)  1            0
``test_mode`` by two paths       5 registers  5 registers
Synthesized cells                30,173       30,158
Registers                        6,517        6,517
Placed cells                     34,333       34,140
Utilization, placed              43.56%       43.55%
Setup WNS / TNS, placed (ns)     +1.537 / 0   +1.199 / 0
Hold WNS, placed (ns)            +0.193       +0.189
===============================  ===========  ===========

The worst placed path in both runs starts at ``u_banks.weight_half_q`` and
ends in a cancel lane (``u_cancel_even.sum_q[15]`` before,
``u_cancel_odd.sum_i[13]`` after), a path that the change does not touch.
The changed netlist differs throughout in its mapping, so the placement moves
with it.

The layout was then routed and checked with part of the sign-off command. Its
figures are compared below with run 07. The frozen netlist, routed again with
the same flow, gave run 07's final DEF byte for byte (its SHA-256 begins with
``fe94c66b``), so the two columns differ by the RTL change alone. The SRAM has
a typical view only, so slacks of paths that touch it are estimates.

===============================  ===========  ===========
Item                             Run 07       Run 11
===============================  ===========  ===========
Cells after routing (no taps)    38,246       38,558
Cell area (um2)                  393,693      400,305
Utilization                      44.05%       44.16%
Setup slack, func ss (ns)        +0.589       +0.916
Hold slack, func ff (ns)         +0.072       +0.074
Setup slack, shift ss (ns)       +11.461      +11.257
Router violations                0            0
===============================  ===========  ===========

The worst functional setup path is now ``s_axis_ref_tvalid`` to the enable
of the reference edge clock gate, and the tightest hold path is still a
port-0 register into a weight SRAM. The reset paths through the new cells
report the slacks below.

.. code-block:: text

   recovery/func/ss_100C_1v60  3.131 ns, u_rst_sync.stage2 to
                               u_align.u_out_fifo.head_valid_q/RESET_B
   removal/func/ss_100C_1v60   0.378 ns, u_regs.u_core_reset_sync.stage2 to
                               u_regs.request_toggle/RESET_B

4. Checks run
=============

The checks below were run on the changed RTL and on this run's netlists and
layout.

=================================  ===============================================
Check                              Result
=================================  ===============================================
Unit benches                       7 of 7 passed
Sign-off design, bench             passed, 16 items, 150 Mbin/s, 6 cycles
Sign-off coverage, mutants         passed, lines 100%, branches 99.1%,
                                   30 of 30 and 19 of 20 mutants caught
Equivalence, synthesized netlist   proved
Equivalence, placed netlist        proved
Sign-off crossings, routed         passed, 7 items, 81 crossings
Sign-off gatesim                   passed, 24 items
Sign-off slack, routed             passed, 42 items
Sign-off electrical, routed        passed, 19 items
Sign-off structure, routed         passed, 6 items
Sign-off size, equiv, rtl, routed  passed, 2, 6 and 7 items
Sign-off early, placed             passed, 5 checks
Floorplan check, placed            passed
Four-state reset check             passed, outputs known in all 267 samples
Four-state reset check, bad case   fails, as it must (200 unknown of 267)
Scan shift, final netlist          8 chains shift 256 bits each without error
Utilization, final layout          44.16%, aspect 1.499, within the targets
=================================  ===============================================

The surviving mutant is the one of earlier runs (``u_align.index_behind``
stuck at 0). Branch coverage is 99.1%, against 98.8% before. The bypass
choice, whose test-mode arm no run drives, is no longer an RTL branch, and
none of the three branches still uncovered is in the reset logic.

5. Not checked
==============

The whole sign-off command was not run on this layout. Its DRC, LVS,
antenna, routing, grid, macro, power, IR-drop, clock and constraint checks on
the routed layout, and the figure record, were left out. In the RTL
comparison 11 of 20,135 compare points rest on 20,000 random cycles rather
than a proof, against 10 in run 07. The setup slack differs from the one in
``runs/signoff.csv`` by far more than 2% (+0.916 against +0.589 ns), so the
record must be written again at the next full run. The project's clock-tree
and clock-slew checks were not run. The warning on the two ``test_mode``
paths into the register-half reset stays open (section 2).
