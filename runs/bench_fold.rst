Bench fold
==========

The merge of the disarmed stream input (review rows DR-14, DR-15, DR-17 and DR-19) with the
image-like workload and the late-row framing run left the testbench with 14 runs. Sign-off's
design check allows twelve, so two pairs of runs were folded into one run each. No scenario or
check was dropped.

Merge
-----

Every case was regenerated with the merged model (``python3 model/gen_cases.py``). Cases keep
their place in the case list, and so their seeds, and ``recovery`` takes the last place. Its
pixels therefore changed. ``workload``, ``workload_random`` and ``idle`` are unchanged, so the
power windows and the toggle counts of the power stimuli record still hold.

``frame_late_row`` causes a framing error in each of its ten broken stripes. With the new rules
the input stays disarmed after each error, so the run now follows the driver sequence of the
specification (section Framing errors) before the good stripe. It still checks that the output
of the broken stripe ends at a line boundary, that STATUS.FRAME_ERROR and IRQ_STATUS.FRAME_ERROR
are set, and that the next stripe is bit-exact with STRIPE_DONE. STATUS.DISARMED is now checked
with FRAME_ERROR, and STATUS must read 0 after the re-arm and after the good stripe.

Folds
-----

- ``test=workload`` streams the image-like case and then ``workload_random``. It prints both
  windows (``workload_start_ns`` to ``workload_end_ns`` and ``random_start_ns`` to
  ``random_end_ns``) and both rate figures. IR power takes the ``random_`` window of this run
  and the idle-power script keeps the ``workload_`` window.
- ``test=backpressure`` runs its case twice, with the random gaps and back-pressure seeded 1
  and 3, as the two runs ``+seed=1`` and ``+seed=3`` did.

Between two cases of one run the design must be idle: every input beat taken, no output beat
offered, STATUS.STRIPE_ACTIVE, COPY_PENDING, FRAME_ERROR and DISARMED at 0 and IRQ_STATUS
clear. The bench then starts its output check, step count and random draws over. The
random stripe's window is 37,157 ns long in the folded run, as it was in its own run.

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
   * - ``test=workload``
     - 0.9
     - 1.6
   * - ``test=workload_random``
     - 1.3
     - folded
   * - ``test=backpressure +seed=1``
     - 1.7
     - 2.2 (``test=backpressure``)
   * - ``test=backpressure +seed=3``
     - 1.8
     - folded
   * - the other ten runs
     - 32.6
     - 25.3
   * - all runs
     - 38.3
     - 29.1

Both columns are wall times of each run on a scratch Verilator build, four runs at a time on a
shared machine, so the other ten runs vary with load by about a quarter. In ``signoff run
--only lock,design,bench,coverage,mutants`` the twelve runs took 24.6 s of CPU time together.

Seen to fail
------------

On a scratch copy of the cases, one bit flipped in the expected output of ``workload_random``
failed ``test=workload`` in its second case (``output stripe 0 (H=32) line 15 beat 78``). One
bit flipped in ``backpressure`` failed both passes of ``test=backpressure``, at 135,526 ns and
at 294,499 ns. One bit in the last good stripe of ``frame_late_row`` failed that run.

Two scratch builds of the bench, not committed, showed that the folded run still checks its
second case. With the first stripe's done event left uncleared, ``test=workload`` failed at the
case boundary (``IRQ_STATUS between two cases: 0x00c reads 0x00000001``). With the output made
ready in random runs for the second case, the random stripe failed its rate check (``10502
cycles per 1000 pixels in workload_random, above 1.02 x 3000``).

Results
-------

``signoff run signoff/rukbat_nr.toml --only lock,design,bench,coverage,mutants -j 4``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 669 s

Coverage reaches 99.7% of lines (1,332 of 1,336) and 99.5% of branches (586 of 589). The
default mutant draw catches 28 of 30 and 17 of 20 in control logic, with the same survivors
(2, 23, 93, 100 and 108) as before the merge, so the mutant record still holds. ``make xcheck``
and ``make sync-skew`` (``recovery``, ``reset_min`` and ``resets`` at seeds 1 to 3 with late
synchronisers) pass.

Not run
-------

Gate-level runs, the idle-power script and sign-off's power and IR checks were not run, so the
longer ``test=workload`` has not yet been simulated on a netlist. The second mutant draw
(``--seed 2``) was not repeated.
