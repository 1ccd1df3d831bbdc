.. =============================================================================
.. 36_release_1_6.rst -- release 1.6, built from its own sources
.. =============================================================================

=====================================
Run 36: release 1.6
=====================================

Release 1.6 builds the block from its own sources. Release 1.5 (runs 33 to
35) changed the count of a waiting reference start and set the ID version
to 0x02 as a metal-only ECO, with its RTL, model, bench and proof changes
as patches in ``eco/`` that the build applied to a copy. Release 1.6 holds
that change in ``rtl/``, ``model/``, ``tb/`` and ``formal/`` and sets the
version to 0x03 in the tie cells of the base layers.

1. Fold of release 1.5's change
===============================

Commit ``47c4473`` took the count into ``rtl/sic_port_align.v`` (the line
of ``eco/ref_wait_rtl.patch``) and set ``VERSION`` of ``sic_revision`` in
``rtl/sic_reg_bridge.v`` to 8'h03. The commits after it apply the model,
bench and proof patches of ``eco/`` to the tree with the version 0x03
wherever release 1.5 had 0x02: the model's ID, the two ID checks of its
self-check and the bench's read-back. Every bench run reads the ID register
after power-up and fails on any version but 0x03, and the register
bridge's unit bench expects 0x03 as well.

The checks that ran on the patched copy now run on the tree, and each case
that restores an earlier rule is a committed edit in ``tests/cases/``. They
are listed below.

==============================  =============================================  ==============================================
Check                           Failing case                                   Must fail on
==============================  =============================================  ==============================================
``model_check_rule_case``       ``model_ref_count_release_1_4.sed``            the checks of main beats out of sequence and
                                                                               no other
``model_check_stall_case``      ``model_ref_count_in_stall.sed``               the two stall checks and no other
``model_check_hold_case``       ``model_hold_cleared_by_error.sed``,           the held-cycle checks
                                ``model_hold_span_short.sed``,
                                ``model_hold_busy_from_reset.sed``
``prove_ref_wait``              ``matcher_ref_count_release_1_4.sed``          ``ref_cycle_bound``
                                (task ``release_1_4_ref``)
``prove_ref_wait``              ``matcher_ref_count_in_stall.sed``             ``ref_stall_holds``
                                (task ``stall_count_ref``)
``fault_runs``                  ``matcher_ref_count_release_1_4.sed`` and      the four reference wait runs, with the
                                ``model_ref_count_release_1_4.sed``            reference port bound's message
``fault_runs``                  ``id_version_0x02.sed``                        the version read of ``ref_wait_flagged``
``fault_runs``,                 ``timeout_rule_release_1_1_rtl.patch`` and     as before (release 1.1's rule)
``prove_wait``                  ``timeout_rule_release_1_1_model.patch``
==============================  =============================================  ==============================================

Release 1.1's patches no longer applied once the RTL and model held the
new count, so they were made again as the difference between the tree and
release 1.1's files, which are those that the earlier patches gave on
release 1.4, with the version left at 0x03. Both apply without offset.
The rules of ``eco/rule.mk`` and ``eco/bench.mk`` moved into the Makefile,
and ``make bench`` runs all 23 bench runs in the simulator. CI runs the
model cases, the bench and the fault runs in place of the five ECO steps.

``eco/`` keeps the patch search, the mapping onto spares, the edit, route,
report, picture and slack scripts, the cell check and their make targets.
The patches of a change are named by ``ECO_PATCHES``, empty by default, and
a target that needs the patched copy stops with ``eco: no patch given; set
ECO_PATCHES to the patch files of the change``. The used spare list is named
by ``ECO_USED_SPARES``. Release 1.5's six patches, ``eco/used_spares.txt``,
``eco/design.json`` and ``signoff/oolong_sic_eco.toml`` left the tree, and
``make signoff`` signs off the block alone with 14 threads. The revision
case now flips 0x03 to 0x04 (``tests/cases/revision_0x04.*``, the tie
cells of ID bits 8 to 10), and its RTL patch applies without offset.

1.1 Testbench and model against release 1.5
-------------------------------------------

The patches of ``eco/`` were applied to ``tb/`` and ``model/`` of commit
``b4d1bbe`` (release 1.4's sources, as release 1.5 built its copy) in a
scratch folder, and the result was compared with the tree. The only
differences are the version value and the sentence of the bench notes that
states it.

.. code-block:: diff

   --- a/model/sic_model_check.sv
   +++ b/model/sic_model_check.sv
   @@ -378,7 +378,7 @@
        bit         all_good;
        model = new(lanes);

   -    check(model.reg_read(8'h00) == {16'h051C, 8'h02, 8'(lanes)}, "ID");
   +    check(model.reg_read(8'h00) == {16'h051C, 8'h03, 8'(lanes)}, "ID");
        check(model.reg_read(8'h01) == 32'd4 && model.reg_read(8'h02) == 32'd256
              && model.reg_read(8'h03) == 32'h5000, "CONTROL, TIMEOUT and FLOOR reset values");
        check(model.reg_read(8'h04) == 32'd0 && model.reg_read(8'h0C) == 32'd0, "STATUS and SYMBOLS reset");
   @@ -399,7 +399,7 @@
        model.reg_write(8'h25, 32'hFFFF_FFFF);
        check(model.reg_read(8'h01) == 32'd7 && model.reg_read(8'h02) == 32'd0
              && model.reg_read(8'h03) == 32'h3000, "RW fields keep their own bits");
   -    check(model.reg_read(8'h00) == {16'h051C, 8'h02, 8'(lanes)} && model.reg_read(8'h0C) == 0,
   +    check(model.reg_read(8'h00) == {16'h051C, 8'h03, 8'(lanes)} && model.reg_read(8'h0C) == 0,
              "RO registers ignore writes");
        check(model.reg_read(8'h25) == 32'h0000_FF03, "BAND keeps ENABLE, FREEZE and STEP");
        check(model.reg_read(8'h09) == 32'hFFFF_FFFF, "CLEAR write adds to the marks");
   --- a/model/sic_model_pkg.sv
   +++ b/model/sic_model_pkg.sv
   @@ -456,7 +456,7 @@
          end

          case (addr)
   -        ADDR_ID:          return {16'h051C, 8'h02, 8'(update_lanes)};
   +        ADDR_ID:          return {16'h051C, 8'h03, 8'(update_lanes)};
            ADDR_CONTROL:     return {28'd0, smooth};
            ADDR_TIMEOUT:     return {16'd0, timeout};
            ADDR_FLOOR:       return {16'd0, floor_code};
   --- a/tb/README.rst
   +++ b/tb/README.rst
   @@ -19,7 +19,7 @@
    of ``design.json``.

    Every run reads the ID register after power-up and expects the code 0x051C,
   -the version 0x02 of release 1.5 and a lane count of 1 or 2.
   +the version 0x03 of release 1.6 and a lane count of 1 or 2.

    2. Runs
    =======
   --- a/tb/oolong_sic_tb.sv
   +++ b/tb/oolong_sic_tb.sv
   @@ -28,7 +28,7 @@
      localparam logic [7:0] REG_RB_DATA     = 8'h0B;
      localparam logic [7:0] REG_SYMBOLS     = 8'h0C;
      localparam logic [7:0] REG_BAND        = 8'h20;
   -  localparam logic [7:0] ID_VERSION      = 8'h02;
   +  localparam logic [7:0] ID_VERSION      = 8'h03;

      localparam int  SYMBOL_BEATS    = 1024;
      localparam int  BAND_BEATS      = 32;

The RTL of the tree differs from release 1.5's patched copy in the same
way, in ``VERSION`` of ``rtl/sic_reg_bridge.v`` alone.

1.2 Runs
--------

Each check ran on the tree at 4 threads, in build folders of its own. The
results are listed below.

==========================================  ==============================================================
Command                                     Result
==========================================  ==============================================================
``make model_check``                        285 checks, 0 failed, MODEL PASS (21 s)
``make model_check_case``                   fails as it must: 28 of 285, among them the locked main beat
                                            waiting 255 cycles at TIMEOUT 256
``make model_check_rule_case``              fails as it must: 17 of 285, all on main beats out of
                                            sequence, unsynchronized lags and flagged beats
``make model_check_stall_case``             fails as it must: 5 of 285, the stall checks at TIMEOUT 256,
                                            9 and 8
``make model_check_hold_case``              fails as it must: 3, 1 and 18 of 285 for the three damaged
                                            holds
``make unit_benches``                       7 of 7 UNIT PASS (117 s, two builds of 2 threads at a time)
``make bench``                              23 of 23 runs pass in the simulator, each reading ID
                                            ``051c0301``
``make fault_runs``                         lost_reference_start and reference_behind fail on release
                                            1.1's rule (258 cycles over the bound 257), the four
                                            reference wait runs on release 1.4's count, the version
                                            read on 0x02, and the six runs pass on the design (6 s)
``make prove_align prove_align_case``       proof and six covers pass, ``bad_case`` fails on
                                            ``index_behind_zero``
``make prove_wait``                         proof and covers pass, the three new covers reached,
                                            its four failing cases fail as they must (30 s)
``make prove_ref_wait``                     ``ref_wait`` by induction and ``ref_wait_bmc`` pass,
                                            ``ref_case``, ``earlier_ref``, ``release_1_4_ref`` and
                                            ``stall_count_ref`` fail on their assertions (24 s)
``make prove_lead``                         the lead is unread with ``locked_state`` at 0 and read at 1
==========================================  ==============================================================

The runs of release 1.4's count and of release 1.5's version failed with
the messages below, at the cycles that run 33 gave on release 1.4.

.. code-block:: text

   ref_wait_unsynchronized: s_axis_ref_tready low for 102 counting cycles
     with a reference beat offered, over the bound TIMEOUT + 1 = 101 (cycle 266)
   ref_wait_sequence_errors: the same message at cycle 1556
   ref_wait_flagged: the same message at cycle 266
   ref_wait_timeout_one: low for 3 counting cycles, over the bound
     TIMEOUT + 1 = 2 (cycle 147)
   ref_wait_flagged (version read): ID reads 051c0201, version 03 expected
     (cycle 65)

``signoff run signoff/oolong_sic.toml --only
lock,design,bench,coverage,mutants -j 4`` ran on the tree for 535 s. Its
lock check passed with 2 of 2 items ("0 of 1 locked files are missing or
changed"), and the design check found 12 runs (at most 12). The figures
are compared below with those of release 1.5's ECO configuration in run 35,
which ran the same bench on the patched copy.

==========================  ===============================  ===============================
Figure                      Release 1.5, patched copy        Release 1.6, tree
==========================  ===============================  ===============================
Bench runs                  12 of 12 pass                    12 of 12 pass
Throughput, latency         150 Mbin/s, 6 cycles             150 Mbin/s, 6 cycles
Line coverage               100%, 797 of 797                 100%, 797 of 797
Branch coverage             99.401%, 332 of 334              99.401%, 332 of 334
Mutants caught              30 of 30                         30 of 30
Control mutants caught      19 of 20, survivor 109           19 of 20, survivor 109
                            (``index_behind`` stuck at 0)    (``index_behind`` stuck at 0)
==========================  ===============================  ===============================

The two branches left uncovered are those of release 1.5,
``rtl/sic_band_control.v:126`` and ``rtl/sic_reg_bridge.v:340``, and the
survivor is the mutation that run 13 proved to change no output.

1.3 Revision case and CI
------------------------

``make revision_case`` ran once in a fresh clone of commit ``41f4ab6`` with
a build folder of its own. Release 1.6's release layout did not exist yet,
so the case read a copy of the final netlist of a layout routed from the
same RTL in another build (SHA-256 beginning ``bd1cf17e``, version 0x03 in
its tie cells), with the synthesis stages of that build. The edit swapped
the three tie cells, the patch applied without offset, and the two proofs
ended as they must.

.. code-block:: text

   merge_gate_copies: 27 copies merged
   matching: EQUIVALENT (exit 0)
   unchanged: NOT-EQUIVALENT (exit 1)
   revision_case: the swapped netlist is proved equal to version 0x04 and unequal to 0x03

``.ci/run`` ran in a fresh clone of commit ``41f4ab6`` with its own build
folder and an empty HOME, with 4 threads on 4 processors. Its 14 steps
passed in 920 s, the sign-off subset in 386 s and the flow to detailed
placement in 55 s among them.

1.4 Not run
-----------

The revision case has not run on release 1.6's release layout. The ECO
targets were not run, since the tree carries no patch. Their committed
failing cases (``eco_check_cases``) name nets and cells of release 1.4's
layout and must be checked again on release 1.6's layout before the next
ECO.
