Run 12: release 1.1 from a clean checkout
=========================================

Run 12 builds release 1.1 in one command from a fresh clone of commit 6e04b7d with an empty
build folder, at the Makefile's eight threads::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record RUN="run 12"

It started at 19:30:56 UTC. The clone lies outside the project folder, so sign-off's lock check
has no lock to compare there (N/A); the lock check passes in the working checkout. ``--record``
writes the run's figures to the clone's runs/signoff.csv in place of comparing them, because the
committed file held release 1.0's figures when the clone was taken.

Commit 6e04b7d holds the RTL of 672d4ad (the copy race fix and the reset mends), the ECO stage
whose slew step swaps flavours before it buffers (fe4f403) and the views of run 11. Its flow up to
the routed database is that of run 11, so run 12 is expected to repeat run 11 at the same thread
count.

Flow
----

Stage times are the flow's own log lines, and the ECO, final and view stages' file times.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 5 min 31 s
   * - floorplan, placement
     - 19 min 13 s
   * - clock tree
     - 10 min 0 s
   * - global route with repair
     - 26 min 12 s
   * - detailed route
     - 1 h 23 min 20 s, 0 markers
   * - ECO stage with the slew swaps
     - 6 min 34 s (22:00:40 to 22:07:14 UTC)
   * - final report and GDS
     - 7 min 39 s
   * - views
     - 1 min 43 s
   * - sign-off beside the own checks, worst paths and abstract check
     - about 1 h 6 min (22:16 to 23:22 UTC)

The detailed router's marker counts after each iteration equal run 11's (38,574, 6,359, 4,982,
178, 9, 1, 1, 0). The ECO stage printed run 11's lines again, the timing swaps (135 slower)
and the slew swaps alike::

   eco before slow: setup WNS 27.3 ps TNS 0.0 ps, hold WNS 23.1 ps
   eco before fast: setup WNS 223.8 ps TNS 0.0 ps, hold WNS 6.2 ps
   eco: 0 cells made faster, 135 cells made slower
   eco_slew_swap: 4 drivers of nets over 288 ps at SS or FF
   eco_slew_swap: 3 drivers to swap
   eco_slew: 9 pins over 288 ps at SS, 0 nets with a load over 304 ps

Run 12 repeats run 11
---------------------

Every view that ``make views`` wrote equals run 11's byte for byte: the abstract, the timing
models, arrivals, SDC views, the chain view and the final netlist. The SPEF differs only in its
``*DATE`` line. The GDS has the same 16,259,471 records as run 11's; a record-by-record
comparison (a one-off Python reading, not kept in the tree) found only the library's and 226
structures' creation dates different (BGNLIB and BGNSTR), so the layout is the same. Its SHA-256
therefore differs from run 11's.

The own checks printed run 11's figures again: cell shares (108,852 cells, SLVT 24.06%, 13,566
hold buffers at 6.47% of cell area), idle power (3.1% of full load), the clock report
(``core_clk`` insertion 257.3 to 328.3 ps at SS, skew 71.0 ps; 177.0 to 229.9 ps at FF, skew
52.9 ps), the scan shift of every chain, and the five worst paths of ``make worst-paths``
(setup +27.3 ps at SS, hold +11.6 ps at FF).

Sign-off and release folder
---------------------------

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 474 s
   PASS  slack        42 of 42 items passed, 478 s
   PASS  bench        16 of 16 items passed, 356 s
   PASS  ir           2 of 2 items passed, 2625 s
   PASS  drc          3 of 3 items passed, 3675 s
   PASS  gatesim      24 of 24 items passed, 3750 s
   PASS  mutants      2 of 2 items passed, 3941 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rukbat_nr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   XCHECK PASS
   SYNC SKEW PASS
   SCAN SHIFT PASS
   CELL SHARES PASS
   IDLE POWER PASS
   ABSTRACT CHECK PASS (0 of 32 checks failed)
   signoff: sign-off exit 0, own checks exit 0, release folder exit 0

The whole command took 3 h 52 min (19:30:56 to 23:22:36 UTC). The rebuilt check found the
views committed at 6e04b7d equal to those just built. Gate-level simulation ran every configured
bench run on the synthesised and the final netlist at four draws, ``test=recovery`` with its
sweep of ``hresetn`` from the stripe's offer among them, and every run passed. The figures that
``--record`` wrote equal run 11's line for line, so runs/signoff.csv stands as committed, and the
final database has run 11's SHA-256 (``41c99420ccc4...``). doc/clock_report.rst is run 12's, and
differs from run 11's only in the run that it names.

The release folder (build/release, with SHA256SUMS) holds the GDS (``829a73f80b247baf...``), the
netlist (``70eea36764249649...``), the abstract, the timing models, arrivals and SDC views of
each corner and mode, the chain view, sign-off's SPEF of each corner and the clock report.

Release 1.1 is commit 6e04b7d, built by this run.
