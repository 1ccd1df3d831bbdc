.. =============================================================================
.. 33_release_1_5.rst -- metal-only ECO of the reference start wait
.. =============================================================================

==================================================
Runs 33 to 35: metal-only ECO and release 1.5
==================================================

Run 33 is the block's first metal-only ECO, made on the routed database of
release 1.4 (run 32, final DEF SHA-256 beginning ``e6c5207a``). It bounds
the wait of a reference start (fault F2 of the design review) and sets the
ID version to 0x02 with the base layers unchanged. Runs 34 and 35 are
``make signoff RELEASE=1`` from a clean checkout, given in section 8. Run 35,
on commit ``d812cff``, is the release run of release 1.5.

1. Fault
========

Under release 1.4's rule a waiting reference start counted only the cycles
with no main beat at the matcher. Main beats out of order (unsynchronized
beats of index 1,024 and above, sequence errors, flagged beats of a nonzero
index) that keep coming therefore held the start, and with it
``s_axis_ref_tready``, without limit. Four bench runs assert, apart from the
model, that ``s_axis_ref_tready`` is never low with a reference beat offered
for more than TIMEOUT + 1 counting cycles (the testbench notes derive the
figure). With only the bench patch applied to release 1.4's RTL and model,
each run fails (``make eco_fault_runs``).

.. code-block:: text

   ref_wait_unsynchronized: s_axis_ref_tready low for 102 counting cycles
     with a reference beat offered, over the bound TIMEOUT + 1 = 101 (cycle 266)
   ref_wait_sequence_errors: the same message at cycle 1556
   ref_wait_flagged: the same message at cycle 266
   ref_wait_timeout_one: low for 3 counting cycles, over the bound
     TIMEOUT + 1 = 2 (cycle 147)
   ref_wait_flagged (version read): ID reads 051c0101, version 02 expected

On the patched copy all four pass, and so does every other run of the bench
(23 runs, ``make eco_bench``), in the simulator and in Verilator.

2. Rule
=======

A waiting reference start now counts the cycles with no main beat at the
matcher and the cycles in which a main beat out of sequence passes. It does
not count while a main beat in sequence is at the matcher, nor in a cycle
without output credit with any main beat there, so an output stall still
holds the count (design review row E5). The in-sequence beats of index
1,024 to 2,046 of one symbol, at most 512, are the only main beats that pass
beside it without counting or dropping it, so with output credit
``s_axis_ref_tready`` is low for at most TIMEOUT + 513 cycles (769 at
TIMEOUT 256). Sections 9.3, 9.5, 9.6.3, 9.6.6 and 9.6.8 of the block
specification give the rule, its cost after an unsynchronized main lag and
release 1.4's rule as the earlier behaviour.

The first form of the rule also counted cycles with a main beat out of
sequence held by an output stall. It was replaced before mapping, since it
brought back the failure of row E5 for streams out of order. The review of
the rule and of its mapping (design review section 9) found four faults:
the first mapping missed setup (G1), the spare reach bound did not bound
timing (G2), the cost was stated only after a core reset (G3), and the text
assumed one held cycle of a main start where the hold gives none, one or
twelve (G4). G3 and G4 are fixed in the text and the model's self-check.

The model self-check has 285 checks on the patched copy (``make
eco_model_check``). Release 1.4's model fails 17 of them, the first form of
the rule 5 (the stall checks), and three damaged models of the short-symbol
hold fail 3, 1 and 18. The proof of run 19, patched for the new count
(``make eco_prove_ref_wait``), proves by induction that the count equals
the rule's, that the start expires in its TIMEOUT-th counting cycle, that it
leaves within TIMEOUT cycles when every cycle counts and that an output
stall holds it. Release 1.4's count fails the cycle bound and the first form
fails the stall assertion. The limit of 512 in-sequence passes rests on the
stream checker's order and is argued, not proved.

3. Patch and mapping
====================

The patched copy is synthesized with the frozen script and library (30,339
cells against 30,239). ``eco/eco_patch.py`` compares the 8,350 endpoints of
release 1.4's routed netlist with the patched netlist on 131,072 random
values and finds 37 changed, all in the matcher and the reference FIFO.
Synthesis restructures the count logic, so its cones are not copied.
The script tries 2,390 rectification points in their cones (nets, and 1,263
single load pins), finds no single net and 81 pairs that carry the change,
builds the cheapest function of each on spare gates and maps it onto the
nearest cluster within the reach of section 14.8.3 of the block
specification. Section 14.9 there gives the method. Three mappings were
built and routed.

=========  ======================================  ==========  ============
Mapping    Cells                                   Setup (ss)  Through patch
=========  ======================================  ==========  ============
A          nor2, nand2, mux2 (cluster 16) and      -1.880      -1.880
           inv, nor2, mux2 (cluster 17), at the
           count term and the reference drop
B          nand2 and mux2 (cluster 16) in front    +0.410      +0.410
           of two loads of the main head valid
C          nand2, nand2 and inv (cluster 16) at    +0.573      +0.823
           the same two loads
=========  ======================================  ==========  ============

Mapping A, the first cheapest plan, chained three gates and ran ``eco_0_0``
about 260 um to cluster 17 (1.04 ns at 1.05 ns of slew out of the nor2_2),
and the o21ai_0 that drives one of its inputs gained a wire. The review
found the miss from its own timing of the mapping (row G1), and run 33's
sign-off timing confirmed it on the routed ECO. The script now rectifies at
single load pins as well, estimates each mapping's setup slack from release
1.4's pin slacks and the drivers' delay per load, and takes the first
mapping estimated at 0.6 ns or more. Mapping B met that estimate (0.77 ns)
but gave +0.410 ns, because the mux2's data input took 0.67 ns. The mux2 is
now counted as 2.5 gates, and mapping C (estimate 0.82 ns) is the release.

The patch replaces ``u_align.u_main_fifo.head_valid_q`` at the A1 pin of
``_26629_`` (the searching-state count term) and the A pin of ``_27005_``
(the reference drop at expiry) with ``head_valid AND NOT (main head out of
sequence AND credit)``. ``_00941_`` carries the main head's class out of
sequence and ``_01315_`` the output credit. The revision cells of ID bits 8
and 9 move their nets from HI to LO and from LO to HI. The nets of the ECO
on the final layout, with extracted parasitics (``make eco_report``), are
given below, with slew and setup at ss and hold at ff.

================================  ====  =============  ============  ==========  ==========
Net                               Pins  Length (um)    Slew (ns)     Setup (ns)  Hold, ff
================================  ====  =============  ============  ==========  ==========
``_00941_`` (out of sequence)     4     71.4 (13.8)    0.364         +1.658      +0.519
``_01315_`` (credit)              3     52.1 (4.2)     0.327         +0.823      +0.547
``eco_0_0`` (nand2_2)             2     13.0           0.118         +0.823      +0.723
``eco_0_1`` (nand2_2)             2     7.9            0.171         +0.823      +0.572
``eco_0_2`` (inv_2)               3     39.7           0.105         +0.823      +0.572
``u_main_fifo.head_valid_q``      10    366.7 (334.0)  0.722         +1.803      +0.345
``_01838_`` (ID bit 8)            2     363.6 (365.1)  0.010         none        none
``_01908_`` (ID bit 9)            2     404.4 (405.1)  0.036         none        none
``spare_16_tie_lo``               15    35.5 (50.8)    0.003         none        none
================================  ====  =============  ============  ==========  ==========

Lengths in parentheses are release 1.4's. The cells used are listed in
``eco/used_spares.txt``.

.. image:: ../doc/eco_release_1_5.png
   :width: 600
   :alt: used spares of cluster 16 and the ECO's nets on the final layout

The picture is made by ``make eco_picture`` and copied to ``doc/``. It shows
only the ECO's nets and the cells on them: cluster 16 at the top, the
matcher's gates at the right, and the two revision nets below.

4. Routing and frozen figures
=============================

The edit stage applies the 14 edits of ``build/eco/patch/edits.txt`` to
release 1.4's final database, checks that no cell was added, removed,
resized, moved or turned, and writes the 8 touched nets. The route stage
destroys their wires, routes them again on met1 to met4 with the router's
antenna repair off (it adds cells), and mends antennas by routing. One
revision net (``_01908_``) broke an antenna ratio after the first route,
and the router's metal bridge cleared it in the second round. The router
left no violation. The edit and route stages took 2 s and 7 s, and ``make
eco`` with the GDS 93 s at 8 threads.

The sign-off command's frozen check, run on the ECO layout against release
1.4's final DEF, gave the figures below against the ECO's own goals.

==================  ==========  ==========
Figure              Goal        Run 33
==================  ==========  ==========
Cells added         0           0
Cells removed       0           0
Cells resized       0           0
Cells moved         0           0
Nets rerouted       21          9
==================  ==========  ==========

Base layers, placement, ports, pins, pin order, outline, clock tree and the
wires and vias of via4 and met5 passed with no change. Wire grew by 182 um
(2,746,389 to 2,746,571 um), and the placed cells stay 41,417.

5. Timing
=========

Sign-off timing of release 1.4 (run 32) and of the ECO (run 33), with
extracted parasitics and 5% OCV, is compared below.

=====================  ==========  ==========  ==========  ==========
Mode and corner        Setup 1.4   Setup 1.5   Hold 1.4    Hold 1.5
=====================  ==========  ==========  ==========  ==========
func, ss_100C_1v60     +0.573      +0.573      +0.489      +0.489
func, tt_025C_1v80     +2.505      +2.505      +0.191      +0.191
func, ff_n40C_1v95     +3.129      +3.129      +0.086      +0.086
shift, ss_100C_1v60    +11.314     +11.313     +0.489      +0.489
shift, tt_025C_1v80    +12.355     +12.355     +0.191      +0.191
shift, ff_n40C_1v95    +12.735     +12.735     +0.086      +0.086
=====================  ==========  ==========  ==========  ==========

The worst paths are release 1.4's. The worst setup through a used spare is
+0.823 ns at ss and the worst hold through one +0.345 ns at ff (``make
eco_report``). Slew, load and fanout meet every limit, and power is
124.02 mW, as release 1.4 (estimate).

6. Own checks
=============

``make eco_checks`` runs the project's checks on the ECO layout as on the
block. Utilization (44.35%), the input edge registers, SRAM margins at every
corner, scan shift through the 8 chains of the ECO netlist (seven of 919
flops and one of 84, as release 1.4, since no spare flop is used), the
four-state reset run on the patched RTL, the views and LEF pins, the pin
table, every floorplan group and the spare check passed. The spare check
read the three used cells from ``eco/used_spares.txt`` and found every other
spare tied, open and fixed. The revision case proved the ECO's netlist equal
to the patched RTL and unequal to the frozen RTL. The clock-tree check
missed the band of the large ribs at tt (0.114 ns) and the clock-slew check
the three pins of ``u_stage2_gate``'s net (0.216 ns), with release 1.4's
figures, since the ECO leaves the clock tree as it was.

7. Clock net of ``u_stage2_gate``
=================================

The three clock pins over 0.200 ns at ss lie on the output net of
``u_stage2_gate`` (an sdlclkp_4, the largest gate) and the inputs of the two
clkbuf_16 that it drives. The net runs 124.3 um, mostly on met3, and carries
24.76 fF of wire and 15.8 fF of pins. Scaling only its wire capacitance in
the extracted parasitics showed 0.115 ns with no wire and the 0.200 ns limit
at 21.0 fF. The shortest tree through the three pins is 118.6 um and the
extracted wire costs at least 0.18 fF/um, so no route can reach 21.0 fF.
Routes tried on a copy of release 1.4's database, with the clock tree's
cells untouched, gave 0.211 to 0.247 ns. The best, on met1 and met2 with
the tree's rule dropped, gave 0.211 ns, so the ECO does not route the net
again and the item stays in ``signoff/pending``. A fix needs the gate or its
buffers moved, which a metal change cannot do.

8. Release 1.5
==============

Run 34 is one ``make signoff RELEASE=1`` in a fresh clone of commit
``76fa46d`` beside the specification's lock, with an empty build folder
(8 threads for the flow, 7 for each sign-off). It rebuilt release 1.4's
final DEF byte for byte (SHA-256 beginning ``e6c5207a``) and the ECO's as
run 33 had it (``f195036e``). The patch step in the clean build wrote the
same 14 edits and the same used spares, in 669 s. The run took 94 minutes.

.. code-block:: text

   SIGNOFF PASS oolong_sic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  design       13 of 14 items passed
           fail bench/runs: 16 runs (at most 12)

The block's report says ``release: true``, and its lock check passed (3 of
3). On the ECO configuration the design check failed, because
``eco/design.json`` listed the four reference wait runs beside the twelve
entries that the sign-off command takes, although the patched bench runs
them inside the ``sequence_errors`` and ``cyclic_prefix`` entries. Every
other check of that configuration that had run passed (27, lock, equiv,
rtl, frozen, slack, antenna, routing, lvs, power, ir, bench, gatesim,
coverage and mutants among them), and the configuration was stopped during
DRC. Commit ``f3424f8`` takes the four runs out of ``eco/design.json``,
which only the sign-off command reads. The ECO configuration was then run
again with ``--release`` from a fresh clone of ``f3424f8`` beside the lock,
on run 34's build folder. It took 54 minutes, its report says ``release:
true``, and its lock, frozen, goals and record checks passed.

.. code-block:: text

   SIGNOFF PASS oolong_sic_eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks ran on both layouts within run 34. On each, the clock-tree
check missed the band of the large ribs at tt (0.114 ns) and the
clock-slew check the three pins of ``u_stage2_gate``'s net (0.216 ns), the
items of ``signoff/pending``. Every other own check passed: utilization,
edge registers, SRAM margins, scan shift of 8 chains, four-state reset,
views against sign-off (0 of 650 to 654 port checks over their bounds in
each mode and corner), LEF pins, the pin table, every floorplan group, the
spare check (0 used on the block, 3 on the ECO) and the revision case on
the ECO netlist. CI (``.ci/run`` in a fresh clone of ``76fa46d`` with an
empty HOME and 6 threads) passed 18 steps in 943 s.

Run 34 was therefore not the one clean run that a release asks for: the
block passed in run 34, and the ECO in a second run of its configuration on
the same layouts after a fix of its bench list. Run 35 is that run.

Run 35 is one ``make signoff RELEASE=1 THREADS=8`` in a fresh clone of
commit ``d812cff`` beside the specification's lock, with the build folder
empty at the start. Commits after ``f3424f8`` change only documents, the
text of ``signoff/pending`` and one prerequisite of the revision case. The
run rebuilt release 1.4's final DEF byte for byte (SHA-256 beginning
``e6c5207a``) and the ECO's as runs 33 and 34 had it (``f195036e``). The
patch step wrote the same two revision flips, the same 14 edits and the
same three used spares in 703 s. The frozen check of the ECO stages found
520,238 cells as in release 1.4's final DEF, none added, removed, resized
or moved. The run took 4,993 s (83 minutes).

.. code-block:: text

   SIGNOFF PASS oolong_sic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS oolong_sic_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports say ``release: true``. The lock check passed on both (3 of 3
on the block, 2 of 2 on the ECO), and the ECO's frozen (9 of 9), goals (10
of 10) and record (17 of 17) checks passed. The sign-off figures are those
of runs 33 and 34: setup +0.573 ns at ss on both layouts (0.57315 and
0.57307 ns), hold +0.086 ns at ff, power 124.02 mW (an estimate, resting on
the SRAM's typical view), 28,520 timed endpoints.

The own checks ran on both layouts. On each, the clock-tree check missed
the band of the large ribs at tt (0.114 ns against 0.100 ns) and the
clock-slew check the three pins of ``u_stage2_gate``'s net at ss, in func
and shift (0.216 ns against 0.200 ns), the items of ``signoff/pending``, so
``make`` ended with exit status 2 after the ECO's checks. Every other own
check passed on both layouts: utilization (44.35%), edge registers at ss
and ff, SRAM margins at every corner, scan shift of 8 chains of 256 bits,
four-state reset (267 samples), LEF pins (331 signal and 2 supply pins),
views against sign-off (0 failed of 650 to 654 port checks in each mode
and corner), every floorplan group, the spare check (410 spares in 41
clusters, 0 used on the block and 3 on the ECO, every other spare tied,
open and fixed) and the revision case (the ECO
netlist proved equal to the patched RTL and unequal to the frozen RTL).
CI (``.ci/run``) passed on commit ``d812cff`` in 957 s.

9. Not checked
==============

Not checked at block level: DRC and LVS inside the SRAMs, metal density,
and glitch power. The bound of 512 in-sequence passes beside a waiting
reference start is argued from the stream checker's order, not proved. No
bench run places a reference start's expiry in a short-symbol hold (rows E6
and G4), and the new figures for unsynchronized lags rest on the reference
model. The patch search compares endpoints on random values. Its result is
proved by the sign-off equivalence check, but a rectification that the
random values miss would not be offered. The estimate of a mapping's slack
is coarse (mapping B read 0.77 ns and gave +0.410 ns), so sign-off timing
is the check.
