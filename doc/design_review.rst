.. =============================================================================
.. design_review.rst -- review findings and the tests that cover them
.. =============================================================================

=============================
Oolong-SIC design review
=============================

1. Scope
========

The architecture plan was reviewed against the statement of work before any
design work, by readers who had no part in writing it. A second reading of the
plan and the requirements followed and added cases C1 to C5. Every finding
below holds a failing case that was worked through by hand. The fixes are part
of the Oolong-SIC block specification, and each row names the testbench run or
flow run that covers it.

2. Findings of the first review
===============================

The table below lists the first review's findings. A state of "open" means
that the covering test or run has not passed yet.

.. list-table::
   :header-rows: 1
   :widths: 5 6 38 30 21

   * - Row
     - Sev.
     - Failing case
     - Fix
     - Covered by, state
   * - R1
     - high
     - With ``m_axis_out_tready`` captured in a flop the output head learns of
       a transfer one cycle late, so it repeats a beat or drops TVALID every
       other cycle (75 Mbin/s). With TREADY 1, 1, 0 it repeats one beat and
       loses the next.
     - TREADY drives the head's load enable directly. A registered copy feeds
       the credit count.
     - Bench runs ``workload`` (150.00 Mbin/s) and ``backpressure`` (every
       beat once and in order); passed
   * - R2
     - high
     - The macros have pins on all four faces. With a flush row the end
       macros' west and east faces lay on the core edge and 32 pins could not
       be reached.
     - 30 um end channels and gaps of about 86 um. The real pin faces are in
       section 12 of the block specification.
     - Floorplan check (every face has a channel); global route without
       overflow; sign-off routing check without an open; passed on the first
       routed layout
   * - R3
     - high
     - A 256-cycle timeout that ran through every cyclic-prefix gap (375 cycles
       at 5 us) tripped in each symbol with the reference two beats late, so no
       symbol was cancelled in steady state.
     - The timeout counts only while a main beat waits with output credit and
       no reference beat.
     - Bench run ``cyclic_prefix`` (gaps of 375 cycles, reference 2 beats
       late, no error counted); passed
   * - R4
     - high
     - A lost main start flag, or a core reset between the two streams' start
       beats, left the reference a whole symbol ahead, stalled its port for a
       symbol and cancelled every later symbol with the wrong reference.
     - Locked and searching states, starts paired within the timeout (section
       9.3 of the block specification).
     - Bench run ``sequence_errors`` (lost flags on each stream, index
       errors, reset between start beats); passed
   * - R5
     - high
     - ``reg_rst_n`` reset the core half of the bridge in the setup window of a
       pending write, leaving a value nobody wrote, and ``rst_n`` clearing the
       acknowledge toggle could read as an acknowledge.
     - ``reg_rst_n`` resets the register half only. ``rst_n`` clears both
       toggles together through a reset synchronizer in ``reg_clk``.
     - Bench runs ``core_reset``, ``register_reset`` and ``both_resets``; the
       crossing check of sign-off; passed
   * - R6
     - high
     - After a 6-beat symbol the new read of bin 0 used the weight from before
       the previous update. After a 12-beat symbol a port-1 read met the port-0
       write of the same word.
     - The first beat after a short symbol waits ahead of its weight read until
       no beat of the earlier symbol is in flight (see C5).
     - Bench run ``short_symbols`` (1 to 16 beats, weights compared bit for
       bit); the read-write assertion in the state banks; passed
   * - R7
     - medium
     - Counted transfer to transfer the pipeline took 7 cycles, not 6, so the
       spare cycle did not exist.
     - Latency is defined transfer to transfer, and the subtraction is folded
       into the final adder.
     - ``FIGURE latency_cycles`` of the ``workload`` run (6) against the goal
       of 7; passed
   * - R8
     - medium
     - A 3,000 x 2,000 um core held 37.9% macros, leaving 4 to 5.5 um2 per
       non-flop cell at 45%.
     - First core about 3,050 x 2,035 um, set again from the first placement.
     - Utilization from the floorplan check after placement (43.6%); the
       outline is set again at RTL freeze
   * - R9
     - medium
     - ``cells = 74000`` lets synthesis reach 111,000 logic cells.
     - None. The figure is the size check's ceiling. The placed count is
       tracked against 37,000.
     - Placed-cell count in the README (34,333 before clock trees); tracked

3. Cases of the second reading
==============================

The second reading found the cases below. Each held for the architecture plan
and is fixed in the block specification.

.. list-table::
   :header-rows: 1
   :widths: 5 6 38 30 21

   * - Row
     - Sev.
     - Failing case
     - Fix
     - Covered by, state
   * - C1
     - high
     - A clear mark dropped after a band's "next pass" even when the reference
       timed out inside the band, so bins that were never written reached the
       output with power-up SRAM words. A disabled band's pass dropped the mark
       in the same way.
     - The active mark drops only after a complete, enabled, matched pass of
       all 32 beats, and after the last write lands (section 8.2).
     - Bench run ``band_control`` (clear passes cut by timeouts, disabled
       band); the model flags any output that depends on an unwritten word;
       passed
   * - C2
     - high
     - While searching, starts had to arrive within 8 beats of each other, so
       a reference lagging or leading by 30 beats never locked.
     - The first start to arrive waits for the other stream's start, for at
       most the timeout (section 9.3).
     - Bench run ``cyclic_prefix`` (lag and lead of 30 beats, each locking
       at the first start); passed
   * - C3
     - high
     - Output back-pressure pushed in-sequence reference beats "more than 8
       beats ahead", which the plan dropped, and a long stall tripped the
       timeout although the reference beat was present.
     - In-sequence reference beats are held however far ahead, and the timeout
       counts only with output credit and no reference beat (section 9.2).
     - Bench run ``output_stall`` (300 cycles, reference ahead, no drop and
       no timeout); passed
   * - C4
     - high
     - ``reg_rst_n`` reset the request toggle, so the core saw a new request
       and repeated the last write (a band clear).
     - The request toggle and the acknowledge synchronizer are not reset by
       ``reg_rst_n``, and a request starts only when both toggles agree
       (section 2.2).
     - Bench run ``register_reset`` (one clear, then a register reset; the
       band is not cleared again); unit bench of the bridge; passed
   * - C5
     - high
     - With the reference late, the next symbol's first beat was released
       while the short symbol's beats still waited in the main FIFO, read the
       weight before its update and lost that update.
     - The hold waits until the FIFO, the matcher and both pipelines hold no
       beat of the short symbol (section 9.5).
     - Bench run ``short_symbols`` with the reference late, including a long
       symbol followed by symbols of 1 to 6 beats; passed

4. Findings on the implementation
=================================

The signed-off layout of run 07 was read against the block specification
after sign-off. The findings below were fixed at their cause, or the
specification was corrected with the measured reason. A state of "open"
means that the covering check still fails and the item stands in the pending
list.

.. list-table::
   :header-rows: 1
   :widths: 5 6 38 30 21

   * - Row
     - Sev.
     - Failing case
     - Fix
     - Covered by, state
   * - I1
     - medium
     - The ``clk`` tree had 0.380 ns of skew at ss against the 0.15 ns of the
       specification, no stated structure, and a slew aim applied at ss. With
       a clock-path limit at the ss value of the 150 ps typical bar
       (0.225 ns), 360 of its pins were over at ss.
     - Trunk from the west pin to a tap at the middle of the core, branch
       buffers in the macro gaps, gates at their registers (section 2.5). The
       constraints limit clock paths to 0.225 ns. The skew figure of the
       specification is corrected to the measured one, with its cause.
     - Runs 09 and 15, own clock-tree and clock-slew checks; the slew miss
       that stayed open is row I8, closed in run 17
   * - I2
     - medium
     - Run 07 placed all 256 SRAM read registers 221 to 894 um from their
       dout1 pins (limit 100 um) and 212 of 344 port-0 registers outside the
       outer band beside their macro. No check measured either.
     - Regions built from each macro's pins: read registers in a 20 um strip
       along dout1, level with their pins, and port-0 registers in a 30 um
       strip at the outer core edge.
     - Floorplan check group ``banks`` in CI, with its failing case; run 08:
       worst read register 24.8 um from its pin; passed
   * - I3
     - high
     - No record gave the SRAM read slack at ss. The readback path from dout0
       had 3.074 ns in run 07 and 2.795 ns in run 10, under the 3 ns margin.
       SRAM inputs reached 1.233 ns of slew on a view characterized to
       0.04 ns, and SRAM hold checks had no margin on a typical-only view.
     - Own SRAM check on every corner. The 3 ns read margin is kept, with
       its derivation (section 14.5.1). Readback pair registers and their
       selects stand in a strip along the dout0 pins. SRAM inputs are held
       to 0.14 ns and SRAM pins get 0.16 ns of hold margin.
     - ``make check_sram_margins`` and its failing case; runs 10 and 15;
       passed (estimates)
   * - I4
     - medium
     - The scan bypass of each reset synchronizer was an RTL select that
       synthesis built of general gates, so an asynchronous reset passed
       through unknown logic.
     - The bypass is one mux2_1 and the register-half reset join one and2_1,
       each a kit cell inside a wrapper, kept through synthesis.
       ``test_mode`` still reaches five register-half flops by two paths,
       which shift mode needs.
     - Run 11: bench, equivalence, crossings, four-state reset check; passed
   * - I5
     - medium
     - The bench kept every wait 16 cycles clear of TIMEOUT and no reference
       start near main index 1,024 while searching, so a fault of one cycle
       or one beat at either edge could not fail a test.
     - Section 9.6 of the block specification fixes both edges cycle by
       cycle. The model follows it, and the bench checks TREADY and every
       output edge against it.
     - Runs ``cyclic_prefix`` and ``sequence_errors`` and the model check's
       failing case (run 12); passed
   * - I6
     - low
     - The mutant that holds ``u_align.index_behind`` at 0 survives every
       testbench run.
     - None in the design. A proof by induction shows the flop is 0 wherever
       it is read, so the mutant changes no output.
     - ``make prove_align`` and its failing case (run 13); passed
   * - I7
     - high
     - The Liberty views were written before the extracted parasitics were
       read, so their arcs held pin loads alone (clock to output of
       ``m_axis_out_tvalid`` 3.22 ns against 5.58 ns at ss).
     - The views session reads its SPEF before it writes the timing model,
       and every view is read back and compared with the layout.
     - ``make check_views`` and its failing case (run 14); passed
   * - I8
     - high
     - On run 15, 25 pins of the ``clk`` tree were over 0.225 ns at ss. Two
       drive-4 gates drove the first level of their subtrees (four loads on
       121 um reached 0.270 ns), and 13 pins sat on nets that the builder
       had sized against the limit itself on nominal estimates.
     - Every gate drives one clkbuf_16 root beside it. The builder is given
       0.175 ns for every pin, and the global-route stage stops the flow if
       a clock pin is over its limit with the maximum rules (section 14.4).
     - Run 17, own clock-slew check in both modes at every corner (worst
       0.200 ns at ss) and the global-route check (0.203 ns); passed
   * - I9
     - medium
     - The designed tree was slower and wider than the stock one (6.24 ns
       and 0.468 ns at ss against 4.13 ns and 0.380 ns), and its insertion
       limit of half the period was set after the layout.
     - Section 14.4 derives the insertion from the latest path of the tree,
       cell by cell, and the skew from its measured parts, and the
       clock-tree check holds both, in both modes. The stock figure rested
       on nets far over the slew limit.
     - Run 17, own clock-tree check and its two failing cases: 6.131 ns
       (limit 6.3 ns) and 0.381 ns (limit 0.45 ns) at ss; passed
   * - I10
     - medium
     - ``reg_clk`` ran to the middle of the core and back to its 84 registers
       in the west of the centre band (4.12 ns at ss).
     - Its trunk ends at the middle of its registers' bounding box.
     - Run 17: 1.843 ns at ss (limit 1.9 ns); passed
   * - I11
     - low
     - The final DEF listed each supply pin shape twice (296 and 300 shapes
       for 148 and 150 pins), and so did the LEF view.
     - The power grid makes no pins of its own, and the script's pin loop
       stops if a supply pin exists before it.
     - View read-back of the LEF pins and its failing case; 148 and 150
       shapes; passed
   * - I12
     - medium
     - The Liberty views carried the functional mode only, so the chip could
       not time scan shift across the block.
     - Views of the shift mode, one session per mode and corner, read back
       like the functional ones (integration notes, section 6.1).
     - ``make check_views``; passed
   * - I13
     - low
     - The readback pair registers and their selects were held in their
       strip only through the SRAM check's dout0 slack.
     - The floorplan check has a group for them, stated in section 12.
     - Floorplan check in CI and its failing case; passed

5. Review of the clock trees
============================

The clock-tree structure of rows I8 to I10 changes section 2.5 and 14.4 of
the block specification, so it was reviewed before release by a reader who
had no part in it, against the requirements and sections 2.5, 12 and 14.4.
The review read the tree of run 17 built with a 0.180 ns target and worked
four cases with figures from the layout: the farthest sink of ``clk``, the
reference FIFO groups across the south macro row, the SRAM clock pins and
shift mode at ss. Its findings are listed below. A state of "open" means that
the risk stands and is listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 6 38 30 21

   * - Row
     - Sev.
     - Failing case
     - Fix
     - Covered by, state
   * - T1
     - high
     - The insertion derivation did not describe the tree. The layout had 10
       to 12 tap-tree levels (8 written), 471 direct sinks of the tap (about
       150 written) and a largest group of 320 registers (237 written), and
       only the total matched.
     - Section 14.4 derives the insertion from the latest path, cell by cell,
       with the layout's counts: 20 cells, 6.31 ns at ss.
     - Trace of the latest and farthest sinks of run 17 (19 to 22 cells per
       register); closed
   * - T2
     - medium
     - The insertion limit was 65 ps above the measured figure and tied to no
       budget, so a 1% change would fail the check whatever the slack.
     - The limit is the latest path of the structure (6.3 ns, 0.17 ns above
       the mean), and section 14.1 counts the clock derates.
     - Run 17 clock-tree check; passed
   * - T3
     - medium
     - The skew derivation assumed each nested build within 0.15 ns, while
       single gated groups spread 0.20 to 0.23 ns. A check log made with a
       0.45 ns limit failed at 0.450 ns.
     - The skew is derived from its measured parts (group means, spread
       inside the widest groups, extraction shift). The 0.175 ns target
       reaches 0.381 ns against a 0.45 ns limit at every corner.
     - Run 17 clock-tree check; passed
   * - T4
     - medium
     - Section 14.1 claimed the stage budget carried the clock derates, while
       its 5% is the data path's. Up to 10% of the insertion below the
       common point is lost.
     - Section 14.1 gives the clock derate cost (at most 0.49 ns for
       ``clk``). The worst register path loses 0.22 ns and keeps 1.09 ns.
     - Sign-off timing of run 17; closed
   * - T5
     - medium
     - The 0.180 ns target covered the median ratio of extracted to
       estimated slew only. The worst pin was 9 ps under the limit, and 1 ps
       on the global routes.
     - A 0.175 ns target, and the global-route check that stops the flow.
     - Run 17: 0.200 ns extracted and 0.203 ns on the global routes at ss;
       passed
   * - T6
     - medium
     - The global-route figure was a report only, so a pin over the limit
       would not have stopped detailed routing.
     - The global-route stage fails on any clock pin over its limit. The
       check also runs alone on a placed layout.
     - Its failing case in CI; passed
   * - T7
     - low
     - Ten gated groups span a macro row (the reference FIFO entries, the
       readback pair gate over 1,922 um), outside the branch rule, with
       pins over the build target (0.195 ns).
     - Gates moved to the centre-band side of their macro row were tried
       and made the tree deeper (7.08 ns, three pins over the limit), so the
       groups stay as they are.
     - Run 17 attempts; open (within every limit)
   * - T8
     - medium
     - The SRAM hold margin assumes a 0.15 ns clock edge, which nothing
       checked once the tree was built to a looser target.
     - The SRAM check holds the SRAM clock pins to 0.15 ns at every corner
       (section 14.5.2).
     - SRAM check and its failing case; run 17: 0.138 ns at ss; passed
   * - T9
     - low
     - A port into a clock-gate enable has 1.0 to 1.4 ns less than the
       4.2 ns of section 14.2, because the gate's clock pin is early.
     - Section 14.2 states it. The path is signed off as a gating check.
     - Run 17: ``s_axis_ref_tvalid`` to the reference edge gate, 0.42 ns at
       ss; closed
   * - T10
     - low
     - The clock-tree check ran with the functional constraints only, and
       ``scan_en`` is not timed to the gates' SCE pins in either mode.
     - The clock checks run in both modes, and section 2.5 states the
       clocking of shift mode and that ``scan_en`` settles with the clocks
       stopped.
     - Run 17 clock checks in both modes; ``scan_en`` to SCE open
   * - T11
     - low
     - Section 2.5 counted the ``reg_clk`` trunk differently from the
       layout, and its 0.35 ns skew limit bound nothing (0.043 ns measured).
     - The trunk is given as built, and the skew limit is 0.10 ns.
     - Run 17: 0.036 ns; closed
   * - T12
     - low
     - The tt and ff limits were scaled by the trunk-stage ratio, shown on
       one layout only.
     - Section 14.4 gives the measured ratios (0.548 and 0.363 for the
       insertion). The skew does not scale, so its limit holds at every
       corner.
     - Run 17 clock-tree check; closed
   * - T13
     - low
     - The pending list still held the clock-slew miss of run 15, although
       the new tree passes.
     - The row is removed, since the check passes.
     - Run 18, release sign-off with nothing pending; closed

6. Review of the matcher timeout change
=======================================

The timeout rule of release 1.2 was reviewed against the statement of work
and sections 5 and 9 of the block specification, and the table below lists
the review's findings E1 to E9 with the findings F1 to F4 of the first
testbench runs on the patched design. Since the rule was folded into the
RTL, the proofs named ``prove_*_eco`` below run on the RTL as ``make
prove_wait``, ``prove_ref_wait`` and ``prove_lead``, and the fault runs as
``make fault_runs``.

.. list-table::
   :header-rows: 1
   :widths: 5 6 38 30 21

   * - Row
     - Sev.
     - Failing case
     - Fix
     - Covered by, state
   * - E1
     - medium
     - A reference error that unlocked the matcher handed the count of the
       waiting main beat, with its TIMEOUT, to the reference start behind
       it. At TIMEOUT 256 a main beat of index 1,900 that had counted 251
       cycles left the start 5 cycles, so it expired before the next main
       start and that symbol was passed uncancelled.
     - The count belongs to the waiting beat and restarts whenever the next
       cycle has another waiting beat or none (section 9.6.2).
     - Bench run ``start_after_unlock`` (waits of 250 and 244 cycles, then
       40 idle main cycles), the model self-check and ``make
       prove_ref_wait_eco``, which proves the reference start's bound by
       induction (run 19); passed
   * - E2
     - medium
     - Whether a reference beat behind is dropped in a cycle without output
       credit was not stated, and drops now expire a wait. With 300 beats
       behind and a 100-cycle stall at TIMEOUT 256, one reading matched
       after 200 counted drops and the other expired at the 256th.
     - While a main beat is at the matcher, a cycle without output credit
       changes nothing, so every drop falls in a counting cycle (sections
       9.4 and 9.6.1).
     - Bench runs ``reference_behind``, ``timeout_rule`` and
       ``output_stall_wait`` (150-cycle stall with 300 and 255 beats behind,
       the same drops and outcome as without it); model self-check;
       ``make prove_wait_eco``; passed
   * - E3
     - medium
     - A start was not defined for a flag on a nonzero index. Read as the
       flag alone, a reference symbol flagged on every beat held a waiting
       main start for up to 1,023 beats, as in the first fault of release
       1.1.
     - A start is a start of symbol as section 9.1 defines it. A flagged
       beat of another index passes at once on the main side, and on the
       reference side it is dropped and the cycle counts (section 9.3).
     - Model self-check (flagged reference beats of nonzero index expire a
       waiting main start); bench run ``lost_reference_start`` for beats
       without a flag; passed. No bench run sends flagged reference beats
       of nonzero index
   * - E4
     - medium
     - Each wait was bounded but the main port hold was not. Under a
       short-symbol hold, 8 FIFO beats that each match after TIMEOUT - 1
       counting cycles keep TREADY low for about 8 x TIMEOUT + 14 cycles
       (2,062 at TIMEOUT 256).
     - Section 9.6.4 gives TIMEOUT + 1 cycles with output credit for one
       wait and about 8 x TIMEOUT + 14 under a short-symbol hold. The count
       is not changed during a hold.
     - The main port bound in every bench run, which
       ``lost_reference_start`` and ``reference_behind`` fail on release
       1.1 (258 cycles against 257), and ``timeout_extremes`` at 65,535;
       passed. The short-symbol figure is not covered by a run, because the
       bench does not check the bound while a start is held
   * - E5
     - low
     - A waiting reference start counted cycles without output credit. A
       262-cycle stall at TIMEOUT 256, with four main beats still to pass
       ahead of the main start, expired it, and the next symbol was passed
       uncancelled although both streams were in order.
     - A reference start counts no cycle without output credit in which a
       main beat is at the matcher, so a stall that holds a main beat there
       does not count (section 9.3). Release 1.5 keeps this for main beats
       out of sequence, which count only as they pass.
     - Bench run ``output_stall_wait`` (306-cycle stall) and the model
       self-check (300-cycle stall); passed. Since release 1.6 the model's
       stall checks at TIMEOUT 256, 9 and 8 and ``ref_stall_holds`` of
       ``make prove_ref_wait`` pass on the tree (on the patched copy in
       release 1.5), and ``make model_check_stall_case`` and the proof's
       ``stall_count_ref`` case show them failing on a count in output
       stalls
   * - E6
     - low
     - One sentence joined short-symbol holds and output stalls. It could be
       read as freezing every count during a hold or as counting for a
       waiting reference start, with different outcomes.
     - Section 9.6.3 states that a held start is not at the matcher and
       does not wait, and that a waiting reference start counts the cycles
       with the main FIFO empty.
     - Not covered by a run. ``timeout_rule`` holds a start after a
       10-beat symbol with a waiting main beat, but places no expiry of a
       reference start in a hold; open
   * - E7
     - low
     - The interface specification had TIMEOUT both acting at once and read
       at the restart. A write from 256 to 50 at a count of 100 would be
       missed by an equality compare until the count wrapped.
     - TIMEOUT is no longer among the registers that act at once, and a
       wait keeps the value read at its restart.
     - Bench run ``timeout_rule`` (TIMEOUT written in mid-wait) and the
       model self-check; passed
   * - E8
     - low
     - A consequence sentence described a reference start in the
       TIMEOUT-th counting cycle of a main start, a cycle that cannot
       exist.
     - Section 9.6.3 states that a main start that has counted
       TIMEOUT - 1 cycles matches a reference start in any later cycle
       with credit, and lists the edge cases.
     - Bench runs ``timeout_rule`` (TIMEOUT - 1, TIMEOUT and TIMEOUT + 1
       at 256 and 37) and ``cyclic_prefix``; passed
   * - E9
     - medium
     - The credit row said that a credit returns one edge after its output
       transfer. Read as usable two cycles after the transfer, it allowed
       5 beats in 6 cycles, below full rate.
     - The credit of a transfer at edge n is usable in cycle n + 1, so a
       beat that leaves the matcher in cycle c frees its credit for cycle
       c + 5 and 5 credits sustain full rate (section 9.6). The design is
       unchanged.
     - Text only. The ``workload`` run gives 150.00 Mbin/s on the patched
       copy
   * - F1
     - high
     - With the first form of the rule, a main start that expired after a
       lost reference start flag left the main stream about TIMEOUT beats
       behind at full rate. The next reference start counted while main
       beats passed and expired too, and the matcher did not relock in 5
       symbols.
     - A reference start counts only while no main beat is at the matcher,
       so it waits while main beats of index 1,024 and above pass (section
       9.3).
     - Bench run ``realign_lost_start`` and the model self-check (TIMEOUT
       256 and 480); passed
   * - F2
     - low
     - A reference start can wait without limit while main beats out of
       order, of index 1,024 and above or flagged on a nonzero index, keep
       coming. Ordered streams bound the wait to half a symbol.
     - Release 1.5, a metal-only ECO: a waiting reference start also
       counts the cycles in which a main beat out of sequence passes
       (section 9.3), so it leaves within TIMEOUT + 512 cycles with output
       credit (section 9.6.6). An output stall still holds its count (row
       E5).
     - ``make model_check`` and ``model_check_rule_case`` (the new
       self-checks fail on a model with release 1.4's count), ``make
       prove_ref_wait`` (TIMEOUT bound by induction while every cycle of
       the wait counts, which release 1.4's count fails), ``make
       fault_runs`` (four bench runs hold the reference port past
       TIMEOUT + 1 counting cycles with release 1.4's count and pass on the
       design) and ``make bench`` (every run); passed in release 1.5 (run
       33) and on the RTL of release 1.6 (run 36)
   * - F3
     - low
     - At TIMEOUT 1 an expiry leaves the reference one or two beats behind,
       and each later main start expires in its turn, so the matcher does
       not relock.
     - None in the design. Section 9.6.3 states that TIMEOUT must exceed
       the lag of the reference for a relock.
     - Bench run ``timeout_extremes``; passed
   * - F4
     - low
     - ``symbol_lead`` is a signed 3-bit count that wraps while searching.
       A wrapped value read while locked would compare the wrong symbols.
     - None. The lead is 0 wherever it is read, and its wrap changes no
       decision (section 9.7).
     - ``make prove_align_eco`` (``lemma_lead`` by k-induction, the wrap
       covers, the lead removed as unread with ``locked_state`` held at 0);
       passed

7. Review of the respin's clock tree and spare cells
=====================================================

The spare-cell plan and the revision field of section 14.8 and 10.1 of the
block specification, and the first ``clk`` structure of release 1.3 (a spine
with ribs, sections 2.5 and 14.4 as first written), were reviewed by a reader
with no part in them. The reviewer worked the farthest sink, the largest
gated group, the SRAM clock pins, shift mode and hold at ff through the
structure, on its routed layout (run 22), and the reach, drive, ties and
checks of the spare plan on the placed layout of its first build. The
spare plan was reviewed after its text was written and before the final
placement rule. The clock structure was reviewed on the layout that its
author had built to choose it, before the respin's final layout. The table
below lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 6 38 30 21

   * - Row
     - Sev.
     - Failing case
     - Fix
     - Covered by, state
   * - S1
     - medium
     - The plan put every centre-band cluster at the median of an
       equal-count group of logic cells, all between x = 627 and 1,992 um.
       Measured round the macros, which signals cannot cross, 514 logic
       cells were more than 500 um from a cluster. The SRAM read registers
       had a median reach of 490 um, and ``port1_data_q[231]`` was 835 um
       from its nearest cluster, where a drive-1 flop reaches 2.50 ns of
       slew at ss, over the 1.5 ns limit. The spare table measured through
       the macros and understated the reach.
     - Clusters are placed first to bound the reach round the macros, by
       farthest-point placement to 350 um and then to 270 um, and the rest
       by share of the logic. The 350 um bound is derived from slew
       (section 14.8.3). Reach is measured on a 5 um grid with the macros
       closed, by one script for the flow, the check and the table.
     - The spare-cell check fails any logic cell over 350 um round the
       macros, and its failing case moves one cluster 600 um from a read
       strip (``make check_spare_cells_case``); passed on build 24c with a
       worst reach of 265 um
   * - S2
     - low
     - The plan gave 0.3 ns for a drive-2 spare into 27 fF. That holds for
       nand2_2 and inv_2 but not for nor2_2 (0.60 ns) or mux2_2 (0.91 ns),
       and the 500 um reach allowed in the outer bands gave 1.54 to 1.80 ns
       of slew, over the limit, with one buf_4 per cluster.
     - The 350 um bound holds in every region, so one buf_4 suffices. Section
       14.8.3 tabulates delay and slew of each spare cell at 130, 350 and
       500 um and states the worst gate's delay.
     - The reach test of S1, and a trial ECO on build 24c that put a spare
       nor2_2 after an outer-band register 260 um away: 0.75 and 0.78 ns of
       slew, no slew or load violation; the trial script is not committed,
       and a trial at 350 um was not run
   * - S3
     - low
     - The plan kept a spare flop used by a fix off the chains. On the first
       ECO layout the scan-shift check would then count it as an unchained
       scan flop, and the spare-cell check would fail its count and its
       clock.
     - A used spare flop is stitched into its domain's chain in metal. Used
       spares are listed in ``eco/used_spares.txt`` (empty), which the
       spare-cell check reads and exempts from the tie and open rules.
     - ``make check_spare_eco_case``: a used, stitched flop passes the
       spare-cell, chain and scan-shift checks, and the same flop left off
       the chain fails all three; passed
   * - C1
     - high
     - The first structure held the skew of ``clk`` to 0.37 ns, above the
       0.35 ns target, so the clock check passed its own layout at
       0.359 ns. The cause was the spread inside the widest ribs: the gate
       rib of column 4 (1,812 registers over 0.349 ns) and the south-gap
       branch rib (890 registers over 0.311 ns).
     - The widest gates are copied by region from the same enable, the gates
       beyond the macro rows take their own branches, and the check holds
       the target, 0.35 ns, derived in section 14.4 as the widest rib's
       spread and the rib alignment. Padding is re-measured each round.
     - Own clock check at 0.35 ns with failing cases for one early rib and
       for 0.468 ns inside one rib (``make check_clock_tree_case``). Run
       25: 0.343 ns on one placement, then 0.371 ns on the final one after
       a third attempt; open, listed in ``signoff/pending``
   * - C2
     - high
     - Sign-off power of the first structure was 10.84 mW for the clock
       network and 125.95 mW in all, against targets of 9.3 and 125.0 mW.
       Half of its 1,337 clock nets had fanout 1 or 2 (pads and repeater
       chains), and clkbuf_16 and buf_8 drew 83% of the tree's power,
       many of them driving under 0.05 pF.
     - Gate copies by region shorten the gated subtrees, there is no pad
       common to every rib, and 397 to 399 light drivers are made clkbuf_8
       or clkbuf_4. Section 14.4 derives the clock power by part.
     - Sign-off power check: 9.90 mW and 125.15 to 125.36 mW on runs 25
       and 26; 5.75 mW lies in the parts above the gates, which switch every
       cycle. Open after three attempts, listed in ``signoff/pending``
   * - C3
     - medium
     - The readback pair gate stood in the middle of the core, and its
       subtree crossed both macro rows to 128 registers in four outer-band
       strips. It held the worst clock pin (0.193 ns in the north gap) and
       the latest path (5.075 ns).
     - One gate copy per strip, in the outer band, on the branch trees built
       to 0.160 ns.
     - Run 25: the pair registers arrive at 4.578 to 4.822 ns; the own
       clock-slew check at 0.200 ns on the final layout; passed for these
       registers
   * - C4
     - medium
     - The rib padding fixed its aim in the first round and its smallest
       pad was 0.20 to 0.25 ns, so ribs overshot. Every rib carried a pad
       (98 in all), a common 0.2 ns in every path, and the extracted rib
       means spread 0.191 ns against a stated 0.08 ns.
     - The aim is measured again each round, shorter pads (clkbuf_1,
       clkbuf_2, a weaker rib or gate drive) are taken where they leave a
       rib nearer the aim, and no pad is common to every rib. The check
       prints every rib and holds the eight ribs with 2% of the clock pins
       or more to 0.10 ns.
     - Own clock check with a failing case of one rib 0.21 ns early; the
       large ribs lie within 0.091 ns on the final layout of run 26; the
       small ribs still spread up to 0.2 ns once extracted (run 25,
       section 6)

8. Review of release 1.4's clock distribution
=============================================

The ``clk`` distribution of release 1.4 (the spine and cut ribs of sections
2.5 and 14.4 of the block specification, structure K6 of run 27) and the
``reg_clk`` tap at the centroid of its pin's sinks were reviewed before
routing by a reader with no part in them. The structure was rebuilt with
the committed script from release 1.3's detailed placement, and its routed
layout came out as in run 27 (final DEF beginning ``8f4c5494``). Each case
was worked in a timing session of its own, on the extracted final layout
and on the global-route checkpoint with placement estimates, with the
constraints of each mode, propagated clocks and the slow and fast Liberty.
Arrivals are given without derates and slacks with the constraints'
derates, at ss unless stated. The cases below hold:

- Farthest sink. ``u_banks.port1_data_q[167]`` is reached through 15 cells
  and about 3,970 um of clock wire (summed from driver to load on each
  net), and arrives at 4.706 ns, 0.049 ns after the mean of 4.657 ns.
- Largest gated group. ``u_bands.u_active_gate`` drives 320 registers,
  which arrive at 4.648 to 4.719 ns. Of the gates with copies, update stage
  1 (204 registers) spreads 0.151 ns and the product gates of the two
  cancel lanes (264 registers) 0.132 ns, all within the 0.267 ns offset.
- SRAM clock pins. The 16 pins arrive 0.077 ns before to 0.100 ns after
  the register mean, with a worst slew of 0.137 ns at ss and 0.062 ns at
  ff. The SRAM inputs keep +0.118 ns of hold at ff beyond the 0.21 ns
  uncertainty of their clock pins.
- Shift mode. Every arrival equals that of ``func`` (mean 4.657 ns, 4.513
  to 4.834 ns). Its chain hold at ff is row D1.
- ``reg_clk``. Its registers arrive at 1.737 to 1.808 ns (mean 1.759 ns),
  and its worst hold at ff is +0.159 ns, on the register port. Its
  crossings with ``clk`` carry no hold check, so hold between regions of
  the tree is a ``clk`` case only (row D1).

The clock power by part was not measured again, because the sign-off power
check was not run. The second placement was not reviewed. The findings are
listed below, each with the change that release 1.4 made (structure K12h of
run 27) and its state on the release layout (run 32, final DEF beginning
``e6c5207a``), from the block's own clock checks and the sign-off power and
slack checks.

Structure K12h (the column drivers, the rib pad chains chosen whole
from measured rib means and hold repaired to 0.12 ns on the global routes)
was then reviewed on the release layout, in separate timing sessions on
the extracted final layout at ss, tt and ff with the constraints of each
mode and propagated clocks. The farthest sink
(``u_banks.port0[7].data_q[25]``, 16 cells) arrives 0.015 ns after the
mean of 4.705 ns at ss, and the 320 registers of ``u_bands.u_active_gate``
lie within 0.048 ns of each other. The 16 SRAM clock pins lie 0.013 ns
before to 0.096 ns after the mean at ss, with slews of at most 0.140, 0.082
and 0.059 ns at ss, tt and ff, and the SRAM inputs keep +0.129 ns of hold
at ff beyond their 0.21 ns uncertainty in both modes. The edge registers
of every input group lie within the bounds of section 14.2.1 of the block
specification, whose pin-to-register delays the release layout does not
lengthen (2.87, 2.55, 4.14 and 1.43 ns at ss against 3.11, 2.58, 4.26 and
2.28 ns). In ``shift`` every arrival equals that of ``func``. Hold at ff is
+0.086 ns in both modes, and its worst register paths part at the column
driver of column 4 or inside one rib. The spread per level, the
large rib band and the clock power by part (9.66 mW, from the sign-off
power check's list of instances) agree with section 14.4. Rows D1, D3, D4
and D5 were checked again in these sessions and stand as stated. Row D2 was
read from the clock-slew check's logs of run 32 and not timed again. The
new findings are rows D6 and D7.

.. list-table::
   :header-rows: 1
   :widths: 5 6 38 30 21

   * - Row
     - Sev.
     - Failing case
     - Fix
     - Covered by, state
   * - D1
     - high
     - Hold at ff in ``func`` is +0.077 ns against the +0.08 ns target, from
       ``u_align.u_ref_fifo.g_entry[1].data[9]`` to the scan input of
       ``g_entry[2].data[9]``. The two entries hang on the two south-gap
       branch ribs of column 4, which part at the output of
       ``clk_spine_46817``. The launch clock passes one clkbuf_2 pad and
       the capture clock two clkbuf_1 pads, so the capture arrives 0.222 ns
       later (1.586 and 1.808 ns, derated) with 0.070 ns of common-path
       credit. The same path is the worst chain hold in ``shift`` at ff
       (+0.077 ns). It is the only endpoint under 0.08 ns, and the next
       holds 0.080 ns.
     - The south-gap cut is kept, because one branch cost skew and setup
       (K7 of run 27). The two branches now part at the column driver of column 4
       and differ only by their pad chains. Hold is repaired to 0.12 ns on
       the global routes (block specification, section 14.4), because
       0.10 ns left +0.073 ns on such a path (K12).
     - Sign-off hold at ff on the release layout is +0.086 ns in ``func``
       and ``shift``, on such a path (reference FIFO entry 0 to entry 3,
       launched through the 368-pin and captured through the 470-pin
       branch rib), and +0.095 ns on placement 4 of run 27. Passed
   * - D2
     - medium
     - The block's clock-slew check finds 18 clock pins over 0.200 ns at ss
       on the final layout. ``clk_spine_26815`` (column 2) drives the next
       spine buffer and 9 rib pads through 0.10 pF of wire (0.12 pF in
       all), and all 10 inputs are at 0.212 to 0.213 ns. The net was
       already at 0.200 ns on the estimates of the clock-tree stage, but
       a clkbuf_16 has no larger size for the rule of section 2.5 to take,
       and the global-route stop is at 0.225 ns, so no step of the flow
       acts on it. The others are two branch ribs of column 2 (0.206 and
       0.202 ns), the inputs of two south branch buffers (0.207 and
       0.203 ns) and the root of one gated subtree, ``clkbuf_0__00599_``
       (0.212 ns).
     - Each column's ribs hang on a column driver beside its spine buffer,
       fed from the spine buffer's input, so every spine net drives exactly
       two inputs, the next spine buffer and the next column driver. The
       stop at 0.200 ns on the global routes was not made, and the
       global-route stage still stops at the constraints' 0.225 ns.
     - The clock-slew check at 0.200 ns on the release layout. The spine
       and column driver inputs are within 0.173 ns at ss and the branch
       buffer inputs within 0.200 ns. Three pins are over 0.200 ns at ss,
       the output of ``u_stage2_gate`` and the inputs of the two builder
       buffers it drives (0.216 ns). Open, listed in ``signoff/pending``
   * - D3
     - medium
     - Section 14.4 gives 0.25 ns of the skew to the widest rib's own
       spread and 0.10 ns to the alignment of the large ribs. On the final
       layout the two south-gap branch ribs of column 4 spread 0.267 ns
       (486 pins, 4.548 to 4.815 ns) and 0.273 ns (380 pins, 4.557 to
       4.830 ns), and the 16 large rib means lie 0.110 ns apart, so the
       clock check fails. The skew of 0.321 ns is met only because the
       earliest register (a main edge register behind the gate rib of
       column 0, 4.513 ns) and the latest (a readback pair register,
       4.834 ns) lie on other ribs. Run 27 measured 0.353 ns on the
       second placement.
     - The rib pads are chosen as whole chains from measured rib means
       (K10), and each rib is aimed 0.02 ns later for each ns of its chain
       (K12), so that the extracted band closes at ss. The south-gap gates
       stay on two branches, whose ribs now spread 0.199 ns (470 pins) and
       0.128 ns (368 pins).
     - The clock check on the release layout. The large rib means lie
       0.057, 0.114 and 0.091 ns apart at ss, tt and ff, the widest large
       rib (gate rib 2 of column 3, 359 pins) spreads 0.231 ns at ss, and
       the skew is 0.285, 0.245 and 0.178 ns. Open at tt, listed in
       ``signoff/pending``
   * - D4
     - medium
     - The first registers behind the stream inputs are clocked at the
       mean (main -0.033 to +0.014 ns, reference -0.066 to -0.059 ns), yet
       149 of the 155 stream inputs have hold cells on their worst setup
       path, 0.79 ns at ss on average. ``s_axis_ref_tdata[2]`` has a dlygate4sd3_1 on the port
       net, shared by its skid and edge registers, and a dlygate4sd1_1
       after the select, 1.746 ns at ss and 0.484 ns at ff. At ff the edge
       path keeps +0.501 ns of hold, 0.42 ns over the target, and at ss
       its setup is +0.595 ns, second only to the block's worst
       (+0.52 ns). The input delay's minimum counts from the mean with the
       early derate while the register captures with the late one and no
       common-path credit, so a register at the mean lacks about 0.1 ns
       at ff, and the delay cells that repair takes cost 3.3 to 4.5 times
       as much at ss. Section 14.2 still derives no bound on an edge
       register's offset from the mean, and the clock check holds the
       edge registers only as it holds every register, within 0.267 ns.
     - Section 14.2.1 of the block specification derives the bound of the
       edge registers of each input group from the hold window at ff and
       the setup room at ss, and the clock check holds them to it. Input
       hold is still repaired by the flow's hold repair, not sized per
       register.
     - The edge register check (``make check_edge_registers_case`` fails
       one late reference edge register) passes on the release layout.
       The reference edge registers lie at most 0.071 ns before the mean
       at ss (bound 0.33 ns) and 0.035 ns after it at ff (bound 0.11 ns).
       The worst setup of sign-off at ss is +0.573 ns, on an internal
       path, so every reference input keeps at least that against the
       +0.40 ns target. Passed
   * - D5
     - low
     - Section 14.4 tabulates the latest path of run 25 (5 spine stages,
       1.73 ns, to a reference FIFO entry). In the kept structure the
       latest register is ``u_banks.readback_pair_q[80]`` (4.834 ns),
       behind 7 spine stages (2.485 ns), a clkbuf_1 pad, the north branch
       of column 6, two branch tree cells, the gate copy
       ``clk_gate_clone_5`` and two cells of its subtree. Its rib of 74
       pins has a mean of 4.831 ns, 0.174 ns after the register mean.
       The SRAM figures of section 14.4 (0.095 ns from the mean, slew
       0.147 ns) and of section 14.5.2 (0.138 ns) disagree with each other
       and with the layout (0.100 and 0.137 ns).
     - Section 14.4.2 of the block specification tabulates the latest path
       of the release layout (``u_banks.port0[3].enable_q``, 14 cells,
       4.863 ns at ss), and the SRAM clock figures are given once, the
       offset in section 14.4.3 and the slew in section 14.5.2.
     - The latest arrival of the clock check on the release layout
       (4.863 ns at ss) read against the table, with the SRAM clock pins
       0.096 ns from the mean and at most 0.140 ns of slew at ss. Passed
   * - D6
     - low
     - Section 14.4.3 of the block specification splits the 0.35 ns skew into
       0.25 ns for the widest large rib's own spread and 0.10 ns for the
       alignment of the large ribs, and gives the 25 small ribs no share. Yet
       the latest register sits on a small rib at every corner. At ss it is
       ``u_banks.port0[3].enable_q`` (4.863 ns) on the 3-pin branch rib
       ``clk_rib_2_branch_866197924``, whose mean of 4.785 ns is 0.048 ns after
       the latest large rib mean (4.737 ns). Over every rib the means spread
       0.131, 0.178 and 0.138 ns at ss, tt and ff (4.661 to 4.791 ns at ss).
       Added to the widest large rib (0.231 ns at ss) the budget comes to
       0.362 ns, over the target. The skew of 0.285 ns is met only because the
       widest large rib holds neither the earliest nor the latest register.
     - Section 14.4.3 of the block specification takes the skew budget
       over every register: the spread of all 41 rib means, the latest
       register after its rib mean and the earliest register before its
       rib mean. On the release layout these sum to 0.409 ns at ss (0.131,
       0.157 and 0.122 ns), 0.314 ns at tt and 0.223 ns at ff. The
       specification states that the budget does not close at ss and that
       the measured skew remains the check. The small rib means are not
       banded.
     - The clock check holds the skew over every register to 0.35 ns at
       every corner (0.285, 0.245 and 0.178 ns on run 32). The budget's
       terms were read per rib on the extracted release layout at each
       corner. Specification stated, budget open at ss
   * - D7
     - low
     - Section 2.5 of the block specification states that every path from the
       pin passes at least 0.39 ns of pads, the two clkbuf_2 in front of the
       470-pin south-gap branch rib. On the release layout the two 74-pin
       branch ribs of column 6 (``clk_rib_6_branch_866307950`` and
       ``clk_rib_6_branch_866337951``) have chains of one clkbuf_1 and one
       clkbuf_2, 0.349 and 0.346 ns at ss from the column driver output to the
       rib input, against 0.385 ns for the south-gap rib.
     - Section 14.4.3 of the block specification gives the pad chains as
       built. The shortest are a clkbuf_1 and a clkbuf_2 in front of the
       two 74-pin branch ribs of column 6, 0.347 and 0.350 ns at ss, and
       the shortest of a large rib is the two clkbuf_2 in front of the
       470-pin south-gap branch rib, 0.386 ns. Section 2.5 now gives the
       least padding as 0.347 ns.
     - Read on the extracted release layout at ss, tt and ff. Closed

9. Review of release 1.5's matcher rule and its mapping
=======================================================

The counting rule of release 1.5 (sections 9.3, 9.6.2, 9.6.3, 9.6.6 and
9.6.8 of the block specification, with the RTL and model patches) and its
mapping onto the spare cells of release 1.4's routed layout were reviewed
by a reader with no part in either. The rule was worked by hand, cycle by
cycle, through these cases: a main lag of half a symbol in sequence and
one of unsynchronized beats after a core reset, a lost main start flag,
main beats out of sequence that never stop, TIMEOUT of 0, 1 and 65,535,
TIMEOUT written during a wait, output stalls with a main beat in or out of
sequence at the matcher, a core reset during a wait, short symbols,
cyclic-prefix gaps and a late drop in the TIMEOUT-th counting cycle. The
RTL line and the model patch behave alike in each of them, and the text
agrees with both except in rows G3 and G4, whose cases were also run on
the reference model of both releases. The reference port bound of section
9.6.6 (TIMEOUT + 513 cycles, 769 at TIMEOUT 256) follows from the counting
table.

The mapping was traced on release 1.4's final netlist. ``_00936_`` is
``search_count_main || search_count_ref`` and ``_01311_`` is
``search_drop``. The new term is built from ``_00932_`` (main head in
sequence), ``_00946_`` (the complement of ``lock_pass``) and ``net3204``
(reference start at the head). The term that joins the drop leaves out the
reference start, which changes no endpoint, because a drop with the
reference FIFO empty or with a reference beat without a start at its head
has no effect. The mapping was then timed in a session of its own on the
final layout with release 1.4's sign-off parasitics and the constraints of
``func``, with the edits applied to the netlist and each new or changed net
given 0.2 fF/um of wire (section 14.8.3) along its length between cell
positions. Its figures are therefore estimates, and neither the timing
session nor the model cases are kept in the repository. Without the edits
the session gives release 1.4's slacks through the two points (+1.276 and
+3.115 ns at ss). With them every new net lies within the 350 um reach
bound (the longest, ``eco_0_0`` from cluster 16 to cluster 17, about
275 um), no slew or load limit is exceeded, hold at ff keeps +0.589 ns or
more on every path through an edited net, and no scan or test-mode net is
touched. The HI outputs of the two conb_1 cells serve as constants, as
section 14.8.2 allows. The changed nets reach clock-gate enables (the head
and entry gates of the reference FIFO), whose latches hold the enable
while the clock is high, so a glitch there is harmless and only the gating
setup check matters. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 6 38 30 21

   * - Row
     - Sev.
     - Failing case
     - Fix
     - Covered by, state
   * - G1
     - high
     - The mapping fails setup at ss. ``eco_0_0`` is driven by the nor2_2 of
       cluster 16 over about 275 um to the inv_2 of cluster 17 (1.106 ns,
       slew 1.119 ns), and the o21ai_0 that drives ``_00946_`` now carries
       about 53 um more wire (0.897 ns, slew 1.043 ns). The path from
       ``u_align.out_transfer`` through the output credit, ``_00946_``,
       ``eco_0_0`` and ``eco_0_2`` to ``u_bands.drain_band[1]`` has
       -0.776 ns, and the same path from ``u_align.u_ref_fifo.head[76]``
       through the position compare of ``_00946_`` has -2.025 ns (release
       1.4: +1.276 ns through ``_00936_``, +0.926 ns through
       ``_00946_``). The gating check of
       ``u_align.u_ref_fifo.g_entry[4]`` through ``eco_1_2`` has -0.848 ns
       (+3.115 ns), and the or4_1 of ``_00910_``, which now also drives
       about 234 um to cluster 17, leaves +0.391 ns (+1.111 ns). A
       metal-only ECO cannot add a buffer to recover any of this.
     - Rectify at an input of each point instead of its output. Three cells
       of cluster 16 form ``main_fifo_valid && !(main_head_bad && credit)``
       (a nand2 of ``_00941_`` and ``net3252``, a nand2 of that and
       ``u_align.u_main_fifo.head_valid_q``, an inv_2). Their output
       replaces ``u_align.u_main_fifo.head_valid_q`` at pin A1 of
       ``_26629_`` (``_00936_``) and pin A of ``_27005_`` (``_01312_``,
       the drop at expiry), and both points then equal the patched RTL on
       every input. Timed the same way, every path through the new nets
       keeps +0.856 ns at ss and +0.574 ns of hold at ff, and neither
       cluster 17, a mux2 nor a tie output is used. The patch step should
       time its plans and reject any below +0.40 ns at ss. The patch step
       now takes single load pins as points, estimates each mapping's
       setup from the frozen layout's pin slacks and its drivers' delay per
       load, takes the first mapping estimated at 0.6 ns or more, and
       counts a mux2 as 2.5 gates (section 14.9). It chose these three
       cells, with ``_01315_`` as the credit input.
     - Sign-off slack on the routed ECO layout (run 33): -1.880 ns at ss
       for this mapping, +0.410 ns for a nand2 and mux2 at the same pins,
       and +0.573 ns for the three cells, +0.823 ns through them at ss and
       +0.345 ns of hold at ff. Release 1.6 holds the rule in its RTL and
       uses no spare, so the mapping applies to release 1.5 alone. Closed
   * - G2
     - medium
     - Section 14.8.3 bounds a fix by the slew of one spare gate driving
       one wire out to its cluster and one back, and takes 1.14 ns as the
       delay of a spare gate against a 12.3 ns stage. The mapping of row
       G1 lies within the 350 um bound, yet it chains three gates in
       series, runs a net between two clusters, and hangs the wire out to
       a cluster on weak drivers of the logic. The o21ai_0 of ``_00946_``
       goes from 0.177 to 0.481 ns and the or4_1 of ``_00910_`` from
       1.383 to 1.875 ns. None of this is in the model, and the path from
       the output credit loses 2.05 ns on a point that had 1.276 ns.
     - Section 14.8.3 states that the reach bound covers slew only, and
       that a mapping is accepted on a timed netlist with the estimated
       wires of its new and changed nets, every path keeping the +0.40 ns
       setup target at ss and the hold target at ff. The logic driver that
       gains a wire to a cluster is timed with it. Sections 14.8.3 and
       14.9 now state this.
     - The timing of row G1. The text stands for the next metal-only
       ECO. Closed
   * - G3
     - low
     - Section 9.3 gives the cost of the rule only after a core reset. A
       main sequence error also leaves the main beats unsynchronized until
       the next main start, and a waiting reference start counts them as
       they pass. With both streams at full rate, the output ready and the
       main stream L beats behind the reference (the premise of the table
       in section 9.3), a main index error before the beat of index 126
       leaves the rest of that symbol unsynchronized and the next main
       start held for one cycle. The next reference start then counts
       L + 1 cycles, and for L from TIMEOUT - 1 to 511 it expires, the main
       start expires after it and the streams lock one symbol later with
       two timeouts, where release 1.4 matched at the next symbol. A lost
       main start flag after a long symbol does the same for L from
       TIMEOUT to 511. In the reference model at TIMEOUT 256, with an
       index error at the fifth main beat and the next reference start
       about 260 to 500 beats ahead of the main start, release 1.4 matches
       the next symbol and release 1.5 matches none of it, with two more
       timeouts. With the same symbol in sequence both releases match it.
     - Section 9.3 states the cost for every run of unsynchronized main
       beats before a main start (after a core reset, a main sequence
       error or a lost main start flag), with the lag table in L and the
       held cycles H of the main start, which meet when L + H is below
       TIMEOUT. Section 9.6.8 and the release table of the interface
       specification cover the same three cases. The model self-check
       adds, at TIMEOUT 256, an index error at the fifth main beat with
       lags of 254 (lock at the next symbol), 255 and 511 beats (two
       timeouts, lock one symbol later), and a lost main start flag after
       a long symbol with lags of 255, 256 and 512 beats.
     - Model self-check, 285 checks passing on the model (``make
       model_check``). With release 1.4's count (``make
       model_check_rule_case``) it fails the four expiries, and among the
       other new checks only the two flagged-beat expiries of row G4.
       Closed
   * - G4
     - low
     - Section 9.3 (the table of main lags after a core reset) and section
       9.6.3 (a main start held behind main beats out of sequence, at most
       TIMEOUT - 2 of them) count exactly one held cycle of the main start.
       The hold of section 9.5 gives none, one or up to 12. With no beat
       ahead (a lag of 0) the start is not held and both starts meet, so
       at TIMEOUT 0 or 1 the streams lock where the table lists an expiry.
       After a symbol that reached index 126 in sequence, ``symbol_long``
       stays set through beats out of sequence (a lost main start flag
       included), the next start is not held, and TIMEOUT - 1 such beats
       still allow a match, although section 9.5 states that the first
       start after main beats out of sequence is held. After a match in an
       enabled band the hold lasts up to 12 edges, and each held cycle
       counts. At TIMEOUT 8, with short symbols on both streams, a main
       symbol of 5 beats whose last beat matches is followed by one
       flagged main beat of nonzero index and the main start, and the next
       reference start reaches the matcher beside the flagged beat. That
       beat unlocks the matcher without counting, and the held cycles
       alone expire the reference start, against the six beats that
       section 9.6.3 allows. The reference model gives all three: a lock
       at a lag of 0 with TIMEOUT 0 and 1, a match after 20 flagged beats
       behind a long symbol at TIMEOUT 20 (19 of them counted, expiry at
       21), and the expiry at TIMEOUT 8 in both releases (a match at 16).
     - Section 9.5 states that a symbol stays long until the next start
       enters, as ``symbol_long`` is cleared only by a start taken into the
       main FIFO, so a start after a long symbol is not held. Sections 9.3
       and 9.6.3 count the held cycles as the hold makes them: none without
       a beat ahead or after a long symbol, one at full rate after a core
       reset or a symbol cut short before index 126, and until 12 edges
       after a match in an enabled band. The model self-check adds a lag
       of 0 after reset at TIMEOUT 0 and 1 (lock), 20 and 21 flagged beats
       behind a long symbol and 19 and 20 behind a short one at TIMEOUT 20
       (match, then expiry), and one flagged beat after the matched last
       beat of a short symbol, which expires the reference start at
       TIMEOUT 12 and lets it match at 13 in both releases.
     - Model self-check. A model with release 1.4's count fails the two
       flagged-beat expiries. ``make model_check_hold_case`` fails the
       match behind 20 flagged beats after a long symbol on a model whose
       beats out of sequence clear the long-symbol flag, the expiry at
       TIMEOUT 12 with the hold after a match an edge short, and the lag of
       0 with that hold busy from reset. The match behind 19 flagged beats after a
       short symbol fails in no committed case. No bench run places an
       expiry of a reference start in a short-symbol hold (row E6 as
       well), so that stays uncovered on the RTL. Closed

10. Review of release 1.6's clock changes
=========================================

The clock changes of release 1.6 (section 14.4 of the block specification)
were reviewed before they were built, by a reader with no part in them,
against the requirements, section 14.4 and the proposed change. The
proposal copied a clock gate for each builder buffer it drives when its
output net is over 0.150 ns on the global routes, chose the rib pad chains
on the predicted means at ss, tt and ff, repaired setup on the global
routes to 0.40 ns, and held the SRAM clock pins to 0.130 ns on the global
routes. The cases were worked on release 1.5's final layout (run 35), in
timing sessions on the extracted layout at ss, tt and ff in ``func``
without derates, and on the clock stage log and the global-route clock
slew report of the same build. Three of the five cases hold. In ``shift``
every gate copy opens, because each takes the SCE net of its original and
the scan_en tree is built after the padding. The two 74-pin branch ribs of
column 6 keep the shortest chains (0.126 and 0.125 ns at ff), and their
means at ff lie no further after the large ribs than in release 1.5. The
hold slack of their paths was not timed alone. u_stage2_gate's copies
come to about 0.09 ns at ss in the library's tables. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 6 38 30 21

   * - Row
     - Sev.
     - Failing case
     - Fix
     - Covered by, state
   * - H1
     - high
     - The large rib band cannot be judged on the global routes. On
       release 1.5's build the kept padding round gave 0.111 to 0.137 ns
       on the global routes at ss, while extraction gave 0.058 ns. Over the
       16 large ribs the global-route mean minus the extracted mean spans
       0.142 ns at ss, of which the correction for chain length explains
       at most 0.05 ns. At tt and ff the clock stage times the routes with
       the maximum extraction rules, while sign-off extracts tt with the
       nominal rules and ff with the minimum ones.
     - Keep the chain choice on three corners. Judge and trim the band on
       the routed layout, extracted at each corner with its own rules as
       for the hand-off views, with a delay for each pad cell measured
       there, the delay of the chain's last clkbuf_2 apart.
     - Trim of the routing stage (section 14.4.3) and the clock tree check
       at ss, tt and ff on release 1.6's layout: 0.097, 0.058 and 0.041 ns
       (run 36). Closed
   * - H2
     - medium
     - Copying a gate, or moving it beside its load, moves the long wire to
       its CLK net. On release 1.5's layout only u_stage2_gate qualifies
       (0.224 ns on the flow's routes). The next gate output nets are
       single-load ones with the load up to 122 um away (u_stage4_gate
       0.170 ns). On another placement such a move adds that wire to a
       leaf net that the builder sized to 0.175 ns, after the upsizing on
       the routes has run.
     - Make the copies first, route them incrementally, and then run the
       upsizing on the routes, so that the CLK nets of the copies are
       judged against 0.175 ns too. Leave the gates of ``reg_clk``, whose
       two leaves stand midway by design, out of the rule.
     - Clock-slew check at ss, tt and ff on release 1.6's layout: seven
       gates copied, every clock pin within 0.190, 0.117 and 0.084 ns, every
       gate output within 0.143 ns at ss (run 36). Closed
   * - H3
     - medium
     - The 0.130 ns rule for SRAM clock pins on the global routes cannot
       act on 11 of the 16 pins, which are driven by clkbuf_16. The worst
       pin of release 1.5's layout is 0.140 ns at ss on a clkbuf_8. The
       ratio of extracted to routed slew at these pins was never measured,
       and 0.130 ns covers only the median ratio of section 14.4.1.
     - Hold every SRAM clock pin to 0.140 ns at ss on the extracted routes
       of the routing stage, 0.01 ns inside its limit, upsizing its driver
       or moving the driver's buffer loads as for any clock pin there.
     - SRAM margin check at ss, tt and ff on release 1.6's layout: every
       SRAM clock pin within 0.123 ns at ss (run 36). Closed
   * - H4
     - low
     - The tt and ff aims follow the chains that they choose, so a rib
       that must gain 0.01 ns to change its chain meets a moving target.
     - Fix the aims of every corner in the first round and hold them. The
       kept round is chosen on the largest band over the three corners.
     - Routing stage log of release 1.6's layout, with the aims and the
       band at each corner in each round (run 36, section 3). Closed

11. Review of release 1.7's readback slot and power dither
==========================================================

Release 1.7 mends two faults of release 1.6. A readback starved while two
update lanes wrote its macro in every cycle, and the smoothed power settled
below the mean of p at large SMOOTH. The mends (sections 6.4 and 7.1 of the
block specification) were reviewed after they were written and before the
layout was built, by a reader with no part in them, against the
requirements and the specifications. The cases were worked on the RTL,
with a bench of the reader's own at one and two lanes, the model and the
update lane's unit bench. The readback issued within 12 cycles of its write
and DONE was set at the 16th edge in every case tried: sustained traffic in
the lower half, short symbols under the hold, output ready at 50 to 70%,
searching, a reference offset of 3 beats, two writes back to back and a
core reset 5 cycles after the write. The write timing of section 3.1 of the
interface specification held for every write. The findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 6 38 30 21

   * - Row
     - Sev.
     - Failing case
     - Fix
     - Covered by, state
   * - I1
     - high
     - The bench still expected ID version 0x03 and never gave the model
       the readback's cycle without credit, so the ``readback`` run failed
       at its first readback under traffic (output beat 1,134 one cycle
       later than the model).
     - The bench gives the model that cycle at the fifth clk edge after the
       second reg_clk edge with reg_req high, from section 3.1 of the
       interface specification, and expects 0x04. The port bounds leave the
       cycle out.
     - Every bench run, and ``readback_full_rate`` with its release 1.6
       fault case (run 37)
   * - I2
     - medium
     - Each readback adds a cycle of latency to the beats behind it until
       the main stream idles. With two lanes, continuous traffic and the
       output always ready, 0, 1, 2 and 7 readbacks gave a largest latency
       of 6, 7, 8 and 13 cycles, and from the seventh on each readback held
       both input ports. Sections 2.3 and 2.4 of the interface
       specification and 5 and 9.6 of the block specification claimed full
       rate and 6 cycles without exception.
     - The latency limit holds without contention, and a readback is
       contention for the memories. The documents now state the cost, that
       it adds up under traffic without idle cycles, and that readbacks in
       a cyclic-prefix gap cost nothing.
     - Interface specification 2.3, 2.4 and 3.2, block specification 5
       and 9.6. Closed
   * - I3
     - medium
     - The first dither covered only the code's step. The shift by s also
       rounds down, which left P about 2^(s - 1) below the mean, and below
       exponent 13 there was no dither. At a mean power of 20,000 the power
       settled at 0.22 of the mean at SMOOTH 15, and at 0.90 at SMOOTH 12.
     - Add the dither ahead of the shift, below 2^s times the code's step,
       from a 39-bit register.
     - Model check at sigmas of 3,000, 100 and 30 (drift 1.003, 0.998 and
       1.000 over 2,000 updates at SMOOTH 15), update lane unit bench and
       ``smoothing_drift`` with its release 1.6 fault case (run 37). Closed
   * - I4
     - low
     - The dither covers the step of P, not that of the new value, so the
       rounding is biased where Pn_int crosses a power of two (up to one
       step, 2^-11 of the value).
     - None in the logic. Section 6.4 states the exception.
     - Block specification 6.4. Closed
   * - I5
     - low
     - Section 10.1 of the block specification, the README and the bench
       notes still named the revision case's flip of bits 8 to 10 to 0x04
       and release 1.5's version in the fault runs.
     - Name the flip of bit 8 to 0x05 and release 1.6's version.
     - Block specification 10.1, README, bench notes. Closed

12. Review of release 1.9's SRAM port clock gates
=================================================

The gating of each SRAM port's clock pin by the port's select (sections 2.5
and 11 of the block specification) was reviewed by a reader with no part in
it, on the RTL with the testbench, the state banks' unit bench and the
four-state reset run, on the kit's transistor netlist of the macro and on the
clock stage and final layout of a build of the change, and the findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 6 38 30 21

   * - Row
     - Sev.
     - Failing case
     - Fix
     - Covered by, state
   * - J1
     - high
     - The macro registers its select and address on the port's own clock,
       and its control logic keeps the wordline enable on, with the write or
       sense enable behind it, while that clock is low and the registered
       select is set. Precharge runs only in a clocked high phase. A gated
       port therefore stays in its last access until its next edge. In the
       workload, port 1 of ``u_weight_even_lo`` reads word 511 (bin 1022)
       at 7,713.7 ns and is not clocked again in that symbol, because the
       reads move to the upper half. Port 0 writes word 511 at 7,887.1 ns,
       13 cycles later, into a row whose port-1 wordline is still on and
       whose port-1 bitlines have not been precharged since, and the other
       three words of row 127 are written into the same open row. With one
       lane, port 0 then stays in that write through the odd symbol, whose
       read of word 511 at 21,367.7 ns meets it. Both are the read and write
       of one word that section 7 forbids and the view leaves undefined.
       They come at the last bins of each half in every symbol and at every
       pause of the stream. A monitor of open accesses counted 20 writes
       into an open read and 16 reads of an open write in the workload, 143
       and 239 in ``cyclic_prefix``, cases in every other run tried, and
       none in the workload on release 1.8's RTL.
     - Close every access with one deselected edge. Each port's gate opens
       in the cycle of its select and in the cycle after (``port1_enable``
       or ``port1_read_q`` for port 1, ``enable_q`` or a copy of it one
       cycle later for port 0), so that the macro registers its select high
       and drops its enables. On a copy of the RTL this removed every case
       in six runs, for 58 more port-0 and 48 more port-1 edges than the
       workload's 10,270 and 20,480. Section 11 must state that an access
       stays open until the port's next edge.
     - Commit ``b7c54f0`` clocks each port in the cycle of its select and
       the one after, and also while the core reset is asserted, because a
       reset clears the closing register and left a write open across it in
       ``core_reset`` and ``both_resets``. The fault runs of J2, and the
       sign-off power of run 39. Closed
   * - J2
     - high
     - The changed model counts a collision only when both ports are
       clocked at one edge, and the assertion in ``sic_state_banks`` checks
       the same, so neither sees an access that meets one still open on the
       other port. Release 1.8's model read port 0's registers from its last
       edge and so caught the read of an open write. With it the workload
       fails on this RTL at output beats 2,559, 3,071, 3,583, 4,095, 4,607
       and 5,119 (indices 1022 and 2046, where the weight read unknown).
       The change of the model made these pass, and the integration notes
       being written for release 1.9 ask a chip simulation to model the
       macro in the same way. Neither model sees a port-0 write into an
       open port-1 read.
     - The model keeps each port's access open until the port's next edge.
       A port-1 read of the word in port 0's open write, and a port-0 write
       into the row of port 1's open read, give unknown data and an error.
       The assertion checks the same from ``enable_q``, ``write_q``,
       ``addr_q``, ``port1_read_q`` and a registered read address, and the
       integration notes give the chip that rule.
     - The model keeps release 1.8's rule and reports both cases as errors
       (commit ``b7c54f0``). ``make fault_runs`` requires the errors in
       ``workload`` and ``cyclic_prefix`` with the gating of this change,
       and in ``core_reset`` and ``both_resets`` with the clocks stopped in
       reset, and every bench run passes on the fixed RTL. The design's
       assertion still checks same-edge collisions only, which the closing
       edge leaves as the only case. Closed
   * - J3
     - medium
     - Each SRAM clock pin is now driven by its gate, while the clock
       repairs expect a clock buffer there. The clock stage's size table on
       the global routes holds no gate, and its gate padding weakens a gate
       to sdlclkp_2 while the gate's pins stay within 0.150 ns, above the
       SRAM pins' 0.130 ns. On the build's clock stage, with placement
       parasitics at ss, 7 of the 16 SRAM clock pins were over 0.130 ns,
       each behind an sdlclkp_2 gate (0.155 ns at ``u_norm_odd_hi`` clk1).
       The routing stage found ``u_norm_odd_hi.u_p1_gate`` and
       ``u_weight_even_lo.u_p1_gate`` over 0.140 ns at ss and took them back
       to sdlclkp_4. A gate at sdlclkp_4, or at sdlclkp_1 as four port-0
       gates ended, that is still over its bound goes to the trim's repeater
       branch. That branch reads the driver's output pin X, which a gate
       lacks (its output is GCLK), so the routing stage stops with an error.
     - Keep the SRAM port gates out of every step that makes a gate
       smaller. Let the clock stage and the trim take sdlclkp_1 and
       sdlclkp_2 to sdlclkp_4, and give a gate at sdlclkp_4 a repeater on
       its output net, found by the pin's direction rather than its name.
     - Commit ``297a097`` (gate kept at its size, sdlclkp_1 and sdlclkp_2
       taken to sdlclkp_4 by the trim, output pin found by direction). The
       clock and routing stage logs of run 39 and the SRAM margin check's
       clock slew. Closed
   * - J4
     - low
     - Section 2.5 puts all 16 SRAM port gates beyond the macro rows, on
       branch buffers at the gap mouths. On the build's final layout only
       the eight port-0 gates stand there, beside clk0 in the gaps and end
       channels. The eight port-1 gates stand in the centre band beside
       clk1 (y 560 and 1,493 um) and hang on the gate ribs of columns 2, 4,
       6 and 7. Section 14.4.3 still hangs the SRAM clock pins on the branch
       trees, and section 3.1 of the integration notes has the branch
       buffers drive them and promises a repeater to any driver over
       0.140 ns at an SRAM clock pin, which J3 shows the trim cannot give a
       gate.
     - Describe the port-0 gates on the branch trees, the port-1 gates on
       the centre gate ribs and each SRAM pin one gate below its rib, with
       the figures of the next build.
     - Block specification 2.5 and 14.4.3 and integration notes 3.1 on
       run 39. Closed

No fault was found in the areas below. The port-1 select meets its gate with
3.61 ns of setup and 2.41 ns of hold at ss on the build's clock stage, so the
gate's earlier clock pin costs less than the margin. The read registers take
dout1 only through ``port1_read_q`` in the cycle after a read, and the
readback pair register takes dout0 at the edge after the macro's read edge, as
before. An unknown gate latch passes one unknown clock edge to its macro in
the first high phase, before reset acts, and the model writes nothing on it.
The latch takes 0 in the first low phase, because ``enable_q`` and the read
requests are reset, and the four-state run finds every control output known in
all 267 samples. In shift, ``scan_en`` opens every SRAM gate, so every port is
clocked in every shift cycle as before, no flop or chain changes, and capture
uses the functional selects. The unit bench passes and its collision case
still stops on the design's assertion. The synthesized netlist is proved
equivalent to the RTL, with the eight macros compared at their pins. The
workload selects port 1 in 28.6% of its cycles and port 0 in 11.5 to 17.2%, as
section 11 states. Hold at the macro pins was judged by reasoning only, since
the pins stay on the register tree within the clock check's 3% of the mean and
the hold need of section 12 stands. The layout flow and sign-off were not run
for this review.
