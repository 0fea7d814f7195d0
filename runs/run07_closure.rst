Run 07: closure at the frozen outline
=====================================

Run 07 takes the frozen RTL (commit 623f01e, unchanged) through the flow again from synthesis,
with the fixes below for each class of miss that sign-off reported on run 06b. Synthesis,
floorplan and placement ran on 8 threads, the clock tree and global routing on 8, detailed
routing on 10. The flow scripts are those of commit 6a10d08, with two steps by hand that the committed
scripts now make themselves (see Electrical and Margins).

RTL comparison
--------------

Sign-off's rtl check compares the final netlist register by register with its own reading of the
RTL. On run 06b it failed with 8 ``hrdata`` bits, 985 registers and 171 SRAM inputs different,
while equiv (final against synthesized) and gatesim passed, so the two readings parted between
the RTL and the flow's synthesis. We ran ``signoff run --only rtl`` with the synthesized
database in place of the final one (about 8 minutes a try) and read ``points.txt``.

Two steps of the flow's synthesis caused every difference:

- Yosys's memory passes widened arrays that are written all at once into one word, so
  ``row_base [5]`` of the SAD engine became one 80-bit register ``row_base[0][79:0]``, and
  likewise ``sad_bank``, ``ambient``, ``flash`` and the line buffers' ``address`` and
  ``write_data``. The netlist's ``row_base[0][16]`` has no partner in the RTL, whose register is
  ``row_base[1][0]``, and every register that such a register feeds counted as different.
- ``opt_merge`` merged registers with equal next states. The window unit writes the row address
  byte of each of seven macros from the same ``read_word`` bits, so the netlist kept one flop
  for seven, and the RTL's copies had no partner.

``flow/synth.tcl`` now maps register arrays to flops right after ``proc``, ahead of the memory
passes, and runs Yosys's synth steps one by one with ``-keepdc`` on every ``opt``, which keeps
flops with an undefined initial value apart. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - synthesis
     - outputs different
     - registers different
     - macro inputs different
     - verdict
   * - run 06b (final netlist)
     - 8
     - 985
     - 171
     - fail
   * - arrays mapped before coarse synthesis
     - 0
     - 302
     - 0
     - fail
   * - and ``-keepdc`` on every ``opt``
     - 0
     - 0
     - 0
     - pass (157 s)
   * - run 07, final netlist
     - 0
     - 0
     - 0
     - pass (938 s)

The change costs 2.7% more logic cells (86,801) and 234 more flops (16,335), which are the
RTL's copies. The window unit's row address registers now drive one macro each.

Electrical
----------

On run 06b, 44 pins were over the 320 ps slew limit at SS: the enables of copied leaf clock
gates behind one AND3x1, and the loads of a BUFx5 in the window unit. The clock-tree script
copied a leaf gate for each group of its registers and joined every copy to the original's
enable net, whose driver synthesis had sized for one pin. Each group of copies now gets an enable
buffer sized for its load and placed at the group's centroid (``CTS_ENABLE_*`` in
``flow/config.mk``, 311 buffers in run 07). Run 06b's database is gone, so the BUFx5 net was not
traced again. The merged row address registers of the window unit were one such fan-out of a
single window register to many loads, and the synthesis fix above splits them again into seven.
Repairs keep the 20% slew and load margin.

We checked slew on the global-route parasitics before detailed routing, and the first global
route of run 07 showed 55 new misses, all on one scan enable net:

.. code-block:: text

   u_tap_lanes/g_lane[6].u_lane/range_candidate[1][4]$_DFFE_PP_/SE  320.00  439.40 -119.40 (VIOLATED)
   max slew violation count 55

The flow leaves ``scan_en`` free so that it builds the scan enable tree, with a core_clk input
delay. Paths from it to the scan enables of the hclk chain were then timed across the
asynchronous clocks and missed by 55 ps, and repair_timing after global route removed two
buffers of the enable tree for them, which left one buffer with 84 scan enables. The flow-only
part of ``constraints/func.sdc`` now gives ``scan_en`` an hclk budget as well and cuts its
core_clk launch to hclk (sign-off holds ``scan_en`` by case analysis and reads neither line).
The tree stage's SDC of this run got the same two lines by hand, and global routing ran again
from the tree's database.

.. list-table::
   :header-rows: 1

   * - database
     - slew misses
     - capacitance misses
     - fanout misses
   * - run 06b, sign-off at SS
     - 44
     - 0
     - 0
   * - run 07, first global route (flow, SS)
     - 55
     - 0
     - 0
   * - run 07, global route again (flow, SS)
     - 0
     - 0
     - 0
   * - run 07, sign-off at SS
     - 0 (worst 314.2 ps)
     - 0 (worst 10.8 of 23.0 fF)
     - not limited by Liberty or the SDC

Clock insertion and skew
------------------------

The largest insertion of run 06b was 351.9 ps at SS on a block-matcher leaf. The tree is
balanced up to its latest register, so the latest branch before balancing sets the insertion
of every branch. On a copy of run 07's first placement, the latest register before balancing
was at 364 ps, behind the trunk's east side buffer (61 ps) and a group buffer: the root gates
stood at their branch centroids, and the ones far from the pin arrived at 184 to 202 ps against
93 to 110 ps for those near it. The root gates now stand together at the hub, level with the
centre of the registers above the clock pin, driven by the spine directly, and each branch's
top buffer takes the wire from the hub.

.. list-table::
   :header-rows: 1

   * - tree
     - latest before balancing (ps)
     - insertion at SS (ps)
     - skew at SS (ps)
     - skew at FF (ps)
   * - run 06b script, placement copy, placement estimate
     - 364.0
     - 308.1 to 366.9
     - 58.8
     - 37.5
   * - root gates at the hub, placement copy, placement estimate
     - 340.2
     - 293.3 to 342.4
     - 49.1
     - 38.4
   * - and spine straight to the root gates, run 07, placement estimate
     - 334.1
     - 282.1 to 335.9
     - 53.8
     - 36.9
   * - run 06b, extracted
     -
     - 282.7 to 351.9
     - 69.2
     - 43.6
   * - run 07, extracted
     -
     - 265.6 to 327.2
     - 61.6
     - 43.2

On the extracted final database (``scripts/clock_report.py`` with the final SPEF, the figures of
``make clock-report``), the largest insertion is 327.2 ps at SS, inside the goal of 335 ps and
the specification's 350 ps, and the skew over every flop and SRAM clock pin is 61.6 ps at SS and
43.2 ps at FF, inside the goal of 72 ps. Unlike run 06b, whose routed insertion came out 7.8 ps
above its tree-stage estimate, run 07's came out 8.7 ps below it.

.. code-block:: text

   CORNER slow (6_final.spef)
     clock core_clk: 15539 registers and 15 macros, insertion 265.6 to 327.2 ps, mean 303.7, skew 61.6 ps
     clock hclk: 796 registers and 0 macros, insertion 201.8 to 225.0 ps, mean 219.0, skew 23.2 ps
   CORNER fast (6_final.spef)
     clock core_clk: 15539 registers and 15 macros, insertion 176.7 to 219.9 ps, mean 202.8, skew 43.2 ps
     clock hclk: 796 registers and 0 macros, insertion 130.9 to 142.4 ps, mean 137.4, skew 11.5 ps
   PASS  skew at most 80 ps and insertion at most 350 ps at slow, fast

Margins
-------

Detailed routing ended with no violation (35,882 after the first pass, none after the later
passes), in 1 h 22 min on 10 threads and 38.0 GB with 664,477 um of wire, and global routing had no overflow (21.6% of the resources used). The ECO
stage read the routed database, extracted, at setup +18.1 ps at SS and hold -0.9 ps at FF:

.. code-block:: text

   eco before slow: setup WNS 18.1 ps TNS 0.0 ps, hold WNS 11.9 ps
   eco before fast: setup WNS 223.6 ps TNS 0.0 ps, hold WNS -0.9 ps

The hold miss lies on a scan link from the divide unit to the tap lanes, through one BUFx2
that was already at R, the slowest flavour, so no gate on it could take a slower one. The ECO
stage now lets flops take a slower flavour on hold paths (never on setup paths). It swapped 210
cells, 199 of them flops, and 10 faster on setup paths. It also reads timing as sign-off does,
with ``scan_en`` held low. The ECO's own two-corner session reads setup far worse after the flop
swaps (-988.9 ps at SS), a figure that no one-corner session shows, so the figures below come
from one-corner sessions (``make worst-paths``) on the final database and SPEF, and from
sign-off. That two-corner figure is not explained and stands as a weakness of the ECO script.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06b
     - run 07, routed
     - run 07, final
     - goal
   * - setup at SS (ps)
     - +40.7
     - +18.1
     - +18.6
     - +20 or better
   * - hold at FF (ps)
     - +0.7
     - -0.9
     - +4.7
     - +5 or better
   * - SLVT share
     - 23.6%
     -
     - 23.72%
     - under 32%
   * - hold buffers
     - 4.2% (8,338)
     -
     - 6.39% (13,368)
     - under 10%

Both goals of the closure work are missed by under 1.5 ps in the flow's view: setup at SS by
1.4 ps on an input path from ``flash_tvalid`` to ``u_stream_in/disarmed`` (nine levels), whose
gates are all without 25 ps of hold room, and hold at FF by 0.3 ps on the scan link above. The
specification's own bars (setup and hold at zero or better) hold with that margin. The hold
buffers rose with the hold margin of the flow (15 ps from 10 ps).

Five worst setup paths at SS and hold paths at FF in the func mode (``make worst-paths``, final
database and SPEF, one corner a session):

.. code-block:: text

   check startpoint                                       endpoint                                         slack levels largest stage delays (ps)
   max   flash_tvalid                                     u_stream_in/disarmed$_SDFF_PP1_/D                 18.6  9  44.8 OR4x1_SL, 38.2 BUFx6f_L, 36.7 NOR2x1_R
   max   u_block_matcher/u_sad_engine/ambient[7][3]/QN    u_block_matcher/u_sad_engine/pair_sum[1][10]/D    37.3 14  82.6 OA211x2_R, 71.9 INVx1_R, 71.3 NAND2x1_L
   max   u_block_matcher/u_sad_engine/ambient[7][0]/QN    u_block_matcher/u_sad_engine/pair_sum[3][7]/D     38.4 15  88.1 AND3x1_SL, 67.2 XNOR2x2_R, 60.7 BUFx2_L
   max   u_block_matcher/u_sad_engine/ambient[6][6]/QN    u_block_matcher/u_sad_engine/pair_sum[1][8]/D     40.9 16  87.7 XNOR2x2_R, 74.1 AO31x2_SL, 60.5 XOR2x2_R
   max   flash_tvalid                                     u_stream_in/frame_error_active$_DFF_P_/D          48.2  9  44.8 OR4x1_SL, 36.7 NOR2x1_R, 36.1 AO21x1_L
   min   u_divide_blend/total_centre_ambient[8]/QN        u_tap_lanes/u_weight_tree/carry[0]/SI              4.7  1  16.1 BUFx2_R
   min   u_divide_blend/total_centre_ambient[3]/QN        u_tap_lanes/u_weight_tree/sum[11]/SI               8.6  1  16.3 BUFx2_R
   min   u_stream_out/beat_pop/QN                         u_tap_lanes/g_lane[6].u_lane/weight_flash[0]/SI    8.6  1  15.7 BUFx2_R
   min   u_stream_out/packed_first/QN                     u_tap_lanes/sum_flash[3]/SI                        8.9  1  14.8 BUFx2_R
   min   u_divide_blend/total_flags[1]/QN                 u_tap_lanes/u_weight_tree/carry[1]/SI              9.2  2  13.5 BUFx2_R, 12.7 BUFx2_R

(Register names are shortened by their ``$_DFF...`` suffix and cell names by ``_ASAP7_75t``.)
The SAD engine's paths still carry 14 to 16 levels, the plan's 600 ps logic rule is not met
there, and they hold at +37 ps.

The complete run
----------------

We ran ``signoff run signoff/rukbat_nr.toml -j 11 --record`` on the final database of run 07
(the eco variant's ``6_final.odb`` and ``6_final.gds``), in both modes at SS, TT and FF. It took
55 minutes, and its figures are in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rukbat_nr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first complete run on the same database, started 20 minutes earlier, was stopped after 11
minutes: the electrical and rtl checks passed but failed on their rows in signoff/pending
("nothing fails under the pending row ... remove the row"), which the run reads when it starts.
The rows were removed and the run started again.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 06b
     - run 07
     - limit
   * - setup slack, func, SS
     - +40.7 ps
     - +26.1 ps (``flash_tvalid`` to ``u_stream_in/disarmed``)
     - 0
   * - hold slack, func, FF
     - +0.7 ps
     - +4.7 ps (scan link into ``u_tap_lanes/u_weight_tree``)
     - 0
   * - hold slack, func, SS
     -
     - +28.9 ps
     - 0
   * - setup slack, shift, SS
     - +5.70 ns
     - +5.66 ns
     - 0
   * - slew, capacitance at SS
     - 44 pins over
     - 0 pins over (worst 314.2 ps)
     - 320 ps
   * - clock latency and skew (sign-off's own)
     - 304.6 and 45.3 ps
     - 282.7 and 49.6 ps
     -
   * - port skew, core_clk, SS
     -
     - 27.1 ps
     - 44.45 ps
   * - clock slew at TT
     - 42.2 ps
     - 43.7 ps
     - 60 ps
   * - static IR drop
     - 1.31%
     - 1.34% (VDD), 1.24% (VSS)
     - 3%
   * - power at TT (random-pixel window)
     - 92.9 mW
     - 93.1 mW (47.4 mW of it in the SRAMs)
     -
   * - DRC markers, routing violations
     - 0
     - 0, 0
     - 0
   * - cells after synthesis
     - 92,269
     - 94,648
     - 100,000
   * - placed cells, cell area
     - 101,295, 14,621 um2
     - 108,479, 15,255 um2
     -
   * - die area
     - 43,830 um2
     - 43,830 um2
     - 43,830 um2 (outline fixed at RTL freeze)
   * - mutants caught (all, control)
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - 26, 14
   * - line and branch coverage
     - 99.7%, 99.5%
     - 99.7%, 99.5%
     - 90%

The own checks ran on the same final database: the four-state simulation (XCHECK PASS), the
late-capturing synchroniser runs (SYNC SKEW PASS), the scan flush through every chain (SCAN
SHIFT PASS) and the cell shares (CELL SHARES PASS: 23.72% SLVT, hold buffers 6.39% of the cell
area). ``make views`` wrote the hand-off views from the same database (Liberty at SS, TT and FF, the SDC
of each mode at each corner, one session each, the LEF abstract, GDS, netlist and SPEF).

The idle-power check did not complete. Its first run was stopped with the first sign-off
attempt, and three more ended on the script's 1,800 s limit for the Verilator build of the final
netlist (IDLE POWER FAIL): two beside sign-off's and CI's gate-level builds, and the last with 8
build jobs, beside the end of the CI run. One translation unit of 99 MB
(``Vrukbat_nr_tb___024root__0.cpp``) was still compiling after 24 minutes with 8.8 GB. Idle power
is not measured on run 07 and stands in signoff/pending (run 06b: 3.9%). The clock report
document, which takes its power figures from that check, is not written either.

Pictures
--------

``runs/placement.png`` showed the final database's cells by unit and ``runs/density.png`` the
placed cell area in 5 um bins (``make runs/placement.png runs/density.png``). Both files have
since been drawn again from run 08e's final database (runs/run08_release.rst), whose placement
reads the same way. On run 07 the data flow ran
west to east: the stream inputs at the west edge, the block matcher and the window unit in the
band between the flash SRAM row (north) and the ambient SRAM row (south), the tap lanes east of
them, divide and blend in the south-east towards the output pins on the east edge, and the AHB
slave and tables in the north-east under their pins. The densest bins (80 to 95%) lie just
south of the flash SRAM row, where the matcher's row buffers and the window unit read the flash
lines, and along the tap lanes' boundary with the window unit. The south-east corner below the
tap lanes is nearly empty.

Not run or open
---------------

- The rebuild from committed files was not run in this session. The tree stage's SDC got the
  first form of the scan_en fix by hand (an hclk budget and a cut from core_clk to hclk) before
  global routing ran again, and the routed SDC was edited to the committed form (no timing from
  ``scan_en`` to hclk registers) before the ECO. A ``make signoff`` from a clean checkout builds
  with the committed form throughout, and its figures may differ from these by a few ps.
- Hold at FF is +4.7 ps against the goal of +5 ps of the closure work.
- The plan's 600 ps logic rule is not met in the SAD engine.

