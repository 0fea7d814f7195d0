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
build folder. The run did not get that far. Its slew step did not converge in detailed routing
and was stopped, so run 11 is a development run and not the release build.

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
those clock nets' shapes change inside the stage. The next step is to find why, with the
stage's incremental global route as the first suspect, and to keep their wires fixed while the
changed nets are routed.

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

- The rest of the slew step, the final stage, the views, sign-off, the own checks on a layout,
  the abstract check and the release folder.
- Gate-level simulation of the new netlist, so the recovery sweep from the offer has run on the
  RTL only.
- Two weaknesses found by reading are open (README, What is open): a hand-made mutant of the
  receivers' hold without its ``hresetn`` term survives, and a core reset shorter than its
  minimum after scan shift can raise a false event.
