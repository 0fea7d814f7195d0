Run 09: release 1.0 from a clean checkout
=========================================

Run 09 is ``make signoff`` from a fresh clone of commit 99b451a with an empty build folder, at
the Makefile's eight threads, started at 09:17:45 UTC. It runs the whole flow with the slew
step in the ECO stage, the hand-off views, the complete sign-off, the own checks and ``make
release`` in one command. No stage was started by hand. This is the run that builds release
1.0.

Flow
----

Stage times are the flow's own log lines. The ECO, slew and final times are taken from the
files that the stages wrote.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - 5 min 36 s
     - 94,648 cells as sign-off counts them
   * - floorplan, placement
     - 18 min 26 s
     - global placement 6 min 50 s
   * - clock tree
     - 10 min 35 s
     -
   * - global route with repair
     - 23 min 26 s
     - 1,932 hold buffers, as in run 08
   * - detailed route
     - 1 h 24 min 30 s
     - 662,822 um of wire, peak 37.0 GB, as in run 08
   * - ECO stage
     - 3 min
     - 6 cells faster, 125 slower; setup at SS +16.0 to +35.1 ps, hold at FF +2.4 to +7.0 ps
   * - slew step
     - 45 min
     - 21 buffers on 4 nets, detailed routing 37 min 50 s, 0 markers
   * - final report, GDS, views
     - 10 min
     -
   * - sign-off
     - 58 min
     - SIGNOFF PASS
   * - own checks, release folder
     - 30 min
     - every own check passes, release folder written

The flow repeated run 08 and run 08e at the same thread count. Every ECO and slew step line and
the wire length match, the final netlist is byte for byte that of run 08e (SHA-256
``c166544a...``), and every sign-off figure equals run 08e's in runs/signoff.csv, so the file
is not written again. The GDS and the SPEF have other SHA-256 sums than run 08e's. Run 08e's
files were lost with its machine, so we could not compare them further.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 332 s
   PASS  ir           2 of 2 items passed, 1959 s
   PASS  drc          3 of 3 items passed, 2647 s
   PASS  gatesim      24 of 24 items passed, 3363 s
   PASS  mutants      2 of 2 items passed, 3482 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rukbat_nr: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - limit or aim
   * - setup slack at SS
     - +35.4 ps
     - +20 ps aim
   * - hold slack at FF
     - +8.9 ps
     - +5 ps aim, 0 limit
   * - power at the random-pixel window (114,758 to 151,915 ns)
     - 92.8 mW
     -
   * - SLVT share, hold-buffer share
     - 23.62%, 6.38% (13,339 buffers)
     - 32%, 10%
   * - throughput
     - 3,023 cycles per 1000 pixels
     - 3,000 within 2%
   * - coverage, lines and branches
     - 99.7%, 99.5%
     -
   * - mutants, all and control
     - 93.3%, 90.0%
     -

The mutant survivors are 2, 23, 93 and 100. At commit 99b451a the bench cannot see mutant 2.
Later commits catch it with a check of the stream ports on the first edge of a core reset, and
give the other three written cases (runs/mutants.rst). The drc check ran its deck on 92 of the
die's 459 windows, the draw that its seed gives, and did not judge the 45,649 markers of the 18
rules that stock blocks break too (its own notes).

Own checks
----------

``make -k own-checks`` ran on the final database after sign-off, and ``make release`` then
wrote build/release with its SHA256SUMS. The make run ended ``signoff: sign-off exit 0, own
checks exit 0, release folder exit 0`` after 4 h 54 min 13 s of wall time (``/usr/bin/time``),
with a peak of 37.9 GB in detailed routing.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make xcheck``
     - XCHECK PASS
   * - ``make sync-skew``
     - SYNC SKEW PASS, every configured run with late-capturing synchronisers
   * - ``make scan-shift``
     - SCAN SHIFT PASS, 8 chains (7 of 2,218 to 2,219 flops on ``core_clk``, 782 on ``hclk``),
       0 errors
   * - ``make cell-shares``
     - CELL SHARES PASS, SLVT 23.62%, hold buffers 6.38% of cell area
   * - ``make idle-power``
     - IDLE POWER PASS, idle 1.33 mW against 42.6 mW full load (3.1%), SRAM 1.93 and 47.4 mW
       beside them
   * - ``make clock-report``
     - both limits met. ``core_clk`` 262.7 to 330.5 ps, skew 67.8 ps at SS, 181.6 to 228.6 ps,
       skew 47.0 ps at FF. ``hclk`` 203.3 to 227.6 ps at SS, 131.9 to 144.4 ps at FF

The final database has the same SHA-256 as run 08e's (``24df0955d635...``, as the clock report
names it), and doc/clock_report.rst changes only in the line that names the run. The copy in
build/release names no run, because ``make signoff`` writes the report without a run name.

Release folder
--------------

``make release`` wrote these sums in build/release/SHA256SUMS. The GDS, the netlist and the
SPEF files are rebuilt by ``make signoff`` and not committed. Every view committed in views/ has
the same SHA-256 as its copy here.

.. code-block:: text

   d9b032fc8c67ba7331475bd98c8190b40b86fc08620dcaee0dcd88b1fb4e4a9b  clock_report.rst
   0cdc30849a390ef434b424b482b769d245ad488773687a5cdc24bed7d9b5b6a5  rukbat_nr.gds
   4cca8160dd2a55b2dc890df95023fd2b58b3f3ac5003b0ce4b2315818913176e  rukbat_nr.lef
   c166544a189dc2cd1afc01c2f2fe354d49526e9dc125f908a3f0a777ec9e1819  rukbat_nr.v
   e5383897befe4688fb6e946bb61cb341aca2613b063c61b4a7c17257b61f6eec  rukbat_nr_FF.spef
   e5383897befe4688fb6e946bb61cb341aca2613b063c61b4a7c17257b61f6eec  rukbat_nr_SS.spef
   e5383897befe4688fb6e946bb61cb341aca2613b063c61b4a7c17257b61f6eec  rukbat_nr_TT.spef
   169c5dd189995658b50aaed375179f69cd89761bbeb3a69e14c53c2c8ce422fa  rukbat_nr_fast.lib
   6f6ff9ef5dd97a0e13f59314899655687f3158833c6e12adfb429f500e615f3c  rukbat_nr_fast_arrivals.txt
   86b438dbf227bae4c665e798f280d0d638ce171769266d0a9a16c11f4f6c91a2  rukbat_nr_func_fast.sdc
   9505563674ca8b568b6a81404702d52b839786902461e29b2ce3e76a452b4e35  rukbat_nr_func_slow.sdc
   8f2c7f9851e91e5145a1c263d0903b754d8a1592fb9fcf56c11d31abdaab170e  rukbat_nr_func_typical.sdc
   8e17913181c042353a70fd34788c70c3ab2b761b004a4afd38abf3df31a5807d  rukbat_nr_shift_fast.sdc
   8e17913181c042353a70fd34788c70c3ab2b761b004a4afd38abf3df31a5807d  rukbat_nr_shift_slow.sdc
   8e17913181c042353a70fd34788c70c3ab2b761b004a4afd38abf3df31a5807d  rukbat_nr_shift_typical.sdc
   61d4f0d2a556b55d6432f2b6203595f036d6ac1f708b2e85cc91af41de54be5e  rukbat_nr_slow.lib
   9159a07265a9c8d5bd4f9e9dbf4c6f6a45aab788ad20572cdd1933beb0cf818d  rukbat_nr_slow_arrivals.txt
   1b1a2ee1e220fc56a3acb86c9481f453fb0a9ebc291944e794dda5e3e1673d32  rukbat_nr_typical.lib
   e4326ce35e2d5c787fc55ea86238a2b02c87b9170af1ebd927fbd436304ed811  rukbat_nr_typical_arrivals.txt

Release check
-------------

``signoff run signoff/rukbat_nr.toml --release -j 8`` ran on run 09's database after ``make
signoff`` had passed, with its own output folder (build/signoff/release), and ended after 67
minutes::

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rukbat_nr: 30 passed; not applicable: frozen, antenna, levels, faults

Its mutant survivors are the same four (2, 23, 93, 100), and coverage and mutant scores bind
by the design's own bench alone, as its notes say.

What was not run
----------------

- ``make abstract-check`` and ``make abstract-check-bad`` are not part of ``make signoff``. We
  ran them afterwards in the same checkout on run 09's views: ABSTRACT CHECK PASS (0 of 32 checks
  failed), and each of the four broken copies failed on its own line.
- The GDS and SPEF were not compared with run 08e's beyond their SHA-256.
- The flow's timing of ``scan_en`` (DR-25) and the IR rise from run 07 are unchanged.
