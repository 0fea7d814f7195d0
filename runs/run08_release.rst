Run 08: rebuild from a clean checkout, and the slew ECO
=======================================================

Run 08 is ``make signoff`` from a fresh clone of commit 35d76b8 with an empty build folder, at
the Makefile's eight threads. It rebuilt the frozen RTL (623f01e) through every stage with the
committed scripts alone, so the two SDC steps that run 07 took by hand are now made by the
flow. Run 08e is the same database after the slew ECO stage that this run made necessary
(commit a6d07fe), restarted from the ECO stage.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - 3 min 25 s
     -
   * - floorplan, placement
     - 16 min
     - global placement 6 min 27 s
   * - clock tree
     - 10 min
     -
   * - global route with repair
     - 22 min
     - no overflow, 21.5% of the resources, 1,932 hold buffers
   * - detailed route
     - 1 h 19 min
     - 0 markers, 662,822 um of wire, peak 37.3 GB
   * - ECO, final, GDS, views
     - 9 min
     - 6 cells faster, 125 slower
   * - sign-off, stopped after 41 min
     - (see below)
     - electrical failed

The ECO's own extraction read setup at SS +16.0 ps before and +35.1 ps after its swaps, and
hold at FF +2.4 ps before and +7.0 ps after. The final report gives 25,983 um2 of design area
(62% utilization, macros included).

Sign-off of run 08
------------------

Sign-off ran 27 of its checks before we stopped it. Every one passed or had nothing to judge
except electrical:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 454 s
         fail slew/func/SS: 79 pins over; worst u_window_unit/g_flash_row[0].u_row/row_pixels[134]$_DFFE_PP_/SE 0.4694 ns (at most 0.32)
         fail slew/func/FF: 90 pins over; worst u_window_unit/g_flash_row[0].u_row/row_pixels[134]$_DFFE_PP_/SE 0.4843 ns (at most 0.32)

The shift mode failed on the same pins. lock, placement, size, structure, design, bench,
coverage, equiv, grid, crossings, lvs, parasitics, slack, corners, rtl, exceptions,
constrained, clocks, sdc, macros, power, routing and ir passed (frozen, rebuilt and antenna not
applicable). Seven checks, among them drc, gatesim and mutants, had not reported when the run
was stopped, 41 minutes in, to free the memory that the slew ECO needed: its first attempt,
beside sign-off, was ended by the kernel for lack of memory in detailed routing (34 GB). The
own checks of ``make signoff`` did not run on run 08 for the same reason.

Own checks on run 08's final database
-------------------------------------

These ran from the working checkout, at commits 79dab28 to d2f97f0, on run 08's final database
before the slew step, beside sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make idle-power``
     - IDLE POWER PASS, 3.1% (1.33 mW idle, 42.6 mW full load, standard cells at TT), build
       707 s with the bench's coroutine unit at -O0
   * - ``make clock-report`` (clock part)
     - core_clk 260.2 to 328.0 ps, skew 67.7 ps at SS, 179.1 to 226.0 ps, skew 46.9 ps at FF;
       hclk 203.0 to 226.9 ps at SS, 131.6 to 143.7 ps at FF; within 350 ps and 80 ps
   * - ``make abstract-check``
     - ABSTRACT CHECK PASS, 32 of 32, on views written with the models' port drivers taken out
   * - ``make abstract-check-bad``
     - each of the four broken copies failed on its own line

The idle-power build took 1,092 s with the whole bench optimised on a placed database earlier
in the session, and 745 s with the split build, with the same figures.

Cause
-----

Global routing had already reported 71 pins over the limit, all scan enables. The worst net
holds 82 scan enables and clock-gate test enables of the window unit and the line buffers,
driven by one BUFx16f over 38 x 51 um. The repair before it had mended 23 other nets. Then
repair_timing worked on setup paths from ``scan_en`` to the test enables of copied leaf clock
gates (worst -79.6 ps, at ``u_block_matcher/g_flash[10].u_row/_599__leaf5/SE``), which sign-off
never times because it holds ``scan_en`` low. It removed one buffer, resized nine gates and
inserted 1,932 hold buffers. We did not find which of these steps left the net undivided. The
flow still times ``scan_en`` to core_clk, and taking that timing out of the flow's SDC is the
likely cure at the cause. We have not made it, so that the routed database stays the one that
the committed scripts rebuild.

Fix
---

The ECO stage now ends with ``flow/eco_slew.tcl``. Nets whose loads come within 10% of the
slew limit at SS, on the ECO's extraction, get one BUFx4f for each cluster of loads (a 20 um
grid, at most 24 loads a cluster), placed with every other cell locked. Only the split and the
new nets lose their wires, and the router then runs on the whole block.

.. code-block:: text

   eco_slew: 4 nets over 288 ps at SS
   eco_slew: 21 load clusters
   eco_slew: 21 buffers inserted
   eco_slew: 25 nets to route again
   eco_slew: 0 pins over 288 ps on the global routes

The first attempt stopped in the router's second pass on a pin of an untouched net that found
no access point (``DRT-1231``, ``u_table_copy/spatial_table[95]$_SDFFE_PP0P_/SI``). The step now
clears the wires of such a net and routes again, and the pin is listed in
``flow/eco_slew_pins.txt`` so that its net is cleared before the first attempt on this database.
The second attempt routed in 38 min 34 s (peak 36.8 GB) and ended with no marker, 663,010 um of
wire. The final report then counted no slew, capacitance or fanout miss on the flow's own
extraction, setup +35.4 ps at SS, and 25,986 um2 of design area.

Run 08e
-------

``make final`` and ``make views`` then ran on the new routed database, and the views in views/
were renewed from it (commit 9569ad3). The complete sign-off run on that one database, ``signoff
run signoff/rukbat_nr.toml -j 6 --record`` at commit 9569ad3, took 86 minutes beside the own
checks and a second sign-off run, and ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 530 s
   PASS  rebuilt      13 of 13 items passed, 0 s
   SIGNOFF PASS rukbat_nr: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check of ``make -k own-checks`` passed on the same database: XCHECK PASS, SYNC SKEW
PASS, SCAN SHIFT PASS, CELL SHARES PASS, IDLE POWER PASS and the clock report (both limits met,
doc/clock_report.rst written). ``make abstract-check`` passed on its views (32 of 32), and
``make abstract-check-bad`` saw each of its four broken copies fail.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 08
     - run 08e
     - limit or aim
   * - pins over the slew limit at SS (worst)
     - 0 (314.2 ps)
     - 79 (469.4 ps)
     - 0 (287.3 ps)
     - 320 ps
   * - setup slack at SS
     - +26.1 ps
     - met
     - +35.4 ps
     - +20 ps aim
   * - hold slack at FF
     - +4.7 ps
     - met
     - +8.9 ps
     - +5 ps aim, 0 limit
   * - core_clk insertion at SS, skew at SS / FF
     - 327.2 ps, 61.6 / 43.2 ps
     - 328.0 ps, 67.7 / 46.9 ps
     - 330.5 ps, 67.8 / 47.0 ps
     - 335 ps aim, 72 ps aim
   * - static IR drop, VDD / VSS
     - 1.34% / 1.24%
     - passed
     - 1.92% / 1.84%
     - 3%
   * - SLVT share, hold-buffer share
     - 23.72%, 6.39%
     -
     - 23.62%, 6.38%
     - 32%, 10%
   * - idle against full load at TT
     - not measured
     - 3.1%
     - 3.1% (1.33 of 42.6 mW)
     - 15%
   * - power at the random-pixel window
     - 93.1 mW
     -
     - 92.8 mW (47.4 mW SRAM)
     -

Five worst setup paths at SS and hold paths at FF in the func mode (``make worst-paths`` on run
08e's final database and the flow's SPEF, one corner a session). The hold figures read about
2 ps better than sign-off's, whose extraction at FF takes min RC.

.. code-block:: text

   check startpoint                                   endpoint                                            slack levels largest stage delays (ps)
   max   u_block_matcher/u_sad_engine/ambient[6][4]/QN u_block_matcher/u_sad_engine/pair_sum[0][10]/D     35.4 16  75.5 BUFx2_L, 64.4 OR3x2_SL
   max   u_block_matcher/u_sad_engine/ambient[6][4]/QN u_block_matcher/u_sad_engine/pair_sum[0][9]/D      38.7 16  75.5 BUFx2_L, 67.2 OR5x1_SL
   max   amb_tvalid                                    u_stream_in/disarmed/D                              41.4  9  49.0 OR4x1_SL, 40.2 BUFx6f_L
   max   u_block_matcher/u_sad_engine/ambient[6][1]/QN u_block_matcher/u_sad_engine/pair_sum[1][8]/D      41.5 16  87.7 XNOR2x2_R, 74.9 AO31x2
   max   u_block_matcher/u_sad_engine/ambient[6][7]/QN u_block_matcher/u_sad_engine/pair_sum[3][10]/D     45.9 16  71.2 BUFx2_L, 65.9 NAND2x1
   min   u_line_buffers/write_data[3][1]/QN            u_block_matcher/g_ambient[5].u_row/words[41]/SI     10.8  1  15.0 BUFx2_R
   min   u_tap_lanes/g_lane[1].u_lane/index_flash[8]/QN u_window_unit/tap_flash[22]/SI                     11.3  2  15.5 BUFx2_R, 11.8 BUFx2_R
   min   u_line_buffers/write_data[3][18]/QN           u_block_matcher/g_ambient[5].u_row/words[101]/SI    11.3  1  14.5 BUFx2_R
   min   u_line_buffers/read_data[257]/QN              u_block_matcher/g_ambient[2].u_row/words[71]/SI     11.5  0
   min   u_window_unit/g_ambient_row[0].u_row/row_pixels[135]/QN u_block_matcher/g_ambient[6].u_row/words[95]/SI 11.6 2 14.5 BUFx2_R, 12.0 BUFx2_R

(Register names are shortened by their ``$_DFF...`` suffix and cell names by ``_ASAP7_75t``.)
The SAD engine's paths still carry 16 levels, and the plan's 600 ps logic rule is not met there.

Run 08's "met" and "passed" are sign-off's verdicts on items whose figures were not kept when
the run was stopped. IR drop rose from run 07 to run 08e on both rails; we have not traced it.
The three SPEF files that sign-off extracted are identical, since one set of RC rules serves
every corner (its own note).

``signoff run signoff/rukbat_nr.toml --release`` ran on the same database beside it, with its
own output folder, and ended ``SIGNOFF PASS rukbat_nr: 30 passed; not applicable: frozen,
antenna, levels, faults`` after 98 minutes, its record check within 2% of runs/signoff.csv. Its
mutant survivors are those of runs/mutants.rst (2, 23, 93, 100).

``runs/placement.png`` and ``runs/density.png`` are now drawn from run 08e's final database
(``make runs/placement.png runs/density.png``). The placement is run 08's with the 21 slew buffers
added, and the density map peaks at 92.1% in a 5 um bin (mean 49.1%).

What was not run
----------------

- ``make signoff`` in one go from a fresh clone of the commit that holds the slew step. Run 08e
  restarted from the ECO stage of run 08's build, whose earlier stages the slew step does not
  change, so the release criterion of a single clean run is not met.
- The flow's timing of ``scan_en`` (the likely cause) is unchanged.
