.. =============================================================================
.. 19_matcher_wait_proof.rst -- matcher proofs of the timeout ECO
.. =============================================================================

================================================
Run 19: matcher proofs of the timeout ECO
================================================

The ECO of release 1.2 changes the matcher's timeout rule so that reference
drops no longer restart the count of a waiting main beat. Run 19 proves the
new rule's bound on the patched copy of the alignment unit, shows that the
frozen unit of release 1.1 fails it, and runs the alignment proof of run 13
again on the patched copy. It also answers whether the 3-bit
``symbol_lead`` can overflow where it is read. The proofs run on the copy
that ``make eco_src`` builds from the frozen sources and the patches of
``eco/``. The frozen sources are unchanged.

1. Symbol lead
==============

``symbol_lead`` holds the lead of the reference over the main stream in
starts of symbol, as a signed 3-bit count. It is read only through
``symbol_difference``, and every user of that (``lock_match``,
``lock_drop``, ``lock_pass`` and, after the ECO, ``lock_count``) acts only
while ``locked_state`` is set. A match loads the lead with 0 as the matcher
locks. While locked, the starts of the two streams leave together or the
matcher returns to searching, so the lead stays 0 (``lemma_lead``, proved
by induction on release 1.1 in run 13 and on the patched unit here). While
searching, every start that leaves alone moves the lead, and it can take
any value. Reference starts that time out one after another take it from
+3 to the pattern 100 (-4) at step 8, a main start that times out takes it
on from 100 to 011 at step 9, and a lock taken with the lead at 100 is
reached at step 8 and starts from 0. With ``locked_state`` held at 0,
synthesis removes ``symbol_lead`` and all of its logic as unread, while
with it held at 1 the lead stays. The lead can therefore reach neither +4
nor -4 in a state where it is read, because it is 0 there, and its wrap
while searching changes no decision. Three bits suffice.

The evidence is listed below.

================================  =============================================
Check                             Result on the patched unit
================================  =============================================
``lemma_lead`` (prove task)       proved by induction at depth 1, with the
                                  lemmas of run 13
``cover_lead_wraps_up``           reached at step 8, lead 011 to 100
``cover_lead_wraps_down``         reached at step 9, lead 100 to 011
``cover_lead_wrapped_lock``       reached at step 8, ``to_lock`` with lead 100
``locked_state`` held at 0        ``symbol_lead`` removed as unread logic
``locked_state`` held at 1        ``symbol_lead`` kept, so the check can fail
================================  =============================================

2. Bounded wait of a main beat
==============================

The property is stated for the beat at the head of the main FIFO, which is
the beat at the matcher.

   A main beat leaves the matcher no later than in its TIMEOUT-th counting
   cycle, counted as the new rule defines and across changes between
   locked and searching, where TIMEOUT is the value read when its count
   restarted and 0 acts as 1. An expiry of a main beat comes in exactly
   that cycle.

The wrapper ``eco/wait_proof.sv`` counts, for the beat at the head, the
cycles with output credit in which it stayed. Its count restarts, and
TIMEOUT is read, in every cycle in which the head leaves or is empty. The
assertions are listed below.

=========================  ===================================================
Assertion                  Statement, while a main beat is at the head
=========================  ===================================================
``wait_bounded``           The count is below TIMEOUT
``wait_bounded_locked``    The same, in locked cycles only
``expire_in_time``         An expiry of the main beat comes when the count is
                           TIMEOUT - 1
``stay_counts``            A cycle with credit in which the beat stays is a
                           counting cycle of the rule
``lemma_wait_left``        ``wait_left`` equals TIMEOUT minus the count,
                           except for a main start that meets a reference
                           start already waiting while searching, which
                           leaves only by its match
=========================  ===================================================

Because ``stay_counts`` holds, the monitor's count equals the rule's count
for every beat still at the head, and the bound is the rule's bound. Every
input is free in every cycle apart from the two assumptions of run 13 (core
reset in the first cycle, ``scan_en`` low), so the reference stream, the
output ready, ``pipeline_busy`` and ``timeout`` take any value, and later
resets may come in any cycle. The job is ``eco/wait_proof.sby``, on smtbmc
with Z3. The patched tasks read the copy, and the frozen tasks read
``rtl/``. The results are listed below.

==================  ===========  ====================  ==========================  ====
Task                Design       Mode                  Result                      Time
==================  ===========  ====================  ==========================  ====
``prove``           patched      k-induction, depth 1  passed, base case and step  2 s
``reach``           patched      cover, depth 24       4 of 4 covers reached,      4 s
                                                       steps 6 to 8
``frozen_wait``     release 1.1  bounded, depth 24     ``wait_bounded`` fails at   2 s
                                                       step 5
``frozen_locked``   release 1.1  bounded, depth 24     ``wait_bounded_locked``     2 s
                                                       fails at step 7
==================  ===========  ====================  ==========================  ====

The frozen tasks run without the lemma and without ``expire_in_time``, so
they judge the bound alone, and ``make prove_wait_eco`` passes only if both
fail on their own assertion. ``stay_counts`` is kept there and holds up to
the failing step, so the failing cycles are counting cycles of the rule. The two traces show the
two faults of release 1.1. In ``frozen_wait`` TIMEOUT 0 is read, a main
start reaches the matcher at step 4 together with a reference beat without
a start flag, the beat is dropped and reloads the timer, and at step 5 the
start is still there after one counting cycle. In ``frozen_locked`` both
starts match at step 4, the next main start arrives at step 6 while the
reference head is still at index 2 of the earlier symbol, the drop of that
beat reloads the timer, and at step 7 the start is still there. With
TIMEOUT held at 4 in a trial run, the same failures came at steps 8 and 10,
each after four counting cycles of which one dropped a reference beat.

The covers show the new rule at work on the patched unit. While locked, a
main start that has already seen one reference beat behind dropped expires
in its third counting cycle together with the drop of a second one (step
8). While searching, a main start expires in the cycle in which a
reference beat without a start flag is dropped (step 6). A beat reaches its
last counting cycle with TIMEOUT 4 (step 7), and a main start that counted
while locked expires after the change to searching (step 8).

Taking ``lemma_wait_left`` out leaves the induction step failing on
``wait_bounded``. Five changes to a copy of the patched unit were each
caught by a bounded run of the assertions at depth 24, without the lemma,
as the table below lists.

=================================================  ====================  ====
Change                                             Failing assertion     Step
=================================================  ====================  ====
expiry one counting cycle late                     ``wait_bounded``,     5
                                                   ``expire_in_time``
reference drops restart the count while locked     ``expire_in_time``    7
any reference beat stops the count while           ``wait_bounded``,     5
searching                                          ``expire_in_time``
a reference beat behind stops the count while      ``wait_bounded``,     7
locked                                             ``expire_in_time``
expiry one counting cycle early                    ``expire_in_time``    4
=================================================  ====================  ====

3. Alignment proof on the patched unit
======================================

``make prove_align_eco`` runs the job of run 13 from the patched copy, with
the symbol lead covers of section 1 added by ``eco/align_proof_lead.patch``.
The results are listed below, beside those of release 1.1 on the same
machine.

==============  ==============================  ==============================
Task            Release 1.1 (``prove_align``)   Patched copy
==============  ==============================  ==============================
``prove``       passed, 39 s                    passed, 32 s and 54 s
``reach``       3 of 3 covers, 2 s              6 of 6 covers, 4 s and 5 s
==============  ==============================  ==============================

The two runs on the patched copy differ in time only, with other jobs
sharing the machine.

The property ``index_behind_zero`` and the lemmas of run 13 therefore hold
on the patched unit as well.

4. Reference start wait
=======================

The patch leaves one fault in the wait of a reference start. While locked,
a reference beat out of sequence is dropped and returns the matcher to
searching, and the patch no longer reloads the timer there. When the main
head holds a beat without a start flag, that beat is not the waiting beat
once searching, and a reference start at the matcher in the next cycle
takes over the timer as the main beat left it. It then expires after
TIMEOUT less the main beat's counting cycles, and release 1.1 reloaded the
timer at that drop. The restart list of the new rule does not name this
case, in which the waiting beat changes without leaving. The task ``ref_wait_bmc`` shows it at step 6 with
TIMEOUT read as 65,534 at step 5. Both starts match at step 4, the main
beat of index 2 counts one cycle at step 5 while an out-of-sequence
reference beat is dropped, and at step 6 a reference start expires in its
first counting cycle. With TIMEOUT held at 4 in a trial run, the reference
start expired at step 8 after three counting cycles of the main beat.

In these short traces the main beat has an index below 1,024, so the late
rule of section 9.3 of the block specification drops the reference start in
the same cycle anyway, and the fault shows only as an extra timeout
counted. Further into a symbol, with the main beat at an index of 1,024 or
more, the reference start itself is dropped early and the lock is lost for
a symbol. That case lies more than 500 cycles from reset and was not reached
by a bounded run. A bounded run of 20 steps with TIMEOUT held at 4, which
excluded the late drops, passed after 17 minutes.

``make prove_ref_wait_eco`` runs the two reference tasks, ``ref_wait`` (by
induction with the lemma ``ref_lemma_wait_left``) and ``ref_wait_bmc``
(bounded, depth 12, without it), and it fails on the patched copy. It stays
as a listed miss. A trial change to the patched copy that also reloads the
timer on such a drop, unless the main head holds a start, is listed below.

.. code-block:: verilog

   wire timer_load = locked_state ? (main_go || !main_fifo_valid || (ref_head_bad && !main_head_start))
                                  : search_restart;

With it, ``prove``, ``reach``, ``ref_wait`` and ``ref_wait_bmc`` passed and
the alignment proof passed in 56 s. That change is not part of the ECO
patch.

5. Not run
==========

``make prove_ref_wait_eco`` fails, as section 4 gives. The testbench, the
mutation check and the sign-off were not run on the patched copy. The
symbol lead covers reach the pattern 100 by reference starts only, not by
four main starts in a row. The monitor reads TIMEOUT also while a reference start waits
with the main head empty, where the rule reads it only once the reference
start leaves. A main beat that arrives there cannot count a cycle before it
leaves, since it either meets the reference start or passes. The bound is
an upper bound on counting cycles. Cycles without output credit are not
bounded, and the output credit itself is taken from the unit. While locked,
the reference position comes from the matcher's own compare, which is the
subject of run 13.
