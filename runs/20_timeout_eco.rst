.. =============================================================================
.. 20_timeout_eco.rst -- functional ECO of the matcher timeout, release 1.2
.. =============================================================================

===================================================
Runs 20 and 21: matcher timeout ECO and release 1.2
===================================================

Run 20 is the first functional ECO of the block, made on the routed database
of release 1.1 (run 17, final DEF SHA-256 beginning ``c86f6a16``). It
changes the matcher's timeout rule of section 9.6 of the block
specification, so that no main beat waits at the matcher more than TIMEOUT
counting cycles, whatever reference beats are dropped meanwhile. Run 20 was
built by ``make eco`` in a build folder of its own and signed off with
``--record`` on every check but DRC and LVS. Run 21 is ``make signoff
RELEASE=1`` from a clean checkout, given in section 7.

1. Fault
========

Under the rule of release 1.1, every reference beat that was dropped
restarted the count of the main beat waiting at the matcher. Two ordinary
upstream faults then held the main port for about a symbol, although
section 9.2 promises that main beats are never dropped and an FFT output
cannot hold a symbol.

=====================  =======================================================
Fault                  Case
=====================  =======================================================
Lost reference start   searching after a core reset or a timeout, a main start
                       waits while a reference symbol without its start flag
                       is dropped beat by beat
Reference behind       locked, the main stream loses the tail of a symbol, so
                       its next start waits while the reference beats of the
                       earlier symbol are dropped as behind
=====================  =======================================================

Each fault has a bench run that asserts, apart from the model, that
``s_axis_main_tready`` is never low with a main beat offered and output
credit for more than TIMEOUT + 1 cycles (the pipeline figure is derived in
the testbench notes). With only the bench patch applied, both runs fail on
the frozen RTL and model (``make eco_fault_runs``).

.. code-block:: text

   lost_reference_start: s_axis_main_tready low for 258 cycles with a main
     beat offered and output credit, over the bound TIMEOUT + 1 = 257 (cycle 735)
   reference_behind: the same message at cycle 1658

The 3-bit ``symbol_lead`` cannot reach plus or minus 4 where it is read.
It is 0 in every locked state (``lemma_lead``, proved by induction on release
1.1 and on the patched design), and it is read only while locked. While
searching it wraps, which covers of run 19 reach, and the next lock loads
it with 0. Section 9.7 of the specification says why 3 bits suffice.

2. Patch and review
===================

The new rule was reviewed before the patch was built. The review of its
first form found nine faults (rows E1 to E9 of section 6 of the design
review), and the first bench runs found a regression of realignment (row
F1). The rule was settled as section 9.6 now gives it: the count belongs to
the waiting beat, nothing happens at the matcher without output credit while
a main beat is there, and a reference start counts only while no main beat
is at the matcher. Release 1.1's rule is stated there as the earlier
behaviour.

The patches of ``eco/`` are applied to a copy under ``build/eco/src``. The
table below lists them.

==========================  ===================================================
Patch                       Content
==========================  ===================================================
``matcher_rtl.patch``       the matcher's counting, restart and credit terms
                            in ``sic_port_align``, with no new register
``matcher_model.patch``     the reference model and its self-check, 242 checks
``matcher_bench.patch``     seven new runs, carried by the entries
                            ``sequence_errors``, ``cyclic_prefix`` and
                            ``output_stall``, and the main-port bound in every
                            run
``align_proof_lead.patch``  covers of the symbol lead in the alignment proof
==========================  ===================================================

On the patched copy the bench passes in the simulator and in Verilator, the
model self-check passes, and the proofs of run 19 pass. The mutation check
of the sign-off command first left a survivor in ``u_align.lock_ref_bad``
(a reference beat out of sequence dropped without credit). A bench case now
holds such a beat through an output stall with the reference FIFO full, and
the mutant fails it on the reference port's TREADY. The one survivor left is
``u_align.index_behind`` stuck at 0, which run 13 proves changes no output.

3. Cone and edits
=================

The patched copy is synthesized with the frozen script and library
(30,202 cells against 30,150). ``eco/eco_cones.py`` compares each of the
15,109 endpoints of the two netlists by SAT on its cone, cut at registers,
clock gates, macros and ports. The results are given below.

==========================================  ==========
Item                                        Run 20
==========================================  ==========
Endpoints proved unchanged                  14,887
Endpoints changed                           222
Cells of the patched netlist in the cones   1,959
Cells of the frozen netlist in the cones    1,967
Start cells removed as dead                 1,185
==========================================  ==========

The edit stage copies the 1,959 cells into release 1.1's final database by
register name, moves the 222 endpoints onto them and removes the cells that
then drive nothing, 1,184 gates and buffers and one antenna diode. New cells
start at the mean of the pins they connect to and are legalized with every
start cell fixed. Repair works on new cells only, with 0.4 ns of setup in
hand, and added 318 buffers and 314 hold buffers. The route stage routes
the changed nets, repairs on extracted wires with the maximum rules (about
780 buffers), and the detailed router placed one antenna diode itself. The fill stage is the frozen one.

The first routed ECO (run 20a in the table of runs) missed setup by 0.75 ns (``u_main_fifo.head[76]`` to
``index_equal``, 18 endpoints) and left 33 slew and 5 load pins, because
new nets route round the wires already there and read worse than their
global routes. It also moved 42 start cells by a few sites: the legalizer
and repair moved LOCKED neighbours of new cells. Start cells are now FIRM
around every legalization and through repair, both stages fail if one moves,
and the route stage repairs on extracted wires. Detailed routing of the
changed nets took 24 minutes, against about one minute for the whole
block's routing from global routes.

The layout picture below shows the cells that the ECO added, over the
macros. They lie in the centre band around the matcher and along the
channel to the reference FIFO at the south edge.

.. image:: ../doc/eco_cells.png
   :width: 600
   :alt: cells added by the ECO on the final layout

The picture is made by ``make eco_picture`` and copied to ``doc/``.

4. Frozen figures
=================

``signoff/oolong_sic_eco.toml`` includes the specification's limits
unchanged, and its ``[frozen]`` table keeps ports, pin shapes, pin order,
outline, clock tree and placement of release 1.1. The 1,184 removed cells
are listed under ``except``, generated from the edit stage's list, and
``make eco`` fails when the committed table differs. The ECO's own goals,
derived in section 14.7 of the specification, gave the figures below.

==================  ==========  ==========
Figure              Bound       Run 20
==================  ==========  ==========
Cells added         2,940       2,635
Cells removed       2,660       1,184
Cells resized       0           0
Cells moved         0           0
Nets rerouted       11,700      8,255
==================  ==========  ==========

5. Timing and clocks
====================

Sign-off timing of release 1.1 (run 17) and of the ECO (run 20), with
extracted parasitics and 5% OCV, is compared below.

=====================  ==========  ==========  ==========  ==========
Mode and corner        Setup 1.1   Setup 1.2   Hold 1.1    Hold 1.2
=====================  ==========  ==========  ==========  ==========
func, ss_100C_1v60     +0.410      +0.345      +0.404      +0.404
func, tt_025C_1v80     +2.312      +2.319      +0.197      +0.183
func, ff_n40C_1v95     +2.964      +2.968      +0.098      +0.087
shift, ss_100C_1v60    +11.376     +11.395     +0.466      +0.463
shift, tt_025C_1v80    +12.381     +12.386     +0.197      +0.183
shift, ff_n40C_1v95    +12.753     +12.757     +0.098      +0.087
=====================  ==========  ==========  ==========  ==========

The worst setup path at ss is now new logic, from ``u_ref_fifo.head[77]``
to the enable of ``u_main_fifo.g_entry[3]``'s clock gate. The worst hold
path is a scan connection inside the reference FIFO. Slew, load and fanout
meet every limit, and power is 126.6 mW (estimate, 126.3 mW before).

The clock trees' cells and sinks are unchanged, but the router moved some
clock wires while it routed the changed nets. The own clock checks gave the
figures below at ss.

============================  ==========  ==========  ==========
Item                          Limit       Run 17      Run 20
============================  ==========  ==========  ==========
``clk`` mean insertion        6.3 ns      6.131       6.173
``clk`` skew                  0.45 ns     0.381       0.432
``clk`` worst register        0.267 ns    0.198       0.220
SRAM clock pins from mean     0.400 ns    0.340       0.332
``reg_clk`` insertion         1.9 ns      1.843       1.843
Worst clock pin slew          0.225 ns    0.200       0.217
============================  ==========  ==========  ==========

6. Own checks
=============

``make eco_checks`` runs the project's checks on the ECO layout as on the
block. Utilization (44.5%), clock tree and clock slew in both modes at every
corner, SRAM margins (read slack 4.954 and 3.572 ns at ss, estimates), scan
shift through the 8 chains of the ECO netlist (seven chains of 919 flops and one of 84,
as in release 1.1, since the ECO adds no flop), the four-state reset run on
the patched RTL, the view read-back and the LEF pins all passed. The
floorplan check passed every group but the bank group, which counts at most
8 buffers between an SRAM pin and its register. That group is written for
the placed layout and fails on release 1.1's final layout too, on the same
two pins, because routed repair adds buffers. The ECO moves no register, so
the group is left out on the ECO layout.

7. Release 1.2
==============

Run 21 is one ``make signoff RELEASE=1`` in a fresh clone of commit
``791d2cd`` beside the specification's lock, with an empty build folder. It
rebuilt release 1.1's final DEF byte for byte (SHA-256 beginning
``c86f6a16``) and the ECO's final DEF byte for byte as run 20 had it
(``d93ab86c``), although run 20 had routed with 6 threads and run 21 with 8.
So every layout figure of run 20 holds for run 21.

The sign-off command ran on both configurations side by side, with 7
threads each, and gave the verdicts below. The whole run took 77 minutes.

.. code-block:: text

   SIGNOFF PASS oolong_sic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS oolong_sic_eco: 31 passed; not applicable: rebuilt, levels, faults

Both report files say ``release: true``. On the ECO configuration, DRC
(3 of 3 items, 2,418 s) and LVS (10 of 10) passed, the record check
compared the figures of run 20 (17 of 17), the goals passed (9 of 9) and the
frozen check passed every kept item. The mutation check left only the
``index_behind`` survivor. Every own check passed on both layouts: clock
tree and clock slew in both modes at every corner, SRAM margins, scan shift
of the 8 chains, the four-state reset run (on the patched RTL for the ECO),
the views and LEF pins, utilization, and the floorplan groups of section 6
on the ECO layout. ``make check_cases eco_check_cases`` on the same build
made all 11 own checks fail on their committed bad cases.

8. Not checked
==============

Not checked at block level: DRC and LVS inside the SRAMs, metal density, and
glitch power. The bench checks the main-port bound only where no start is
held by the short-symbol rule, so the bound of about 8 x TIMEOUT under that
hold (section 9.6.4) rests on the text alone. The ECO's copy of the cones is
not minimal: it copies the whole fan-in of each changed endpoint back to
registers and ports, and reuses no unchanged gate inside it.
