.. =============================================================================
.. 29_views_outputs.rst -- own output slack of the views against sign-off
.. =============================================================================

======================================================
Run 29: own output slack of the views against sign-off
======================================================

Run 29 worked on the layout of run 26 (final DEF beginning ``e3fa451b``) and
on its views in ``build/flow/views``, with no stage of the flow and no view
built again. The reference is the sign-off timing of run 26 on the same DEF.
On that layout the project's own timing with the SPEF views read 0.03 to
0.43 ns less slack than sign-off at every output, in setup and hold alike,
while every input agreed within 0.004 ns.

1. Cause
========

The path to ``m_axis_out_tvalid`` at ss in ``func`` was reported with the
session of ``make check_views`` (final netlist, SPEF view, functional
constraints, tree built) in the router's timer, and with the same session in
OpenROAD, the timer that sign-off runs. The second gave sign-off's slack
(6.115 ns). Launch path, parasitics, derates, the 10 fF load and the
uncertainty were the same in both. The two differ in the capture side of the
output budget, which counts from the clock pin of the register nearest the
mean arrival (``-reference_pin``). The router's timer took that register's
early arrival at setup, as for a capture clock, and credited the clock path
that it shares with the launching register:

.. code-block:: text

   0.0019   17.7186 ^ u_align.g_weight[0].weight[50]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
  -0.4000   17.3186   clock uncertainty
   0.1041   17.4227   clock reconvergence pessimism
  -5.3000   12.1227   output external delay
             5.7572   slack (MET)

OpenROAD took the register's late arrival and no credit:

.. code-block:: text

   0.0022   18.1795 ^ u_update[0].weight_new_7[9]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
  -0.4000   17.7795   clock uncertainty
   0.0000   17.7795   clock reconvergence pessimism
  -5.3000   12.4795   output external delay
             6.1151   slack (MET)

At hold the two readings swap, the router's timer taking the late arrival
and OpenROAD the early one. The reference register's arrivals at ss are
4.386 and 4.847 ns, 0.462 ns apart with the 5% derates. The difference at a
port is that spread less the credit for the shared clock path, which is
0.104 ns for ``m_axis_out_tvalid`` (0.358 ns) and 0.034 ns for
``s_axis_main_tready`` (0.428 ns). ``reg_clk`` has a shorter tree, so its
outputs differed by 0.096 ns at ss and 0.033 ns at ff. Input delays with a
reference pin were read alike by both timers. The two sessions chose
different reference registers, whose arrivals lie within 1 ps of each
other.

2. Fix
======

``scripts/check_views_timing.tcl`` holds back every output delay with a
reference pin while it reads the constraints or an SDC view. After the
clocks are propagated it reads the late and early arrival of each reference
pin, and sets each delay against the clock edge, less the late arrival for
``-max`` and the early one for ``-min``. The clock at an output port is
ideal, so no path is shared and no credit is given. Without a built tree the
constraints hold no reference pin, and the Liberty comparison is unchanged.
A session with a built tree that finds no such delay fails.

``make check_views`` then passed at every corner in both modes. The Liberty
comparison gave the same figures as before, and every SDC view still agreed
with its source within 1 ps. Every input slack and the worst slack of all
paths came out unchanged to the last digit. The largest difference of
output slack against the sign-off of run 26 in ``func`` is listed below in
ns for each output group. Setup is given. The hold differences were the same
within 1 ps before the fix and at most 0.001 ns after it, and ``shift`` gave
the same figures.

======================  =======  =======  =======  =======  =======  =======
Outputs                 ss       ss       tt       tt       ff       ff
                        before   after    before   after    before   after
======================  =======  =======  =======  =======  =======  =======
``m_axis_out_tdata``    -0.358   -0.001   -0.197   -0.000   -0.077   -0.000
``m_axis_out_tuser``    -0.358   -0.000   -0.196   -0.000   -0.077   -0.000
``m_axis_out_tvalid``   -0.358   -0.000   -0.196   -0.000   -0.077   -0.000
``s_axis_main_tready``  -0.428   +0.000   -0.237   -0.000   -0.157   -0.000
``s_axis_ref_tready``   -0.358   -0.000   -0.196   -0.000   -0.102   -0.000
``reg_ack``             -0.096   -0.001   -0.036   -0.000   -0.033   -0.000
``reg_rdata``           -0.096   -0.001   -0.036   +0.000   -0.033   +0.000
``scan_out``            -0.358   -0.001   -0.197   -0.001   -0.130   -0.000
======================  =======  =======  =======  =======  =======  =======

The worst ``scan_out`` slack in ``shift``, which the integration notes give
in section 6.1, is listed below in ns with sign-off's.

============  ==============  ==============  ========  ==============  ==============  ========
Corner        Setup, before   Setup, after    Sign-off  Hold, before    Hold, after     Sign-off
============  ==============  ==============  ========  ==============  ==============  ========
ss_100C_1v60  25.729          25.911          25.910    1.169           1.527           1.526
tt_025C_1v80  27.625          27.722          27.723    0.563           0.759           0.759
ff_n40C_1v95  28.303          28.433          28.433    0.358           0.474           0.474
============  ==============  ==============  ========  ==============  ==============  ========

Sign-off's reading of an output budget is not the mean arrival either. Its
late arrival at setup and early arrival at hold lie 5% of the insertion on
either side of the mean (0.231 ns for ``clk`` at ss). Counted from the mean,
the least output slack of run 26 would be 2.490 ns in setup at ss and
0.257 ns in hold at ff. The integration notes give these figures in
section 4.2.

3. Failing case
===============

The committed case ``tests/cases/views_sdc_early_reference.awk`` moves the
reference pin of ``m_axis_out_tvalid`` in the slow corner's functional SDC
view to the earliest register of ``clk``, 0.18 ns before the mean.
``make check_views_sdc_case`` times it against the source constraints, and
the comparison fails:

.. code-block:: text

   FAIL sdc case: m_axis_out_tvalid (setup) slack 5.927 against 6.115 ns, -0.188 ns (bound 0.001)
   check_views_sdc_case: the bad case fails, as it must

``make check_views_case`` still fails its Liberty case as before.

4. Not checked
==============

- The checks were run with ``THREADS=3`` and with the views and the final
  layout taken as built (``make -o``), because the checkout's files are
  newer than the build of run 26. ``make views`` and ``make signoff`` were
  not run, and the sign-off figures are those of run 26.
- Sign-off lists one path for each endpoint, so the inputs were compared by
  the worst port of each interface only.
- The flow's own repair steps still read the output budgets as the router's
  timer does, up to 0.43 ns tighter than sign-off. This errs on the safe
  side and was left as it is.
- No chip timer other than these two was tried on the SDC views.
- An output delay against the falling clock edge with a reference pin is
  refused by the check. The constraints hold none.
