Run 10: the copy race ECO on release 1.0's database
===================================================

Run 10 is the first full run of the copy race ECO (eco/README.rst, design review DR-29). It
rebuilt release 1.0 from a fresh clone of commit 29c4188 with an empty build folder and ran the
ECO stage, its final stage, views, sign-off and own checks on that database. The ECO stages ran
from later commits of the same session, so run 10 is a development run and not the release
1.1 build, which ``make release-copy-race`` makes in one go from a clean checkout.

Release 1.0 rebuilt
-------------------

``make final`` at eight threads took 3 h 34 min with a peak of 38.1 GB in detailed routing. The
ECO stage swapped 6 cells faster and 125 slower, and the slew step added 21 buffers on 4 nets,
as in run 09. The final netlist and database have the SHA-256 of release 1.0
(``c166544a...`` and ``24df0955...``), so the ECO starts from release 1.0's routed database.
``make signoff`` of release 1.0 (its views, sign-off and own checks) was not run.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 3 min (run 09: 5 min 36 s)
   * - floorplan, placement
     - 17 min
   * - clock tree
     - 11 min 37 s
   * - global route with repair
     - 24 min 47 s
   * - detailed route
     - 1 h 30 min
   * - ECO stage and slew step
     - 52 min
   * - final report and GDS
     - 9 min

ECO
---

``make -o final views-copy-race`` ran the ECO stage, the final stage of the variant
``copy_race`` and its views from commit 8a5a18a in 55 min 26 s, with a peak of 37.6 GB. A first
start, from commit 83a8fc2, stopped at once, because the stage read the wire length with
``dbWire getLength``, which returns a pointer in Tcl. The stage now takes the router's own totals.

.. code-block:: text

   eco_copy_race: u_ahb_regs/_6585_ drives request_armed/D, reset from hresetn on net1065
   eco_copy_race: chain 7 holds 785 flops, written to .../copy_race/scan_chains.txt
   eco_copy_race: 16 cells added, 22 nets to route again
   [INFO DRT-0199]   Number of violations = 354.
   [INFO DRT-0199]   Number of violations = 0.
   eco_copy_race: 16 cells added, 1 removed, 22 nets routed again, wire 663010.0 um before, 663052.0 um after (+42.0 um)

Detailed routing took 46 min over seven passes, with no DRT-1231 stop, so no net outside the 22
lost its wires. The changed nets are the 16 new nets, the clock leaf
``clknet_3_7__leaf_hclk_regs``, scan enable (``net9912``), the ``hresetn`` branch (``net1065``),
``request_armed``'s output (``u_ahb_regs/_2852_``) and the two nets of the removed gate's inputs
(``u_ahb_regs/_0002_``, ``u_ahb_regs/_0015_``).

The abstract of 1.1 is byte for byte that of 1.0. Every other view differs: the register
nearest the mean arrival is another one at each corner for both clocks (arrivals within 2.3 ps),
so the SDC views and most ``hclk`` arcs of the timing models moved, and ``hresetn`` has new arcs
from the counter (integration notes, Release 1.1). The views are committed in views/copy_race.

Sign-off
--------

``make signoff-copy-race SIGNOFF_ARGS=--record`` then ran ``signoff run
signoff/rukbat_nr_eco.toml`` at eight threads beside the own checks. That run read the wrong
design file. The ``[vars]`` table stood above ``design`` and ``patience`` in the configuration,
so both became variables, and sign-off took design.json (the frozen RTL, and the configured
``test=recovery`` without the sweep from the offer) and the default patience. Its rtl check
failed for that reason::

   FAIL  rtl          5 of 6 items passed, 1775 s
           fail registers: 1 of 16336 registers' next states differ from the RTL: u_ahb_regs.request_armed
           note: 3 registers of the final netlist have no partner: u_ahb_regs.request_holdoff[0], u_ahb_regs.request_holdoff[1], u_ahb_regs.request_holdoff[2]

The views of 1.1 were not yet committed, so rebuilt failed on a missing file, and ``[frozen]``
failed on two excepted names that matched no change (the gate of ``request_armed``'s new D and
``FILLER_*``). Every layout and timing check, which does not read the design file, passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  slack        42 of 42 items passed, 379 s
   PASS  lvs          7 of 7 items passed, 505 s
   PASS  routing      6 of 6 items passed, 1143 s
   PASS  clocks       16 of 16 items passed, 1462 s
   PASS  power        4 of 4 items passed, 2245 s
   PASS  ir           2 of 2 items passed, 2478 s
   PASS  drc          3 of 3 items passed, 3018 s

The other checks that passed are lock, size, structure, grid, crossings, parasitics, electrical,
corners, macros, exceptions, constrained and sdc. We stopped the run after drc, since its gate
simulation and mutants ran on the frozen design file, so it wrote no verdict and no record. The
configuration was then corrected (commit 697d7cd), and sign-off ran again on the same database
with ``--only`` and output folders of their own:

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - design, bench, rtl (patched design file, ``test=recovery +copy_race_first=0``)
     - PASS, 14 of 14, 16 of 16 and 6 of 6 items
   * - gatesim
     - not finished when the session ended: 41 of the 96 simulations (12 runs, four starts each,
       on the patched synthesis and the ECO'd netlist) had passed and none had failed
   * - frozen, rebuilt
     - PASS, 10 of 10 and 14 of 14 items; cells added 16, removed 1, moved 0, resized 0
   * - goals
     - not judged: an ``--only`` run measures no bench or area figures, so three goals had
       nothing to read

Sign-off counts 324 nets rerouted, against the 22 whose wires the stage destroyed. The router
also changed the wires of neighbouring nets around the new cells.

Sign-off's timing figures of this database, against release 1.0's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 09)
     - run 10, ECO
   * - setup slack, func, SS
     - +35.4 ps
     - +35.4 ps
   * - hold slack, func, FF
     - +8.9 ps
     - +8.4 ps (``scan_in[3]`` to ``u_line_buffers/read_data[265]``, at its port budget)
   * - setup slack, func, TT and FF
     -
     - +179.5 and +228.3 ps
   * - hold slack, SS and TT
     -
     - +28.4 and +19.7 ps

Five worst setup paths at SS and hold paths at FF in the func mode (``make worst-paths`` on the
variant):

.. code-block:: text

   max  u_block_matcher/u_sad_engine/ambient[6][4]$_DFFE_PP_/QN  u_block_matcher/u_sad_engine/pair_sum[0][10]$_DFFE_PP_/D  35.4  16
   max  u_block_matcher/u_sad_engine/ambient[6][4]$_DFFE_PP_/QN  u_block_matcher/u_sad_engine/pair_sum[0][9]$_DFFE_PP_/D   38.7  16
   max  amb_tvalid                                               u_stream_in/disarmed$_SDFF_PP1_/D                         41.4   9
   max  u_block_matcher/u_sad_engine/ambient[6][1]$_DFFE_PP_/QN  u_block_matcher/u_sad_engine/pair_sum[1][8]$_DFFE_PP_/D   41.5  16
   max  u_block_matcher/u_sad_engine/ambient[6][7]$_DFFE_PP_/QN  u_block_matcher/u_sad_engine/pair_sum[3][10]$_DFFE_PP_/D  45.9  16
   min  u_line_buffers/write_data[3][1]$_DFFE_PP_/QN             u_block_matcher/g_ambient[5].u_row/words[41]$_DFFE_PP_/SI  10.8   1
   min  u_tap_lanes/g_lane[1].u_lane/index_flash[8]$_DFFE_PP_/QN u_window_unit/tap_flash[22]$_DFFE_PP_/SI                  11.3   2
   min  u_line_buffers/write_data[3][18]$_DFFE_PP_/QN            u_block_matcher/g_ambient[5].u_row/words[101]$_DFFE_PP_/SI 11.3   1
   min  u_line_buffers/read_data[257]$_DFFE_PP_/QN               u_block_matcher/g_ambient[2].u_row/words[71]$_DFFE_PP_/SI  11.5   0
   min  u_window_unit/g_ambient_row[0].u_row/row_pixels[135]$_DFFE_PP_/QN u_block_matcher/g_ambient[6].u_row/words[95]$_DFFE_PP_/SI 11.6 2

The worst paths are those of release 1.0. The worst hold at FF (+8.4 ps) is a port path, which
``make worst-paths`` leaves out because it reads the paths between registers first.

Own checks
----------

``make -k own-checks-copy-race`` ran beside the first sign-off and passed every check. The
abstract check of the new views ran after them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-rtl-check`` on the patched RTL
     - 31 bench runs, the late-capturing synchronisers (the sweep from the offer and the review
       cases, three seeds) and the four-state check pass
   * - scan shift with the 1.1 chain view
     - SCAN SHIFT PASS, chain 7 of 785 flops inverted, 0 errors on every chain
   * - cell shares
     - SLVT 23.61%, hold buffers 6.38% of cell area
   * - idle power
     - 3.1% of full load
   * - clock report (doc/clock_report_copy_race.rst)
     - ``core_clk`` as in 1.0 (262.7 to 330.5 ps, skew 67.8 ps at SS). ``hclk`` 203.3 to 227.2
       ps at SS, skew 23.9 ps, and 131.8 to 144.0 ps at FF. The leaf of ``request_armed``
       (``clknet_3_7__leaf_hclk_regs``) has 13 sinks, 205.8 to 210.1 ps at SS (skew 4.3 ps) and
       134.4 to 138.5 ps at FF
   * - abstract check on build/views_copy_race
     - ABSTRACT CHECK PASS (0 of 32 checks failed)

Release 1.0's database against the ECO's configuration
------------------------------------------------------

``signoff run signoff/rukbat_nr_eco.toml -D variant=eco --only gatesim -j 6`` runs the ECO's
checks on release 1.0's final database, in build/signoff/copy_race_on_1.0. It had not ended
when the session ended, with 49 simulations passed and none failed, and the recovery run not yet
reached. To see the failure we ran the command that sign-off writes for that run (the ``.cmd``
file beside its logs), with the bench that this run had built from release 1.0's final netlist
and the plusargs of the patched design file. It fails at the two points where the frozen RTL
fails::

   ERROR test=recovery at 435410.970 ns: COMMIT after the copy that hresetn met 3 hclk cycles after the offer: 0x004 reads 0x00000001, expected 0x00000003
   ERROR test=recovery at 435590.970 ns: COMMIT after the copy that hresetn met 4 hclk cycles after the offer: 0x004 reads 0x00000001, expected 0x00000003
   BENCH FAIL test=recovery: 2 errors

This is one simulation (seed 1, 571 s) and not sign-off's verdict, which must come from a run of
the check to its end.

What was not run
----------------

- A complete sign-off run of the ECO'd database with the corrected configuration, so there is no
  SIGNOFF PASS for it and no record in runs/signoff.csv. Coverage and mutants ran on the patched
  RTL only in a run that, by the same fault, read design.json.
- ``make release-copy-race`` in one go from a clean checkout. Run 10 took 3 h 34 min to release
  1.0's final database, 55 min for the ECO, its final stage and views, and the first sign-off
  ran 54 min to drc, so one such run takes about 5 h 30 min at eight threads.
- ``make signoff`` of release 1.0 after the chain view joined its views.
