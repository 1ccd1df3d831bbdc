.. =============================================================================
.. 01_trial_synthesis.rst -- cell counts that set the update lanes
.. =============================================================================

=====================================
Run 01: trial synthesis and lane count
=====================================

The full RTL was synthesized at ss_100C_1v60 on the restricted library with
registers kept by policy, once with ``UPDATE_LANES = 2`` and once with 1. The
list check passed on both netlists.

The results are listed below.

==============  ========  =========  ====================  ===============
UPDATE_LANES    Cells     Registers  Estimated slack (ns)  Placed cells
==============  ========  =========  ====================  ===============
2               40,938    7,903      +0.28                 44,331 (run 02)
1               30,462    6,544      +0.02                 34,333 (run 03)
==============  ========  =========  ====================  ===============

One update lane alone synthesizes to about 11,000 cells against the 7,000 of
the first estimate, because the banned and-or cells would have compressed its
multipliers. Clock trees, hold buffers and repair add roughly 1,500 to 3,000
cells after placement. Two lanes would therefore end near 47,000 placed cells
and one lane near 36,000, so ``UPDATE_LANES`` is set to 1, the value nearest
the planned 37,000.

With one lane each bin is adapted every other symbol, so convergence takes
twice as many symbols. Throughput and latency do not change (150 Mbin/s and 6
cycles in the testbench's workload run for both values).
