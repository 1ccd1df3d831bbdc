.. =============================================================================
.. index.rst -- table of flow runs
.. =============================================================================

===========
Flow runs
===========

Every run that decided something is listed below, with its record where there
is one. Timing is at ss_100C_1v60 with the functional constraints. Figures
before the clock tree use ideal clocks. The SRAM has a typical view only, so
every figure that contains an SRAM path is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 18 14 9 9 9 10 8 17

   * - Run
     - Content
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 01
     - trial synthesis, 2 lanes and 1 lane (:doc:`01_trial_synthesis`)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 40,938 and 30,462 cells
   * - 02
     - 2 lanes, first floorplan (:doc:`02_first_placement`)
     - detailed placement
     - +1.148
     - 0
     - +0.182
     - 0 (trial route)
     - n/a
     - 44,331 placed, 45.0%
   * - 03
     - 1 lane, same floorplan (:doc:`02_first_placement`)
     - detailed placement
     - +1.537
     - 0
     - +0.193
     - not run
     - n/a
     - 34,333 placed, 43.6%
   * - 04
     - 1 lane, routed, full sign-off (:doc:`04_first_signoff`)
     - fill, GDS
     - +0.561
     - 0
     - +0.082 (ff)
     - 0
     - 0 router; 68 npc.2
     - 38,339 placed, 44.1%
   * - 05
     - run 04 after the diode LEF fix and tie padding (:doc:`04_first_signoff`)
     - fill, GDS
     - +0.589
     - 0
     - +0.072 (ff)
     - 0
     - 0
     - 38,246 placed, 44.1%
   * - 06
     - layout of run 05, full sign-off with the figure record
       (:doc:`06_clean_signoff`)
     - fill, GDS
     - +0.589
     - 0
     - +0.072 (ff)
     - 0
     - 0
     - 38,246 placed, 44.1%
   * - 07
     - ``make signoff`` from a clean checkout of ``54eb9f6``, SIGNOFF PASS
       (:doc:`06_clean_signoff`)
     - fill, GDS, views
     - +0.589
     - 0
     - +0.072 (ff)
     - 0
     - 0
     - 38,246 placed, 44.1%
   * - 08
     - SRAM read and port-0 registers in regions from the macro pins
       (:doc:`08_register_placement`)
     - fill, views; sign-off slack, electrical, placement, routing, antenna,
       macros
     - +0.429
     - 0
     - +0.092 (ff)
     - 0
     - 0 router
     - 39,438 placed, 44.2%
   * - 09
     - clock trees from the floorplan, clock-path slew limit
       (:doc:`09_clock_tree`)
     - fill, GDS, views; sign-off clocks, slack, electrical
     - +0.476
     - 0
     - +0.091 (ff)
     - 0
     - 0 router, decks not run
     - 37,201 placed, 44.0%
   * - 10
     - SRAM input slew bound, SRAM hold margin, read margin
       (:doc:`10_sram_margins`)
     - fill, GDS, views; sign-off timing, placement, routing, antenna
     - +1.572
     - 0
     - +0.070 (ff)
     - 0
     - 0 router, decks not run
     - 40,227 placed, 44.2%
   * - 11
     - reset bypass and reset join as kit cells (:doc:`11_reset_bypass`)
     - fill, GDS; sign-off logic and timing groups
     - +0.916
     - 0
     - +0.074 (ff)
     - 0
     - 0 router, decks not run
     - 38,558 placed, 44.2%
   * - 12
     - testbench at TIMEOUT and across main index 1,024
       (:doc:`12_bench_boundaries`)
     - RTL and synthesized-netlist simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 13
     - proof that ``u_align.index_behind`` is 0 wherever it is read
       (:doc:`13_alignment_proof`)
     - formal, RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 14
     - hand-off views of run 07 rebuilt and read back (:doc:`14_views`)
     - views, read-back
     - +0.589
     - 0
     - +0.072 (ff)
     - 0
     - 0
     - 38,246 placed, 44.1%
   * - 15
     - runs 08 to 14 joined, figure record (:doc:`15_integration`)
     - fill, GDS, views; sign-off groups with ``--record``; own checks
     - +0.501
     - 0
     - +0.057 (ff)
     - 0
     - 0 router, decks not run
     - 39,377 placed, 44.3%
   * - 16
     - ``make signoff RELEASE=1`` from a clean checkout of ``4de378a``,
       SIGNOFF PASS, own clock-slew check open (:doc:`15_integration`)
     - fill, GDS, views, full sign-off with ``--release``
     - +0.501
     - 0
     - +0.057 (ff)
     - 0
     - 0
     - 39,377 placed, 44.3%
   * - 17
     - clock trees with gate roots, a 0.175 ns target and the global-route
       check, ``reg_clk`` at its registers; sign-off with ``--record``
       (:doc:`17_clock_trees`)
     - fill, GDS, views; full sign-off, SIGNOFF PASS; own checks passed
     - +0.410
     - 0
     - +0.098 (ff)
     - 0
     - 0
     - 40,608 placed, 44.4%
   * - 18
     - ``make signoff RELEASE=1`` from a clean checkout of ``8791cfb``,
       release 1.1, SIGNOFF PASS and every own check passed
       (:doc:`17_clock_trees`)
     - fill, GDS, views, full sign-off with ``--release``
     - +0.410
     - 0
     - +0.098 (ff)
     - 0
     - 0
     - 40,608 placed, 44.4%
   * - 19
     - proofs of the timeout ECO on the patched alignment unit: bounded
       waits of a main beat and of a reference start, no action without
       credit, the alignment proof again and the symbol lead
       (:doc:`19_matcher_wait_proof`)
     - formal, RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 20a
     - first routed ECO of the matcher timeout, missed setup by 0.75 ns
       and moved 42 start cells (:doc:`20_timeout_eco`)
     - ECO edit, routes, fill, sign-off without DRC and LVS
     - -0.746
     - -4.178
     - n/a
     - 0
     - 0
     - 2,874 cells added
   * - 20
     - ECO of the matcher timeout with start cells fixed and routed
       repair, record run of ``oolong_sic_eco`` (:doc:`20_timeout_eco`)
     - ECO edit, routes, fill, views, sign-off with ``--record`` without
       DRC and LVS, own checks
     - +0.345
     - 0
     - +0.087 (ff)
     - 0
     - n/a
     - 2,635 added, 1,184 removed, 44.5%
   * - 21
     - ``make signoff RELEASE=1`` from a clean checkout of ``791d2cd``,
       release 1.2, SIGNOFF PASS for ``oolong_sic`` and ``oolong_sic_eco``
       and every own check passed on both layouts (:doc:`20_timeout_eco`)
     - block and ECO to fill, GDS, views, full sign-off of both with
       ``--release``
     - +0.345
     - 0
     - +0.087 (ff)
     - 0
     - 0
     - 2,635 added, 1,184 removed, 44.5%
   * - 22
     - ``clk`` rebuilt as a spine with ribs on the release 1.1 placement,
       mean insertion 4.87 ns at ss (:doc:`22_clock_tree`)
     - clock tree to fill, SPEF views, sign-off slack and power, own clock
       and SRAM checks
     - +0.702
     - 0
     - +0.075 (ff)
     - 0
     - 0 (router)
     - 44.4%
   * - 23
     - SPEF views extracted as sign-off extracts them, and the floorplan
       check with a routed bound on the final layout
       (:doc:`23_views_floorplan`)
     - views and own checks on the final layout of release 1.1
     - +0.410
     - 0
     - +0.098 (ff)
     - n/a
     - n/a
     - unchanged, 44.4%
   * - 24a
     - spare clusters made at global placement, 100-cell floor; edge
       registers up to 1,248 um from a spare (:doc:`24_spare_cells`)
     - fill, GDS, views; sign-off with LVS and DRC, own checks
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 39,506 placed, 44.31%
   * - 24
     - 410 spare cells on empty sites after the first legalization, and
       the version tie cells (:doc:`24_spare_cells`)
     - fill, GDS, views; sign-off of slack, LVS and DRC; clock tree check
       fails
     - +0.096
     - 0
     - +0.082 (ff)
     - 0
     - 0
     - 40,576 placed, 44.33%
   * - 25
     - ``clk`` tree with 16 gate clones, gate and rib padding on the global
       routes and 397 lighter clock drivers; skew 0.343 ns, clock power
       9.90 mW (:doc:`25_clock_power`)
     - clock tree to fill, SPEF views, sign-off slack and power, own clock
       and SRAM checks
     - +0.526
     - 0
     - +0.083 (ff)
     - 0
     - 0 (router)
     - 44.1%
   * - 26a
     - the folded RTL on release 1.2's flow; setup miss on the reference
       port after hold repair (:doc:`26_release_1_3`)
     - fill, views, sign-off power and slack, own checks
     - -0.087
     - -0.087
     - +0.097 (ff)
     - 0
     - 0 (router)
     - 44.4%
   * - 26b
     - first spare placement and tree K integrated; skew 0.494 ns,
       ``reg_clk`` 2.573 ns (:doc:`26_release_1_3`)
     - fill, views, sign-off power and slack, own checks
     - +0.886
     - 0
     - +0.104 (ff)
     - 0
     - 0 (router)
     - 44.3%
   * - 26c
     - reach-bounded spares and tree F3; skew 0.533 ns
       (:doc:`26_release_1_3`)
     - fill, views, sign-off power and slack, own checks
     - +0.493
     - 0
     - +0.089 (ff)
     - 0
     - 0 (router)
     - 44.3%
   * - 26
     - release 1.3 layout, tree T6, ``make signoff RELEASE=1`` from a clean
       checkout of ``625a0c1``; five clock and power targets open
       (:doc:`26_release_1_3`)
     - block to fill, GDS, views, full sign-off with ``--release``, own
       checks
     - +0.685
     - 0
     - +0.092 (ff)
     - 0
     - 0
     - 44.33%
   * - 27a
     - ``clk`` trees built for equal arrival (H-tree, one builder tree,
       count-balanced tree) and the spine fed at its fourth column, judged
       at the clock tree stage; none kept (:doc:`27_clock_distribution`)
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 27b
     - tree K6 on a second placement (``PLACE_SEED=2``); skew 0.353 ns,
       ``reg_clk`` 1.266 ns (:doc:`27_clock_distribution`)
     - fill, views, sign-off power and slack, own clock and SRAM checks
     - +1.239
     - 0
     - +0.089 (ff)
     - 0
     - 0 (router)
     - 44.40%
   * - 27
     - tree K6 on release 1.3's placement, gate ribs cut by their y;
       skew 0.321 ns, ``reg_clk`` 1.759 ns, hold +0.077 ns
       (:doc:`27_clock_distribution`)
     - fill, views, sign-off power and slack, own clock and SRAM checks
     - +0.518
     - 0
     - +0.077 (ff)
     - 0
     - 0 (router)
     - 44.48%
   * - 27c
     - tree K12h (rib pads chosen as whole chains, hold repaired to
       0.12 ns) on release 1.4's placement with seed 1; skew 0.285 ns,
       large rib means 0.057 ns apart (:doc:`27_clock_distribution`)
     - fill, views, sign-off power and slack, own clock and SRAM checks
     - +0.573
     - 0
     - +0.086 (ff)
     - 0
     - 0 (router)
     - 44.3%
   * - 27d
     - tree K12h on release 1.4's placement with seed 2; skew 0.346 ns,
       large rib means 0.131 ns apart (:doc:`27_clock_distribution`)
     - fill, views, sign-off power and slack, own clock and SRAM checks
     - +0.516
     - 0
     - +0.095 (ff)
     - 0
     - 0 (router)
     - 44.3%
   * - 28
     - power outside the clock by kind and stage on run 26's tree, and
       cells sized down for power on the global routes at a 0.60 ns
       margin, 125.36 to 125.25 mW (:doc:`28_power_recovery`)
     - global route to fill, GDS, views, sign-off power, slack,
       equivalence, DRC, LVS, antennas and clocks, own checks
     - +0.646
     - 0
     - +0.092 (ff)
     - 0
     - 0
     - 44.3%
   * - 29
     - own output slack of the views read as sign-off reads the reference
       pin of an output budget; outputs within 0.001 ns of sign-off
       (:doc:`29_views_outputs`)
     - own view checks on the final layout of run 26
     - +0.685
     - 0
     - +0.092 (ff)
     - n/a
     - n/a
     - unchanged, 44.33%
   * - 30
     - input edge register check, routed bank bound derived (35), revision
       field case (:doc:`30_checks`)
     - own checks and cases on the final layout of run 26
     - +0.685 (run 26)
     - 0
     - +0.092 (ff, run 26)
     - n/a
     - n/a
     - unchanged, 44.33%
   * - 31
     - clock gates on the band clear marks and the status counters (212
       flops), 125.25 to 123.34 mW; setup on the reference port under the
       +0.40 ns margin (:doc:`31_clock_gates`)
     - synthesis to fill, views, sign-off power and slack, own clock checks
     - +0.360
     - 0
     - +0.087 (ff)
     - 0
     - 0 (router)
     - 44.18%
   * - 32
     - release 1.4 layout, tree K12h with the clock gates of run 31,
       ``make signoff RELEASE=1`` from a clean checkout of ``5f03fbb``;
       SIGNOFF PASS, own clock-tree and clock-slew checks and the clock
       power open (:doc:`32_release_1_4`)
     - block to fill, GDS, views, full sign-off with ``--release``, own
       checks
     - +0.573
     - 0
     - +0.086 (ff)
     - 0
     - 0
     - 44.35%
   * - 33
     - metal-only ECO of release 1.5 on release 1.4's routed database,
       three spares of cluster 16 and the revision flip; mappings A
       (-1.880 ns) and B (+0.410 ns) rejected on setup
       (:doc:`33_release_1_5`)
     - ECO edit and route, GDS, views, sign-off subset with ``--record``,
       own checks
     - +0.573
     - 0
     - +0.086 (ff)
     - 0
     - 0
     - 44.35%
   * - 34
     - release 1.5, ``make signoff RELEASE=1`` from a clean checkout of
       ``76fa46d`` beside the lock; the block SIGNOFF PASS, the ECO
       configuration again on ``f3424f8`` after its design check failed
       (:doc:`33_release_1_5`)
     - block and ECO to GDS, full sign-off of both with ``--release``, own
       checks on both layouts
     - +0.573
     - 0
     - +0.086 (ff)
     - 0
     - 0
     - 44.35%
   * - 35
     - release 1.5, ``make signoff RELEASE=1`` from a clean checkout of
       ``d812cff`` beside the lock, empty build folder; SIGNOFF PASS for
       the block and the ECO, own clock-tree and clock-slew checks open as
       in ``signoff/pending`` (:doc:`33_release_1_5`)
     - block and ECO to GDS, full sign-off of both with ``--release``, own
       checks on both layouts
     - +0.573
     - 0
     - +0.086 (ff)
     - 0
     - 0
     - 44.35%
   * - 36
     - release 1.6: release 1.5's count and ID version 0x03 in the
       sources, clock pads chosen at three corners, gate copies, clock trim
       on the routed layout; ``make signoff RELEASE=1`` from a clean
       checkout of ``c57dad2`` beside the lock, SIGNOFF PASS, every own
       check passed, clock power open (:doc:`36_release_1_6`)
     - model, bench, formal, block to GDS, full sign-off with
       ``--release``, own checks
     - +0.578
     - 0
     - +0.091 (ff)
     - 0
     - 0
     - 44.39%
   * - 37
     - release 1.7: a readback cycle at the matcher and the power dither
       in the RTL, model and bench, ID version 0x04, routed setup and
       post-trim hold repair, six clock slew passes; ``make signoff
       RELEASE=1`` from a clean checkout of ``8cbc4fa`` beside the lock,
       SIGNOFF FAIL on the power goal, large rib band at ss open
       (:doc:`37_release_1_7`)
     - model, bench, formal, block to GDS, full sign-off with
       ``--release``, own checks
     - +0.622
     - 0
     - +0.086 (ff)
     - 0
     - 0
     - 44.43%
   * - 38
     - release 1.8: SMOOTH read once per beat in the update lane, bench part
       with its release 1.7 fault case, far clock trees at 0.145 ns, branch
       rib repeaters, grouped trim repeaters and rising trim aims; ``make
       signoff RELEASE=1`` from a clean checkout of ``2a0d053`` beside the
       lock, SIGNOFF FAIL on the power goal and the record of figures,
       every own check passed (:doc:`38_release_1_8`)
     - model, bench, formal, block to GDS, full sign-off with
       ``--release``, own checks
     - +0.719
     - 0
     - +0.102 (ff)
     - 0
     - 0
     - 44.56%
   * - 39
     - release 1.9: SRAM port clocks gated by select, with a closing edge
       after each select and edges in reset, SRAM model reporting open
       accesses, clock and trim aims capped, placement 2; ``make signoff
       RELEASE=1`` from a clean checkout of ``805570d`` beside the lock,
       SIGNOFF PASS, spare cell check failed on two
       SRAM port-0 gates (:doc:`39_release_1_9`)
     - model, bench, formal, block to GDS, full sign-off with
       ``--release``, own checks
     - +0.686
     - 0
     - +0.086 (ff)
     - 0
     - 0
     - 44.57%
   * - 40
     - release 1.10: spare clusters moved in the routing stage to the
       logic beyond their reach, small register groups joined to the clock
       gates' trees, gate copies for the outer bands; ``make signoff
       RELEASE=1`` from a clean checkout of ``ca34b66`` beside the lock,
       SIGNOFF PASS, every own check passed (:doc:`40_release_1_10`)
     - model, bench, formal, block to GDS, full sign-off with
       ``--release``, own checks
     - +0.439
     - 0
     - +0.098 (ff)
     - 0
     - 0
     - 44.50%
