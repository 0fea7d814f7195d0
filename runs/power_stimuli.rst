Power stimuli
=============

The idle-power limit takes its full load from the image-like stripe of ``test=workload`` and
static IR drop takes its power from the random stripe that follows it in the same run
(specification, section Power). Before this change both used one stripe of uncorrelated random
pixels with the typical tables. We replaced the full-load stripe by an image-like ambient and
flash pair and kept the random stripe, at first as its own run ``test=workload_random``. That
run was later folded into ``test=workload`` to keep the bench at twelve runs (bench fold
record), so what this record calls the random run is now the second stripe of
``test=workload``.

Toggle counts
-------------

To see whether random pixels are still the worst case, we built the bench with Verilator's
toggle coverage (the bench build line of ``signoff run --only bench`` with ``--coverage-toggle``
added) and ran each case with ``+verilator+coverage+file+NAME.dat``. The counts below are the
0-to-1 and 1-to-0 transitions of every named bit under ``rukbat_nr_tb.dut``, summed by the
instance below the top, over the whole run from reset to the end of the stripe. A signal that
passes through a port is counted in both modules. They were summed with a short Python reading
of the coverage files, which is not kept in the repository. Figures are millions of toggles.

.. list-table::
   :header-rows: 1

   * - unit
     - image-like, typical tables
     - random, typical tables
     - random, flat range table
     - idle run
   * - tap lanes
     - 559.8
     - 326.4
     - 656.6
     - 23.3
   * - window unit
     - 100.1
     - 143.2
     - 143.2
     - 6.0
   * - divide, blend and output
     - 78.4
     - 79.3
     - 88.9
     - 5.1
   * - block matcher
     - 22.2
     - 27.9
     - 27.9
     - 2.7
   * - whole core
     - 788.0
     - 609.2
     - 949.3
     - 39.8

With the typical range table (``RANGE_SHIFT`` 2, falloff 20) a random window sends most taps
to a zero range weight, so the multipliers and adder trees of the tap lanes are mostly at
rest. The image-like stripe keeps most weights and switches the tap lanes 72% more, and the
whole core 29% more, than random pixels did. Random pixels with the typical tables were
therefore not the worst case, and would have set IR drop low. We gave the random run a flat
range table (every entry 255). It then switches the whole core 20% more than the image-like
stripe, and is highest in every unit listed. A range table with ``RANGE_SHIFT`` 4 and falloff
60 gave 937.8 in total, close to the flat table.

Other measures of the two stripes, printed by ``model/gen_cases.py``:

- mean difference of horizontal neighbours: 11.3 (ambient) and 26.0 (flash) on the image-like
  stripe, 344.8 and 339.4 on the random one;
- input bits changed per beat: 20.8 and 24.6 of 60 against 30.0 and 29.9.

Throughput is the same on both, 3,023 cycles per 1000 pixels at nine lanes
(``signoff run --only design,bench,goals``, all twelve runs pass, ``throughput_ratio`` 1.0077).
With the twelve runs, coverage passes, and the default mutant draw catches 28 of 30 and 17 of
20 in control logic, with the same survivors (2, 23, 93, 100 and 108) as in the mutant record.
The workload run was seen to fail with one output bit changed in its expected beats. The rate
check that both sustained runs share was seen to fail in the random run, with the output made
ready in random runs (10,454 cycles per 1000 pixels against the limit of 3,060).

Not run
-------

Toggle counts are not power. Gate-level power of the two runs has not been computed, because
the final netlist does not exist yet, and ``scripts/idle_power`` has not been run with the new
full load. The idle-power figure in the README (0.46 of 22.7 mW) was taken with random pixels
and the typical tables as full load. Sign-off's power and IR checks have not been run. The
first gate-level power run must confirm that the random window of ``test=workload``
(``random_start_ns`` to ``random_end_ns``) draws more cell power than its image-like window.
