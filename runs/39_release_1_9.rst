.. =============================================================================
.. 39_release_1_9.rst -- release 1.9, SRAM port clocks gated
.. =============================================================================

==================================
Run 39: release 1.9
==================================

Release 1.9 takes the power goal back. Release 1.8 drew 125.67 mW against
125 mW, and 33.32 mW of it was the internal power of the 16 SRAM clock pins,
which switched in every cycle. Each SRAM port is now clocked only in the
cycle of its select, in the cycle after and during reset. The ports and
registers are those of release 1.8, and the ID version stays 0x04. The flow
runs of this record were made in the development build and in three more
build folders of the commits named, and the release run in a fresh clone.

1. SRAM port clocks
===================

The macro's view charges 13.8 pJ of internal power at each edge of ``clk0``
and ``clk1``, with the same value under every ``csb`` and ``web`` state.
On release 1.8's workload port 1 is selected in about 29% of the cycles
and port 0 in 11 to 17%. Commit ``626635a`` put a ``sic_clock_gate`` in
front of each clock pin in ``sic_sram_512x32``, enabled by the port's
select, and its layout (build a) drew 98.93 mW, 10.14 mW of it in the clock
network.

The design review of the change (design review section 12) found that the
macro ends an access only at the port's next rising edge. Its control logic
keeps the wordline and the write or sense enable on while the clock is low
and the registered select is set, so a port that is not clocked again stays
in its last access. In the workload the update write of bin 1022 came 13
cycles after its read, into a row whose port-1 read was still open, and
with one lane the next symbol's read of word 511 met a port-0 write still
open. Commit ``b7c54f0`` clocks each port also in the cycle after its
select, with the port deselected, which closes the access. A core reset
clears the register that holds the select for that edge, and
``core_reset`` and ``both_resets`` then found a write left open across the
reset, so the gates are also open while ``rst_n`` is low.

The testbench's SRAM model keeps release 1.8's rule, under which port 0's
last access stands until its next edge, and reports as an error a port-1
read of a word that port 0's write of an earlier edge still holds, and a
port-0 write into the row of a port-1 read of an earlier edge (that word
becomes unknown). Every bench run passes at one and two lanes. ``make
fault_runs`` now requires both errors on two sed cases: the gating of
``626635a`` (``workload`` and ``cyclic_prefix``) and the gating without the
edges in reset (``core_reset`` and ``both_resets``).

.. code-block:: text

   ERROR: ... u_banks.u_weight_even_lo.u_macro: port 1 reads word 511, which
   port 0's write of an earlier edge still holds open

2. Flow
=======

The gates changed the netlist and every placement after it. The table gives
the large rib band and the mean insertion of the block's clock check at ss,
and the sign-off command's power and slack (``--only
power,slack,electrical``). Builds e2 to e4 ran in separate build folders.

=====  ========================================  ==================  ======  =========  ================  ==============
Build  Change                                    Large ribs,         Skew,   Insertion  Power (clock),    Setup ss /
                                                 ss/tt/ff (ns)       ss      ss (ns)    mW                hold ff (ns)
=====  ========================================  ==================  ======  =========  ================  ==============
a      ``626635a``, gates without closing edge   0.085/0.071/0.058   0.308   4.756      98.93 (10.143)    +0.441/+0.107
b      ``b7c54f0`` and ``297a097``, placement 1  0.055/0.059/0.052   0.302   5.177      101.41 (11.303)   +0.654/+0.082
d      b, sizes restored below the latest rib    0.081/0.061/0.052   0.440   5.054      101.18 (11.426)   +0.386/+0.094
e2     b, placement 2                            0.087/0.069/0.040   0.321   4.702      100.10 (10.778)   +0.686/+0.086
e3     b, placement 3                            n/a                 n/a     5.119      99.81 (10.777)    +0.417/+0.068
e4     closing registers shared with the read    n/a                 n/a     5.211      100.12 (10.824)   +0.441/+0.081
       registers, placement 1
e4b    e4, trim aim at most 4.95 ns              0.094/0.083/0.071   0.290   4.948      100.02 (10.718)   +0.471/+0.084
=====  ========================================  ==================  ======  =========  ================  ==============

Gate sizes (``297a097``). The clock stage's gate padding could weaken an
SRAM port gate to sdlclkp_2, and 7 of the 16 SRAM clock pins were then over
the 0.130 ns that the stage holds them to. A gate that drives a macro now
keeps its size, the trim takes sdlclkp_1 and sdlclkp_2 to sdlclkp_4, and a
gate at its largest size that is still over its bound gets a repeater on its
output, found by direction, since a gate has no pin X.

Insertion delay. On placements 1 and 3 the mean insertion of ``clk`` ended
over its 5.0 ns limit at ss. On placement 1 the 480-pin south-gap branch rib
of column 4 came 5.137 ns before padding, 0.35 ns after the next rib, since
the builder made its branch tree two levels deeper than on build a's
placement, and the padding aims 0.25 ns past the latest rib. Restoring the
sizes of the drivers made smaller below that rib (build d) moved it to
4.889 ns but left the skew at 0.440 ns, not kept. On builds e3 and e4 the
trim raised its aims by 0.14 and 0.30 ns to narrow the band. The trim's ss
aim now stays at or under 4.95 ns (``42feefd``, build e4b: 4.948 ns) and
the clock stage's at or under 5.13 ns (``e0a6920``). Build e4b still missed
the SRAM read margin (2.511 ns on the readback path of ``u_norm_odd_lo``,
against 3 ns) and the spare reach of one SRAM port gate.

Placement. Placement 1 of the committed flow, with the new aims, put the
same branch rib at 5.596 ns before padding, 0.88 ns after the next one, and
the clock stage left the large ribs 0.445 ns apart on the global routes. It
was stopped. Placement 2 (build e2) passed every clock check, and the
release takes it (``34003da``). The capped aims do not act on it (clock
stage aim 4.880 ns, trim aims at the medians), and the committed flow
rebuilds build e2's final DEF (``b6104129``).

Spare reach. The clock stage moves every gate to the centroid of its clock
pins, so the SRAM port-0 gates of the two west macros end in the west end
channel beside ``clk0``, where the spare clusters placed before the clock
stage do not reach them. Counting each gate at its clock pins' centroid in
the spare cover put clusters at the macros' clock pins and left 47 cells
over the reach, with the band at 0.116 ns (build e2d), not kept.

3. Release run
==============

The release run was one ``make signoff RELEASE=1`` in a fresh clone of
commit ``805570d`` beside the specification's lock, with an empty build
folder. It started at 18:32 and ended at 19:31 UTC. Its final DEF has the
SHA-256 beginning ``b6104129``, the same as the development build of
placement 2. The sign-off command's verdict is below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 222 s
   PASS  power        4 of 4 items passed, 543 s
   PASS  mutants      2 of 2 items passed, 710 s
         note: survivor 109 (control): rtl/sic_port_align.v:331:
         u_align.index_behind stuck at 0
   PASS  ir           2 of 2 items passed, 922 s
   PASS  lvs          10 of 10 items passed, 1374 s
   PASS  drc          3 of 3 items passed, 2496 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=100.1 setup_slack_ns=0.68619
     hold_slack_ns=0.085837 ...
   SIGNOFF PASS oolong_sic: 30 passed; not applicable: frozen, rebuilt,
     levels, faults

The report says ``release: true``. The own checks ran after the sign-off
command, and every one passed except the spare cell check.

.. code-block:: text

   FAIL reach: u_banks.u_weight_odd_lo.u_p0_gate.u_cell at (29, 178) is
     415 um from spare_00 round the macros, over 350 um
   FAIL reach: u_banks.u_weight_even_lo.u_p0_gate.u_cell at (29, 1878) is
     370 um from spare_38 round the macros, over 350 um

=====================================  ==============================================================
Check                                  Result
=====================================  ==============================================================
Clock tree, both modes, ss / tt / ff   large ribs 0.087 / 0.069 / 0.040 ns, skew 0.321 / 0.181 /
                                       0.114 ns, mean insertion 4.702 / 2.602 / 1.728 ns
Clock slew, both modes                 9,608 clock pins within their limits at every corner, worst
                                       0.189 ns at ss
Input edge registers, SRAM margins     within their bounds at ss and ff, and at every corner (read0
                                       3.899 ns at ss)
Scan shift, four-state reset           8 chains shift 256 bits, 267 samples known
Views, LEF pins                        652 port checks in func and 650 in shift a corner, 0 failed;
                                       331 signal and 2 supply pins read
Floorplan, utilization                 PASS; 44.57%
Spare cells                            410 cells in 41 clusters, none used; two logic cells over
                                       350 um (FAIL)
``bash .ci/run``                       15 of 15 steps passed, 1,392 s of steps at 4 threads, in a
                                       fresh clone of ``805570d`` with an empty HOME
=====================================  ==============================================================

Power (100.10 mW, 10.78 mW in the clock network, 71.45 mW in the macros),
IR drop (0.31%, 5.64 mV) and paths through the SRAMs rest on the SRAM's
typical-only view, so they are estimates.

4. Not checked
==============

- The clock network draws 10.78 mW against 9.3 mW, more than on releases
  1.6 to 1.8, and stays open in ``signoff/pending`` with the attempts of
  section 2. The layouts of this run drew 10.14 to 11.43 mW, and no layout
  with the closing edges came under 10.72 mW.
- Two SRAM port-0 gates lie 370 and 415 um from the nearest spare cluster
  (``signoff/pending``, spare_reach), so the spare cell check fails on the
  release layout.
- The clock figures hold on placement 2 only. Placements 1 and 3 of the
  same flow missed the insertion limit or the band, and build e4b, on
  placement 1 with the closing registers shared, missed the SRAM read
  margin.
- The open-access rule of the SRAM model rests on a reading of the macro's
  control logic in the kit's netlist. No transistor-level simulation of the
  macro was run. The design's own assertion checks same-edge collisions
  only.
- The ECO targets were not run. ``make revision_case`` ran on the
  development build of the release layout (final DEF ``b6104129``): 24
  gate copies merged, and the flipped netlist is equal to version 0x05 and
  unequal to 0x04.
- The shift-power estimate is still run 15's.
