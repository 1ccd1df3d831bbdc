.. =============================================================================
.. 14_views.rst -- hand-off views rebuilt and read back
.. =============================================================================

==========================================
Run 14: hand-off views read back
==========================================

Run 14 rebuilt the hand-off views of the layout of run 07 with ``make views``
and read each of them back with ``make check_views``. The final DEF was that of
run 07 (SHA-256 beginning ``fe94c66b``), and no stage of the flow was run
again. The netlist, the LEF view and the three SPEF files came out byte for
byte as in run 07, and the GDS streamed again was equal to that of run 07
under ``strmcmp``. The Liberty views changed, as section 1 explains, and the
SDC views are new.

The read-back runs two timing sessions at each corner under the functional
constraints, with every port budget counted from the clock pin. One holds the
final netlist with its SPEF. The other holds a wrapper whose only cell is the
block, taken from the LEF and Liberty views. The slack of every port is
compared between the two, and may differ by 0.05 ns at most. Each SDC view is
read with the final netlist and its SPEF and compared in the same way with
the constraints that it was written from, to within 1 ps.

1. Timing models without parasitics
===================================

The first read-back, on the Liberty views as run 07 had written them, failed
at every one of the 652 port checks at ss. The worst lines were:

.. code-block:: text

   scan_out          setup   8   -1.542    3.120   +4.740
   m_axis_out_tvalid setup   1    1.338    4.049   +2.711
   rst_n             setup   1    9.812   12.460   +2.648
   old ss: 652 port checks compared, 652 failed (bound 0.05 ns)

The views session extracted the parasitics and wrote the SPEF, but never read
it back, and the timer uses extracted parasitics only once they are read. The
timing models were therefore written with pin loads alone. At ss, for zero
input slew and load, the clock-to-output arc of ``m_axis_out_tvalid`` was
3.22 ns against 5.58 ns, and the longest insertion of ``clk`` 3.10 ns against
4.09 ns. The session now reads its SPEF before it writes the model.

A second point concerns derates. The delay arcs of the views are nominal,
while their setup and hold arcs already contain the block's 5% derates. With
the derates of the constraints taken off the block cell, every output was
0.19 to 0.43 ns optimistic in both setup and hold, while every input agreed
within 0.05 ns. The derates are therefore applied to the block cell as to any
other cell, and the integration notes say so.

The largest difference of port slack at ss, views against the layout, is
given below for each interface before and after the fix.

==================  ===============  ===============  ===============  ===============
Interface           Setup, before    Hold, before     Setup, after     Hold, after
==================  ===============  ===============  ===============  ===============
Main input          -1.122           +1.289           +0.006           -0.007
Main ready          +2.293           -2.050           -0.009           +0.004
Reference input     -0.878           +1.052           +0.006           -0.007
Reference ready     +2.347           -2.074           -0.008           +0.006
Output stream       +2.711           -2.283           -0.010           +0.006
Output ready        +0.964           +0.673           +0.005           -0.006
Register input      +1.125           -0.819           +0.024           -0.027
Register output     +2.340           -2.141           -0.032           +0.025
Scan input          +1.074           -0.973           +0.024           -0.027
Scan output         +4.740           -3.370           -0.029           +0.024
``rst_n``           +2.648           n/a              +0.006           n/a
``reg_rst_n``       +2.219           n/a              +0.024           n/a
==================  ===============  ===============  ===============  ===============

2. Liberty views against the layout
===================================

The comparison of each corner is given below in ns. Slack counts from the
clock pin here, so an input's hold slack is negative wherever the clock
insertion exceeds the path from pin to register. Sign-off counts from the
mean clock arrival and finds every hold slack positive. Each difference is
the largest of its interface, views less layout.

========================  ==============  ==========  ==============  ==========
Interface, ss_100C_1v60   Setup, layout   Difference  Hold, layout    Difference
========================  ==============  ==========  ==============  ==========
Main input                  7.689         +0.006       -3.291         -0.007
Main ready                  1.251         -0.009        5.038         +0.004
Reference input             4.939         +0.006       -3.133         -0.007
Reference ready            -1.716         -0.008        5.256         +0.006
Output stream               1.338         -0.010        4.869         +0.006
Output ready                6.401         +0.005       -2.772         -0.006
Register input             17.821         +0.024       -0.532         -0.027
Register output            14.899         -0.032        3.692         +0.025
Scan input                  8.433         +0.024       -2.298         -0.027
Scan output                -1.542         -0.029        4.468         +0.024
``rst_n``                  14.035         +0.006      n/a             n/a
``reg_rst_n``              38.042         +0.024      n/a             n/a
========================  ==============  ==========  ==============  ==========

========================  ==============  ==========  ==============  ==========
Interface, tt_025C_1v80   Setup, layout   Difference  Hold, layout    Difference
========================  ==============  ==========  ==============  ==========
Main input                  7.610         +0.003       -1.878         -0.004
Main ready                  3.850         -0.004        2.689         +0.002
Reference input             4.867         +0.003       -1.818         -0.004
Reference ready             1.027         -0.004        2.787         +0.003
Output stream               4.242         -0.004        2.616         +0.003
Output ready                7.141         +0.003       -1.612         -0.003
Register input             18.709         +0.012       -0.313         -0.013
Register output            17.128         -0.016        1.930         +0.012
Scan input                  8.159         +0.012       -1.331         -0.013
Scan output                 2.778         -0.015        2.300         +0.012
``rst_n``                  13.523         +0.003      n/a             n/a
``reg_rst_n``              38.755         +0.012      n/a             n/a
========================  ==============  ==========  ==============  ==========

========================  ==============  ==========  ==============  ==========
Interface, ff_n40C_1v95   Setup, layout   Difference  Hold, layout    Difference
========================  ==============  ==========  ==============  ==========
Main input                  7.458         +0.002       -1.284         -0.002
Main ready                  4.909         -0.003        1.753         +0.000
Reference input             4.735         +0.002       -1.241         -0.002
Reference ready             2.144         -0.003        1.802         +0.001
Output stream               5.414         -0.003        1.716         +0.002
Output ready                7.417         +0.001       -1.127         -0.002
Register input             19.063         +0.005       -0.233         -0.006
Register output            18.020         -0.007        1.219         +0.005
Scan input                  8.034         +0.005       -0.924         -0.006
Scan output                 4.512         -0.006        1.456         +0.005
``rst_n``                  13.312         +0.002      n/a             n/a
``reg_rst_n``              39.033         +0.005      n/a             n/a
========================  ==============  ==========  ==============  ==========

Every data port agrees within 0.032 ns. ``scan_en`` and ``test_mode`` are held
by case analysis and are timed on neither side.

The two reset pins failed at every corner in the first comparison, by 0.63
to 2.37 ns. Their constraint is a bound from the pin that ignores clock
latency (13.333 ns for ``rst_n``, 40 ns for ``reg_rst_n``), whereas a Liberty
view can hold a reset pin only as a recovery arc against the block's clock
pin, with the insertion delay folded in. The two sessions had timed different
things. Both now time the reset pins as inputs of the clock of each register
they reach, without a removal check, which is how a chip's timer reads the
view. The rows above are from that comparison, and the pins agree within
0.024 ns. The latency-free bound stays a sign-off constraint of the block,
and the integration notes give the chip its share.

The committed case ``tests/cases/views_slow_tvalid.awk`` makes every delay of
``m_axis_out_tvalid`` in the slow view 0.1 ns longer. ``make
check_views_case`` then failed as it must:

.. code-block:: text

   FAIL liberty case: m_axis_out_tvalid (setup) slack 1.224 against 1.338 ns, -0.114 ns (bound 0.050)
   check_views_case: the bad case fails, as it must

3. SDC views
============

The SDC views were first written with all three corners in one session, so
that one register near the mean arrival served every corner. At ss, 154 port
checks then differed from the source constraints by up to 0.113 ns
(``reg_rdata``), because the register chosen for ``reg_clk`` was not the one
that a single-corner session chooses, and the common clock path that the
timer credits changed with it. Each mode now has one file per corner. At every
corner, all 654 checks in func and 652 in shift agreed with the source within
1 ps, the worst slack of all paths among them.

4. Netlist, SPEF and LEF
========================

Every loaded net of the final netlist was annotated from each corner's SPEF.
The 111 drivers without parasitics have no load, such as unused carry outputs
and the spare output of tie cells. The LEF view has the outline of the die,
3,070.04 x 2,056.32 um, and 331 signal pins, every one on met2 or met3 and with
a port in each Liberty view. Its supply pins are on met5 alone. The ports of
the wrapper, built from the LEF pins, were those of the final netlist, with
none missing on either side.

The SPEF views are extracted by the router, while sign-off extracts its own.
At ss the views hold 499.1 pF of net capacitance against 482.1 pF in the
sign-off SPEF of run 07. The worst slack of all paths with the SDC views and
the SPEF views is compared below with run 07's sign-off.

=======================  ==============  ==============  ==============  ==============
Mode, corner             Setup, views    Setup, run 07   Hold, views     Hold, run 07
=======================  ==============  ==============  ==============  ==============
func, ss_100C_1v60       0.602           0.589           0.329           0.255
func, tt_025C_1v80       2.490           2.471           0.146           0.098
func, ff_n40C_1v95       3.157           3.144           0.094           0.072
shift, ss_100C_1v60      11.442          11.461          0.329           0.255
=======================  ==============  ==============  ==============  ==============

The hold slack of the views is up to 0.074 ns more optimistic than sign-off's
on the same path, a port-0 address register into a weight SRAM. This was
seen and is not yet explained.

5. Power of the shift mode
==========================

``make shift_power`` estimated the power of the shift mode on the views, for
the integration notes, since no shift workload is simulated for power. At
tt_025C_1v80, with both clocks at 20 MHz and every signal toggling in half
the cycles, the timer reported:

.. code-block:: text

   Sequential           7.3656e-03 1.6958e-03 6.8152e-08 9.0615e-03  25.3%
   Combinational        2.5933e-03 8.9655e-03 9.1115e-08 1.1559e-02  32.3%
   Clock                2.7800e-03 3.3924e-03 1.0718e-08 6.1724e-03  17.2%
   Macro                8.8374e-03 5.5868e-05 1.4181e-04 9.0351e-03  25.2%
   Total                2.1576e-02 1.4110e-02 1.4198e-04 3.5828e-02 100.0%

The SRAM share rests on the SRAM's typical view without the 8 mW allowance
that sign-off adds, so the 35.8 mW are an estimate.

6. Not read back
================

The following were not read back by ``make check_views``:

- The GDS. It was compared with the GDS of run 07, which the sign-off design
  rule check and LVS of run 07 had read.
- The LEF view in a placer or router. Its antenna figures and obstructions
  were not checked.
- Scan shift in the Liberty views. The views are written under the functional
  constraints, so they hold no shift-mode arcs, and ``scan_en`` and
  ``test_mode`` have none.
- The power, slew and capacitance limits of the Liberty views.
- The SPEF views against sign-off's own extraction, beyond the table of
  section 4.
