.. =============================================================================
.. 19_matcher_wait_proof.rst -- matcher proofs of the timeout ECO
.. =============================================================================

================================================
Run 19: matcher proofs of the timeout ECO
================================================

The ECO of release 1.2 changes the matcher's timeout rule so that reference
drops no longer restart the count of a waiting main beat. The matcher patch
holds version 2 of that rule. The count belongs to the waiting beat, the
matcher takes no action without output credit while a main beat waits at
it, and a reference start counts only while the main FIFO head is empty.
Run 19 proves the rule's bounds on the patched copy of the alignment unit,
shows that the frozen unit of release 1.1 fails them, and runs the
alignment proof of run 13 again on the patched copy. It also answers
whether the 3-bit ``symbol_lead`` can overflow where it is read. The proofs
run on the copy that ``make eco_src`` builds from the frozen sources and
the patches of ``eco/``. The frozen sources are unchanged.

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
``rtl/``. The results of ``make prove_wait_eco`` are listed below, with the
stall tasks of section 3.

==================  ===========  ====================  ==========================  ====
Task                Design       Mode                  Result                      Time
==================  ===========  ====================  ==========================  ====
``prove``           patched      k-induction, depth 1  passed, base case and step  1 s
``reach``           patched      cover, depth 24       7 of 7 covers reached,      6 s
                                                       steps 6 to 10
``frozen_wait``     release 1.1  bounded, depth 24     ``wait_bounded`` fails at   1 s
                                                       step 5
``frozen_locked``   release 1.1  bounded, depth 24     ``wait_bounded_locked``     2 s
                                                       fails at step 7
``frozen_stall``    release 1.1  bounded, depth 24     ``stall_no_action`` fails   4 s
                                                       at step 10
``stall_case``      patched,     bounded, depth 16     ``stall_no_action`` fails   12 s
                    edited                             at step 11
==================  ===========  ====================  ==========================  ====

The whole target took 29 s. The frozen bound tasks run without the lemma,
without ``expire_in_time`` and without ``stall_no_action``, so they judge
the bound alone, and the target passes only if each failing task fails on
its own assertion. ``stay_counts`` is kept there and holds up to the
failing step, so the failing cycles are counting cycles of the rule. The
two traces show the two faults of release 1.1. In ``frozen_wait`` TIMEOUT 0
is read, a main start reaches the matcher at step 4 together with a
reference beat without a start flag, the beat is dropped and reloads the
timer, and at step 5 the start is still there after one counting cycle. In
``frozen_locked`` both starts match at step 4, the next main start arrives
at step 6 while the reference head is still at index 2 of the earlier
symbol, the drop of that beat reloads the timer, and at step 7 the start is
still there. With TIMEOUT held at 4 in a trial run, the same failures came
at steps 8 and 10, each after four counting cycles of which one dropped a
reference beat.

The covers show the new rule at work on the patched unit. While locked, a
main start that has already seen one reference beat behind dropped expires
in its third counting cycle together with the drop of a second one (step
8). While searching, a main start expires in the cycle in which a
reference beat without a start flag is dropped (step 6). A beat reaches its
last counting cycle with TIMEOUT 4 (step 7), and a main start that counted
while locked expires after the change to searching (step 8).

Taking ``lemma_wait_left`` out leaves the induction step failing on
``wait_bounded``. Five changes to a copy of the patched unit were each
caught by a bounded run of the assertions at depth 24, without the lemmas,
as the table below lists. The steps are those of the main assertions alone.
With the reference start assertions of section 5 kept as well, the two
changes to the expiry cycle are caught first by ``ref_expire_in_time`` at
step 4.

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

3. No action without credit
===========================

The second property holds the matcher still while output credit is out.

   In a cycle without output credit, with a main beat at the matcher while
   locked or a main start at the matcher while searching, no beat leaves
   (no match, pass or drop) and ``locked_state``, ``symbol_lead`` and
   ``wait_left`` keep their values.

The wrapper registers the beats that left and the three registers in every
cycle, and ``stall_no_action`` compares them in the cycle after a stalled
one. The other cases of the rule are outside the property: with the main
FIFO head empty while locked an out-of-sequence reference beat is still
dropped, and while searching with a main beat without a start flag at the
matcher reference beats without a start are dropped with or without credit.
The assertion is proved in the ``prove`` task of section 2. Two covers of
the ``reach`` task show both kinds of stall. A locked main beat keeps a
reference beat behind while credit is out (step 9), and a main start keeps a
reference beat without a start flag while searching (step 10). In both, the
five output credits are in use, with ``m_axis_out_tready`` held low.

Both failing cases come from a stall while locked. In ``frozen_stall`` the
starts match at step 4 and the next four beats match in steps 5 to 8 with
the output ready low. At step 9 both heads hold beats out of sequence, and
the release 1.1 matcher drops the reference beat and returns to searching
without credit. In ``stall_case`` the job applies
``tests/cases/matcher_drop_without_credit.sed`` to the copy, which takes the
credit term out of ``lock_drop``. After the same matches, a main start waits
at step 10 without credit while the reference head is at index 10 of the
earlier symbol, and the edited matcher drops it.

4. Alignment proof on the patched unit
======================================

``make prove_align_eco`` runs the job of run 13 from the patched copy, with
the symbol lead covers of section 1 added by ``eco/align_proof_lead.patch``.
The results are listed below, beside those of release 1.1 on the same
machine.

==============  ==============================  ==============================
Task            Release 1.1 (``prove_align``)   Patched copy
==============  ==============================  ==============================
``prove``       passed, 39 s                    passed, 51 s
``reach``       3 of 3 covers, 2 s              6 of 6 covers, 5 s
==============  ==============================  ==============================

The whole target took 59 s. The property ``index_behind_zero`` and the
lemmas of run 13 therefore hold on the patched unit as well.

5. Reference start wait
=======================

While searching, a reference start is the waiting beat when no main start
is at the matcher, and it counts a cycle only while the main FIFO head is
empty. A main beat without a start flag that passes meanwhile neither
counts nor restarts the count. The property is stated for that start.

   A reference start leaves the matcher no later than in its TIMEOUT-th
   counting cycle, where TIMEOUT is the value read in the last cycle
   before it became the waiting beat and 0 acts as 1. It expires in
   exactly that cycle and in no other.

The monitor counts the counting cycles of the reference start at the
matcher. Its count restarts, and TIMEOUT is read, after every cycle in
which the start is not the waiting beat or leaves, so a start that becomes
the waiting beat again would begin a fresh count. The assertions are
listed below.

===========================  ==================================================
Assertion                    Statement, while a reference start waits
===========================  ==================================================
``ref_wait_bounded``         The count is below TIMEOUT
``ref_expire_in_time``       The start expires if and only if the cycle
                             counts and the count is TIMEOUT - 1
``ref_lemma_wait_left``      ``wait_left`` equals TIMEOUT minus the count
===========================  ==================================================

The results of ``make prove_ref_wait_eco`` are listed below.

================  ===========  ====================  ============================  ====
Task              Design       Mode                  Result                        Time
================  ===========  ====================  ============================  ====
``ref_wait``      patched      k-induction, depth 1  passed, base case and step    4 s
``ref_wait_bmc``  patched      bounded, depth 12,    passed                        22 s
                               without the lemmas
``ref_case``      patched,     bounded, depth 16     ``ref_wait_bounded`` fails    2 s
                  edited                             at step 6
``frozen_ref``    release 1.1  bounded, depth 24     ``ref_expire_in_time`` fails  1 s
                                                     at step 4
================  ===========  ====================  ============================  ====

The whole target took 31 s. Each failing task is judged on its own
assertion, and the target passes only if both fail on it. In ``ref_case``
the job applies ``tests/cases/matcher_ref_restart_on_pass.sed``, so that
every main pass while searching restarts the count of a waiting reference
start. TIMEOUT 0 is read at step 3. At step 4 the reference start reaches
the matcher beside a main beat of index 1,024 or above, received before any
main start, which passes and, by the edit, reloads the timer with 2. The
start counts at step 5 without expiring and is still there at step 6 after
one counting cycle. In ``frozen_ref`` TIMEOUT 0 is read at step 3, and at
step 4 a reference start reaches the matcher beside a main beat without a
start flag and below index 1,024, received before any main start. Release
1.1 counts that cycle for the reference start and expires it, although a
main beat is at the matcher. The late rule of section 9.3 of the block
specification drops the start in the same cycle anyway, so in this trace the
fault shows as an extra timeout counted.

The cover ``cover_ref_expire_after_pass`` of the ``reach`` task shows the
count kept across a pass. TIMEOUT 3 is read at step 3, the reference start
arrives at step 4 beside a main beat out of sequence with its start flag
set, which passes, and the start expires in its third counting cycle at
step 7.

Taking ``ref_lemma_wait_left`` out leaves the induction step failing on
``ref_expire_in_time``. The fault found on the first version of the patch,
where a reference start took over a partly used count after a reference
beat out of sequence was dropped while locked, is closed by version 2,
which reloads the timer on that change unless the main head holds a start.
A trial copy without that reload passed the bounded task at depth 12,
because the case now needs a main beat of index 1,024 or more in sequence
while locked, but the induction step failed on ``ref_lemma_wait_left``.
There the matcher leaves locked by dropping an out-of-sequence reference
beat beside a main beat in sequence, and the reference start that follows
finds ``wait_left`` different from TIMEOUT.

6. Not run
==========

The testbench, the mutation check and the sign-off were not run on the
patched copy in this run. The weaknesses found are listed below.

- The patched unit does not reload the timer when a main start reaches the
  matcher while a reference start waits, although the waiting beat changes
  there. The main start takes over the partly used count. It cannot count
  a cycle before it leaves, since neither start can leave without the
  other while both are at the matcher, so no output changes.
  ``lemma_wait_left`` leaves this case out.
- Both failing cases of ``stall_no_action`` come from a stall while
  locked. The searching side is covered by the proof and a cover only.
- The ``frozen_ref`` trace has a main beat below index 1,024, so the start
  is dropped by the late rule in the same cycle and only the timeout count
  differs.
- The bounds are upper bounds on counting cycles. Cycles without output
  credit are not bounded, a reference start is not bounded in cycles with
  a main beat at the matcher, and the output credit itself is taken from
  the unit.
- While locked, the reference position comes from the matcher's own
  compare, which is the subject of run 13.
- The symbol lead covers reach the pattern 100 by reference starts only,
  not by four main starts in a row.
