.. =============================================================================
.. 12_bench_boundaries.rst -- testbench at the timeout and the 1,024 window
.. =============================================================================

=================================================
Run 12: testbench at the timeout and index 1,024
=================================================

The matcher has two edges at which its outcome turns on a single cycle. A
beat that waits for the other stream expires after TIMEOUT cycles, and while
searching a reference start is dropped at once or kept waiting depending on
whether the main beat beside it has an index below 1,024. Before this run
the testbench kept every scenario clear of both edges, so a fault of one
cycle or one beat there could not fail a test.

1. Cause
========

The reference model worked on transactions. The bench judged each wait from
stream silence at the ports and passed the model a late flag, and it failed
any wait within 16 cycles of TIMEOUT as too close to judge. The model
applied the 1,024 rule in the order in which the bench pushed beats at the
ports. The block compares the beats at the matcher two edges later, so the
model and the block disagreed by one beat there, and the stimulus avoided
reference starts near main index 1,024 while searching. The block
specification did not say either whether a wait of exactly TIMEOUT cycles
expires.

2. Fix
======

Section 9.6 of the block specification now places a beat at the matcher
from its port transfer, lists the cycles that each waiting beat counts and
when the count restarts, and makes a wait of exactly TIMEOUT cycles an
expiry. The 1,024 rule compares the beats that are at the matcher in the
same cycle. Section 9.5 adds that the first start after a core reset, or
after main beats out of sequence, is held behind the beat ahead of it, which
moves a wait by one cycle. These statements follow what the RTL of the
matcher does, and no RTL file was changed.

The model now holds the edge and skid registers, both FIFOs, the output
credits, the short-symbol hold and the timeout count, and the bench clocks
it at every rising edge with the transfers of the three ports. The late
flags and the 16-cycle margin are gone. The bench also checks TREADY of both
inputs in every cycle and the edge of every output transfer against the
model, so each matcher decision is checked in its own cycle and not only in
the data and order of the output.

3. Runs added
=============

The directed scenarios below were added to two existing runs, because the
sign-off command takes at most twelve runs. Every scenario checks its
specified outcome, the timeout counter and STATUS, on top of the bit and
cycle comparison with the model.

===================  =================================  ========================  =============================
Run                  Scenario                           Points                    Specified outcome
===================  =================================  ========================  =============================
``cyclic_prefix``    locked main beat, reference beat   waits 255, 256, 257 at    matched below TIMEOUT, else
                     40 late                            TIMEOUT 256, and 36, 37,  one timeout and the rest of
                                                        38 at TIMEOUT 37          the symbol unmatched
``cyclic_prefix``    main start waiting while           as above                  locked below TIMEOUT, else
                     searching                                                    one timeout, symbol unmatched
``cyclic_prefix``    reference start waiting while      as above                  locked below TIMEOUT, else
                     main beats above 1,024 pass                                  two timeouts, symbol unmatched
``sequence_errors``  reference start sent with main     every beat from index     dropped at once below 1,024
                     beat 1024 + 2 x offset while       992 to 1,056 at TIMEOUT   (one timeout later for the
                     searching                          600                       main start), else locked
``sequence_errors``  as above                           1,022 and 1,024 at        one timeout below 1,024, two
                                                        TIMEOUT 256               from 1,024
``sequence_errors``  as above, output at half rate      index 1,032 to 1,064      compared with the model only
                                                        in steps of 8
===================  =================================  ========================  =============================

The model check adds the same waits and both sides of 1,024 at model level,
and a reference start whose wait reaches TIMEOUT in the cycle in which a
main beat below 1,024 passes, which counts the timeout.

4. Results
==========

The sign-off groups were run on commit ``9b9a784`` and again on
``1965842``, which only gives the bench cycle count and the model edge count
an explicit start value. Both gave the same results. The coverage group was
also run on ``469ae7e``, the commit before this work, for the figures
before. ``make model_check`` gave 212 checks with none failed. The bench and
coverage groups of ``1965842`` reported the lines below.

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 104 s
   lines pass 100 % (at least 90), 795 of 795 covered
   branches pass 99.096 % (at least 90), 329 of 332 covered

The two runs that carry the new scenarios ended as follows.

.. code-block:: text

   CHECKED cyclic_prefix: 11151 output beats compared bit for bit (8096 matched, 0 lost in resets)
   CHECKED cyclic_prefix: counters main errors 12, reference errors 0, timeouts 16, drops 0
   CHECKED sequence_errors: 43055 output beats compared bit for bit (14733 matched, 10 lost in resets)
   CHECKED sequence_errors: counters main errors 41, reference errors 0, timeouts 28, drops 724
   NOTE sequence_errors: reference start with main index 1032, TIMEOUT 600, ready 10: 0 beats matched, 1 timeouts
   NOTE sequence_errors: reference start with main index 1040, TIMEOUT 600, ready 10: 0 beats matched, 2 timeouts

With the output at half rate the main port is held, so the reference start
meets an earlier main beat than the one sent with it. The change of outcome
then lies between port indices 1,032 and 1,040. In these scenarios a waiting
start expires, because the main stream needs more than 600 cycles to reach
its next start.

The block met the specification at every point, so nothing was added to the
pending list. To see that the new checks can fail, two wrong models were
built outside the repository and run once. A timer that expires one cycle
early failed both runs on a TREADY and an output-edge comparison. A 1,024
rule moved to 1,026 failed ``sequence_errors`` in the window scenarios and
passed ``cyclic_prefix``, which has no reference start near 1,024. The first of
them is kept as a case of the model check. ``make model_check_case`` applies
it to a copy of the model and passes only when ten of the model's timing
checks fail, among them the wait of TIMEOUT - 1.

The table below compares the bench before and after this run.

===============================  ===================================  ===================================
Item                             Before                               After
===============================  ===================================  ===================================
Wait within 16 cycles of         failed as too close to judge, none   18 directed waits at TIMEOUT - 1,
TIMEOUT                          in any run                           TIMEOUT and TIMEOUT + 1, passed
Reference start within 16        avoided by the stimulus              40 directed scenarios, passed
beats of main index 1,024
Matcher decision checked         data and order of the output         also TREADY in every cycle and the
                                                                      edge of every output transfer
Timeouts decided by              bench, from stream silence           model, cycle by cycle
Model self-check                 pass                                 212 checks, pass
RTL simulation time, 12 runs     6.9 s                                7.9 to 8.9 s
Line and branch coverage         100% and 98.8% (328 of 332)          100% and 99.1% (329 of 332)
Mutants caught                   30 of 30, 19 of 20 (README)          30 of 30, 19 of 20
===============================  ===================================  ===================================

5. Mutants
==========

The mutant group was run on both commits and took 4 to 5 minutes. The lines
below are those of ``1965842``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 246 s
   all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   note: survivor 110 (control): rtl/sic_port_align.v:318: u_align.index_behind stuck at 0

The score and the survivor are those that the README records. The survivor
would treat a reference beat behind the main beat in the same symbol as
ahead of it, a case that the README describes as unreachable by any legal
input while locked. The new scenarios do not reach it either. The branch
that the new runs add to the coverage is the judgement of a start flag on a
nonzero index as a sequence error (``sic_stream_checker``), which the bench
reached first through the error beats that open the searching scenarios.

6. Not checked
==============

The gate-level group was run on ``1965842`` with a netlist synthesized from
the unchanged RTL. All twelve runs passed on it from three random starts and
from all ones, with the cycle checks of this run in force. No layout was
built, so the item for the final netlist failed for want of its files and
was not judged, and the rest of the sign-off command was not run. A
TIMEOUT write while beats pass is left free by the interface specification
and has no scenario. TIMEOUT 0 and 1 are covered only by run
``band_control``. The hold after a short symbol is compared cycle by cycle
in run ``short_symbols`` but has no directed sweep of its 12 edges. A main
start that waits while reference beats keep arriving can hold the main port
for longer than TIMEOUT, because each dropped reference beat restarts its
count. Section 9.6 now states this. Run ``sequence_errors`` shows it after
a lost reference start flag, where the main port is held for 1,024 cycles,
as it was before this run.
