.. =============================================================================
.. integration.rst -- Oolong-SIC integration notes for the chip
.. =============================================================================

==============================
Oolong-SIC integration notes
==============================

1. Block
========

``oolong_sic`` is a flat hard block of the remote-PHY node ASIC, which carries
two copies of it, one per upstream OFDMA channel. In release 1.10 it holds
42,240 placed standard cells of sky130_fd_sc_hd besides taps and fill,
restricted to the approved cell list, and eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. The core clock ``clk`` runs at
75 MHz and the register clock ``reg_clk`` at 25 MHz, asynchronous to it. The
function, the ports and the registers are given in the Oolong-SIC block
specification and the Oolong-SIC interface specification.

These notes describe release 1.10. Its RTL and its placement are those of
release 1.9, and only the clock trees, the routes and two spare clusters are
new (section 1.1). No port and no register of the register map is added,
and the version field of the ID register still reads 0x04. The flow is that
of release 1.9 with two changes. The routing stage takes the reach of every
logic cell to the spare clusters again once the clock trim and the hold
repair are done, and moves a cluster towards each logic cell beyond 350 um.
In the clock stage a group of fewer than 8 free registers of a column, or
of registers beyond a macro row at one gap mouth, joins the clock gates of
that column or mouth instead of taking a rib of its own, and the registers
of a clock gate in an outer band take a copy of the gate of their own once
they are 8 or more (section 3.1). The ports, the outline, the pins and
their order are those of release 1.1. Release 1.10 is the layout of run 40,
one ``make signoff RELEASE=1`` in a fresh clone of commit ``ca34b66``. The
development build of run 40 built the final DEF of the same sources and
flow, whose SHA-256 begins with ``359be06a``, and the release run rebuilt it
byte for byte.

Release 1.9 changed the RTL of release 1.8 in one place, to save power. Each
SRAM port's clock pin (``clk0``, ``clk1``) is driven through a
``sic_clock_gate`` (sky130_fd_sc_hd__sdlclkp, test enable ``scan_en``)
inside ``sic_sram_512x32``. The gate is open in the cycle of the port's
select, in the cycle after it and while the core reset is asserted, so that
every access of the macro is closed by a clock edge with the port deselected
(section 1.2). The macro's timing view charges 13.8 pJ at every edge of a
clock pin, selected or not, and the 16 clock pins drew 33.3 mW of release
1.8's 125.67 mW (run 38). No port and no register of the register map was
added, and the version field of the ID register still read 0x04. The block
was synthesized, placed, clocked and routed again from these sources. The
flow was that of release 1.8 with four changes. The clock stage and the trim
keep the size of every SRAM port gate and take a gate over its bound to
sdlclkp_4 or give it a repeater, the pad aim at ss stays at or under 5.13 ns
in the clock stage and 4.95 ns in the trim, and global placement takes seed
2. Release 1.9 is the layout of run 39, one ``make signoff RELEASE=1`` in a
fresh clone of commit ``805570d``, whose final DEF has the SHA-256 beginning
``b6104129``.

Release 1.8 mended one fault of release 1.7 in the RTL. Each beat of the
update lane reads SMOOTH once, in stage 1, for the width of the power dither
and for the shift, so that a beat in flight at a CONTROL write uses one value
for every step of its update (section 1.3). Its layout built the clock trees
beyond the macro rows to a slew of 0.145 ns, repeated branch ribs over their
bound and kept a setup margin of 0.50 ns in power recovery, as releases 1.9
and 1.10 do. Release 1.8 is the layout of run 38, one ``make signoff
RELEASE=1`` in a fresh clone of commit ``2a0d053``, whose final DEF has the
SHA-256 beginning ``3dbdf546``.

Release 1.7 mended two faults of release 1.6 in the RTL. A readback takes a
matcher cycle of its own, so that it completes within 16 ``clk`` cycles of
its RB_ADDR write under any traffic, and the smoothed reference power is
dithered ahead of its SMOOTH shift, so that it follows the mean power at
every SMOOTH (section 1.4). Its version field reads 0x04 from its tie cells
on the base layers. Release 1.7 is the layout of run 37, one ``make signoff
RELEASE=1`` in a fresh clone of commit ``8cbc4fa``, whose final DEF has the
SHA-256 beginning ``dbef21e2``.

Release 1.6 built the block from its own sources: the count of a waiting
reference start that release 1.5 made as a metal-only ECO stands in its RTL,
and the version field of the ID register reads 0x03 from its tie cells on
the base layers (section 1.5). The block was synthesized, placed, clocked
and routed again, with new clock trees of the same structure as release
1.4's. Release 1.6 is the layout of run 36, one ``make signoff RELEASE=1``
in a fresh clone of commit ``c57dad2``, whose final DEF has the SHA-256
beginning ``08cc1a40``.

Release 1.5 was a metal-only ECO on the routed database of release 1.4. It
changed how long a reference start of symbol may wait at the matcher (section
1.6) and set the version field to 0x02. It reconnected three spare cells and
the tie cells of two ID bits in met1 to met4 and the vias below via4, and it
added, removed, moved and resized no cell. The cells, their places, the fill,
the clock trees, the scan chains, the outline and the pins of release 1.5 are
therefore those of release 1.4. The hand-off views of release 1.5 are written
from the ECO's final DEF (section 8).

Release 1.4 is the layout of run 32, whose final DEF has the SHA-256
beginning ``e6c5207a``. Run 32 is one ``make signoff RELEASE=1`` in a fresh
clone of commit ``5f03fbb`` with an empty build folder. Release 1.4 is a
respin of the base layers with the outline and pins of release 1.3. Its RTL
adds two clock gates, on the band clear marks and on the status counters,
which change no behaviour at the ports (run 31). The block was synthesized,
placed, clocked and routed again from that RTL. The ``clk`` tree was new
(section 1.7), and the global routes size cells down where setup allows, to
save power (run 28). It held 41,417 placed standard cells.

The figures of release 1.10 come from the development build of run 40, the
final DEF beginning ``359be06a``. The project's own checks (``make checks``)
and the sign-off command's size, placement, routing, power, slack,
exceptions and constrained checks were run on it, and its figures are marked
(development build). The release run of run 40 rebuilt the same final DEF
and gave SIGNOFF PASS under the release bars, with 30 checks passed and four
not applicable, and every own check passed on it. Its IR drop, DRC, LVS,
clock and electrical checks, testbench runs and verdict are marked (release
run).
Figures of release 1.9 (run 39) are given beside them where the chip sees a
difference, and figures of release 1.4 (run 32), whose cells and clock trees
release 1.5 keeps, where a chip moves from those releases. Figures of
release 1.9 marked (release run) come from the release run of run 39, which
built the final DEF of its development build byte for byte. The notes of
commit ``57686bc`` hold every figure of release 1.9, those of commit
``02dc858`` every figure of release 1.8, those of commit ``cfc0827`` every
figure of release 1.7, and those of commit ``51d755b`` every figure of
release 1.6. Section 8 gives the commands that measure them again. Figures
that rest on the SRAM's typical-only view, the paths through the SRAMs, the
power and the IR drop among them, are estimates and are marked so.

Release 1.10 is not signed off, and release 1.2 stays the signed-off release.
One target stands open in the block's list of pending items, the clock network
power of the Oolong-SIC block specification, section 14.4, with 10.19 mW
against 9.3 mW (estimate, section 10.1). Every other target is met
(release run). The reach of the spare cells of
section 14.8.3, which two SRAM port-0 gates of release 1.9 missed, is met on
release 1.10 (section 9.1). Release 1.9 was not signed off because of the
clock network power and the reach of the spare cells, release 1.8 because of
the clock network power and the total power, release 1.7 because of the large
rib band at ss, the clock network power and the total power, release 1.6
because of the clock network power alone, and releases 1.4 and 1.5 because
that target and the project's own clock checks stayed open on them. Release
1.2 is the ECO layout of run 20 (final DEF beginning ``d93ab86c``), which gave
SIGNOFF PASS under the release bars in run 21 and is rebuilt from commit
``791d2cd``. A chip that needs a signed-off block must take release 1.2 with
its own edition of these notes.

The targets that the layouts of runs 32 and 36 to 40 missed are listed below,
one row for each release with its run in parentheses. The ECO of release 1.5
keeps every cell and reroutes no clock net, so the figures of run 32 stand on
release 1.5 as well. The large rib figures give how far apart the means of the
large ribs of ``clk`` lie, and the clock pin figure the worst pin of the final
layout at ss. The power figures are estimates.

==========  ==========  ==========  ============  ==========  ==========  ============
Release     Large ribs  Large ribs  Clock pins    Clock       Total       Reach of the
            at ss       at tt       at ss         network     power       spare cells
                                                  power
==========  ==========  ==========  ============  ==========  ==========  ============
Target      0.10 ns     0.10 ns     0.200 ns      9.3 mW      125.0 mW    350 um
1.4 (32)    0.057 ns    0.114 ns    0.216 ns,     9.66 mW     124.02 mW   260 um
                                    3 pins over
1.6 (36)    0.097 ns    0.058 ns    0.190 ns      10.16 mW    124.57 mW   270 um
1.7 (37)    0.108 ns    0.063 ns    0.186 ns      10.54 mW    125.35 mW   255 um
1.8 (38)    0.064 ns    0.047 ns    0.188 ns      10.62 mW    125.67 mW   310 um
1.9 (39)    0.087 ns    0.069 ns    0.189 ns      10.78 mW    100.10 mW   415 um,
                                                                          2 cells over
1.10 (40)   0.096 ns    0.065 ns    0.193 ns      10.19 mW    99.37 mW    350 um
==========  ==========  ==========  ============  ==========  ==========  ============

Run 40 gave SIGNOFF PASS under the release bars, with 30 checks passed and
four not applicable, DRC and LVS among them with the SRAMs taken as black
boxes, and every own check of the project passed after the command, the
spare-cell check among them (release run). The clock network power, which
neither the command nor an own check holds to its target, stands open with
its estimate. Run 39 gave SIGNOFF PASS under the release
bars, with 30 checks passed and four not applicable, DRC and LVS among them
with the SRAMs taken as black boxes (release run). Of the project's own checks
that ``make signoff`` runs after the command, the spare-cell check failed on
the reach of the two SRAM port-0 gates and every other one passed, so ``make
signoff`` ended with a failing status. Run 38 gave SIGNOFF FAIL on the total
power of 125.67 mW and on its record check, with 28 checks passed. Run 37 gave
SIGNOFF FAIL on the total power alone, with 29 checks passed, and of its own
checks the clock-tree check failed on the large rib band at ss. Run 36 gave
SIGNOFF PASS with 30 checks passed, and every own check passed on it. Run 32
gave SIGNOFF PASS as well, with 29 checks passed and five not applicable, and
its own checks passed but for the clock-tree and clock-slew misses above.
Every clock pin of run 32 was within the constraints' limit of 0.225 ns, so
its miss of clock slew lay against the block's own tighter bound (section
3.2).

1.1 What the chip sees differently in release 1.10
--------------------------------------------------

Release 1.10 changes no function of release 1.9. Its RTL, its synthesis
and its placement are those of release 1.9, and so are the register map and
its reset values, the version field of the ID register, the readback, the
timeout bounds of both stream ports and every other behaviour at the ports
and registers. The ports, the outline, the pins and their order are those
of release 1.1, and the LEF view of run 40 matches the committed pin table
of release 1.1 (development build).

Only the layout differs, in three ways. The clock trees are built again
(section 3.1). A group of fewer than 8 free registers in a column, or of
registers beyond a macro row at one gap mouth (the port-0 select and closing
registers of a macro), no longer takes a rib of its own, or a branch buffer
at the mouth, but joins the clock gates of its column or mouth. The tree
builder balances these registers with the gated ones. The registers of a
clock gate in an outer band take a copy of the gate of their own, apart
from those in the macro gap beside them, once they are 8 or more. This
applies to the gates of the reference FIFO entries 0 to 6 and its head, of
the reference match and of the reference edge registers. The routes are
made again on the new trees. Two spare clusters, ``spare_00`` and
``spare_38``, are moved towards the SRAM port-0 clock gates of
``u_weight_odd_lo`` and ``u_weight_even_lo`` in the west end channel,
which were beyond their reach in release 1.9 (section 9.1).

The differences are listed below, with release 1.9's figures from run 39
and release 1.10's from the development build of run 40.

=========================  ===========================  ===========================
Item                       Release 1.9 (run 39)         Release 1.10 (run 40)
=========================  ===========================  ===========================
RTL, synthesis and         those of release 1.9         those of release 1.9,
placement                                               unchanged
``clk`` ribs               40                           28 (15 gate ribs, 3
                                                        register ribs, 10 branch
                                                        ribs)
Rib pads after the clock   185                          110
stage
Centres of ``spare_00``    (311.4, 47.6) and            (254.8, 74.8) and
and ``spare_38`` (um)      (266.8, 2008.7)              (219.0, 1980.2)
Reach of the spare cells   415 um, two SRAM port-0      350 um, none over
                           gates over 350 um
Power at the sign-off      100.10 mW, 10.78 mW of it    99.37 mW, 10.19 mW of it
workload (estimate)        in the clock network         in the clock network
ID version field           0x04                         0x04, unchanged
Scan chains 0 to 6         929 flops in chains 0 and    unchanged
                           1, 928 in chains 2 to 6
``clk`` mean insertion     4.702, 2.602 and 1.728 ns    4.923, 2.731 and 1.814 ns
at ss, tt and ff
``reg_clk`` mean           1.503, 0.823 and 0.553 ns    1.505, 0.826 and 0.555 ns
insertion at ss, tt and
ff
Least port setup slack     0.964 ns, reference input    0.439 ns, reference input
at ss
Least port hold slack      0.143 ns, register input     0.142 ns, register input
at ff
Hand-off views             from release 1.9's final     from release 1.10's final
                           DEF (``b6104129``)           DEF (``359be06a``)
=========================  ===========================  ===========================

No other change is seen at the ports or registers. Software cannot tell
release 1.10 from releases 1.7 to 1.9 by the version field, which reads 0x04
in all four. The chip tree of ``clk`` must be balanced again, because the
insertion of ``clk`` is 0.221 ns longer at ss than in release 1.9. That of
``reg_clk`` is 0.002 ns longer (section 3.1). The least setup slack of the
reference port at ss falls from 0.964 to 0.439 ns, on ``s_axis_ref_tvalid``
at the enable of the new copy of the reference edge registers' clock gate
(section 4.4), and the port slack of every interface is listed in section
4.2. The scan chains are stitched before detailed placement, which release
1.10 keeps, so they hold the flops of release 1.9 in the same order
(section 6). The GDS, netlist, SPEF and timing views of release 1.9 do not
describe release 1.10, whose clock trees and routes are new, and must be
replaced with those that its own build writes from its final DEF (section
8). The chip's power budget can take the lower figure of section 7. A
metal-only ECO on release 1.10 must take ``spare_00`` and ``spare_38`` from
their new places (section 9.3).

1.2 What the chip sees differently in release 1.9
-------------------------------------------------

Release 1.9 adds no port to release 1.8 and no register to its register map.
The register map and its reset values, the version field of the ID register,
the readback and the timeout bounds of both stream ports are those of release
1.8, and so is every other behaviour at the ports and registers. The ports,
the outline, the pins and their order are those of release 1.1, and the LEF
view of run 39 matches the committed pin table of release 1.1 (development
build).

Inside the block, each of the 16 SRAM clock pins is driven by a
sky130_fd_sc_hd__sdlclkp of its own, which stands within 18 um of the pin. In
``func`` the gate is open in the cycle of the port's select, which is the
inverse of its ``csb``, and in the cycle after it. A register per port in
``sic_sram_512x32`` holds the select for that second edge, at which the port
is deselected unless it is selected again. The gate is also open while
``rst_n`` is asserted, so both ports of every macro are clocked, deselected,
in every cycle of a core reset. In ``shift`` ``scan_en`` opens every gate, so
every port is clocked in every shift cycle, as in release 1.8.

The macro keeps the wordline and the write or sense enable of an access on
while its clock is low, and ends the access only at the port's next rising
edge (Oolong-SIC block specification, section 11). The edge in the cycle after
a select ends the access with the port deselected, and an edge in reset ends
an access that a core reset cut short, since the reset clears the register
that holds the select. No access is therefore open when the other port reaches
its word or row. The macro's outputs hold while its port is not clocked, and
each read register takes ``dout1`` only in the cycle after a read.

The testbench simulates the macro with a model that keeps each access open
until the port's next rising edge, as the macro does (Oolong-SIC testbench
notes, section 9). It reports as an error a port-1 read of a word that port
0's write of an earlier edge still holds open, and a port-0 write into the row
of a port-1 read of an earlier edge, whose word it then makes unknown.
``make fault_runs`` requires these errors in the testbench runs when the
closing edges or the edges in reset are removed from the RTL, and every
testbench run of release 1.9 passed with the model (release run). A chip
simulation that includes the block must model the macro in the same way, with
every access open until the port's next rising edge, because a model that
ends an access within its own cycle cannot show an access left open.

The differences are listed below, with release 1.8's figures from run 38 and
release 1.9's from the development build of run 39.

=========================  ===========================  ===========================
Item                       Release 1.8 (run 38)         Release 1.9 (run 39)
=========================  ===========================  ===========================
SRAM port clocks in        every ``clk`` cycle at all   the cycle of the port's
``func``                   16 pins                      select, the cycle after
                                                        it and every cycle of a
                                                        core reset
SRAM port clocks in        every shift cycle            every shift cycle,
``shift``                                               unchanged
Power at the sign-off      125.67 mW, 97.32 mW of it    100.10 mW, 71.45 mW of it
workload (estimate)        in the SRAMs                 in the SRAMs
ID version field           0x04                         0x04, unchanged
Scan chains 0 to 6         926 flops each               929 flops in chains 0 and
                                                        1, 928 in chains 2 to 6
``clk`` mean insertion     4.900, 2.705 and 1.796 ns    4.702, 2.602 and 1.728 ns
at ss, tt and ff
``reg_clk`` mean           1.287, 0.703 and 0.471 ns    1.503, 0.823 and 0.553 ns
insertion at ss, tt and
ff
Least port setup slack     0.900 ns, reference input    0.964 ns, reference input
at ss
Least port hold slack      0.105 ns, register input     0.143 ns, register input
at ff
Hand-off views             from release 1.8's final     from release 1.9's final
                           DEF (``3dbdf546``)           DEF (``b6104129``)
=========================  ===========================  ===========================

No other change is seen at the ports or registers. Software cannot tell
release 1.9 from releases 1.7 and 1.8 by the version field, which reads 0x04
in all three, and tells them from every earlier release by it. The chip trees
of both clocks must be balanced again. The insertion of ``clk`` is 0.198 ns
shorter at ss than in release 1.8, and that of ``reg_clk`` 0.216 ns longer
(section 3.1). The port slack of every interface is listed in section 4.2.
Scan patterns must be made again, because the 16 registers that hold the
selects for the closing edges lengthen the chains and the new placement
stitches them again (section 6). The GDS, netlist, SPEF and timing views of
release 1.8 do not describe release 1.9, whose cells are placed and routed
again, and must be replaced with those that its own build writes from its
final DEF (section 8). The chip's power budget can take the lower figure of
section 7. While ``rst_n`` is asserted every SRAM clock pin switches in every
cycle, as in release 1.8. The spare cells stand at new places (section 9.3),
and two SRAM port-0 gates lie beyond their reach (section 9.1).

1.3 What the chip sees differently in release 1.8
-------------------------------------------------

Release 1.8 differs from release 1.7 at the ports and registers only for a
beat that is in stage 1 of the update lane when CONTROL is written. The
register map and its reset values, the version field of the ID register, the
readback, the timeout bounds of both stream ports and every other behaviour at
the ports and registers are those of release 1.7. The ports, the outline, the
pins and their order are those of release 1.1, and the LEF view of run 38
matches the committed pin table of release 1.1.

In release 1.7 the update lane took the width of the power dither (Oolong-SIC
block specification, section 6.4) from SMOOTH in stage 1 and the shift by
SMOOTH from its value in stage 2. A beat in stage 1 in the cycle in which a
CONTROL write was performed therefore used the old SMOOTH for the width and
the new one for the shift, which the Oolong-SIC interface specification,
section 3.2, does not allow. In release 1.8 stage 1 registers SMOOTH with the
beat, and stage 2 takes both the width and the shift from that copy. Every
beat in flight at a CONTROL write now uses one SMOOTH, the old or the new, for
every step of its update. The stored power of a bin, and so its normalizer
words read back from RB_DATA and the steps of its weights, differ from release
1.7 only where a beat of that bin was in stage 1 at a CONTROL write that
changed SMOOTH. Software that writes CONTROL while no beat is passing, as the
interface specification asks, sees no difference.

The differences are listed below, with release 1.7's figures from run 37.

=========================  ===========================  ===========================
Item                       Release 1.7 (run 37)         Release 1.8 (run 38)
=========================  ===========================  ===========================
SMOOTH for a beat in       old value for the dither's   one value, registered in
stage 1 at a CONTROL       width, new value for the     stage 1, for the width and
write                      shift                        the shift
ID version field           0x04                         0x04, unchanged
Scan chains 0 to 6         930 flops in chains 0 to 3,  926 flops each
                           929 in chains 4 to 6
``clk`` mean insertion     4.715, 2.608 and 1.733 ns    4.900, 2.705 and 1.796 ns
at ss, tt and ff
``reg_clk`` mean           1.283, 0.696 and 0.466 ns    1.287, 0.703 and 0.471 ns
insertion at ss, tt and
ff
Least port setup slack     0.674 ns, reference input    0.900 ns, reference input
at ss
Least port hold slack      0.120 ns, register input     0.105 ns, register input
at ff
Hand-off views             from release 1.7's final     from release 1.8's final
                           DEF (``dbef21e2``)           DEF (``3dbdf546``)
=========================  ===========================  ===========================

No other change is seen at the ports or registers. Software cannot tell
release 1.8 from release 1.7 by the version field, which reads 0x04 in both.
A chip moving from release 1.7 to release 1.8 had to balance the chip tree of
``clk`` again, whose insertion grew by 0.185 ns at ss, to make its scan
patterns again for the new chain lengths and to replace the GDS, netlist,
SPEF and timing views of release 1.7, because the cells of release 1.8 are
placed and routed again.

1.4 What the chip sees differently in release 1.7
-------------------------------------------------

Release 1.7 differs from release 1.6 at the ports and registers in the
readback, in the smoothed power and in the version field of the ID register.
The register map and its reset values, the timeout bounds of both stream
ports, in which the cycle taken by a readback counts as one without output
credit, and every other behaviour at the ports and registers are those of
release 1.6. The ports, the outline, the pins and their order are those of
release 1.1, and the LEF view of run 37 matches the committed pin table of
release 1.1.

In release 1.6 a readback used port 0 of its macro only in a cycle without an
update write to that macro, so under sustained traffic it waited for such a
cycle. The block is built with one update lane. With two, and symbols inside
bins 0 to 1,023, no such cycle came, and DONE stayed 0 until the streams
stopped (run 37). In release 1.7 the cycle after the one in which an RB_ADDR
write is performed counts at the matcher as a cycle without output credit, and
DONE is set at most 16 ``clk`` cycles after the write is performed, with or
without traffic (Oolong-SIC block specification, section 7.1). The streams see
one cycle taken from them for each RB_ADDR write. The beats behind that cycle
leave the block one cycle later, until the main stream has an idle cycle.
Under traffic without idle cycles the delays of several readbacks add up,
until the FIFOs are full and both input ports are held for a cycle at each
further readback. Readbacks in a cyclic-prefix gap cost nothing. The
Oolong-SIC interface specification states the rule in sections 2.3, 2.4, 3.1
and 3.2.

In release 1.6 the shift by SMOOTH and the truncation of the stored power code
both rounded down. At large SMOOTH most smoothing steps fell below the step of
the code, so a rise was lost and a fall kept, and the stored power settled
below the mean of p. In the reference model, 400 updates at SMOOTH 4 and then
2,000 at SMOOTH 15 left it at 0.699 of its value at SMOOTH 4. Release 1.7 adds
a dither ahead of the shift (Oolong-SIC block specification, section 6.4), and
the same sequence leaves it at 0.998 to 1.003 of that value at three powers.
The normalizer words read back from RB_DATA therefore differ from those of
release 1.6, by far at large SMOOTH. The reciprocal follows the stored power,
so at large SMOOTH the weights of release 1.7 adapt in smaller steps than
those of release 1.6, whose stored power lay low.

The differences are listed below, with release 1.6's figures from run 36.

=========================  ===========================  ===========================
Item                       Release 1.6 (run 36)         Release 1.7 (run 37)
=========================  ===========================  ===========================
Readback after an RB_ADDR  waits for a cycle without     DONE at most 16 ``clk``
write                      an update write to its       cycles after the write is
                           macro, none under sustained  performed
                           two-lane traffic
Streams at an RB_ADDR      no effect                    one cycle taken, the beats
write                                                   behind it one cycle later
                                                        until the main stream
                                                        idles
Stored power after 2,000   0.699 of its SMOOTH 4        0.998 to 1.003 of its
updates at SMOOTH 15       value (reference model)      SMOOTH 4 value (reference
                                                        model)
ID version field           0x03                         0x04, set in the wiring of
                                                        the tie cells on the base
                                                        layers
Scan chains 0 to 6         919 flops each               930 flops in chains 0 to 3,
                                                        929 in chains 4 to 6
``clk`` mean insertion     4.746, 2.621 and 1.739 ns    4.715, 2.608 and 1.733 ns
at ss, tt and ff
``reg_clk`` mean           1.287, 0.703 and 0.470 ns    1.283, 0.696 and 0.466 ns
insertion at ss, tt and
ff
Least port setup slack     0.578 ns, reference input    0.674 ns, reference input
at ss
Least port hold slack      0.119 ns, register input     0.120 ns, register input
at ff
Hand-off views             from release 1.6's final     from release 1.7's final
                           DEF (``08cc1a40``)           DEF (``dbef21e2``)
=========================  ===========================  ===========================

No other change is seen at the ports or registers. Software tells release 1.7
from releases 1.1 to 1.6 by the version field. A readback under traffic must
be counted in the stream budget of the chip, one cycle for each RB_ADDR write,
in releases 1.8 to 1.10 as in release 1.7. A chip moving from release 1.6 to
release 1.7 had to balance the chip tree of ``clk`` again, to make its scan
patterns again and to replace the GDS, netlist, SPEF and timing views of
release 1.6, because the cells of release 1.7 are placed and routed again.

1.5 What the chip sees differently in release 1.6
-------------------------------------------------

At the ports and registers, release 1.6 differs from release 1.5 only in
the version field of the ID register. The count of a waiting reference
start, the bounds of both ports, the register map and its reset values, and
every other behaviour at the ports and registers are those of release 1.5
(section 1.6), now built from the RTL instead of a metal patch. The ports,
the outline, the pins and their order are those of release 1.1, and the LEF
view of run 36 matches the committed pin table of release 1.1. The layout
is new, so the clock insertion and the port timing differ. The differences
are listed below, with release 1.5's layout figures from run 32.

=========================  ===========================  ===========================
Item                       Release 1.5                  Release 1.6 (run 36)
=========================  ===========================  ===========================
ID version field           0x02, set in metal by the    0x03, set in the wiring of
                           ECO                          the tie cells on the base
                                                        layers
Ports, outline, pins and   those of release 1.1         those of release 1.1
pin order
``clk`` mean insertion     4.705, 2.595 and 1.720 ns    4.746, 2.621 and 1.739 ns
at ss, tt and ff           (run 32)
``reg_clk`` mean           1.287, 0.704 and 0.470 ns    1.287, 0.703 and 0.470 ns
insertion at ss, tt and    (run 32)
ff
Least port setup slack     0.701 ns, reference input    0.578 ns, reference input
at ss                      (run 32)
Least port hold slack      0.131 ns, main input         0.119 ns, register input
at ff                      (run 32)
Hand-off views             from the ECO's final DEF     from release 1.6's final
                           (``f195036e``)               DEF (``08cc1a40``)
=========================  ===========================  ===========================

No other change is seen at the ports or registers. Release 1.6 is told from
every earlier release by the version field alone. A chip moving from
release 1.5 to release 1.6 had to balance the chip tree of ``clk`` again and
to replace the GDS, netlist, SPEF and timing views of release 1.5, because
the cells of release 1.6 are placed and routed again.

1.6 What the chip sees differently in release 1.5
-------------------------------------------------

Release 1.5 fixes a fault of release 1.4 at the reference port. While the
matcher searches, a reference start of symbol waits at the matcher for the
main start, for at most TIMEOUT counting cycles. In release 1.4 it counted
only the cycles with no main beat at the matcher, so main beats out of
sequence that kept coming held it, and with it ``s_axis_ref_tready``, without
limit. A main beat is out of sequence when it has a sequence error, a flagged
beat of a nonzero index included, or when it is unsynchronized, as every main
beat is after a core reset or a sequence error until the next main start. In
release 1.5 the waiting start also counts each cycle in which a main beat out
of sequence passes, that is, is at the matcher with output credit. It is
dropped after TIMEOUT counting cycles and a timeout is counted, also when
main beats out of sequence keep passing. The rule is stated in the Oolong-SIC
interface specification, section 3.2, and counted cycle by cycle in the
Oolong-SIC block specification, sections 9.3 and 9.6.

The changes that the chip sees are listed below.

=========================  ===========================  ===========================
Item                       Release 1.4                  Release 1.5
=========================  ===========================  ===========================
Reference start waiting    counts only cycles with no   also counts the cycles in
for a main start           main beat at the matcher     which a main beat out of
                                                        sequence passes
``s_axis_ref_tready``      low without limit while      low for at most
with output credit, while  main beats out of sequence   TIMEOUT + 513 cycles in a
searching                  keep passing                 row for one wait
Late reference start       dropped, no timeout counted  dropped, and a timeout is
dropped in its TIMEOUT-th                               counted, when the main beat
counting cycle                                          is out of sequence
Main lag of up to half a   relocks at the next main     relocks at the next main
symbol after a core        start at TIMEOUT 2 or more   start only while the lag is
reset, a main sequence                                  below about TIMEOUT beats
error or a lost main
start flag
ID version field           0x01                         0x02
Hand-off views             from the final DEF of run    from the ECO's final DEF
                           32, in ``build/flow``        in ``build/eco/flow``
Free spare cells           410 in 41 clusters           407, three of cluster 16
                                                        used (section 9.1)
=========================  ===========================  ===========================

A waiting reference start still waits without counting while a main beat in
sequence passes, and only the beats of index 1,024 to 2,046 of one main
symbol, at most 512, pass beside it that way. A main beat in sequence of a
lower index drops it at once, and a main start matches it. Cycles without
output credit in which a main beat is at the matcher do not count either,
so an output stall holds the wait as it holds that of a main beat. With
output credit, ``s_axis_ref_tready`` is therefore low for at most
TIMEOUT + 513 cycles in a row for one wait, which is 769 cycles (10.3 us) at
the reset value of 256. Each cycle without output credit with a main beat at
the matcher lengthens the hold by one. The bound does not cover a reference
beat that is ahead of the main stream while locked, which is held until the
main stream reaches its position, as in every earlier release.

The fix has a cost after an unsynchronized main lag. After a core reset, a
main sequence error or a lost main start flag, the main beats are
unsynchronized until the next main start, and a reference start that waits
for that start now counts them as they pass. With both streams at full rate
and the output ready, the two starts meet only while the lag of the main
stream in beats, plus the cycles for which the main start is held behind
them (0 or 1), stays below TIMEOUT. At the reset value a main lag of 255
to 512 beats after a core reset therefore no longer relocks at the first
symbol. The reference start expires, the main start expires after it, two
timeouts are counted and the streams lock one symbol later or more. A main
stream that lags by up to half a symbol in sequence at full rate, for
example after an expired main start, still relocks at the next symbol, as
in release 1.4. The Oolong-SIC block specification, section 9.3, lists the
outcome for every lag.

A chip that needs release 1.4's relock after any main lag of up to half a
symbol must write TIMEOUT with 514 or more. That value covers every such lag
at full rate, and idle main cycles within the lag add to the value needed.
It also lengthens the bounds of both ports with output credit, to
TIMEOUT + 1 cycles for ``s_axis_main_tready`` and TIMEOUT + 513 cycles for
``s_axis_ref_tready``, which is 515 and 1,027 cycles (13.7 us) at 514.

The version field of the ID register reads 0x02, so software can tell
release 1.5 from releases 1.2 to 1.4, which read 0x01. The register map and
its reset values, and the behaviour at the ports apart from the rows above,
are those of release 1.4.

The ECO leaves the timing of release 1.4 as it was. The worst slack of the
sign-off timing on the ECO layout is listed below in ns (run 35, with the
ECO configuration of commit ``d812cff``). Every figure lies within
0.001 ns of run 32. The worst setup slack of a path through the patch's
nets is 0.823 ns at ss (``make eco_report``).

==========  ================  ======  ======  ======
Mode        Check             ss      tt      ff
==========  ================  ======  ======  ======
``func``    setup             0.573   2.505   3.129
``func``    hold              0.489   0.191   0.086
``shift``   setup             11.313  12.355  12.735
``shift``   hold              0.489   0.191   0.086
==========  ================  ======  ======  ======

The GDS, the final netlist and the SPEF views of release 1.4 do not
describe release 1.5, because the ECO changes the logic of the matcher and
the wires of the nets that it reconnects. Every view must be taken from
those that ``make eco_views`` writes (section 8).

1.7 Release 1.4 against releases 1.2 and 1.3
--------------------------------------------

The outline, the pins and their order are those of release 1.2 (section 2).
The LEF view of run 32 gives the same die and the same 629 pin shapes, in
layer, place and size, as the committed pin table of release 1.1, which
``make check_pin_table`` compares, and it differs from the LEF view of
release 1.3 only in the antenna figures of the pins. The register map, the
reset values and the behaviour at the ports of release 1.4 are those of
release 1.2, which the timeout rule of section 1.8 set. Its ID register
still reads version 0x01, because the locked testbench reads that value, so
software cannot tell releases 1.2, 1.3 and 1.4 apart by it.

The changes that the chip sees are listed below.

===================  ========================  ========================  ==========================
Item                 Release 1.2 (run 20)      Release 1.3 (run 26)      Release 1.4 (run 32)
===================  ========================  ========================  ==========================
``clk`` tree         trunk to a tap at the     spine with ribs into      spine with a driver for
                     core centre               each column, gate copies  the ribs of each column,
                                               by region                 gate ribs cut by their y,
                                                                         pad chains in front of the
                                                                         ribs (section 3.1)
``clk`` mean         6.229 ns at ss            4.616 ns at ss            4.705 ns at ss
arrival
``reg_clk`` mean     1.837 ns at ss            1.911 ns at ss            1.287 ns at ss
arrival
RTL                  timeout rule added by a   timeout rule in the RTL   two more clock gates, on the
                     functional ECO                                      band clear marks and the
                                                                         status counters (run 31)
Hand-off views       written from the layout   written from the layout   written from the layout of
                     of run 20, with SPEF      of run 26, with SPEF      run 32 in the same way
                     from the router's         extracted as sign-off     (section 8)
                     extraction                extracts it
Spare cells          none                      410 in 41 clusters        410 in 41 clusters, at new
                                                                         places (section 9.3)
Version field        constant of the logic     one tie cell per bit      one tie cell per bit
Power, functional    126.6 mW (estimate)       125.36 mW (estimate)      124.02 mW (estimate,
mode                                                                     section 7)
===================  ========================  ========================  ==========================

A chip moving to release 1.4 had to balance its clock trees again against the
new insertion (release 1.4's figures in section 3.1), because every port
budget counts from the mean clock arrival at the block's registers. At ss
``clk`` arrived 0.09 ns later than in release 1.3 and ``reg_clk`` 0.62 ns
earlier. The timing views, the SPEF and the SDC views of releases 1.2 and 1.3
do not describe release 1.4, which has views of its own (section 8). A
metal-only ECO on release 1.4 had to take the spare cells from its own
positions (section 9.3), because 38 of the 41 clusters had moved.

1.8 Matcher timeout since release 1.2
-------------------------------------

Release 1.2 changed how long a beat waits at the matcher for its partner from
the other stream, and releases 1.3 and 1.4 keep that rule in their RTL
unchanged. Releases 1.5 to 1.10 keep it too, apart from the count of a
waiting reference start (section 1.6). The ports, the register map and its
reset values are those of release 1.1, and the ID register reads version 0x01
in releases 1.1 to 1.4. The register TIMEOUT (reset value 256) bounds the
wait in counting cycles. The rule is stated in the Oolong-SIC interface
specification, section 3.2, and counted cycle by cycle in the Oolong-SIC
block specification, section 9.6.

The behaviour at the ports differs from release 1.1 as listed below.

=========================  ============================  ============================
Case                       Release 1.1                   Releases 1.2 to 1.4
=========================  ============================  ============================
Main beat waiting while    every drop restarted the      the drops count, and the
reference beats are        count, so the main port       beat passes unchanged after
dropped                    could be held for about a     at most TIMEOUT counting
                           symbol                        cycles
``s_axis_main_tready``     low for about a symbol after  low for at most TIMEOUT + 1
with output credit         a lost reference start, or    cycles in a row for one
                           with the reference behind     wait
Reference beats behind or  dropped without output        kept until output credit
out of sequence while a    credit                        returns
main beat waits and the
output is stalled
Reference start waiting    counted every cycle without   counts only cycles with no
for a main start           a main start at the matcher   main beat at the matcher
TIMEOUT written during a   read at the next restart,     read at the next restart,
wait                       which every reference drop    which a reference drop does
                           caused                        not cause
=========================  ============================  ============================

At the reset value of TIMEOUT a main beat therefore waits at the matcher
for at most 256 counting cycles, whatever reference beats are dropped
meanwhile, and ``s_axis_main_tready`` is low for at most 257 cycles
(3.4 us) with output credit. Cycles without output credit lengthen the hold
by their number.

In releases 1.2 to 1.4 a waiting reference start counted only while no
main beat was at the matcher, so ``s_axis_ref_tready`` could stay low while
main beats passed. Main beats out of sequence that kept coming, such as
unsynchronized beats of index 1,024 and above, could hold a reference start,
and so the reference port, without limit. Release 1.5 bounds that hold
(section 1.6), and releases 1.6 to 1.10 keep the bound.

After a short symbol of fewer than 64 beats, the next main start is held
ahead of the matcher until the main FIFO and the pipelines hold no beat of
the earlier symbol, and each of the up to 8 beats ahead of it may wait almost
TIMEOUT counting cycles. The main port can then be held for about
8 x TIMEOUT + 14 cycles, which is 2,062 cycles (27 us) at the reset value.

2. Outline and abstract
=======================

2.1 Outline
-----------

The outline is fixed. Its sizes are listed below.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Die                         3,070.04 x 2,056.32 um (6.313 mm2)
Core                        3,049.80 x 2,034.56 um, inset 10.12 um at the west
                            and east and 10.88 um at the south and north
Origin                      lower-left corner of the die
Placement grid              0.46 um in x and 0.68 um in y
==========================  ==================================================

The width is 6,674 met2 pitches of 0.46 um and the height 3,024 met3 pitches
of 0.68 um. With the kit's usual track offsets, a block origin on the
placement grid therefore puts every pin on the chip's met2 and met3 tracks in
every allowed orientation.

2.2 Orientations
----------------

The block may be placed in the orientations below. The LEF view declares no
symmetry, so the orientation is set in the chip floorplan.

===========  =======  =========================================================
Orientation  Allowed  Edges of the ports
===========  =======  =========================================================
R0           yes      as in section 2.3
MY           yes      west pins on the east edge, output on the west edge
MX           yes      reference port on the north edge, scan pins on the south
R180         yes      both of the above
R90, R270    no       the met5 supply pins would lie on the south and north
                      edges, which the chip's horizontal met5 straps run along
===========  =======  =========================================================

2.3 Pins
--------

Signal pins lie on the die edge, as met3 shapes of 0.80 x 0.30 um on the west
and east edges and met2 shapes of 0.14 x 0.49 um on the south and north edges.
Each group below is listed in order of rising coordinate, which is south to
north on the west and east edges and west to east on the others. Buses run
from their lowest bit. Coordinates are pin centres in R0.

=====  ======  ===================  =====  ============  ==============================================
Edge   Layer   Span (um)            Pins   Pitch (um)    Order
=====  ======  ===================  =====  ============  ==============================================
West   met3    y 608.26 to 967.98   75     4.08 to 5.44  ``reg_rdata``, ``reg_ack``, ``reg_wdata``,
                                                         ``reg_addr``, ``reg_write``, ``reg_req``
West   met3    y 997.90 to 1058.42  4      19.72, 20.40  ``reg_rst_n``, ``reg_clk``, ``rst_n``, ``clk``
West   met3    y 1088.34 to         78     4.08 to 5.44  ``s_axis_main_tready``, ``_tvalid``,
               1448.06                                   ``_tuser``, ``_tdata``
East   met3    y 788.46 to 1267.86  78     6.12, 6.80    ``m_axis_out_tready``, ``_tvalid``,
                                                         ``_tuser``, ``_tdata``
South  met2    x 1495.23 to         78     0.92, 1.38    ``s_axis_ref_tready``, ``_tvalid``,
               1574.81                                   ``_tuser``, ``_tdata``
North  met2    x 1495.23 to         18     4.60, 5.06    ``scan_en``, ``test_mode``, ``scan_in``,
               1574.81                                   ``scan_out``
=====  ======  ===================  =====  ============  ==============================================

The pitch varies within a group because each pin is put on the nearest
track. The reference pins sit at the middle of the south edge because the
reference channelizer lies across the die (section 4.4).

2.4 Supplies
------------

The block has one supply, ``vccd1`` at 1.80 V nominal, and one ground,
``vssd1``. Their pins are the ends of the block's horizontal met5
straps, which are 1.60 um wide and run across the whole core. Each pin is a
met5 square of 1.60 x 1.60 um at the west or east die edge, as listed below.

=========  ===================================  ==========  ==========
Net        Rows (y of the centre, um)           Per edge    Pins
=========  ===================================  ==========  ==========
``vccd1``  38.08 + 27.2 k, k = 0 to 73          74          148
``vssd1``  24.48 + 27.2 k, k = 0 to 74          75          150
=========  ===================================  ==========  ==========

The final DEF and the LEF view hold each pin square exactly once.
``make check_views`` checks that every strap end on the die edge carries one
pin shape of its net and that no shape is listed twice.

The chip grid joins the block with met5 straps of the same width on the same
rows, which end on the pin squares at both edges. Every pin must be joined,
because the drop of section 7 was found with every pin shape as an ideal
source. The block has no met4 supply pins. Its met4 straps and the SRAM
supply rings are reached from met5 inside the block.

2.5 Layers
----------

The block uses the layers below. The LEF view obstructs li1 and met1 to met5
over the whole outline, so the chip routes nothing across the block. The
wire lengths were measured by the sign-off of each run, those of runs 39 and
40 on the development build. Neither li1 nor met5 carries a signal wire.

=======  ========================================  ===========  ===========  ===========  ===========
Layer    Use in the block                          Run 40 (um)  Run 39 (um)  Run 38 (um)  Run 32 (um)
=======  ========================================  ===========  ===========  ===========  ===========
li1      cells                                     none         none         none         none
met1     cell rails, signals                       881,117      882,639      838,127      817,354
met2     signals, south and north pins             733,437      747,026      765,715      713,815
met3     signals, clock tree, west and east pins   784,269      774,280      778,800      741,201
met4     signals, clock tree, vertical straps      494,427      490,867      502,106      474,019
met5     horizontal straps, supply pins            none         none         none         none
=======  ========================================  ===========  ===========  ===========  ===========

3. Clocks
=========

3.1 Trees and insertion
-----------------------

The ``clk`` tree is a spine along the centre band with ribs into each column.
The pin drives the first spine buffer, a clkbuf_16 at the west core edge, and
seven more clkbuf_16 continue the spine east along the pin's row. Beside each
spine buffer but the last stands a column driver, a clkbuf_16 fed from the
spine buffer's input, which drives the ribs of its column, so a spine net
drives only the next spine buffer and the next column driver. The last spine
buffer drives the ribs of its column itself. A column has gate ribs to its
clock gates, cut by their y into ribs of about 450 registers, a register rib
to its free registers if they are 8 or more, and one branch rib for each
branch buffer at the mouth of a macro gap or end channel. Fewer than 8 free
registers of a column join the gate rib whose gates lie nearest in y, and
fewer than 8 registers beyond a macro row at one mouth (the port-0 select
and closing registers of a macro) join the branch of the gates at that
mouth. The tree builder balances them with the gated registers. The branch
buffers drive every sink beyond the macro rows, the eight SRAM port-0 gates
among them, which stand beside ``clk0`` in the gaps and end channels. The
eight SRAM port-1 gates stand in the centre band beside ``clk1`` and hang on
the gate ribs of their columns. Each port gate stands within 18 um of its
SRAM clock pin and drives it, in run 40 directly from 13 gates and through
one buf_6 from the three port-0 gates that are sdlclkp_1. In run 40 the tree
has 28 ribs (15 gate ribs, 3 register ribs and 10 branch ribs) and 10 branch
buffers, where release 1.9 had 40 ribs and 17 branch buffers. Each rib is fed through a chain of
delay cells chosen so that the ribs reach about the same arrival at ss, tt
and ff, 110 cells in all after the clock stage and 116 on the final layout
(development build). The aim of the chains at ss stays at or under 5.13 ns.
The gated subtrees beyond the macro rows and the branch trees are built to a
slew of 0.145 ns, and a branch rib whose branch buffer is over 0.175 ns on
the global routes drives it through a clkbuf_16 halfway along the wire, two
ribs in run 40. A clock gate whose registers lie in several regions has a
copy for each further region, and the registers of a gate in an outer band
have a copy of their own, apart from those in the macro gap beside them,
once they are 8 or more. A gate whose output net was over 0.150 ns of slew
on the global routes has a copy beside each tree buffer that it drives
beyond the first. Run 40 placed 25 copies of the first two kinds, 10 of them
for the outer band registers of the reference FIFO entries 0 to 6, the
reference FIFO head, the reference match and the reference edge registers,
and 9 of the third kind, on 5 gates. No step makes an SRAM port gate
smaller. The routed layout is extracted at each corner and trimmed. A clock
driver whose pins are over 0.190 ns at ss, or 0.140 ns at an SRAM clock pin,
has a load moved or gets a clkbuf_8 repeater halfway to its loads, or one
for each of two groups of loads whose centres lie more than 100 um apart. A
repeater that is still over takes the next size in the next pass. An SRAM
port gate over its bound is taken from sdlclkp_1 or sdlclkp_2 to sdlclkp_4
first and gets a repeater only at that size. Spine buffers and pad cells are
left as they are. In run 40 the trim placed two repeaters, on the root of a
south branch tree, and took one of them to clkbuf_16. The pad chains of the
ribs are then changed in place towards a common arrival, whose aims may rise
up to 4.95 ns at ss, and a chain may take a delay cell ahead of it.
``reg_clk`` keeps a trunk of clkbuf_16 from the west core edge to a tap near
the centroid of the gates and free registers that its pin drives. In run 40
the trunk holds three clkbuf_16, two on the pin's row and the tap, placed
with its origin at (576, 827) um as in release 1.9, about 170 um further
east than in release 1.8, whose trunk held two. The levels are listed in the
Oolong-SIC block specification, section 2.5.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The chip tree must therefore deliver each
clock to its pin earlier, by the block's mean insertion, than to the chip
registers that exchange data with the block. At ss the mean of ``clk`` in
release 1.10 is 0.221 ns longer than in release 1.9 (4.702 ns, run 39),
0.023 ns longer than in release 1.8 (4.900 ns, run 38), 0.208 ns longer than
in release 1.7 (4.715 ns, run 37), 0.177 ns longer than in release 1.6
(4.746 ns, run 36), 0.218 ns longer than in releases 1.4 and 1.5 (4.705 ns,
run 32), 0.307 ns longer than in release 1.3 (4.616 ns, run 26) and 1.306 ns
shorter than in release 1.2 (6.229 ns, run 20). That of ``reg_clk`` is
0.002 ns longer than in release 1.9 (1.503 ns), 0.218 ns longer than in
release 1.8 and in releases 1.4 to 1.6 (1.287 ns), 0.222 ns longer than in
release 1.7 (1.283 ns), 0.406 ns shorter than in release 1.3 (1.911 ns) and
0.332 ns shorter than in release 1.2 (1.837 ns). A chip tree balanced for an
earlier release must be balanced again for ``clk``, and for ``reg_clk``
unless it was balanced for release 1.9.

The insertion of each clock on the layout of release 1.10 is listed below, in
ns (development build). Mean, least and greatest arrival and skew come from
the project's own clock-tree check without derates, and the sign-off mean
from the register clock arrivals of the sign-off timing. The two agree within
2 ps, and both count from the input of the clkbuf_8 that the constraints
assume at the pin. The Liberty column gives the shortest and longest
rising-edge clock tree path arcs of the views of release 1.10, from the pin,
at zero input slew. The shift views hold the same arcs.

===========  ============  ==========  =====  =====  =====  =====  =============  ===========
Clock        Corner        Registers   Mean   Least  Most   Skew   Sign-off mean  Liberty
===========  ============  ==========  =====  =====  =====  =====  =============  ===========
``clk``      ss_100C_1v60  6,498       4.923  4.798  5.040  0.243  4.922          4.70, 4.95
``clk``      tt_025C_1v80  6,498       2.731  2.630  2.800  0.169  2.731          2.58, 2.75
``clk``      ff_n40C_1v95  6,498       1.814  1.735  1.856  0.121  1.813          1.70, 1.82
``reg_clk``  ss_100C_1v60  84          1.505  1.486  1.540  0.054  1.505          1.43, 1.49
``reg_clk``  tt_025C_1v80  84          0.826  0.815  0.859  0.044  0.826          0.79, 0.83
``reg_clk``  ff_n40C_1v95  84          0.555  0.547  0.579  0.032  0.554          0.53, 0.56
===========  ============  ==========  =====  =====  =====  =====  =============  ===========

The same figures of release 1.9 (run 39), of release 1.8 (run 38) and of
release 1.4 (run 32), which release 1.5 keeps, are listed below for a chip
that moves from those releases.

=======  ===========  ============  =====  =====  =====  =====  ===========
Release  Clock        Corner        Mean   Least  Most   Skew   Liberty
=======  ===========  ============  =====  =====  =====  =====  ===========
1.9      ``clk``      ss_100C_1v60  4.702  4.545  4.866  0.321  4.45, 4.77
1.9      ``clk``      tt_025C_1v80  2.602  2.514  2.695  0.181  2.46, 2.64
1.9      ``clk``      ff_n40C_1v95  1.728  1.672  1.786  0.114  1.64, 1.75
1.9      ``reg_clk``  ss_100C_1v60  1.503  1.486  1.536  0.050  1.43, 1.48
1.9      ``reg_clk``  tt_025C_1v80  0.823  0.813  0.854  0.041  0.78, 0.83
1.9      ``reg_clk``  ff_n40C_1v95  0.553  0.546  0.576  0.031  0.53, 0.56
1.8      ``clk``      ss_100C_1v60  4.900  4.755  5.053  0.298  4.65, 4.95
1.8      ``clk``      tt_025C_1v80  2.705  2.620  2.791  0.170  2.56, 2.74
1.8      ``clk``      ff_n40C_1v95  1.796  1.738  1.855  0.117  1.70, 1.82
1.8      ``reg_clk``  ss_100C_1v60  1.287  1.277  1.320  0.043  1.22, 1.27
1.8      ``reg_clk``  tt_025C_1v80  0.703  0.694  0.736  0.042  0.66, 0.71
1.8      ``reg_clk``  ff_n40C_1v95  0.471  0.464  0.494  0.030  0.45, 0.48
1.4      ``clk``      ss_100C_1v60  4.705  4.578  4.863  0.285  4.48, 4.76
1.4      ``clk``      tt_025C_1v80  2.595  2.499  2.743  0.245  2.44, 2.69
1.4      ``clk``      ff_n40C_1v95  1.720  1.646  1.824  0.178  1.61, 1.79
1.4      ``reg_clk``  ss_100C_1v60  1.287  1.272  1.346  0.073  1.22, 1.29
1.4      ``reg_clk``  tt_025C_1v80  0.704  0.693  0.746  0.053  0.66, 0.72
1.4      ``reg_clk``  ff_n40C_1v95  0.470  0.463  0.500  0.037  0.44, 0.48
=======  ===========  ============  =====  =====  =====  =====  ===========

The block's own check holds the mean insertion at ss to 5.0 ns for ``clk`` and
1.9 ns for ``reg_clk``, the limits of the Oolong-SIC block specification,
section 14.4. At tt and ff the limits are 0.56 and 0.38 of those at ss. The
skew is held to 0.35 ns for ``clk`` and 0.10 ns for ``reg_clk`` at every
corner, and the means of the large ribs of ``clk`` to within 0.10 ns of each
other. Both modes give the same arrivals. On release 1.10 the 15 large ribs
lie within 0.096 ns at ss, 0.065 ns at tt and 0.052 ns at ff, and every
figure is within its limit (development build). The skew of ``clk`` is
0.243 ns at ss, and that of ``reg_clk`` 0.054 ns. Setup and hold are met at
every corner with the real arrivals (section 4.2). In release 1.9 the 15
large ribs lay within 0.087, 0.069 and 0.041 ns and the skew of ``clk`` was
0.321 ns at ss (run 39). In release 1.8 the 15 large ribs lay within 0.064,
0.047 and 0.037 ns and the skew of ``reg_clk`` was 0.043 ns at ss (run 38).
In release 1.7 the 16 large ribs lay within 0.108, 0.063 and 0.049 ns (run
37), over the limit at ss, in release 1.6 within 0.097, 0.058 and 0.041 ns
(run 36), and in release 1.4 0.114 ns apart at tt, which missed the limit.
Every register lies within 0.125 ns of the mean at ss (development build),
against the 2% of the period (0.267 ns) that the check allows, so the mean
stands for every port register. The sign-off command's check of the
registers on port paths (limit 0.5 ns) passed, with 0.125 ns at ss, 0.074 ns
at tt and 0.044 ns at ff for ``clk`` (release run).
On release 1.9 they lay within 0.157 ns of the mean at ss and 0.087 ns at tt
(release run). Section 4.5 gives the input edge registers at ss and ff.

The SRAM clock pins arrive within 0.110 ns of the register mean of ``clk`` at
ss, against the 3% of the period (0.400 ns) that the check allows (development
build, an estimate), within 0.146 ns in release 1.9 (run 39) and within
0.108 ns in release 1.8 (run 38). Their arrival includes the delay of the
port gate. The constraints raise the hold uncertainty at these pins from 0.05
to 0.21 ns, so that every path into a macro keeps 0.16 ns of hold margin
beyond the clock's own uncertainty, because the macro's timing view is
typical only. The SDC views carry the same uncertainty.

3.2 Clock slew
--------------

The constraints limit the slew on every clock path to 0.225 ns, the value at
ss_100C_1v60 of a 150 ps limit at tt. The project's own check reads the slew
at every pin of both trees on the final layout, in both modes and at every
corner, and holds the final layout to 0.200 ns, below the constraints'
limit. Its results for release 1.10 are listed below (development build).
They are the same in ``func`` and ``shift``.

===========  ============  ======  ==========  ============  ============
Clock        Corner        Pins    Worst (ns)  Over 0.200    Over 0.225
===========  ============  ======  ==========  ============  ============
``clk``      ss_100C_1v60  9,408   0.193       0             0
``clk``      tt_025C_1v80  9,408   0.119       0             0
``clk``      ff_n40C_1v95  9,408   0.084       0             0
``reg_clk``  ss_100C_1v60  113     0.137       0             0
``reg_clk``  tt_025C_1v80  113     0.082       0             0
``reg_clk``  ff_n40C_1v95  113     0.063       0             0
===========  ============  ======  ==========  ============  ============

The worst pin of ``clk`` at every corner is the input of the fifth spine
buffer from the west, ``clk_spine_46926/A``. It lies on the net of the fourth,
which is the one clock driver that the trim leaves over its 0.190 ns bound at
ss, since it moves and repeats no spine buffer. That of ``reg_clk`` is the
input of a leaf buffer behind the read data gate
(``u_regs.u_reg_rdata_gate``), ``reg_clk_leaf6977/A``, at ss, and the clock
pin of ``u_regs.hold_wdata[2]`` at tt and ff. In release 1.9 (run 39) the
worst pin of ``clk`` was at 0.189 ns at ss, the input of a leaf buffer of the
matcher's reference gate (``u_align.u_match_ref_gate``) in the south outer
band, and that of ``reg_clk`` at 0.135 ns. In release 1.8 (run 38) the worst
pin of ``clk`` was at 0.188 ns at ss and that of ``reg_clk`` at 0.143 ns, in
release 1.7 (run 37) at 0.186 ns and in release 1.6 (run 36) at 0.190 ns. In
release 1.4 (run 32) three pins at ss were over 0.200 ns, all on the output
net of the clock gate ``u_stage2_gate`` at 0.216 ns. The sign-off command's
own limit, 150 ps at every register clock pin at tt, was not checked on the
development build of release 1.10, on which no pin of either tree is over
0.119 ns at tt. It was met with 102.4 ps on release 1.9 (release run) and with
98.6 ps on release 1.8 (run 38).

4. Port timing
==============

4.1 Budgets
-----------

The budgets of each interface are listed below. An input budget is the
latest arrival of data at the pin and an output budget the time that the
chip needs after the pin, both counted from the mean clock arrival. Every
minimum delay is 0. Setup uncertainty is 0.40 ns and hold uncertainty
0.05 ns. Every input is driven by sky130_fd_sc_hd__buf_4, each clock by
sky130_fd_sc_hd__clkbuf_8, and every output is loaded with 10 fF.

=================  ===========================================  ===========  ==========  ==========
Interface          Ports                                        Clock        func (ns)   shift (ns)
=================  ===========================================  ===========  ==========  ==========
Main input         ``s_axis_main_*``, ready output included     ``clk``      6.0         20.0
Reference input    ``s_axis_ref_*``, ready output included      ``clk``      8.7         20.0
Output             ``m_axis_out_*``, ready input included       ``clk``      5.3         20.0
Register port      ``reg_req``, ``reg_write``, ``reg_addr``,    ``reg_clk``  20.0        20.0
                   ``reg_wdata``, ``reg_ack``, ``reg_rdata``
Scan chains 0-6    ``scan_in[6:0]``, ``scan_out[6:0]``,         ``clk``      5.333       20.0
                   ``scan_en``, ``test_mode``
Scan chain 7       ``scan_in[7]``, ``scan_out[7]``              ``reg_clk``  16.0        20.0
=================  ===========================================  ===========  ==========  ==========

``scan_en`` and ``test_mode`` are held low in ``func`` and high in
``shift``. ``rst_n`` and ``reg_rst_n`` have no budget. Section 4.3 gives
their bound.

4.2 Slack
---------

The worst slack of each interface in ``func``, from the sign-off timing of
release 1.10 (development build), is listed below in ns. Each figure is the
least slack of the endpoints whose worst path starts or ends at a port of the
interface.

========================  ========  ========  ========  ========  ========  ========
Interface                 Setup ss  Setup tt  Setup ff  Hold ss   Hold tt   Hold ff
========================  ========  ========  ========  ========  ========  ========
Main input                3.553     4.784     5.572     0.805     0.409     0.257
Main ready output         5.451     6.149     6.430     1.290     0.623     0.375
Reference input           0.439     2.248     2.972     0.769     0.402     0.220
Reference ready output    2.836     3.519     3.781     1.149     0.536     0.318
Output stream             5.597     6.579     6.964     1.061     0.526     0.329
Output ready input        2.108     4.783     5.818     0.896     0.407     0.227
Register input            16.320    18.025    18.655    0.527     0.252     0.142
Register output           17.265    18.362    18.842    1.369     0.673     0.413
Scan input                3.852     5.622     6.344     0.601     0.323     0.193
Scan output               4.261     5.887     6.528     1.476     0.713     0.439
========================  ========  ========  ========  ========  ========  ========

In ``shift`` every port has at least 24.075 ns of setup slack, and the hold
slack is that of ``func`` (development build).

Against release 1.9 (run 39), the least setup slack at ss of any port fell
from 0.964 to 0.439 ns, on the reference input in both, now on
``s_axis_ref_tvalid`` at the enable of a copy of the edge registers' clock
gate (section 4.4). The least hold slack at ff fell from 0.143 to 0.142 ns, on
the register input in both. The output ready input lost 0.372 ns of setup
slack at ss, from 2.480 to 2.108 ns, the main input 0.118 ns, from 3.671 to
3.553 ns, and the register input 0.107 ns, from 16.427 to 16.320 ns. The
figures of release 1.9 stand in the notes of commit ``57686bc``, and those of
release 1.8 in the notes of commit ``02dc858``. Release 1.4 (run 32) left
0.701 ns of setup slack at ss on the reference input and 0.131 ns of hold
slack at ff on the main input. Its figures are listed below in ns. These notes
give no port figures of release 1.5, whose worst slack in each mode and check
is listed in section 1.6.

========================  ========  ========  ========  ========  ========  ========
Interface                 Setup ss  Setup tt  Setup ff  Hold ss   Hold tt   Hold ff
========================  ========  ========  ========  ========  ========  ========
Main input                3.139     5.180     5.852     0.795     0.263     0.131
Main ready output         5.450     6.063     6.368     1.215     0.672     0.423
Reference input           0.701     2.505     3.129     0.702     0.355     0.185
Reference ready output    2.628     3.394     3.704     1.322     0.639     0.388
Output stream             5.342     6.467     6.895     1.085     0.539     0.336
Output ready input        1.959     4.679     5.753     1.074     0.523     0.284
Register input            17.387    18.456    18.868    0.511     0.244     0.132
Register output           17.434    18.443    18.859    1.335     0.643     0.393
Scan input                3.367     5.374     6.190     0.489     0.269     0.160
Scan output               3.752     5.631     6.371     1.565     0.810     0.507
========================  ========  ========  ========  ========  ========  ========

Sign-off counts an output budget from the register nearest the mean clock
arrival, taking that register's late arrival at setup and its early arrival
at hold. With the 5% derates these lie 5% of the insertion on either side of
the mean, which is 0.246, 0.137 and 0.091 ns for ``clk`` at ss, tt and ff,
and 0.075 ns for ``reg_clk`` at ss (development build). Counted from the mean
itself, each output figure of release 1.10 would be smaller by that amount.
The least output slack would then be 2.590 ns in setup at ss and 0.227 ns
in hold at ff, both on the reference ready output.

4.3 Using the Liberty views
---------------------------

The Liberty views time every port from the clock pin and hold the clock
insertion within their arcs. Their delay arcs are nominal, while their setup
and hold arcs already contain the block's own 5% derates. The chip applies its
derates to the block cell as to any other cell. So used, the views agreed with
the final layout within 0.010 ns on every data port at every corner on release
1.10 (development build), and within 0.010 ns on release 1.9 (run 39), release
1.8 (run 38) and release 1.4 (run 32). Scan shift has views of its own
(section 6.1).

The views hold each reset pin as a setup arc against the block's clock pin,
and agree with the layout within 0.002 ns there (development build). The
block's own constraint on the reset pins is a bound from the pin that ignores
clock latency, which a Liberty view cannot hold. The chip must keep the path
from its reset source to each pin within the share of that bound that the
block leaves, listed below in ns from the sign-off timing of release 1.10
(development build). At ss release 1.9 (run 39) left 10.729 ns of the bound
of ``rst_n`` and 37.859 ns of that of ``reg_rst_n``, release 1.8 (run 38)
12.510 and 39.177 ns, and release 1.4 (run 32) 11.668 and 38.578 ns.

=============  ======  ======  ======  ======
Pin            Bound   ss      tt      ff
=============  ======  ======  ======  ======
``rst_n``      13.333  9.989   11.565  12.211
``reg_rst_n``  40.0    37.353  38.591  39.081
=============  ======  ======  ======  ======

At ss the share left of the bound of ``rst_n`` is 0.740 ns smaller than in
release 1.9, and that of ``reg_rst_n`` 0.506 ns smaller. The path from
``rst_n`` to the core bypass takes 3.344 ns at ss, against 2.604 ns in release
1.9 and 0.823 ns in release 1.8. It passes twelve buffers, against ten in
release 1.9, to a bypass that stands where it stood in release 1.9, about 230
um further east than in release 1.8. The path from ``reg_rst_n`` to the bypass
of the register half takes 2.647 ns, against 2.141 ns in release 1.9, to a
bypass that stands about 180 um further east than in release 1.8.

4.4 Reference port
------------------

The reference channelizer sits across the die beside the second ADC, so the
reference port's input and output budgets are 8.7 ns. The chip's share of a
reference transfer is the channelizer's clock-to-output and the route across
the die to the south pins, which must fit within 8.7 ns of the mean clock
arrival. At ss that arrival is 4.923 ns after the edge reaches the input of
the assumed clock driver in release 1.10, 0.221 ns later than in release 1.9
(4.702 ns) and 0.023 ns later than in release 1.8 (4.900 ns). Section 3.1
compares it with the earlier releases. The block's own share leaves
0.781 ns of setup slack at ss on the data pins (``s_axis_ref_tdata[55]``),
and 0.439 ns on ``s_axis_ref_tvalid`` (development build). That pin drives
the enable of the edge registers' clock gate, which stands in the south row
gap, and of the copy of that gate that release 1.10 places in the south
outer band for the edge registers there (``clk_gate_clone_4``, section 3.1).
The copy takes its clock from a branch tree of the south row and is the
tighter of the two, with 0.509 ns left at the gate in the gap. At every
corner the least setup slack of any path in the block is on this port, from
``s_axis_ref_tvalid`` to the enable of that copy (0.439 ns at ss, 2.248 ns
at tt and 2.972 ns at ff). The least slack at ss inside the block, 0.480 ns,
is from the SRAM read register ``u_banks.port1_data_q[13]`` to
``u_cancel_even.sum_i[17]``. In release 1.9 (run 39) the reference port
left 0.964 ns at ss, on ``s_axis_ref_tdata[18]``, and 1.018 ns on
``s_axis_ref_tvalid``, and the least path at ss, 0.686 ns, lay inside the
block. In release 1.8 (run 38) the reference port left 0.900 ns at ss, on
``s_axis_ref_tdata[59]``, and the least path at ss, 0.719 ns, lay inside the
block. In release 1.4 (run 32) the port left 0.701 ns at ss, on
``s_axis_ref_tdata[19]``, and the least path at ss, 0.573 ns, lay inside the
block. The placement holds the reference edge registers, and the register that
drives ``s_axis_ref_tready``, in a region 100 um deep along the pins.

4.5 Input edge registers
------------------------

An input edge register clocked away from the mean spends the slack of its
port, because the budget counts from the mean. Hold repair pads a port path
whose register is clocked late at ff, and those delay cells are up to 2.9
times slower at ss. The project's own check therefore reads the clock
arrival of every register at the end of a timed path from an input port,
in ``func`` at ss and ff, against the bounds that the Oolong-SIC block
specification, section 14.2.1, derives. Its results for release 1.10 are
listed below in ns from the mean of ``clk`` or ``reg_clk`` (development
build). A negative figure is early.

================  =========  ============  =========  ============  =========
Group             Registers  Earliest, ss  Bound      Latest, ff    Bound
================  =========  ============  =========  ============  =========
Main              155        -0.019        -2.73      +0.025        +0.94
Reference         155        -0.125        -0.33      +0.008        +0.11
Output ready      9          -0.089        -1.89      +0.023        +0.65
Register port     43         -0.019        -16.93     +0.024        +5.83
================  =========  ============  =========  ============  =========

The bounds follow from the longest delay from the pins to the registers of
each group on the layout. They are those of runs 36 to 40 and differ from
those of run 32. On release 1.10 the earliest reference register stands at
about two fifths of its bound at ss. In run 39 the reference registers lay
between -0.157 ns at ss and +0.019 ns at ff, in run 38 between -0.068 and
+0.025 ns, and in run 32 between -0.071 and +0.035 ns, against bounds of
-0.29 and +0.10 ns.

4.6 SRAM paths
--------------

The SRAM paths stay inside the block, but they rest on the macro's
typical-only view, so their figures are estimates. The project's own SRAM
check holds every read path from dout1, and every readback path from dout0,
to 3 ns of setup slack at ss. It holds every path into a macro to 0.16 ns of
hold slack beyond the clock's own uncertainty, the slew at every address,
data and control pin to 0.14 ns, and the slew at every SRAM clock pin to
0.15 ns. The placement holds the read registers in a strip 20 um deep along
the dout1 pins, and each readback register in a strip along the dout0 pins
of the two macros that it reads. A routed chain from a port-0 register to
its SRAM pin holds at most 7 buffers on release 1.10, against the bound of
35 that the Oolong-SIC block specification, section 12, derives. The worst
figures of release 1.10 over the eight macros are listed below in ns, all of
them estimates (development build). The clock slew is that at the SRAM clock
pins, which the port gates drive.

============  ======  ======  =========  ========  ========  ==========
Corner        dout1   dout0   Pin setup  Pin hold  Pin slew  Clock slew
============  ======  ======  =========  ========  ========  ==========
ss_100C_1v60  4.970   3.742   2.808      0.820     0.097     0.136
tt_025C_1v80  5.377   4.742   7.782      0.439     0.059     0.079
ff_n40C_1v95  5.530   5.160   9.718      0.287     0.043     0.055
============  ======  ======  =========  ========  ========  ==========

Release 1.9 (run 39) gave 4.973 and 3.899 ns of read slack from dout1 and
dout0 at ss, 3.198 ns of pin setup slack and 0.138 ns of clock slew at ss.
Release 1.8 (run 38) gave 4.977 and 3.367 ns, 2.414 ns of pin setup slack
and 0.138 ns of clock slew, and release 1.4 (run 32) 5.030 and 3.708 ns,
and 0.140 ns of clock slew. The readback slack from dout0 at ss is 0.157 ns
less than on release 1.9, and 0.742 ns above the check's 3 ns. The clock
slew at the SRAM clock pins lies 0.014 ns under the check's 0.15 ns at ss.
The least pin setup slack at ss, 2.808 ns, is on a control pin.

5. Resets
=========

Both resets are active low and asserted asynchronously, and each is released
through a two-flop synchronizer. They are independent and may be asserted in
either order or together. Each must be held low for at least 160 ns, which is
four ``reg_clk`` periods and 12 ``clk`` periods, with both clocks running.
Together they act as ``rst_n``, and the register port accepts a request once
both have ended. The effect of each reset alone is listed below.

=============  =============================================  =============================================
Reset          Effect                                         First access allowed
=============  =============================================  =============================================
``rst_n``      Empties every pipeline and FIFO, returns the   A stream beat may be offered in the first
               core registers to their reset values, sets     cycle after release. ``s_axis_main_tready``
               the matcher searching and marks every band     and ``s_axis_ref_tready`` rise within four
               for clear. A second synchronizer clears the    ``clk`` cycles. A register request may be
               request toggle and acknowledge synchronizer    raised in the first ``reg_clk`` cycle. It
               of the register half. While it is asserted,    waits and is performed once the core has left
               both input readies, ``m_axis_out_tvalid`` and  reset.
               ``reg_ack`` stay low.
``reg_rst_n``  Returns the register port and ``reg_ack`` to   A register request may be raised in the first
               idle. The core, its configuration and the      ``reg_clk`` cycle after release.
               streams are untouched. A request that had
               crossed is performed once without an
               acknowledge, and one that had not is dropped.
=============  =============================================  =============================================

Each reset passes through kit cells that synthesis keeps, never through logic
that synthesis chose. The test-mode bypass of every synchronizer is one mux2,
and the register half joins ``reg_rst_n`` with its copy of the core reset in
one and2. Layout only resizes these cells and buffers their nets. In releases
1.9 and 1.10 the core bypass is a mux2_2, the bypass of the register half's
copy of the core reset a mux2_1, the bypass of ``reg_rst_n`` a mux2_8 and the
join an and2_0. Releases 1.7 and 1.8 (runs 37 and 38) had a mux2_1 as the core
bypass and the same other cells, and release 1.6 (run 36) a mux2_4 as the core
bypass and the same other cells. Release 1.4 (run 32) had the bypasses of
release 1.6 and an and2_1 as the join. Release 1.3 had a mux2_1 as the core
bypass and an and2_0 as the join, and release 1.2 a mux2_4 and an and2_0.

The testbench applies each reset alone and both together at the minimum
length, in mid-traffic and in every cycle of a register crossing, followed by
an access in the first cycle after release. Every run passed in the
sign-off of the release run of run 39, on the RTL of release 1.9, which
release 1.10 keeps, and on the synthesized and final netlists of release
1.9, the netlists from three random start states and from all ones. The
runs on the final netlist of release 1.10 passed in the sign-off of its
release run, 24 of 24 items of the gate-level check. A four-state simulation of the RTL
found both input readies, ``m_axis_out_tvalid`` and ``reg_ack`` known in all
267 samples after reset (development build).

6. Scan
=======

Every flop is a scan flop on one of eight chains. A chain never leaves its
clock domain, and there are no lockup latches. The chains are listed below,
with their lengths on the layout of release 1.10. They are those of release
1.9, because the flops are stitched before detailed placement, which release
1.10 keeps. Release 1.9 added 16 flops to the ``clk`` domain of release 1.8,
the registers that hold each SRAM port's select for its closing edge, while
the SRAM port gates are clock gates and take no place on a chain. Release 1.8
held 926 flops in each of chains 0 to 6, release 1.7 930 in chains 0 to 3 and
929 in chains 4 to 6, and releases 1.2 to 1.6 919 in each of chains 0 to 6.
The spare flops are on no chain (section 9.1).

=======  ===========  ======  ==================================
Chain    Clock        Flops   Ports
=======  ===========  ======  ==================================
0, 1     ``clk``      929     ``scan_in[n]``, ``scan_out[n]``
2 to 6   ``clk``      928     ``scan_in[n]``, ``scan_out[n]``
7        ``reg_clk``  84      ``scan_in[7]``, ``scan_out[7]``
=======  ===========  ======  ==================================

Shift runs with ``scan_en`` and ``test_mode`` high and both resets held high.
``scan_en`` selects the scan inputs and enables every clock gate.
``test_mode`` takes both resets around their synchronizers, so that they act
from their pins. Both clocks shift at 20 MHz (50 ns), and the scan ports have
40% of that period as their budget. ``scan_en`` also opens the 16 SRAM port
gates, so the macros are clocked in every shift cycle. On the final netlist
of release 1.10 every chain shifted 256 bits without an error (development
build).

6.1 Shift timing at the chip
----------------------------

The chip times shift across the block with the shift views,
``oolong_sic_shift_CORNER.lib``, one per corner, each read at its own corner.
They are used as the functional views are (section 4.3). Every arc
counts from a clock pin of the block and contains the insertion of
section 3.1, and the chip applies its derates to the block cell as to any
other cell.

The shift views were written with both clocks at 50 ns and with
``scan_en``, ``test_mode``, ``rst_n`` and ``reg_rst_n`` held high. The
chip's shift mode must hold these four pins at the same values, because the
views have no arcs for them. Each ``scan_in`` pin has setup and hold arcs,
and each ``scan_out`` pin clock-to-output arcs, against ``clk`` for chains 0
to 6 and against ``reg_clk`` for chain 7. The chip therefore times each
chain from its scan source into the block, and from the block to its scan
sink, as paths between registers, with no budget at these pins. The stream
and register ports keep their arcs and are timed in shift as well. Apart
from the arcs of the two reset pins, which they lack, the shift views hold
the arcs of the functional views within 0.001 ns (development build).

``make check_views`` compared each shift view with the final netlist and its
SPEF under the shift constraints, on the layout of release 1.10 (development
build). The results are listed below in ns. The slack of the scan ports
comes from the project's own timing with the SPEF views and the shift budgets
of section 4.1. It counts each budget from the register nearest the mean
clock arrival as sign-off does (section 8), and agrees with sign-off within
0.002 ns. The difference
is the largest of all 650 port checks of the corner, between the view and
the layout.

============  ==============  =============  ===============  ==============  ==========
Corner        Setup, scan_in  Hold, scan_in  Setup, scan_out  Hold, scan_out  Difference
============  ==============  =============  ===============  ==============  ==========
ss_100C_1v60  25.853          0.601          25.840           1.476           0.010
tt_025C_1v80  27.623          0.323          27.652           0.713           0.004
ff_n40C_1v95  28.344          0.193          28.393           0.439           0.002
============  ==============  =============  ===============  ==============  ==========

On release 1.9 (run 39) the same check gave 25.705 and 25.827 ns of setup
slack at ss on ``scan_in`` and ``scan_out``, and a difference of 0.010 ns,
on release 1.8 (run 38) 26.370 and 25.706 ns, and 0.010 ns, and on release
1.4 (run 32) 25.369 and 25.711 ns, and 0.010 ns.

7. Power and IR drop
====================

The power of the functional mode is listed below. It was found by the sign-off
of release 1.10 (development build) at tt_025C_1v80 from the activity of the
testbench's sustained workload, in which both inputs are offered full rate and
the output is always ready (150 Mbin/s, ``clk`` at 13.334 ns, ``reg_clk`` at
40 ns). The SRAM share is an estimate, because it rests on the SRAM's typical
view and on the specification's allowance of 8 mW for each macro. The total is
an estimate for the same reason. The figures of releases 1.9 (run 39), 1.8
(run 38) and 1.4 (run 32) are given beside them.

============================  ===========  ===========  ===========  ===========
Share                         Run 40 (mW)  Run 39 (mW)  Run 38 (mW)  Run 32 (mW)
============================  ===========  ===========  ===========  ===========
Eight SRAMs (estimate)        71.45        71.45        97.32        97.32
Clock network                 10.19        10.78        10.62        9.66
Sequential cells              8.12         8.12         7.94         7.87
Combinational cells           9.61         9.74         9.79         9.17
Total (estimate)              99.37        100.10       125.67       124.02
============================  ===========  ===========  ===========  ===========

By kind, the cells and the SRAMs' own view draw 21.60 mW of internal power,
13.63 mW of switching power and 0.14 mW of leakage on release 1.10. The
remaining 64.00 mW is the allowance of the eight macros, which the sign-off
command adds to their share. The eight SRAMs draw what they drew in release
1.9, 25.87 mW less than in release 1.8, because each of their clock pins
switches only in the cycle of its port's select, in the cycle after it and
in reset. The total meets the target of 125.0 mW, which releases 1.7 and 1.8
missed, with 25.63 mW to spare. The clock network draws 0.59 mW less than
in release 1.9, because the small groups of free registers no longer take
ribs, pad chains and branch buffers of their own, which switch in every
cycle (section 3.1). It still misses the 9.3 mW that the Oolong-SIC block
specification, section 14.4, allots to it, with 10.19 mW, against 10.78 mW
on release 1.9, 10.62 mW on release 1.8 and 10.16 mW on release 1.6. That
section gives the clock power of other layouts of the same RTL, which the
placement moves by more than the gates do. Against release 1.9 the
combinational cells draw 0.13 mW less and the sequential cells the same.
The delay cells that align the ribs (section 3.1) and the cut gate ribs add
clock cells above the gates, and releases 1.6 to 1.10 add the gate copies
and the repeaters of their clock trees. The two clock gates added
in release 1.4 save about 0.72 mW in the registers behind them (run 31).
Release 1.3 drew 125.36 mW, of which 9.90 mW in the clock network (run 26),
and release 1.2 126.6 mW, of which 10.9 mW (run 20).

No workload of the shift mode was simulated for power. The estimate below
was made without one on the views of run 15, at tt_025C_1v80 with both clocks
at 20 MHz and every signal toggling in half the cycles, as a random shift
pattern makes it. The SRAMs count with their own view alone, without the
allowance of 8 mW, so their share is an estimate and may be low. The
estimate was not made again on the views of later runs, run 40 included.
Since ``scan_en`` opens the SRAM port gates, the macros are clocked in every
shift cycle, as they were when the estimate was made.

============================  ==========
Share                         mW
============================  ==========
Eight SRAMs (estimate)        9.0
Clock network                 6.5
Sequential cells              9.1
Combinational cells           11.8
Total, leakage 0.14 included  36.4
============================  ==========

The static IR drop is found by the sign-off command of the release run at
the power of the functional mode, with 8 mW in each macro and an ideal
source at each of the 148 supply pin shapes of ``vccd1`` and the 150 of
``vssd1``. On release 1.10 it is 5.63 mV (0.31%) on ``vccd1`` and 5.47 mV
(0.30%) on ``vssd1`` (release run). On
release 1.9 it was 5.64 mV (0.31%) on ``vccd1``, at
``u_banks.u_weight_odd_hi``, and 5.48 mV (0.30%) on ``vssd1``, at
``u_banks.u_norm_odd_lo`` (release run). Both are estimates. The limit is 3%
per rail (54 mV at 1.80 V) from the bumps to every cell, and the drops of
the chip grid and of the block add. On release 1.9 the block took 10.4% of
the limit, and the chip grid could drop at most 48.3 mV (2.68%) on
``vccd1`` and 48.5 mV (2.69%) on ``vssd1`` between the bumps and the
block's pins. The share left to the chip grid on release 1.10 follows from
the drop that the release run of run 40 finds. Run 38 gave 7.45 and
7.25 mV, and run 32 7.39 and 7.19 mV, at the same macros.

8. Hand-off views
=================

``make views`` writes the views of release 1.10 from its own final DEF in
``build/flow``, which on the development build of run 40 has the SHA-256
beginning ``359be06a``. The views of release 1.9 are built by ``make views``
in a checkout of commit ``805570d``, those of release 1.8 in a checkout of
commit ``2a0d053``, those of release 1.7 in a checkout of commit ``8cbc4fa``
and those of release 1.6 in a checkout of commit ``c57dad2``. In a checkout of
commit ``d812cff``, ``make eco_views`` builds the layout of release 1.5 and
its views in ``build/eco/flow``. It builds release 1.4's layout in
``build/flow`` first, runs the ECO stages on its routed database (``make
eco``) and writes every view from the ECO's final DEF,
``build/eco/flow/final.def``, by the same rules as ``make views``, which
writes the views of release 1.4 in that checkout. The views of release 1.3 are
built by ``make views`` in a checkout of commit ``625a0c1``, and those of
release 1.2 by ``make eco_views`` in a checkout of commit ``791d2cd``. None of
them is committed.

The views are listed below, by their path in the folder of the release.

=======================================  ====================================================
File                                     Content
=======================================  ====================================================
``final.gds``                            layout, with the kit's cells and SRAMs merged
``views/oolong_sic.lef``                 abstract, with pins and obstructions
``views/oolong_sic_CORNER.lib``          timing model of the functional mode, one per corner
``views/oolong_sic_shift_CORNER.lib``    timing model of the shift mode, one per corner
``views/oolong_sic.v``                   final netlist, without fill, decap and tap cells
``views/oolong_sic_CORNER.spef``         parasitics, one per corner, extracted from the final
                                         DEF as sign-off extracts them
``views/oolong_sic_MODE_CORNER.sdc``     constraints of each mode, with the register nearest
                                         the mean clock arrival at that corner named
=======================================  ====================================================

Each timing model is written in a session of its own mode and corner,
because a session that holds several corners gives every model the slow
corner's clock-to-output times. The SPEF views come from OpenROAD's
extraction of the final DEF with the kit's rules of each corner and the
kit's via resistance, as in sign-off (run 23), and no longer from the
router's extraction, which release 1.2's views used.

``make check_views`` reads the views back in the timer at each corner. The LEF
view and the Liberty view of each mode are timed as the only cell of a wrapper
and compared port by port with the final netlist and its SPEF under the
constraints of the same mode, within 0.05 ns. Each SDC view is compared with
its source constraints, within 1 ps. The pin shapes of the LEF view are
checked against the supply straps of the final DEF (section 2.4). ``make
check_pin_table`` compares the outline and every pin shape of the LEF view
with the committed table of release 1.1. In a checkout of commit ``d812cff``,
``make eco_checks`` runs the same checks on the views of release 1.5. On the
layout of release 1.10 (development build) the Liberty views of both modes
agreed with the layout at every timed port and every corner, the reset pins
included, within 0.010 ns. Every SDC view agreed with its source within 1 ps,
every loaded net was annotated, and the pin table matched. The LEF view holds
148 and 150 supply pin shapes. On releases 1.9 (run 39) and 1.8 (run 38) the
Liberty views agreed within 0.010 ns. On release 1.4 (run 32) they agreed
within 0.010 ns, and its LEF view differed from that of release 1.3 only in
the antenna figures of the pins.

Like the constraints, each SDC view gives an output budget as an output delay
against the clock pin of the register nearest the mean arrival
(``-reference_pin``). Timers differ in which arrival of that pin they take.
Sign-off takes its late arrival at setup and its early arrival at hold. The
router's timer takes the register as a capture clock, early at setup and late
at hold, and credits only the clock path that it shares with the launching
register. On the layout of run 26 the second reading gave 0.03 to 0.43 ns less
output slack, in setup and hold alike, while both read the inputs alike.
``make check_views`` therefore sets each such output delay against the clock
edge, less the register's late arrival at setup and its early arrival at hold
(run 29). On the layout of release 1.10 its output slack agrees with sign-off
within 0.001 ns at every corner in both modes (development build), against
0.002 ns on the layout of run 39, 0.003 ns on the layout of run 38 and 0.001
ns on the layout of run 32. A chip timer that re-times the block with the SDC
views must be checked for the same difference.

``make views checks`` renews the views of the layout in ``build/flow``, their
comparison and the clock, edge register, SRAM and scan figures of sections 3,
4.5, 4.6 and 6, which is release 1.10 on the current sources, release 1.9 in a
checkout of commit ``805570d``, release 1.8 in a checkout of commit
``2a0d053``, release 1.7 in a checkout of commit ``8cbc4fa``, release 1.6 in a
checkout of commit ``c57dad2`` and release 1.4 in a checkout of commit
``d812cff``, where ``make eco_checks`` does the same for release 1.5. ``make
signoff`` renews the slack, power and drop of sections 4 and 7 for the layouts
that the checkout builds. ``make shift_power`` makes the estimate of the shift
mode on the views in ``build/flow``.

9. Spare cells and version field
================================

9.1 Spare cells
---------------

The block holds 410 spare cells for metal-only ECOs, in 41 clusters of the
ten cells below. Every one is on the approved list and in the final netlist
of the hand-off views, and each is named ``spare_CC_KIND_N``, with CC the
cluster. The count and the content are derived in the Oolong-SIC block
specification, section 14.8.

The content of each cluster is listed below.

======================================  =====  ==========================================
Cell                                    Count  Pins
======================================  =====  ==========================================
sky130_fd_sc_hd__nand2_2                2      A, B tied, Y open
sky130_fd_sc_hd__nor2_2                 2      A, B tied, Y open
sky130_fd_sc_hd__inv_2                  2      A tied, Y open
sky130_fd_sc_hd__mux2_2                 1      A0, A1, S tied, X open
sky130_fd_sc_hd__sdfrtp_1               1      CLK, D, SCD, SCE, RESET_B tied, Q open
sky130_fd_sc_hd__buf_4                  1      A tied, X open
sky130_fd_sc_hd__conb_1                 1      LO drives the tie net, HI open
======================================  =====  ==========================================

Every input of an unused spare is on the LO output of its cluster's tie cell
(net ``spare_CC_tie_lo``). The gates hold constant outputs, and the flop is
held in reset with Q at 0. It takes no clock and is on no scan chain, so the
chains and the clock trees are those of the logic alone. Every spare cell
took an empty site once the logic was placed, and is fixed there. A fix uses
a spare by cutting its inputs from the tie net and wiring them to the logic
in metal. The HI output of a tie cell gives a constant 1 where a fix needs
one.

A fix that uses a spare adds its instance name to the ECO's committed list of
used spares (``eco/used_spares.txt`` by default), one name a line. A used
flop is stitched in metal into the scan chain of its clock domain, ahead of a
chained flop nearby: its SCE joins that flop's scan enable, its SCD takes the
net that fed that flop's SCD, and its Q drives that flop's SCD. A used flop
left off the chains would break full scan, and the spare-cell, floorplan and
scan-shift checks fail on it.

The reach of a logic cell is its distance to the nearest cluster, measured
along x and y round the macros, and its bound is 350 um. Buffers, inverters
and delay cells are not counted, since a fix taps a net at its logic. Within
that reach a spare gate or a drive-1 register drives the wire with a slew of
at most 1.3 ns at ss, below the 1.5 ns limit. The Oolong-SIC block
specification, section 14.8.3, derives the bound and the placement. The reach
of the logic of each band, and the place of every cluster and cell, are
listed in section 9.3.

Every logic cell of release 1.10 lies within the bound (development build).
The clusters are placed once the logic is placed, but the clock stage then
moves each clock gate beside the pins that it drives, and the routing stage
adds and moves cells in its repairs. The routing stage therefore takes the
reach of every logic cell again once the clock trim and the hold repair are
done. A cell beyond the bound takes the nearest cluster that can move part
or all of the way towards it without uncovering another cell, and a place
inside a macro row goes three rows out of the row. The Oolong-SIC block
specification, section 14.8.3, gives the rule. In release 1.9 the port-0
clock gates of the two west SRAMs, which stand beside ``clk0`` in the west
end channel, lay beyond the bound. The gate of ``u_banks.u_weight_odd_lo``
at (29, 178) um was 415 um from ``spare_00``, and that of
``u_banks.u_weight_even_lo`` at (29, 1878) um 370 um from ``spare_38``
(run 39). On release 1.10 the repair moves these two clusters, as listed
below with the centres of their boxes in um.

==============  ====================================  ============  ===============  ===============
Cluster         Logic cell beyond the bound           Reach before  Centre in        Centre in
                                                                    release 1.9      release 1.10
==============  ====================================  ============  ===============  ===============
``spare_00``    port-0 gate of ``u_weight_odd_lo``    415 um        (311.4, 47.6)    (254.8, 74.8)
``spare_38``    port-0 gate of ``u_weight_even_lo``   370 um        (266.8, 2008.7)  (219.0, 1980.2)
==============  ====================================  ============  ===============  ===============

``make check_spare_cells`` holds the final layout to the count, the content,
the ties, the open outputs, the unused flops off the chains and clocks, the
fixed places, the used spares of the list, the used flops on the chains, and
the 350 um reach. On release 1.10 it passes every item (development build).
On release 1.9 it failed on the reach of the two gates above.

Release 1.5 used the three spares of cluster 16 listed below, and 407 spare
cells stayed free. They replaced the main FIFO's head valid
(``u_align.u_main_fifo.head_valid_q``) at two of its loads, pin A1 of
``_26629_`` and pin A of ``_27005_``, with the head valid held low while a
main beat out of sequence passes. Releases 1.6 to 1.10 hold that logic in
their RTL and use no spare, so all 410 are free on release 1.10 (development
build).

======================  ========  ==========================================
Cell                    Kind      Output in release 1.5
======================  ========  ==========================================
``spare_16_nand2_2_0``  nand2_2   NAND of main head out of sequence and
                                  output credit (``eco_0_0``)
``spare_16_nand2_2_1``  nand2_2   NAND of the head valid and ``eco_0_0``
                                  (``eco_0_1``)
``spare_16_inv_2_0``    inv_2     inverse of ``eco_0_1`` (``eco_0_2``), to
                                  the two loads
======================  ========  ==========================================

9.2 Version field
-----------------

The version field of ID (bits 15:8) reads 0x04 in releases 1.7 to 1.10, read
0x03 in release 1.6, 0x02 in release 1.5 and 0x01 up to release 1.4. Each bit
comes from its own sky130_fd_sc_hd__conb_1 in ``u_regs.u_revision``, wired to
HI for a 1 and LO for a 0, and each cell stands beside the read hold register
of its bit (``u_regs.read_hold[8]`` to ``[15]``). A metal-only ECO sets a new
version by moving the wire of each changed bit to the other output of its
cell. Release 1.5 moved the wire of bit 8
(``u_regs.u_revision.g_bit[0].u_cell``) from HI to LO and that of bit 9
(``g_bit[1]``) from LO to HI. Release 1.6 wired bits 8 and 9 to HI and the
others to LO on its base layers, and release 1.7 wires bit 10 (``g_bit[2]``)
to HI and the others to LO, as releases 1.8 to 1.10 do. The next metal-only
ECO would move the wire of bit 8 from LO to HI for 0x05. ``make
revision_case`` makes that flip on the final netlist and checks it against the
RTL at 0x05 and at 0x04. The Oolong-SIC interface specification, section 3.2,
states when the version changes.

9.3 Positions
-------------

The tables of this section come from release 1.10's final layout (development
build of run 40, final DEF ``359be06a``), where every spare is free. Release
1.10 keeps the clusters of release 1.9 apart from ``spare_00`` and
``spare_38`` (section 9.1), and releases 1.4 to 1.8 placed their spares
elsewhere. The tables of release 1.9 stand in the notes of commit
``57686bc``, those of release 1.8 in the notes of commit ``02dc858``, those
of release 1.7 in the notes of commit ``cfc0827``, those of release 1.6 in
the notes of commit ``51d755b``, and those of releases 1.4 and 1.5 in the
notes of commit ``d812cff``.

.. include:: spare_cells.rst

10. Open items and checks not made
==================================

10.1 Open items
---------------

The item below is open on release 1.10 and stands in the block's list of
pending items with its figure. It is the reason why release 1.10 is not
signed off (section 1).

=====================  ==========================================================
Item                   State on run 40
=====================  ==========================================================
Clock network power    10.19 mW against 9.3 mW (estimate, development build),
                       0.03 mW over the 10.16 mW of release 1.6. Release 1.9
                       drew 10.78 mW, release 1.8 10.62 mW, release 1.7
                       10.54 mW and release 1.4 9.66 mW.
=====================  ==========================================================

Release 1.9 was open on the clock network power (10.78 mW) and the reach of
the spare cells, with two SRAM port-0 gates 415 and 370 um from the nearest
cluster (run 39). The reach is met on release 1.10 (section 9.1). Release
1.8 was open on the clock network power (10.62 mW) and the total power
(125.67 mW, run 38), release 1.7 on the large rib means at ss (0.108 ns
apart), the clock network power (10.54 mW) and the total power (125.35 mW, run
37), and release 1.6 on the clock network power alone (10.16 mW, run 36). The
items below were open on releases 1.4 and 1.5, with the figures of release
1.4, whose cells and clock trees release 1.5 keeps. The large rib means at ss
and tt and the clock pin slew are met on release 1.10 (sections 3.1 and 3.2).

=====================  ==========================================================
Item                   State on run 32
=====================  ==========================================================
Clock network power    9.66 mW against 9.3 mW (estimate). Every ``clk`` tree of
                       run 27 that held the skew drew 9.42 to 9.85 mW.
Large rib means at tt  0.114 ns apart against 0.10 ns, while they lie within
                       0.057 ns at ss and within their limit at ff (section 3.1)
Clock pin slew         3 pins at ss over 0.200 ns, all on the output net of
                       ``u_stage2_gate`` at 0.216 ns, within the constraints'
                       0.225 ns (section 3.2)
=====================  ==========================================================

10.2 Not checked at block level
-------------------------------

The items below were not checked on the block and are left to the chip.

- Metal density and metal fill. The block holds filler and decap cells but
  no metal fill, and the kit's density rules were not run.
- DRC and LVS inside the SRAMs, which both checks took as black boxes.
- SRAM timing, power and IR drop, which rest on a typical-only view and are
  estimates.
- Glitch power, since the activity came from a simulation without delays.
- Capture, with ``test_mode`` high and ``scan_en`` low, which no mode times.
- The power of the shift mode from a simulated shift, of which only the
  estimate of section 7 was made.
- The reset pins in the Liberty views (section 4.3).
- The LEF view in a placer or router.
- The input edge registers in ``shift`` and at tt, since their check runs
  in ``func`` at ss and ff only (section 4.5).
- The net capacitance of the SPEF views of release 1.10 against sign-off's
  SPEF. The views are extracted as sign-off extracts them, in OpenROAD from
  the final DEF with the kit's via resistance. On release 1.1 that
  extraction held the net capacitance of sign-off's SPEF at each corner
  (run 23). On the layout of release 1.10 the worst setup slack at ss on the
  views' SPEF was 0.438 ns, against 0.439 ns in sign-off, and the output
  slack that ``make check_views`` finds agreed with sign-off within 0.001 ns
  (development build).
- The main-port hold after a short symbol (section 1.8), which the testbench
  does not check. It rests on the Oolong-SIC block specification, section
  9.6.4, alone.
- The expiry of a waiting reference start while the main start is held
  after a short symbol, which the reference model checks and no testbench
  run places. It rests on the Oolong-SIC block specification, sections 9.5
  and 9.6.3, and on the reference model.
