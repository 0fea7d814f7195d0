Run 11: release 1.1, a new layout of the mended RTL
===================================================

Run 11 builds the RTL of commit 672d4ad from a fresh clone with an empty build folder, at the
Makefile's eight threads. The RTL differs from release 1.0's frozen RTL by the copy race fix
(DR-29) and the three reset mends (DR-30 to DR-32):

- ``amb_tready``, ``flash_tready`` and ``out_tvalid`` are gated by the core reset, which is
  asserted asynchronously, so no beat is transferred on an edge at which ``core_rst_n`` is low;
- ``hreadyout`` is high while ``hresetn`` is low, with a false path from ``hresetn`` to
  ``hreadyout`` in the func SDC and a bench assertion that covers it;
- the event receivers keep their reference through the fabric's own reset and its two settle
  cycles, so an event that the core raises while ``hresetn`` is low is raised after it.

The reset mends change ports in five places, so the fix is a new layout and not a functional ECO
on release 1.0's database. ``make views`` ran the flow and the views in one command from a
fresh clone of 672d4ad with an empty build folder, started at 13:12:01 UTC. The plan was to
commit the views, bring the clone to that commit and run ``make -o views signoff`` on the same
build folder. That first attempt's slew step did not converge in detailed routing and was
stopped. The ECO stage then ran again on the same build folder with the slew step of commit
fe4f403, which swaps flavours instead of adding buffers, and the final stage, the views and
sign-off followed (ECO stage again, below). Run 11 is therefore a development run in three
parts and not the release build; run 12 builds release 1.1 in one go from a clean checkout
(runs/run12_release.rst).

Flow
----

Stage times are the flow's own log lines.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - 4 min 7 s
     - 86,910 logic cells (``scripts/count_cells.py``), 109 more than the frozen RTL
   * - floorplan, placement
     - 16 min 15 s
     - global placement 5 min 42 s; worst setup slack +55.2 ps after detailed placement
   * - clock tree
     - 10 min 58 s
     -
   * - global route with repair
     - 29 min 45 s
     - no overflow (M2 at 39.8%), 2,164 hold buffers (run 09: 1,932), worst setup slack
       +2.4 ps at the flow's corner
   * - detailed route
     - 1 h 44 min 40 s
     - 666,968 um of wire, 0 markers, peak 37.6 GB
   * - ECO stage
     - about 3 min
     - before: setup +27.3 ps at SS, hold +6.2 ps at FF; 135 cells swapped slower for hold
   * - slew step
     - 1 h 47 min, stopped
     - 4 nets over 288 ps at SS, 11 buffers in 11 load clusters, 15 nets to route again;
       976 markers when stopped

The ECO stage's two-corner session read setup at -1,678.5 ps after its swaps, the wrong reading
that run 07 first showed (What is open, README). Sign-off would have judged the result.

The slew step's detailed routing ended its first two iterations with 628 and 488 markers and
then hit DRT-1231 on ``u_ahb_regs/fabric_range_table[436]`` D. The stage's scripted retry took
the wires of the pin's net and routed again, which started from 1,116 markers and reached 976
after its next iteration. We stopped the run there, at 17:55 UTC, because it was not converging
and the session could not have finished the final stage, views and sign-off. The first pass
alone took longer than the whole slew step of run 09 (37 min 50 s with 0 markers).

Most markers are metal spacing on M1 and M2 (first iteration of the retry)::

   Viol/Layer          M1     M2     M3     M4     V4     M5     V5     M6     V6
   Metal Spacing      378    586      3      1      0      0      0      2      0
   Short                0     15     15      9      1      6      0     23      0
   eolKeepOut           0     21      3     12      0      6      0     15      0

The stopped stage wrote no marker report. To read where the markers lie, we ran the slew step
once more on a copy of its input with the router limited to two iterations, at twelve threads,
outside the build (a diagnosis, not a result). It reached the same 628 and 488 markers and wrote
the report. Of the 488 markers, 480 are metal spacing, 357 name a supply rail (VSS or VDD) and
295 a clock net: the ``core_clk`` trunks (``core_clk_trunk_1_net`` to ``_5_net`` and
``_east_net``) and the nets of the ``hclk`` gates in ``u_ahb_regs`` (``clknet_0_u_ahb_regs/...``).
Only 5 name a net of the new buffers. Most lie in the east third of the die (x from 200 to
260 um, y from 80 to 160 um). The markers therefore sit on clock nets that the stage never
freed, next to the rails, and not on the 15 nets that it freed. The base route was clean, so
those clock nets' shapes change inside the stage.

The router's own summaries show that it does not clear them: the M1 and M2 metal spacing
markers stand at 189 and 296, then 189 and 290, over the first two iterations, and exactly
double after the retry (378 and 586), which counts them again. The nets that they name include
the trunks, which carry the double-spacing rule ``clock_trunk`` of ``flow/clock_tree.tcl``, and
the root nets of the ``hclk`` gates, which carry the tree builder's ``CTS_NDR_1``. We read that as
the router judging, against the double spacing, vias at clock pins beside the rails that its
first route placed and accepted; it is not proven, and the buffer route stays unexplained. The
ECO stage's copy race route of run 10 (354 markers, then 0) and the slew steps of runs 08 and
09 converged on release 1.0's database.

ECO stage again
---------------

The slew step now swaps before it buffers (commit fe4f403). ``flow/eco_slew_swap.tcl`` reads the
database after the timing swaps at SS and FF in one session, before any change in it, lists the
drivers of nets with a load over the aim of 288 ps, and gives each that is not yet SL its SL
flavour where its output pins keep 25 ps of hold slack. ``flow/eco_apply.tcl`` applies the list
by odb, as it does the timing swaps. ``flow/eco_slew.tcl`` then buffers only nets with a load
still over 304 ps. The flavours share footprint and pins, so no wire changes and the extraction
from before the swaps still holds.

``make -o route eco`` on run 11's build folder, at eight threads, from 19:08 to 19:15 UTC::

   eco: 0 cells made faster, 135 cells made slower
   eco_apply: 135 cells swapped from swaps.txt
   eco_slew_swap: 4 drivers of nets over 288 ps at SS or FF
   eco_slew_swap: u_block_matcher/g_flash[9].u_row/_552_ is AND3x1_ASAP7_75t_SL, no faster flavour
   eco_slew_swap: u_window_unit/_11387_ AO22x1_ASAP7_75t_R to AO22x1_ASAP7_75t_SL
   eco_slew_swap: u_window_unit/_11405_ AO22x1_ASAP7_75t_R to AO22x1_ASAP7_75t_SL
   eco_slew_swap: wire10207 BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_SL
   eco_apply: 3 cells swapped from slew_swaps.txt
   eco_slew: 9 pins over 288 ps at SS, 0 nets with a load over 304 ps

The timing passes swapped the same counts as the first attempt (131 and 4 at FF).
``u_window_unit/_11405_`` drives one load 64 um away (332.6 ps before, the only loads over
Liberty's 320 ps), ``_11387_`` one load 62 um away (298.5 ps; the message of commit fe4f403 gives
30 um, which is wrong), and ``wire10207`` 48 scan enables of three matcher rows (308.1 ps). Nine
pins stay over the aim, the worst at 300.7 ps (the AND3x1 at SL and eight scan enables on the
swapped buffer's net). No router ran. ``make -o eco views`` then wrote the final database, the GDS
(19:17 to 19:24 UTC, design area 26,031 um2, 62% utilization) and the views (19:24 to 19:26 UTC).

The abstract equals release 1.0's byte for byte. The timing models, arrivals, SDC views and the
chain view are new, with chain 7 at 785 flops. They are committed in views/ (commit 6e04b7d).

Sign-off and own checks
-----------------------

The clone was brought to commit 6e04b7d, which holds the views, with its build folder kept, and
``make -o views -o final -o eco signoff NUM_CORES=5 SIGNOFF_ARGS=--record RUN="run 11"`` ran the
whole sign-off beside the own checks, the five worst paths and the abstract check, from 19:31 to
21:17 UTC, beside the first stages of run 12. The clone lies outside the project folder, so the
lock check had no lock to compare (N/A); it passed in the working checkout (``signoff run
--only lock``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 527 s
   PASS  slack        42 of 42 items passed, 532 s
   PASS  bench        16 of 16 items passed, 1125 s
   PASS  drc          3 of 3 items passed, 5417 s
   PASS  gatesim      24 of 24 items passed, 5791 s
   PASS  mutants      2 of 2 items passed, 5954 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rukbat_nr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   signoff: sign-off exit 0, own checks exit 0, release folder exit 0

Gate-level simulation ran every configured bench run on the synthesised and the final netlist,
``test=recovery`` among them with its sweep from the offer, at four draws each: all pass.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - source
   * - setup slack at SS, hold slack at FF
     - +27.3 ps, +11.6 ps (aims +20 and +5 ps)
     - sign-off (runs/signoff.csv), ``make worst-paths``
   * - worst slew
     - 300.7 ps at SS, 303.8 ps at FF, against 320 ps
     - sign-off's max_slew reports
   * - static IR drop
     - 1.71% (12.0 mV) on VDD, 1.20% on VSS
     - sign-off ir
   * - clock insertion, skew
     - ``core_clk`` 328.3 ps at SS and 229.9 ps at FF, skew 71.0 and 52.9 ps; ``hclk`` skew
       20.3 and 19.1 ps
     - ``make clock-report``, doc/clock_report.rst
   * - SLVT share, hold buffers
     - 24.06% of cells; 13,566 buffers, 6.47% of cell area
     - ``make cell-shares``
   * - idle power
     - 3.1% of full load (1.32 of 43.0 mW of cells)
     - ``make idle-power``
   * - scan shift
     - 8 chains flushed in the final netlist (7 x 2,218 to 2,219 on ``core_clk``, 785 on ``hclk``)
     - ``make scan-shift``
   * - abstract check
     - 32 of 32
     - ``make abstract-check``
   * - cells, wire
     - 108,852 cells (taps, fillers and decaps aside), 15,288.9 um2; 666,969 um of wire
     - ``make cell-shares``, sign-off
   * - GDS, netlist (SHA-256)
     - ``d63c892846615d6f2f6f...``, ``70eea36764249649d0fc...``
     - build/views

The five worst setup paths at SS run from ``u_block_matcher/u_sad_engine/flash[5][7]`` to the
SAD engine's pair sums (15 levels) and from ``flash_tvalid`` to ``u_stream_in``; the five worst
hold paths at FF are scan links and one SRAM write data input, each through one cell.
runs/signoff.csv, doc/clock_report.rst, runs/placement.png and runs/density.png are this run's.

Afterwards, on the same views and netlist, ``make abstract-check-bad`` saw each of its four
broken copies fail on its own line alone (``ABSTRACT CHECK ON BROKEN VIEWS PASS (0 of 4
missed)``), and ``make scan-shift-bad`` saw the shift fail on the copy with chain 3 two flops
longer and on the one with chain 7's polarity reversed (``SCAN SHIFT ON BROKEN VIEWS PASS (0 of
2 missed)``).

Bench on the frozen RTL
-----------------------

The configured recovery run now sweeps ``hresetn`` from the stripe's offer (point 0). On
release 1.0's frozen RTL (commit 7bedd7d, ``signoff run --only bench``) it fails at points 3
and 4, and the row ``rukbat_nr:bench:run/test=recovery`` of signoff/pending made the bench
check OPEN there::

   ERROR test=recovery at 435410.970 ns: COMMIT after the copy that hresetn met 3 hclk cycles after the offer: 0x004 reads 0x00000001, expected 0x00000003
   ERROR test=recovery at 435590.970 ns: COMMIT after the copy that hresetn met 4 hclk cycles after the offer: 0x004 reads 0x00000001, expected 0x00000003
   OPEN  bench        15 of 16 items passed, 34 s

On the RTL of 672d4ad the same configuration passes: ``PASS  bench  16 of 16 items passed``,
and the row was removed in that commit.

Checks on the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench (``signoff --only design,bench``)
     - design 14 of 14, bench 16 of 16 on 636f406. On 7bedd7d with the copy race patch the new
       tests fail in resets, ahb, recovery and framing (12 of 16 items pass)
   * - coverage and mutants (``signoff --only coverage,mutants``, 636f406)
     - lines 99.7%, branches 99.5%; mutants 96.7% of all, 90.0% of control, survivors 23, 93
       and 100 as before
   * - ``make xcheck``, ``make sync-skew``
     - XCHECK PASS, SYNC SKEW PASS (672d4ad)
   * - ``make review-runs``
     - 90 runs pass, bench runs exit 0, sync skew exit 0 (7da16fd)
   * - ``make ci-flow`` at four threads
     - exit 0; ``signoff --early`` passes sdc (21 of 21), constrained (19 of 19) and exceptions
       (3 of 3), 17 exceptions
   * - ``make ci-function`` (cab549b)
     - exit 0: lock, design, bench, coverage and mutants pass, with the four-state and
       late-capturing synchroniser checks

What was not run
----------------

- Run 11 is not the release build: its ECO stage, final stage, views and sign-off ran after the
  first attempt had been stopped, on the same build folder and at later commits. Run 12 builds
  release 1.1 from a clean checkout in one go.
- The buffer route of the slew step is not explained and did not run again; the stage now
  buffers only loads over 304 ps, and nine pins stay between the aim of 288 ps and 304 ps.
- Two weaknesses found by reading are open (README, What is open): a hand-made mutant of the
  receivers' hold without its ``hresetn`` term survives, and a core reset shorter than its
  minimum after scan shift can raise a false event.
