.. =============================================================================
.. releases.rst -- Oolong-SIC releases and how each is rebuilt
.. =============================================================================

====================
Oolong-SIC releases
====================

1. Releases
===========

A release of ``oolong_sic`` is the layout that one ``make signoff RELEASE=1``
builds from a commit, in a fresh clone with an empty build folder, and that
the sign-off command judges under the release bars. A release is signed off
when that run gives SIGNOFF PASS for every configuration and the project's
own checks pass on every layout. Release 1.2 is the signed-off release and
the one for chip integration.

The releases are listed below with the commit that builds each, its release
run, the SHA-256 of its final DEF (first eight digits), its sign-off state
and the command that rebuilds it in a fresh clone of that commit. The run
in parentheses is the one that first made the layout, and the DEF of an
ECO release is the ECO's.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 11 35 22

   * - Release
     - Commit
     - Release run
     - Final DEF
     - Sign-off state
     - Rebuild
   * - 1.0
     - ``4de378a``
     - 16
     - ``3d96c177``
     - not signed off, SIGNOFF PASS with the own clock-slew check failed
     - ``make signoff RELEASE=1``
   * - 1.1
     - ``8791cfb``
     - 18 (17)
     - ``c86f6a16``
     - signed off, replaced by release 1.2
     - ``make signoff RELEASE=1``
   * - 1.2
     - ``791d2cd``
     - 21 (20)
     - ``d93ab86c``
     - signed off, the release for chip integration
     - ``make signoff RELEASE=1``
   * - 1.3
     - ``625a0c1``
     - 26
     - ``e3fa451b``
     - not signed off, SIGNOFF FAIL on the power goal, five clock and
       power targets missed
     - ``make signoff RELEASE=1``
   * - 1.4
     - ``5f03fbb``
     - 32
     - ``e6c5207a``
     - not signed off, SIGNOFF PASS with the three items of
       ``signoff/pending`` open
     - ``make signoff RELEASE=1``
   * - 1.5
     - ``d812cff``
     - 35 (33)
     - ``f195036e``
     - not signed off, SIGNOFF PASS for the block and the ECO with the
       three items of ``signoff/pending`` open
     - ``make signoff RELEASE=1``
   * - 1.6
     - ``c57dad2``
     - 36
     - ``08cc1a40``
     - not signed off, SIGNOFF PASS and every own check passed, with the
       clock power of ``signoff/pending`` open
     - ``make signoff RELEASE=1``
   * - 1.7
     - ``8cbc4fa``
     - 37
     - ``dbef21e2``
     - not signed off, SIGNOFF FAIL on the power goal alone, with the
       three items of ``signoff/pending`` open
     - ``make signoff RELEASE=1``
   * - 1.8
     - ``2a0d053``
     - 38
     - ``3dbdf546``
     - not signed off, SIGNOFF FAIL on the power goal and on the record
       of figures, with the two items of ``signoff/pending`` open
     - ``make signoff RELEASE=1``
   * - 1.9
     - ``805570d``
     - 39
     - ``b6104129``
     - not signed off, SIGNOFF PASS with the two items of
       ``signoff/pending`` open, the spare cell check failed
     - ``make signoff RELEASE=1``
   * - 1.10
     - ``ca34b66``
     - 40
     - ``359be06a``
     - not signed off, SIGNOFF PASS and every own check passed, with the
       clock network power of ``signoff/pending`` open
     - ``make signoff RELEASE=1``

2. Rebuilding a release
=======================

A release is rebuilt by ``git checkout`` of its commit in a fresh clone
beside the specification's lock and ``make signoff RELEASE=1`` with an
empty build folder. ``make signoff`` builds the restricted library,
synthesis, every stage to fill, the GDS and the hand-off views, runs the
sign-off command and then the own checks, and ``RELEASE=1`` adds the
release bars. A clone that stands apart from the lock leaves the lock
check with nothing to compare, as in run 32. The run is judged rebuilt when
its final DEF matches the SHA-256 of the table in section 1, and every
release run so far has remade its DEF byte for byte.

For an ECO release ``make signoff`` first builds the layout that the ECO
starts from, then applies the patches of ``eco/`` to a copy under
``build/eco/src``, synthesizes the copy, runs the ECO stages on the routed
database in ``build/eco/flow`` and signs off both layouts. Release 1.2 is
rebuilt by ``git checkout 791d2cd`` and ``make signoff RELEASE=1``, which
remakes release 1.1's final DEF (``c86f6a16``) and the ECO's (``d93ab86c``)
byte for byte. Release 1.3 (run 26) is rebuilt by ``git checkout 625a0c1``
and ``make signoff RELEASE=1``, which remakes its final DEF (``e3fa451b``).

Release 1.5 is built by ``make signoff`` at commit ``d812cff``. It builds
release 1.4's layout, applies the patches to the copy, synthesizes the
copy, runs the ECO stages on release 1.4's routed database in
``build/eco/flow``, and signs off both layouts and runs the own checks on
both. ``RELEASE=1`` adds the release bars. At the same commit, ``make route
gds views`` rebuilds release 1.4 alone and remakes its routed database and
its final DEF (``e6c5207a``) byte for byte, because the frozen sources
stand there as release 1.4 has them. From commit ``47c4473`` on, the RTL is
that of release 1.6, so releases 1.4 and 1.5 are rebuilt only from their
own commits.

The hand-off views are built from the final layout of each release and are
never committed. At commit ``d812cff`` those of release 1.5 come from the
ECO's final DEF and stand in ``build/eco/flow``, and those of release 1.4
stand in ``build/flow``, with the same file names. ``make check_views``
reads each back, as run 14 describes, and ``make eco_checks`` does the same
for release 1.5. The targets that build each view at that commit are
listed below, and the `Oolong-SIC integration notes <integration.rst>`__,
section 8, say how to use them.

==========================  ======================================  ==============  ==================
View                        File                                    Release 1.4     Release 1.5
==========================  ======================================  ==============  ==================
GDS                         ``final.gds``                           ``make gds``    ``make eco``
LEF abstract                ``views/oolong_sic.lef``                ``make views``  ``make eco_views``
Liberty, func, per corner   ``views/oolong_sic_CORNER.lib``         ``make views``  ``make eco_views``
Liberty, shift, per corner  ``views/oolong_sic_shift_CORNER.lib``   ``make views``  ``make eco_views``
Final netlist               ``views/oolong_sic.v``                  ``make views``  ``make eco_views``
SPEF, per corner            ``views/oolong_sic_CORNER.spef``        ``make views``  ``make eco_views``
SDC, per mode and corner    ``views/oolong_sic_MODE_CORNER.sdc``    ``make views``  ``make eco_views``
==========================  ======================================  ==============  ==================

3. Release 1.10
===============

Release 1.10 is built from its own sources at commit ``ca34b66`` (run 40).
It lays out release 1.9's RTL again on release 1.9's placement. The routing
stage moves a spare cluster to every logic cell that the clock stage or the
repairs left beyond the 350 um reach, and two clusters move towards the
SRAM port-0 gates of the west end channel (section 14.8.3 of the
`Oolong-SIC block specification <plan.rst>`__). Groups of fewer than 8 free
registers join the trees of the clock gates beside them (section 2.5), and
the clock network draws 10.19 mW against release 1.9's 10.78 mW. The ports,
registers and ID version 0x04 are those of release 1.9.

Its release run gave SIGNOFF PASS under the release bars, with 30 checks
passed, and every own check passed. The clock network draws 10.19 mW
against 9.3 mW, 0.03 mW over the 10.16 mW of release 1.6, and stands in
``signoff/pending``, so release 1.10 is not signed off. The outline, pins
and pin order are those of release 1.1. The hand-off views come from
release 1.10's final DEF and stand in ``build/flow`` after ``make route gds
views`` or ``make signoff``.

4. Release 1.9
==============

Release 1.9 is built from its own sources at commit ``805570d`` (run 39).
Each SRAM port is clocked only in the cycle of its select, the cycle after
and during reset, through a clock gate in ``sic_sram_512x32`` (section 11 of
the `Oolong-SIC block specification <plan.rst>`__). The macro's view
charges the same power at every clock edge, so the block draws 100.10 mW
at the sign-off workload against release 1.8's 125.67 mW. The edge after
each select closes the macro's access, which would otherwise stay open
until the port's next select. The ports, registers and ID version 0x04 are
those of release 1.8. The clock stage and the routing stage's trim cap
their aims so that the mean insertion delay stays within its limit, and
the layout is built on placement 2 of global placement.

Its release run gave SIGNOFF PASS under the release bars, with 30 checks
passed, and every own check passed except the spare cell check. Two SRAM
port-0 gates in the west end channel lie 370 and 415 um from the nearest
spare cluster, and the clock network draws 10.78 mW against 9.3 mW, more
than on releases 1.6 to 1.8. Both stand in ``signoff/pending``, so release
1.9 is not signed off. The outline, pins and pin order are those of release
1.1. The hand-off views come from release 1.9's final DEF and stand in
``build/flow`` after ``make route gds views`` or ``make signoff``.

5. Release 1.8
==============

Release 1.8 is built from its own sources at commit ``2a0d053`` (run 38).
It mends one fault of release 1.7: each beat of an update lane reads SMOOTH
once, in stage 1, for the dither's width and for the shift, where release
1.7 took the width from the old value and the shift from the new one for
the beat in stage 1 at a CONTROL write (section 3.2 of the `Oolong-SIC
interface specification <interface.rst>`__). The ID version stays 0x04. The
bench part ``smooth_in_flight`` writes CONTROL under full-rate traffic and
fails on release 1.7. The clock stage builds the trees beyond the macro
rows to 0.145 ns and puts a repeater on each branch rib wire over its bound,
and the routing stage's trim uses grouped clkbuf_8 repeaters and may raise
its aims (section 14.4 of the `Oolong-SIC block specification
<plan.rst>`__).

Its release run gave SIGNOFF FAIL on two items, with 28 checks passed under
the release bars, and every own check passed, so the large rib band is met
again (0.064 ns at ss). The power goal is missed at 125.67 mW against
125 mW. The record check compared the layout with release 1.4's figures,
and commit ``2d66aa8`` records release 1.8's, on which it passes. The total
power and the clock network power (10.62 mW) stand in ``signoff/pending``,
both worse than release 1.7's, so release 1.8 is not signed off. The ports,
outline, pins and pin order are those of release 1.1. The hand-off views come from release 1.8's final DEF and stand in
``build/flow`` after ``make route gds views`` or ``make signoff``. The
scripts and patches of the ECOs of releases 1.2 and 1.5, which this layout
does not use, stand in ``eco/release_1_2`` and ``eco/release_1_5`` and run
at commits ``791d2cd`` and ``d812cff``.

6. Release 1.7
==============

Release 1.7 is built from its own sources at commit ``8cbc4fa`` (run 37).
It mends two faults of release 1.6. The cycle after an RB_ADDR write is
performed has no output credit at the matcher, so a readback gets its
memory cycle within 16 cycles whatever the update traffic, and each update
lane adds a dither ahead of the SMOOTH shift, so the smoothed power follows
the mean of p at every SMOOTH (sections 6.4 and 7.1 of the `Oolong-SIC block
specification <plan.rst>`__). The ID version reads 0x04 from the tie cells
of the base layers. The model, the bench and the proofs follow the new
rules, and two new bench runs fail on release 1.6's behaviour. The routing
stage repairs setup to 0.40 ns and, after the clock trim, hold on the
sign-off extraction, and runs up to six clock slew passes (section 14.4).

Its release run gave SIGNOFF FAIL on one item, the power goal (125.35 mW
against 125 mW), with 29 checks passed under the release bars, and every own
check passed but the large rib band of ``clk`` at ss (0.108 ns against
0.100 ns). Both stood in ``signoff/pending`` at its commit with the clock
network power (10.54 mW), so release 1.7 is not signed off. The ports, outline, pins and
pin order are those of release 1.1. The hand-off views come from release 1.7's final DEF and stand
in ``build/flow`` after ``make route gds views`` or ``make signoff``. The
scripts and patches of the ECOs of releases 1.2 and 1.5, which this layout
does not use, stand in ``eco/release_1_2`` and ``eco/release_1_5`` and run
at commits ``791d2cd`` and ``d812cff``.

7. Release 1.6
==============

Release 1.6 is built from its own sources at commit ``c57dad2`` (run 36).
The RTL holds release 1.5's rule for a waiting reference start (fault F2 of
the `Oolong-SIC design review <design_review.rst>`__, section 6) in place of
the patch and metal edits of release 1.5, and the version field of the ID
register reads 0x03, set in the tie cells of the base layers. The model,
bench and proofs hold the same rule, and they differ from release 1.5's
patched copies in the version alone. The clock stage chooses the rib pads
at ss, tt and ff and copies clock gates whose output net is over 0.150 ns
on the global routes, setup is repaired to 0.40 ns on the global routes,
and the routing stage trims the clock trees on the routed layout extracted
at each corner (section 14.4 of the `Oolong-SIC block specification
<plan.rst>`__).

Its release run gave SIGNOFF PASS under the release bars with 30 checks passed, and every own check passed, so the
clock-slew and large rib band items of release 1.5 are closed. The clock
network draws 10.16 mW against the 9.3 mW target and release 1.4's
9.66 mW, which stays open, so release 1.6 is not signed off. The ports,
outline, pins and pin order are those of release 1.1. The hand-off views
come from release 1.6's final DEF and stand in ``build/flow`` after
``make route gds views`` or ``make signoff``.

8. Release 1.5
==============

Release 1.5 is a metal-only ECO on the routed database of release 1.4. It
fixes fault F2 of the design review (section 6), in which main beats out of
sequence that kept coming (unsynchronized beats, or flagged beats of a
nonzero index) held a reference start waiting at the matcher, and with it
``s_axis_ref_tready``, without limit. It also sets the version field of the
ID register to 0x02. It keeps the cells and clock trees of release 1.4, and
with them the three open items of ``signoff/pending``.

5.1 Changes since release 1.4
-----------------------------

The RTL, testbench, reference model and scripts stay as release 1.4 has
them. The changes of release 1.5 are patches in ``eco/`` that the build
applies to a copy under ``build/eco/src``, and scripts that edit release
1.4's routed database, as for release 1.2. They are listed below.

- A waiting reference start counts the cycles with no main beat at the
  matcher, as before, and also the cycles in which a main beat out of
  sequence passes. It is dropped, with a timeout counted, after TIMEOUT
  counting cycles, so with output credit ``s_axis_ref_tready`` is low for at
  most TIMEOUT + 513 cycles for one wait (block specification, sections 9.3
  and 9.6.6). The RTL change is one line in ``sic_port_align``. The cost is
  that a main lag of about TIMEOUT to 512 beats after a core reset, a main
  sequence error or a lost main start flag relocks one symbol later or more,
  and a TIMEOUT of 514 or more keeps release 1.4's relock (block
  specification, section 9.3).
- The version field of ID reads 0x02, set by moving the wires of the tie
  cells of ID bits 8 and 9 to their other outputs (block specification,
  section 10.1).
- The logic patch, which ``make eco_patch`` searched on release 1.4's
  routed netlist, moves two loads of the main FIFO's head valid
  (``u_align.u_main_fifo.head_valid_q``, pins ``_26629_/A1`` and
  ``_27005_/A``) onto the head valid held low while a main beat out of
  sequence passes. It is built from ``spare_16_nand2_2_0``,
  ``spare_16_nand2_2_1`` and ``spare_16_inv_2_0`` of cluster 16, which
  ``eco/used_spares.txt`` lists (block specification, section 14.9). The
  design review, rows G1 and G2, records the mappings that were tried
  before it and why they were rejected on setup at ss.
- The ECO stages change only met1 to met4 and the vias below via4. No cell is
  added, removed, moved or resized, and the ECO's own sign-off configuration
  holds the layout to this against release 1.4's final DEF.
- The hand-off views of release 1.5 come from the ECO's final DEF in
  ``build/eco/flow`` (section 2).

5.2 Release run
---------------

Release 1.5's layout is run 35, one ``make signoff RELEASE=1`` in a fresh
clone of commit ``d812cff`` beside the specification's lock, with an empty
build folder (`Flow runs <../runs/index.rst>`__, record "Runs 33 to 35:
metal-only ECO and release 1.5"). It rebuilt release 1.4's final DEF
(``e6c5207a``) and the ECO's (``f195036e``) byte for byte and took 83
minutes. The sign-off command gave SIGNOFF PASS under the release bars for
``oolong_sic`` (30 passed) and for ``oolong_sic_eco`` (31 passed), with the
lock check passed on both. Setup slack is +0.573 ns at ss and hold slack
+0.086 ns at ff on both layouts, the power is 124.02 mW (an estimate) and
9 nets were rerouted. The own checks on both layouts pass but for the
clock-tree and clock-slew items of ``signoff/pending``, so ``make signoff``
ends with an error after them. Release 1.5 is not signed off for those
items alone. Run 34, on commit ``76fa46d``, had stopped on the ECO's bench
list, which commit ``f3424f8`` corrected. Every figure of run 35 stands
in the targets table of the README (`Oolong-SIC <../README.rst>`__,
section 2).

9. Release 1.4
==============

Release 1.4 is a respin of the base layers with release 1.1's outline, pins
and pin order, and it is not signed off. It replaces release 1.3.

6.1 Changes since release 1.3
-----------------------------

The base layers were rebuilt as follows.

- The ``clk`` spine has a column driver beside each spine buffer, which
  drives that column's ribs, so each spine net drives only the next spine
  stage and the next column driver. The gates of each column are cut by
  their y into ribs of about 450 registers, and each rib is aligned by a
  chain of delay cells chosen from its measured mean (block specification,
  sections 2.5 and 14.4, and run 27). The skew fell from 0.371 to
  0.285 ns.
- The ``reg_clk`` tap stands at the centroid of the sinks of its pin, and
  the leaves of its gates midway to their registers, so its insertion fell
  from 1.911 to 1.287 ns.
- Two clock gates in the RTL hold the band clear marks and the status
  counters, 212 flops that change only at a start of symbol, a clear write,
  the end of a pass or a counted event (run 31). Cells on paths with slack
  are sized down on the global routes (run 28), where hold is now repaired
  to 0.12 ns (run 27). The power fell from 125.36 to 124.02 mW.
- The own timing on the views reads output budgets as sign-off does
  (run 29), the clock check holds the input edge registers to the bounds
  of section 14.2.1 of the block specification, the floorplan check holds
  a routed bank chain bound derived from the repairs' rules, and the
  revision field's metal flip is proved as a case (run 30).

6.2 Release run
---------------

Release 1.4's layout is run 32, made by one ``make signoff RELEASE=1`` in a
fresh clone of commit ``5f03fbb`` with an empty build folder (final DEF
beginning ``e6c5207a``). Run 32 took 50 minutes. The sign-off command
passed 29 checks under the release bars and gave SIGNOFF PASS. Its clone
stood apart from the locked copies, so its lock check had nothing to
compare, and the lock check passed on the same commit in a clone beside
them. Of the project's own checks, the clock-tree and clock-slew checks
fail on the items below and every other check passes.

Three targets are missed after the structures of run 27 and stand in
``signoff/pending``. They are the clock network power (9.66 mW against
9.3 mW), the alignment of the large ribs at tt (0.114 ns against 0.10 ns)
and the slew of three clock pins on one clock gate's output net (0.216 ns
at ss against 0.200 ns). The clock power was missed by three attempts, the
padded spine of run 25, the structures for equal arrival of run 27, and
K12h of run 27 with the clock gates in the RTL of run 31 and the sizing of
run 28. Its best figure is 9.42 mW, on a placement of K9 (run 27) that
missed the skew, and 9.66 mW on the release layout. The cells from the pin
to the clock gates switch on every cycle and draw 5.82 mW of it. Every
structure tried needs delay cells there to align its ribs, whose trees
differ by up to 1.17 ns, and the builds with fewer of them lost the skew or
the band of the large ribs.

The mutation check catches 30 of 30 drawn mutants and 19 of 20 in control
logic on release 1.4's RTL, with 100% line and 99.4% branch coverage (run
31). The survivor holds ``u_align.index_behind`` at 0. A proof by induction
on the alignment unit (``make prove_align``, runs 13 and 19) shows that the
flop is 0 in every reachable state where the matcher reads it, so the
mutant changes no output and no test can catch it.

10. Release 1.3
===============

Release 1.3 is the respin of run 26, from commit ``625a0c1``. It folded
release 1.2's timeout rule into the RTL, the reference model and the
testbench, read the ID version from eight tie cells that a metal change can
flip (`Oolong-SIC interface specification <interface.rst>`__, section 3.2),
added 410 spare cells in 41 clusters (block specification, section 14.8),
rebuilt the ``clk`` tree as a spine with ribs and extracted the views as
sign-off does. The sign-off command gave SIGNOFF FAIL on the power goal
(125.36 mW against 125 mW). The clock network power (9.90 mW), the ``clk``
skew (0.371 ns), the ``reg_clk`` insertion (1.911 ns) and the clock-pin
slew (0.210 ns) were missed as well, five clock and power targets in all,
so release 1.3 was not signed off. Release 1.4 replaces it.

11. Release 1.2
===============

Release 1.2 is the ECO layout of run 20, signed off as run 21 from commit
``791d2cd`` with SIGNOFF PASS for both configurations under the release
bars and the own checks passing on both layouts. It is a functional ECO on
release 1.1's routed database that changed the matcher's timeout rule
(`Oolong-SIC block specification <plan.rst>`__, section 9.6).

Since release 1.1 the matcher's timeout follows a new rule. A main beat
counts every cycle with output credit in which it does not leave, also
while reference beats behind or out of sequence are dropped, so no main
beat waits more than TIMEOUT counting cycles. The count belongs to the
waiting beat, nothing happens at the matcher without output credit while a
main beat is there, and a waiting reference start counts only while no
main beat is at the matcher, so that a lagging main stream still relocks
at the next symbol. Release 1.5 changes the last of these rules (section
5.1). Section 9.6 of the block specification gives the rule and release
1.1's rule as the earlier behaviour, and the integration notes say what
the chip sees differently. At commit ``791d2cd`` the RTL, testbench, model
and scripts stand as release 1.1 had them, and the change is a set of
patches in ``eco/`` that the build applies to a copy. Its hand-off views
are built there in ``build/eco/flow``.

12. Release 1.1
===============

Release 1.1 is the layout of run 17, signed off as run 18 from commit
``8791cfb``. Since release 1.0 the clock trees were rebuilt at the cause of
the clock-slew miss. Every clock gate drives one root buffer, the tree is
built to 0.175 ns at every pin and judged on the global routes before
detailed routing, and ``reg_clk`` is rooted at its registers. The
clock-tree check holds each tree to the insertion delay and skew of its
structure. Each supply pin shape is made once, the Liberty views cover the
shift mode, and the floorplan check holds the readback pair registers. The
SRAM read and pin slacks, the power and the IR drop are estimates, because
the SRAM has a typical-only view. DRC and LVS inside the SRAMs, metal
density and glitch power are not checked at block level.

13. Release 1.0
===============

Release 1.0 is run 16, one ``make signoff RELEASE=1`` from commit
``4de378a``, which remade the final DEF of run 15 byte for byte and gave
SIGNOFF PASS. It carried one open item, the clock-path slew of 25 inner
``clk`` tree pins at ss, on which the own clock-slew check failed, so it
was not signed off. Release 1.1 closes it.
