Runs
====

Every run is a full-size build of ``rukbat_nr`` at SS in the func mode, with scan flops, clock
gates, 5% derates (10% on the SRAMs) and 27 ps of setup uncertainty. Clocks are ideal until a
clock tree is built. Hold is at FF. Area is the standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 01
     - a60f7c0, 13 lanes
     - detailed placement
     - +6.7
     - 0
     - -15.8
     - not routed
     - not routed
     - 14,175
     - ``place_13_lanes.rst``
   * - 02
     - a13ea29, 9 lanes
     - detailed placement
     - +3.3
     - 0
     - -16.1
     - not routed
     - not routed
     - 12,880
     - ``place_9_lanes.rst``
   * - 03
     - ff15d70, 9 lanes
     - detailed placement
     - +56.9
     - 0
     - -16.2
     - not routed
     - not routed
     - 13,236
     - ``place_long_paths.rst``
   * - 04
     - ff15d70, 9 lanes
     - clock tree (trial, on a copy of run 03)
     - +8.4
     - 0
     - +4.9
     - not routed
     - not routed
     - 13,236 plus 0.5% hold buffers
     - ``clock_tree_trial.rst``
   * - 05
     - b4c8001, 9 lanes
     - detailed routing, stopped after iteration 1 (5,615 markers)
     - +11.1 after the tree; 0 at global route
     - 0
     - +3.7 after the tree
     - 0
     - not finished
     - 14,527 after the tree
     - ``run05_first_pass.rst``
   * - 06
     - 623f01e, frozen RTL
     - detailed routing, stopped after 38 iterations on 15 clock-trunk markers (06a); restarted
       with the trunk rule fixed (06b)
     - 0 at global route
     - 0
     - met at global route
     - 0
     - 15 RECTONLY markers left in 06a
     - 14,564 after the tree
     - ``run06_frozen.rst``
   * - 06b
     - 623f01e, frozen RTL
     - final database and GDS
     - +22.3 (extracted)
     - 0
     - +0.7 (extracted)
     - 0
     - 0
     - 14,621
     - ``run06_frozen.rst``
   * - 07
     - 623f01e, frozen RTL, flow of 6a10d08
     - final database and GDS, SIGNOFF PASS
     - +26.1 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0
     - 15,255
     - ``run07_closure.rst``
   * - 08
     - 623f01e, frozen RTL, ``make signoff`` from a fresh clone of 35d76b8
     - final database and GDS; sign-off failed on electrical (scan enable slew), stopped after
       27 checks
     - +35.1 (ECO's extraction)
     - 0
     - +7.0 (ECO's extraction)
     - 0
     - 0
     - 15,449 (design area less the macros)
     - ``run08_release.rst``
   * - 08e
     - 623f01e, frozen RTL, run 08's build from the ECO stage with the slew step (9569ad3)
     - final database and GDS, SIGNOFF PASS, every own check passing
     - +35.4 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 15,244
     - ``run08_release.rst``
   * - 09
     - 623f01e, frozen RTL, ``make signoff`` from a fresh clone of 99b451a (release 1.0)
     - final database, GDS, views and release folder, SIGNOFF PASS, every own check passing
     - +35.4 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 15,244
     - ``run09_release.rst``
   * - 10
     - 623f01e with the copy race patch, release 1.0 rebuilt from a fresh clone of 29c4188, then
       the ECO stage (8a5a18a)
     - ECO'd final database, GDS and views; sign-off read the frozen design file and was stopped
       after drc, then design, bench, rtl, frozen and rebuilt passed with the corrected one
     - +35.4 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 15,246
     - ``run10_copy_race.rst``
   * - 11
     - 672d4ad, the copy race fix and the reset mends, ``make views`` from a fresh clone; then
       the ECO stage of fe4f403 and the final stage, views and sign-off of 6e04b7d on the same
       build folder
     - final database, GDS, views and release folder, SIGNOFF PASS, every own check passing. The
       first attempt's slew step did not converge (976 markers) and was stopped
     - +27.3 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 0
     - 0
     - 15,289
     - ``run11_release.rst``
   * - 12
     - 672d4ad (release 1.1), ``make signoff`` from a fresh clone of 6e04b7d
     - final database, GDS, views and release folder, SIGNOFF PASS, every own check passing;
       every figure and view equals run 11's
     - +27.3 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 0
     - 0
     - 15,289
     - ``run12_release.rst``

The lane count was set by trial synthesis (``trial_synthesis.rst``). ``placed.png`` is run 03,
drawn by ``make runs/placed.png``, ``routed.png`` is run 06b, drawn by ``make runs/routed.png``, and ``placement.png`` and
``density.png`` are run 11, drawn by ``make runs/placement.png runs/density.png``.
