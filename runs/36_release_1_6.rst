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

The revision case ran on release 1.6's release layout afterwards (section
8). The ECO targets were not run, since the tree carries no patch. Their committed
failing cases (``eco_check_cases``) name nets and cells of release 1.4's
layout and must be checked again on release 1.6's layout before the next
ECO.

2. Clock gate output nets
=========================

On release 1.5's layout the output net of ``u_stage2_gate`` (sdlclkp_4, 21
registers) failed the clock-slew check at 0.216 ns at ss. The gate drove
two builder clkbuf_16 124 um apart, and no route of its three pins stayed
under the 21 fF that 0.200 ns allows (run 33). A clock gate has no larger
size, so its output net is now held to 0.150 ns at ss on the global routes
of the clock stage, the bound of a driver made smaller for power. A gate
over it gets a copy for each builder buffer it drives beyond the first,
each beside its buffer, and the copies are made before the upsizing on the
global routes (row H2 of the design review). The gates of ``reg_clk`` are
left out.

On release 1.6's placement seven gates were over the bound and got 12
copies. ``u_stage2_gate`` itself was under it (its net had a new shape on
the new placement). Every gate output net is then within 0.143 ns at ss
on the extracted layout, as listed below.

===========================================  ==============  ===========  ===========
Gate output net, extracted at ss             Release 1.5     Release 1.6  Limit
===========================================  ==============  ===========  ===========
``u_stage2_gate``                            0.216           0.112        0.200
Worst gate output net                        0.216           0.143        0.200
                                             (``u_stage2``)  (a copy of
                                                             entry 5's
                                                             gate)
===========================================  ==============  ===========  ===========

3. Large rib band at every corner
=================================

Release 1.5's chains were chosen at ss alone, and the large rib band
missed at tt (0.114 ns). The clock stage now chooses them on their
predicted means at ss, tt and ff (section 14.4.3 of the block
specification). On the extracted layout that left the large ribs 0.123,
0.077 and 0.054 ns apart at ss, tt and ff, because the global routes put
single ribs up to 0.14 ns off their extracted means (row H1). The routing
stage therefore trims the chains on the routed layout, extracted at each
corner as the views are. Three forms of the trim were run on the release
placement, and the third was kept.

===========================================================  =====================  ==============
Trim                                                         Large rib band ss/tt/  Outcome
                                                             ff (ns)
===========================================================  =====================  ==============
Chains on three corners, no trim                             0.123 / 0.077 / 0.054  ss over 0.10
Chains grown and shortened by the table, moving aim          0.100 to 0.180 at ss,  not kept
                                                             going to and fro
Cells swapped in place towards fixed aims (median)           0.103 / 0.070 / 0.047  ss near 0.10
Swaps, a clkbuf_1 put ahead or taken out, measured pad       0.097 / 0.058 / 0.041  kept
delays, ss aim moved to the narrowest predicted band
===========================================================  =====================  ==============

The kept trim changed eight cells in one round. The routing stage log
shows the aims and the band of each round.

.. code-block:: text

   trim aims 4.744/2.604/1.730 ns, ss aim +0.025 ns from the median
   trim round 0: large ribs 0.123/0.077/0.054 ns apart
   trim round 1: large ribs 0.097/0.058/0.041 ns apart
   trim round 2: large ribs 0.097/0.058/0.041 ns apart

The two ribs at the edges of the band at ss are gate rib 0 of column 1,
0.047 ns before the ss aim and 0.028 ns after the tt aim, and gate rib 0 of
column 2, 0.050 ns after the ss aim. Their chains have no option nearer the
aims at every corner, since the delay cells step by 0.017 and 0.116 ns at
ss. The band is therefore closed at ss with 0.003 ns to spare.

4. Clock slew and margins
=========================

The routing stage also holds every clock pin to 0.190 ns at ss, and every
SRAM clock pin to 0.140 ns, on the extracted routes (rows H1 and H3). On
the release placement it upsized one driver, moved nine buffer loads
halfway back to their drivers and put two clkbuf_16 into branch rib nets,
in two passes, before the trim. Setup repair on the global routes now aims
at +0.40 ns. The clock figures of the own checks are compared below.

=====================================  ==========================  ==========================  ==========
Figure                                 Release 1.5 (run 35)        Release 1.6 (run 36)        Limit
=====================================  ==========================  ==========================  ==========
Worst clock pin, ss / tt / ff          0.216 / 0.122 / 0.086       0.190 / 0.117 / 0.084       0.200
Worst SRAM clock pin, ss               0.140                       0.123                       0.150
Large rib band, ss / tt / ff           0.057 / 0.114 / 0.091       0.097 / 0.058 / 0.041       0.10
Skew of ``clk``, ss / tt / ff          0.285 / 0.245 / 0.178       0.317 / 0.178 / 0.131       0.35
Register offset from the mean, ss      0.158                       0.168                       0.267
Mean insertion of ``clk``, ss          4.705                       4.746                       5.0
``reg_clk`` mean and skew, ss          1.287 / 0.073               1.287 / 0.090               1.9 / 0.10
=====================================  ==========================  ==========================  ==========

All figures are in ns, read by ``make checks`` on the final layouts.

4.1 A second placement
----------------------

Margins that rest on one placement were tried on a second
global placement of the same netlist (``PLACE_SEED=2``), with the flow of
the release. The trim does not close it. The slew repair needed three
passes and still left eight drivers over 0.190 ns, and the registers behind
the clkbuf_16 that it put into builder nets came up to 0.487 ns after the
mean at ss. The check gave a skew of 0.631 ns at ss, a large rib band of
0.127 ns at ss and three clock pins over 0.200 ns. A variant that split the
loads of such drivers with a copy instead of a repeater left the band at
0.169 ns and eight drivers over. Neither is in the release. The figures of
release 1.6 therefore rest on its placement, as those of release 1.4 did,
and this stays open.

5. Clock power
==============

The clock network draws 10.16 mW on release 1.6's layout in the sign-off
power check (an estimate resting on the SRAM's typical view), over release
1.4's 9.66 mW. The parts are compared below, from the check's list of
instances of run 35 and run 36, grouped by instance name
(``make power_breakdown`` gives the group total).

==================================  ============  ============
Part                                Run 35        Run 36
==================================  ============  ============
Spine and column drivers            15, 0.355     15, 0.363
Rib pads                            185, 0.779    185, 0.768
Ribs                                41, 1.136     40, 1.029
Branch buffers                      19, 0.353     19, 0.368
Clock gates                         128, 0.417    139, 0.439
Gate pads                           10, 0.028     33, 0.099
Builder buffers                     965, 6.560    1,167, 7.012
Repeaters of the trim               0             2, 0.054
Other cells on clock nets           14, 0.029     15, 0.028
Total                               9.656 mW      10.159 mW
==================================  ============  ============

Each cell gives the cells and the power in mW. The builder's buffers make
the difference. With the same clock stage, the builder made 1,167 buffers
on release 1.6's placement against 965 on release 1.4's, 976 of them in
the gated subtrees against 761, because the registers of one gate lie
further apart on the new placement. ``u_stage2_gate``'s 21 registers take
14 buffers and 2,040 um of tree wire there, against 4 buffers and 1,353 um.
The copies of section 2 add 11 gates and 0.02 mW, the trim's repeaters
0.05 mW. A builder aimed at 0.190 ns, and at 0.175 ns beyond the macro
rows, made 911 buffers on the same placement and 9.76 mW, but left the
skew at 0.578 ns and hold at -0.042 ns at ff, so it was not kept. The
``clock_power`` row of ``signoff/pending`` names both figures.

6. Worst paths
==============

The worst paths of the sign-off timing check are listed below, before
(run 35, release 1.5's ECO layout, whose worst paths are those of release
1.4's layout) and after. Each entry gives start, end and slack, and then
the main stages from the report, in ns.

.. code-block:: text

   run 35, func, ss_100C_1v60, setup
     u_banks.weight_half_q$_DFFE_PP_ -> u_cancel_even.sum_i[19]$_DFF_P_   +0.573 ns
     clock 4.959, Q 0.750, rebuffer6504 to rebuffer6874 0.93, mux2_4 0.733,
     and2_4 0.540, mux2i_2 0.742, six fa_1 6.7, arrival 16.623, required 17.196
   run 36, func, ss_100C_1v60, setup
     s_axis_ref_tdata[35] -> u_align.u_ref_edge.edge_data[35]$_DFF_P_   +0.578 ns
     input at 13.748 (port budget), hold8708 dlygate4sd3_1 1.212,
     input6721 buf_1 0.448, mux2_1 0.958, arrival 16.365, required 16.943
   run 35, func, ff_n40C_1v95, hold
     u_align.u_ref_fifo.g_entry[0].data[15] -> g_entry[3].data[15]   +0.086 ns
   run 36, func, ff_n40C_1v95, hold
     u_align.u_ref_fifo.g_entry[0].data[9] -> g_entry[1].data[9]   +0.091 ns
     clock 1.653, Q 0.199 into SCD, arrival 1.852, required 1.761
   run 35, shift, ss_100C_1v60, setup
     u_regs.read_hold[9] -> u_regs.reg_rdata_q[9]   +11.313 ns
   run 36, shift, ss_100C_1v60, setup
     u_regs.read_hold[9] -> u_regs.reg_rdata_q[9]   +11.339 ns
     Q 0.868, and2_1 0.460, arrival 1.329, required 12.668
   run 35 and run 36, shift, ff_n40C_1v95, hold
     the func paths above, +0.086 and +0.091 ns

The lines of the sign-off setup report for run 36's worst path at ss in
``func`` are these.

.. code-block:: text

   Startpoint: s_axis_ref_tdata[35] (input port clocked by clk)
   Endpoint: u_align.u_ref_edge.edge_data[35]$_DFF_P_
        1   19.7861    0.0768    0.0655   13.7476 v s_axis_ref_tdata[35] (in)
        1    4.4388    0.1245    1.2115   14.9591 v hold8708/X (sky130_fd_sc_hd__dlygate4sd3_1)
        2   32.7977    0.3715    0.4477   15.4068 v input6721/X (sky130_fd_sc_hd__buf_1)
        1   16.0861    0.2250    0.9575   16.3644 v _48530_/X (sky130_fd_sc_hd__mux2_1)
                       0.2250    0.0007   16.3650 v u_align.u_ref_edge.edge_data[35]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                          16.3650   data arrival time
                                           0.5780   slack (MET)

The worst setup path moved from the weight product to a reference port
input, whose budget follows the tree (section 14.2 of the block
specification). The worst hold paths are still those between entries of
the reference FIFO in the south gap, whose clocks part at the column
driver of column 4.

7. Design review
================

The clock changes were reviewed before they were built (section 10 of the
design review). Its four findings and the run that covers each are listed
below.

====  ======  ===============================================  ==========================================
Row   Sev.    Finding                                          Run 36
====  ======  ===============================================  ==========================================
H1    high    the band cannot be judged on the global routes   trim on the extracted routes, band 0.097 /
                                                               0.058 / 0.041 ns, passed
H2    medium  a copied or moved gate puts wire on its clock    copies before the upsizing, ``reg_clk``
              input                                            gates left out, every clock pin within
                                                               0.190 ns, passed
H3    medium  the SRAM clock pin rule on the global routes     0.140 ns on the extracted routes, worst
              cannot act on clkbuf_16 drivers                  SRAM clock pin 0.123 ns at ss, passed
H4    low     the tt and ff aims move                          aims fixed in the first round, passed
====  ======  ===============================================  ==========================================

8. Release run
==============

The release run was one ``make signoff RELEASE=1`` in a fresh clone of
commit ``c57dad2`` beside the specification's lock, with an empty build
folder, and took 3,125 s (52 min). Its final DEF has the SHA-256 beginning
``08cc1a40``, the same as the development build of the same commit, so the
flow rebuilt it byte for byte. The sign-off command's verdict is below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 302 s
   PASS  power        4 of 4 items passed, 389 s
   PASS  lvs          10 of 10 items passed, 1187 s
   PASS  drc          3 of 3 items passed, 2391 s
   figures: ... power_mw=124.57 period_ns=13.333 setup_slack_ns=0.57799
     hold_slack_ns=0.090553 ...
   SIGNOFF PASS oolong_sic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report says ``release: true``. Every own check of ``make checks``
passed after it, and ``make signoff`` reported no error. The revision case
then ran on the release layout in the same clone, and CI ran in another
fresh clone of the commit with an empty HOME. Their results are listed
below.

=====================================  ==============================================================
Check                                  Result
=====================================  ==============================================================
Clock tree, both modes, ss / tt / ff   every clock within its limits, large ribs 0.097 / 0.058 /
                                       0.041 ns, skew 0.317 / 0.178 / 0.131 ns
Clock slew, both modes                 9,766 clock pins within their limits at every corner
Input edge registers, SRAM margins     within their bounds at ss and ff, and at every corner
Scan shift, four-state reset           8 chains shift 256 bits, 267 samples known
Views, LEF pins, pin table             650 port checks a mode and corner, 0 failed; 331 signal and 2
                                       supply pins read; outline and 629 pin shapes as release 1.1
Floorplan, spare cells, utilization    PASS; 410 cells in 41 clusters, none used; 44.39%
``make revision_case``                 27 gate copies merged, the flipped netlist equal to version
                                       0x04 (exit 0) and unequal to 0x03 (exit 1)
``bash .ci/run``                       14 of 14 steps passed in 887 s at 4 threads
=====================================  ==============================================================

The figures of the release against the targets stand in the README. Power
(124.57 mW, 10.16 mW in the clock network), IR drop (0.41%, 7.41 mV) and
paths through the SRAMs rest on the SRAM's typical-only view, so they are
estimates.

9. Not checked
==============

- The clock figures hold on the release placement. A second placement
  missed the skew and the large rib band after the trim (section 4.1), and
  no other placement was tried.
- The clock network power (10.16 mW) misses 9.3 mW and release 1.4's
  9.66 mW, and stays in ``signoff/pending``.
- The large rib band is met at ss with 0.003 ns to spare, and its two
  outer ribs have no option of their chains nearer the aims.
- The ECO targets did not run, since the tree carries no patch, and their
  committed failing cases name nets of release 1.4's layout.
- The hold slack of paths into and out of the two 74-pin branch ribs of
  column 6 was not timed apart from the whole layout's worst hold.
