.. =============================================================================
.. 02_first_placement.rst -- first floorplan and placement
.. =============================================================================

==================================
Runs 02 and 03: first placement
==================================

The first outline of the block specification (core 3,049.8 x 2,034.6 um) was
placed with two update lanes (run 02) and with one (run 03). Both runs used the
committed pin order, the two facing macro rows and the met4/met5 grid, swapped
every flop for its scan twin and stitched eight chains after global placement.

The figures are listed below (ideal clocks, ss_100C_1v60).

=====================  ===========  ===========
Item                   Run 02       Run 03
=====================  ===========  ===========
Placed cells           44,331       34,333
Flops                  7,636        6,544
Utilization            45.04%       43.56%
Setup WNS / TNS (ns)   +1.148 / 0   +1.537 / 0
Hold WNS (ns)          +0.182       +0.193
Chains on ``clk``      7 x 1,078    7 x 923
Chain on ``reg_clk``   84           84
=====================  ===========  ===========

Run 02's worst path ran through a ripple adder of the second update lane.
Run 03's worst path starts at the weight half select, which now follows the
per-macro read registers, and ends in the first stage of the even cancel lane
(``u_cancel_even.sum_q[15]``), with 1.537 ns to spare. A trial global route of run 02 on met1 to met4 ended with no
overflow at 9.8% usage, so the macro channels got no soft blockages.

The picture of run 02 showed the logic clustered in the middle of the centre
band. The shared SRAM read registers stood up to 908 um from the dout1 pins,
and the port-0 readback path had 1.32 ns of slack against the 3 ns the
typical-only SRAM view calls for. Each macro got its own read register after
this run, and readback words are now taken beside each macro pair.

The placed-cell counts decided the lane count (run 01). The reference edge
registers stood within 111.5 um of their pins in both runs.
