Complete sign-off run on run 06b
================================

We ran ``signoff run signoff/rukbat_nr.toml -j 10 --record`` on the final database of run 06b
(frozen RTL), in both modes (func and shift) at SS, TT and FF. It took 51 minutes. Its figures
are in ``runs/signoff.csv``. The verdict was SIGNOFF FAIL: 23 checks passed, 5 failed, and 6 had
nothing to judge.

.. list-table::
   :header-rows: 1

   * - group
     - passed
     - failed
   * - project and function
     - lock, design, bench, coverage, mutants, gatesim, goals
     -
   * - logic
     - size, structure, equiv, crossings
     - rtl
   * - layout and decks
     - placement, macros, grid, power, ir
     - routing, drc, lvs
   * - timing
     - corners, parasitics, slack, clocks, sdc, constrained, exceptions
     - electrical

Not applicable: frozen (nothing frozen), rebuilt (no committed views), antenna (ASAP7 has no
antenna rules), levels (no hardened block), faults (none listed) and record (the file was
written by this run).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func, SS / TT / FF
     - +40.7 / +150.9 / +210.4 ps
     - 0
   * - hold slack, func, SS / TT / FF
     - +19.1 / +6.6 / +0.7 ps
     - 0
   * - setup slack, shift, SS
     - +5.70 ns
     - 0
   * - clock latency, skew, port skew
     - 304.6, 45.3, 17.4 ps
     -
   * - clock slew at TT
     - 42.2 ps
     - 60 ps
   * - power, random-pixel window of ``test=workload``, TT
     - 92.9 mW (45.5 mW cells, 47.4 mW SRAMs)
     -
   * - static IR drop
     - 1.31% (9.2 mV)
     - 3%
   * - throughput
     - 3,023 cycles per 1000 pixels (ratio 1.0077)
     - 1.02
   * - mutants
     - 28 of 30, 17 of 20 in control logic
     - 26 of 30, 14 of 20

The failures
------------

Routing and DRC. The GDS held 29,883 M2 minimum-area markers and thousands of corner-spacing
markers, and 30 database shapes were missing from it:

.. code-block:: text

   fail rules/Min_Area/M2: 29883 in .../routing/violations.txt: amb_tdata[12] at 3.321 52.803 um, ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage had extracted the routed database before writing it, and extraction drops the
router's patches. The stage now writes the database first and applies its swaps in a second
session without extraction. The database was rebuilt (ECO and final stage again, still no
repair needed) and the layout checks were run on it again; see below.

Electrical. 44 pins exceed the 320 ps slew limit at SS, by up to 50 ps:

.. code-block:: text

   fail slew/func/SS: 44 pins over; worst u_block_matcher/g_flash[6].u_row/_589__leaf7/ENA 0.3702 ns (at most 0.32)

They are the enables of copied leaf clock gates, whose AND3x1 driver serves eight gates, and
loads of a BUFx5 in the window unit with 45 pins. Repair after the tree and at global route
worked to the limit on estimated parasitics, and the routed wires add the rest. The flow now
repairs with a 20% slew and load margin; that has not been run yet. A threshold swap in the ECO
stage cannot help the AND3x1, which is SLVT already.

RTL. The comparison of the final netlist with the RTL found 8 outputs (``hrdata[0]`` to
``hrdata[7]``), 985 registers and 171 SRAM inputs that differ, with a counterexample for each
output. The equivalence of the final netlist with the synthesized one passed, and gatesim ran
every bench run on both netlists from four starts each and passed. The difference therefore lies
between the RTL as sign-off reads it and Yosys's synthesis of it. We have not found its cause.

Not checked here
----------------

The bench runs the power window at zero delay, so glitch power is left out. The SRAM timing
views are typical only, so paths that touch them are estimates. The DRC deck ran on 92 of the
die's 459 windows.

Layout checks on the rebuilt database
-------------------------------------

With the patches kept, ``signoff run ... --only placement,macros,grid,routing,drc,lvs,corners,
parasitics,slack,clocks,electrical`` on the rebuilt final database passed every group but
electrical, with the same 44 slew misses and the same slack:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 150 s
   PASS  drc          3 of 3 items passed, 506 s
   PASS  routing      6 of 6 items passed, 672 s
   FAIL  electrical   7 of 13 items passed, 271 s

The misses stand in signoff/pending: the slew pins, the RTL comparison, and the largest clock
insertion of the own clock report (351.9 ps against 350 ps). The other groups of the complete
run read the netlist, bench and power, which the rebuild did not change, and were not rerun.
