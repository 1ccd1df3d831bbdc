.. =============================================================================
.. 30_checks.rst -- edge register check, bank chain bound, revision case
.. =============================================================================

=====================================================================
Run 30: input edge registers, routed bank bound, revision field case
=====================================================================

Run 30 adds three checks to release 1.3 and runs them on its final layout,
the build of run 26 (final DEF beginning ``e3fa451b``). No stage of the
flow was run again. The make targets re-extracted the SPEF views and wrote
the timing views and the views' netlist again from the same final DEF,
because the dates of their inputs had moved, and the netlist kept its size
of 5,367,335 bytes. Every tool ran with 3 threads, though the first proof
trial took up to four cores until it was held to three.

1. Input edge registers
=======================

Build 26a of run 26 missed setup on ``s_axis_ref_tuser[7]``. Hold repair
had put 1.78 ns of delay cells on the input path, because the edge
register's clock came out late against the mean from which the port's
budget counts. Section 14.2.1 of the block specification now derives how
far an edge register may be clocked from the mean.

The timing of run 26 shows how the budget is spent. On a reference data
path the input delay starts at a reference register taken 5% late and the
edge register is taken 5% early, with no reconvergence credit (0.46 ns at
ss). The skid register of each data bit stands on a path of 0.08 ns at ff
and needs about 0.17 ns of hold delay, which hold repair supplies near the
pin with one dlygate4sd3_1 and a smaller cell. The edge register behind
the load-enable select carries the same cells, 1.2 to 1.5 ns at ss, and
its port keeps 0.766 ns of setup slack at worst. The delay cells are up to
2.9 times slower at ss than at ff, so each ns of lateness at ff costs up to
2.9 ns of setup at ss. The bounds are listed below.

=========================  ======================  ======================
Group                      Early at ss (ns)        Late at ff (ns)
=========================  ======================  ======================
Main                       2.46                    0.85
Reference                  0.29                    0.10
Output ready               1.79                    0.62
Register port              16.04                   5.53
=========================  ======================  ======================

``scripts/check_edge_registers.tcl`` finds every register at the end of a
timed path from an input port of each group and reads its clock arrival
against the mean of its clock, in ``func`` at ss and ff. The clock-tree
target runs it after the clock-tree check. On run 26 it printed the lines
below.

.. code-block:: text

   group      corner         registers  early ns   late ns  bound ns
   main       ss_100C_1v60         155    -0.110     0.070    -2.460
   reference  ss_100C_1v60         155    -0.046     0.070    -0.290
   output     ss_100C_1v60           9    -0.023     0.027    -1.790
   register   ss_100C_1v60          43    -0.008     0.046   -16.040
   check_edge_registers: every input edge register within its bound at ss_100C_1v60
   main       ff_n40C_1v95         155    -0.000     0.075     0.850
   reference  ff_n40C_1v95         155    -0.017     0.025     0.100
   output     ff_n40C_1v95           9     0.020     0.101     0.620
   register   ff_n40C_1v95          43    -0.005     0.015     5.530
   check_edge_registers: every input edge register within its bound at ff_n40C_1v95

The committed case (``tests/cases/edge_register_late.def``) clocks four
reference edge registers through a clkdlybuf4s50_1 behind the rib that
clocks the other twelve registers. ``make check_clock_tree_case`` now ends
with it, and it fails at ff.

.. code-block:: text

   FAIL reference ff_n40C_1v95: reference_0 (s_axis_ref_tdata[0]) clocked 0.254 ns after the clk mean, over 0.10 ns
   check_edge_registers_case: the bad case fails, as it must

``make check_clock_tree`` on run 26 still fails on the ``clk`` skew
(0.371 ns) and the ``reg_clk`` insertion (1.911 ns) at ss in both modes, as
``signoff/pending`` lists.

2. Bank chain bound
===================

Section 12 of the block specification held a routed chain between a
port-0 or read register and its SRAM pin to 14 buffers, the placed bound of
7 and as many again, from the counts of releases 1.1 and 1.2. The chains
of run 26 grow as listed below.

===============================  ==============
Layout                           Longest chain
===============================  ==============
Detailed placement               4
Clock tree                       5
Global route                     9
Final                            9
===============================  ==============

The longest final chain (``u_weight_odd_lo``, ``din0[7]``) holds 2 cells
of placement, one hold cell of the clock-tree stage, 3 hold cells of the
global-route stage and 3 buffers that the slew repair after that hold
repair put in series in front of the pin. The buf_6 that placement had put
beside the pin was a clkbuf_1 by then, made smaller by the timing repairs
of the same stage.

The bound is now derived from the repairs' rules. Setup repair adds no
buffer to these paths (port-0 pins keep at least 9.52 ns of setup slack at
ss), and the setup-repair buffers on the final chains all date from
placement. Hold
repair stops at the hold need, at most 0.98 ns at ff with the clock
check's offsets, which takes at most 22 of the smallest buffers. The two
slew repairs after the last hold repair are taken at 3 cells each, the
count that run 26 shows, since their rules do not fix it. That gives
7 + 22 + 6 = 35. The check with ``--routed`` now takes 35, and on run 26 it
printed the lines below.

.. code-block:: text

   port0_buffers            9 at most, bound 35
   check_floorplan: PASS (macros,keepouts,pins,edges,banks,readback,outline,layers,chains) on build/flow/11_final.def

The routed case puts 36 buffers before one port-0 pin, and
``make check_floorplan_case`` fails it.

.. code-block:: text

   FAIL banks     u_banks.u_norm_odd_hi.u_macro/din0[0] has no port-0 register (more than 35 buffers)

3. Revision field case
======================

``tests/cases/revision_0x02.sed`` swaps the HI and LO wires of the tie
cells of ID bits 8 and 9 in a copy of the final netlist, so the version
byte reads 0x02, and ``tests/cases/revision_0x02.patch`` sets the RTL to
version 0x02. ``make revision_case`` proves the copy against both RTLs.

The final netlist of run 26 could not be proved as it stands. The
equivalence checker finds no partner for the 16 clock-gate copies of the
clock tree and ends without an answer, while the netlist of detailed
placement is proved in 11 s. The results of the trials are listed below.
The settings of the checker that were tried are named in the tool set-up
notes, section 4.

==============================  ============================================  ==============
Netlist                         Result                                        Time
==============================  ============================================  ==============
Detailed placement              proved with the project's job                 11 s
Clock tree stage                no answer, with the project's job and two     8 s to 2 min
                                other settings
Global route stage              no answer, with the project's job             2 min
Final                           no answer, with the project's job and two     2 min each
                                other settings
Final, with the resets named    no answer yet, stopped                        18 min
Final, gate copies merged       proved with the project's job                 12 s
==============================  ============================================  ==============

``scripts/merge_gate_copies.py`` therefore merges every copy into its
original in the copy before the flip. It pairs each copy with the one gate
whose enable and test enable come from the same nets through buffers, and
it fails when it finds none or more than one. It merged the 16 copies of
section 2.5 of the block specification (3 readback pair, 8 update stage,
matcher, main FIFO head, ``u_stage3``, ``u_stage4`` and the ``reg_clk``
hold gate). The flipped copy was then proved equal to the RTL at 0x02, and
the checker found it unequal to the RTL as it stands, at ``reg_rdata[8]``
with the read data register bits 8 and 9 as the points that differ. The two
proofs took 2 minutes with the views' rewrite.

.. code-block:: text

   merge_gate_copies: 16 copies merged
   revision_case: the swapped netlist is proved equal to version 0x02 and unequal to 0x01

4. Against run 26
=================

The checks before and after this run are listed below.

===================================  ======================  ==========================
Check                                Run 26                  Run 30
===================================  ======================  ==========================
Input edge registers                 not checked             362 registers within
                                                             bounds, case fails
Routed bank chain bound              14 (counted)            35 (derived), 9 measured,
                                                             case of 36 fails
Revision field flip                  proved in the review's  ``make revision_case``:
                                     own run, not committed  proved at 0x02, unequal
                                                             at 0x01
===================================  ======================  ==========================

5. Not checked
==============

- The edge register bounds and the port's hold cells rest on run 26's
  pin-to-register delays. A layout with longer port paths needs them
  derived again, and the bounds were not tried on another placement or on
  the new clock tree.
- The edge register check runs in ``func`` at ss and ff only. Shift mode and
  tt are not checked.
- The slew term of the bank bound rests on run 26's count of 3 buffers in
  series. Keeping the repairs' buffers off these chains was not tried.
- The revision case proves a copy with the gate copies merged. That each
  copy equals its original rests on the merge script's pairing and on the
  flow's rule that a copy takes the nets of its original, not on a proof.
- Sign-off, CI and the other own checks were not run.
