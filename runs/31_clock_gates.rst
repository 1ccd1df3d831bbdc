.. =============================================================================
.. 31_clock_gates.rst -- clock gates on rarely loaded registers
.. =============================================================================

===============================================
Run 31: clock gates on rarely loaded registers
===============================================

Run 28 found flops on the ungated ``clk`` whose outputs did not switch in
the sign-off workload. Run 31 puts the two largest groups of them behind
clock gates in the RTL and builds the block again from synthesis to fill
with the flow of run 28, 4 threads throughout. The same flow on the parent
commit (``0d450d9``) made run 28's final DEF again byte for byte (beginning
``a39637da``), so that build is the reference below. Power comes from
``signoff run signoff/oolong_sic.toml --only power,slack`` at tt on the
sustained workload and rests on the SRAM's typical view, so it is an
estimate.

1. Gated groups
===============

Each group shares one ``sic_clock_gate`` whose enable covers every cycle in
which one of its registers can change. The registers keep their next-state
logic, so they load exactly as before whenever the gate is open, and the
gate is also open while the core reset is asserted. The groups are listed
below with their power in run 28.

=====================  ====================================  =====  ====================================  ========
Unit                   Registers                             Flops  Enable                                mW
=====================  ====================================  =====  ====================================  ========
``u_bands``            ``pending_mark``, ``active_mark``,    128    start of symbol, CLEAR write, last    0.439
                       ``one_lane.even_done``, ``odd_done``         beat of a complete pass
``u_regs``             ``status_bit[*].seen``, ``count``,    84     STATUS write, any event, start of     0.297
                       ``symbols_q``                                symbol
=====================  ====================================  =====  ====================================  ========

The last beat of a complete pass (``pass_complete``) contains every cycle in
which a mark or done bit drops, and it needs no read of the marks.
Synthesis now gives 112 clock gates instead of 110.

The rest of run 28's list was not gated, for the reasons below.

- Of the 181 flops listed for the ``u_update`` lane, 173 already stand
  behind the stage gates, which are open in about 57% of the workload's
  cycles. The other 8 are the stage valids, a shift register that loads
  every cycle.
- Of the 122 listed for ``u_align``, 40 stand behind existing gates. The
  82 on ``clk`` are single control bits and small groups, such as the FIFO
  pointers (8 to 11 flops per FIFO), the stream checkers' state and the
  credits. The largest, ``wait_left`` (16 flops), reloads while locked in
  every cycle in which a main beat leaves or the main FIFO is empty, so a
  gate on its load condition would almost never close.
- The drain slot of band control (10 flops) and the top-level update
  parities and busy bits are small or shift every cycle.
- Synchronizers, reset synchronizers, edge registers on input ports and the
  flops of the clock crossing were left as they were.

2. Tests
========

The results on commit ``baf6cfe`` are listed below.

=====================================  ==========================================================
Test                                   Result
=====================================  ==========================================================
``make unit_benches``                  every unit bench passes
``make model_check``                   passes
Bench, 12 runs                         every run passes, throughput 150 Mbin/s, latency 6 cycles
Coverage                               100% of 797 lines, 99.401% of branches (the same two
                                       branches as run 26)
Mutants                                30 of 30 caught, 19 of 20 in control logic, the same draw,
                                       verdicts and survivor (``u_align.index_behind``) as run 26
``make prove_align prove_wait``        pass, with the failing cases failing as they must
``prove_ref_wait prove_lead``
``make fault_runs``                    both runs fail on release 1.1's rule and pass on the design
List check                             every checkpoint from synthesis to fill
``make check_floorplan``               passes on the placed layout, utilization 43.72%
``make equivalence``                   placed netlist equivalent to the RTL
=====================================  ==========================================================

No drawn mutant lies in the new enables. Six variants of the enables, each
with one term removed, were run by hand in the unit benches, and every one
failed them. The band control unit bench first failed 10,150 checks with the new
gate. It changes its inputs at the falling edge, and Verilator's gate
optimization let the latch read an enable that was not yet settled
(``u_mark_gate`` stayed closed at a start of symbol that followed a CLEAR
write). The same bench passes at ``-O0`` or with ``-fno-gate``, so the unit
benches are now built with ``-fno-gate``. In the top-level bench every
enable comes from flops.

3. Power and timing
===================

Run 28, which the reference build made again, and run 31 compare as follows.

====================================  ================  ================
Figure                                Run 28            Run 31
====================================  ================  ================
Total power (mW)                      125.25            123.34
Clock network (mW)                    9.907             9.069
Sequential (mW)                       8.472             7.873
Combinational (mW)                    9.558             9.083
SRAM macros (mW)                      97.316            97.316
Gated groups and their gates (mW)     0.736             0.015
Setup, func, ss (ns)                  +0.646            +0.360
Hold, func, ff (ns)                   +0.092            +0.087
Setup and hold, shift (ns)            +11.587, +0.092   +11.339, +0.090
Cells outside the macros              39,281            39,061
Utilization                           44.27%            44.18%
====================================  ================  ================

The two gates remove 0.72 mW from the flops behind them, and each gate
draws about 2 uW. The rest of the 1.91 mW comes with the new placement,
repair and clock tree, and cannot be put down to the gates alone. Synthesis
gave 30,239 cells against 30,246, but 483 fewer synthesis cells remain in
the final layout (13.06 to 12.42 mW), and the clock tree has 134 fewer
cells.

The enables meet timing with room to spare: +1.77 ns at ``u_mark_gate``
and +5.91 ns at ``u_status_gate`` (setup, ss), +2.20 ns and +3.70 ns
(hold, ss). The worst register path is +0.440 ns, from
``g_bin_one.bin_parity[2]`` to ``u_update[0].step_scale_1[15]``.

4. Failures and what was not checked
====================================

The worst setup path misses the specification's margin of +0.40 ns by
0.04 ns. It runs from ``s_axis_ref_tdata[39]`` to its edge register at
+0.360 ns, and four reference ports are under +0.40 ns.

.. code-block:: text

   1.2181  14.7890 v hold10254/X (sky130_fd_sc_hd__dlygate4sd3_1)
   0.4215  15.2105 v input7716/X (sky130_fd_sc_hd__buf_1)
   0.8643  16.0748 v _48591_/X (sky130_fd_sc_hd__mux2_1)
   0.5395  16.6144 v hold10091/X (sky130_fd_sc_hd__dlygate4sd1_1)

Hold repair put 1.76 ns of delay cells on the path, as on run 26's build
26a, and the reference edge registers are clocked up to 0.092 ns late at ff
against a bound of 0.100 ns (``make check_edge_registers`` passes). Run 28
had +0.736 ns on the same ports.

The global-route stage failed its own clock-slew check on two pins at
0.225 ns against 0.225 ns (``clk_rib_4_branch_866217931/A`` and
``clk_pad8052/X``). The stage was run again with ``make -i`` to keep the
checkpoint for the measurement, and the clock tree was not changed. The own
clock checks on the final layout are listed below against the reference.

===========================================  ==============  ==============
Own clock check at ss                        Run 28 flow     Run 31
===========================================  ==============  ==============
``clk`` skew (limit 0.35 ns)                 0.414 ns        0.390 ns
``clk`` large-rib means spread (0.10 ns)     within          0.147 ns
``reg_clk`` mean insertion (limit 1.9 ns)    1.913 ns        1.273 ns
Clock pins over 0.200 ns, worst              14, 0.204 ns    7, 0.224 ns
===========================================  ==============  ==============

Not run on this layout: the full sign-off (DRC, LVS, antennas, IR drop,
equivalence of the final netlist, gate-level simulation and crossings), the
other own checks and the router's DRC beyond its own count of zero. The
lock check had no locked copy to compare in this checkout.
