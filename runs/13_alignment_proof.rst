.. =============================================================================
.. 13_alignment_proof.rst -- proof that the index_behind mutant is equivalent
.. =============================================================================

====================================================
Run 13: position compare proof of the alignment unit
====================================================

The mutation check of run 07 left one survivor in control logic, mutant 110,
which holds the flop ``u_align.index_behind`` at 0 (``rtl/sic_port_align.v``
line 318). The flop holds the comparison "reference head index below main head
index", taken a cycle early. It is read only in ``ref_behind``, and that
signal acts only through ``lock_drop`` and ``lock_pass``. Both are qualified
by ``both_good`` and select an action only while ``locked_state`` is set.

While the matcher is locked, the two streams leave their FIFOs in step. As
long as it stays locked, a main beat passes only while the reference is a
symbol ahead, and a reference beat is dropped only while the main stream
already waits at the next start of symbol. Because each checker judges every
in-sequence beat against the index after the one before it, the two heads can
never stand in one symbol with the reference behind. The "reference behind"
row of section 9.2 of the block specification is therefore reached only across
a symbol boundary, where ``symbol_difference`` decides and ``index_behind`` is
not read. No input sequence, legal or not, reaches the mutant's change, so it
was answered with a proof rather than a testbench run, and the design was not
changed.

1. Property and lemmas
======================

The proof runs on ``sic_port_align`` with ``sic_edge_skid``,
``sic_beat_fifo``, ``sic_stream_checker`` and ``sic_clock_gate``, inside the
wrapper ``formal/align_proof.sv``. The property alone is not inductive, so the
job proves it together with the lemmas below, all at once. The checker
``formal/align_chain.sv`` is instantiated once for each stream and keeps the
last beat taken from its head.

=====================  ==========================================================
Assertion              Statement, in every cycle out of reset
=====================  ==========================================================
``index_behind_zero``  While locked with both heads in sequence and in one
                       symbol, ``index_behind`` is 0
``lemma_compare``      While either head is valid, ``index_behind`` and
                       ``index_equal`` equal the comparison of the head indices
``lemma_lead``         While locked, ``symbol_lead`` is 0
``lemma_position``     While locked, the last beats taken from the two heads are
                       in sequence at one index, or a head holds a start of
                       symbol
``lemma_shape``        The FIFO fill count, pointers and head valid agree
``lemma_order``        From the last beat taken, through the head, to the newest
                       entry, each beat follows the one before it by the
                       checker's rules
``lemma_checker``      The checker's state and next index agree with the newest
                       beat it judged
=====================  ==========================================================

Taking ``lemma_position`` out leaves the induction step failing on
``index_behind_zero``, which was run once to confirm that the lemmas carry the
proof.

2. Assumptions and model
========================

Every input of the unit is free in every cycle, apart from the two
assumptions below. The streams need not keep TVALID, TDATA or TUSER stable,
nor send indices in order, and ``timeout`` may take any value, 0 included,
which the register bridge never gives.

=======================  ====================================================
Assumption               Reason
=======================  ====================================================
``rst_n`` low in the     The unit starts from the core reset (section 2.1).
first cycle              Later resets may come in any cycle.
``scan_en`` low          The function is defined only with ``scan_en`` low
                         (section 2.4).
=======================  ====================================================

A formal step is one ``clk`` cycle, so every input changes only at a rising
edge. The clock gate cell opens its latch while the clock is low, so a flop
behind it loads at a rising edge exactly when GATE or SCE was high before that
edge. ``formal/clock_gate_enables.py`` replaces each gate with that enable on
the ungated clock and stops on any gated clock that reaches anything but the
clock pin of a rising-edge flop. The asynchronous resets take effect in the
cycle in which they are asserted. The unit's own immediate assertions are
taken out of the job and are left to the testbench, so ``error_valid`` is
free.

3. Results
==========

The job is ``formal/align_proof.sby``. Run 13 is ``make prove_align
prove_align_case`` in a fresh clone of commit ``f854671``, with an empty build
folder. Every task runs on smtbmc with Z3.
The proof covers no wide sum, since the datapath lies outside the cone of the
assertions. The tasks gave the results below.

==============  ======================  ==============================  ======
Task            Mode                    Result                          Time
==============  ======================  ==============================  ======
``prove``       k-induction, depth 1    passed, base case and step      72 s
``reach``       cover, depth 16         3 of 3 covers reached           3 s
``bad_case``    bounded, depth 16       ``index_behind_zero`` fails     2 s
                                        at step 6
==============  ======================  ==============================  ======

The two targets took 80 s together. The base case and the induction step run
as two processes side by side, and earlier runs of the same job took 62 to
70 s for the proof. The covers show that
the property's condition is reached with a beat after the start of symbol
(step 5), that a reference beat behind by a symbol is dropped while locked
(step 6), and that ``index_behind`` is 1 with both heads valid while searching
(step 4). The flop itself is therefore not constant. Only its reading is
unreachable.

.. code-block:: text

   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   summary:   reached cover statement align_proof.cover_index_behind ... step 4
   summary:   reached cover statement align_proof.cover_locked_next ... step 5
   summary:   reached cover statement align_proof.cover_locked_drop ... step 6
   DONE (PASS, rc=0)

4. Failing case
===============

``tests/cases/align_timeout_keeps_lock.sed`` takes ``expire`` out of
``to_search`` in a copy of the unit, so a reference timeout passes the waiting
main beat but leaves the matcher locked. ``make prove_align_case`` runs the
property alone on that copy and passes only if it fails there. In the trace
both starts are matched at step 4, the main beat at index 1 is passed by the
timeout at step 5 with no reference beat present, and at step 6 the reference
beat at index 1 stands behind main index 2 in the same symbol.

.. code-block:: text

   summary:   failed assertion align_proof.index_behind_zero at align_proof.sv:183.9-183.59 step 6
   DONE (FAIL, rc=2)

5. Not run
==========

The mutation check was not run again. Its own equivalence proof starts from
zeros, leaves every input free and gives up after about a minute, so it is
expected to list mutant 110 as a survivor still. No sign-off run was made,
since no file that the sign-off command reads has changed. ABC's PDR on the
property alone, with no lemmas, reached frame 13 and was stopped after about
20 minutes without an answer. A first form of ``lemma_order``, which read the
FIFO entries through the read pointer, left Z3 without an answer after 15
minutes at depth 3. The form slot by slot, with fixed indices, is the one
committed.
