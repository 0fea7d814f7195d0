Mutants
=======

``signoff run signoff/rukbat_nr.toml --only mutants`` (signoff 1.6d) draws 30 mutants over all
modules and 20 in control logic. The figures below come from the bench at commit 481748f, run
with ``-j 3``. The bars are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - all, after
     - control, before
     - control, after
   * - default seed
     - 28 of 30
     - 28 of 30
     - 17 of 20
     - 18 of 20
   * - ``--seed 2``
     - 26 of 30
     - 27 of 30
     - 17 of 20
     - 18 of 20

"Before" is the bench at commit c3f6d03, on which both draws were run again first. Their
survivors are listed below with their outcome.

Bench changes
-------------

- Output markers after a core reset. The interface now states that a core reset of at least
  its minimum length clears ``out_tlast`` and ``out_tuser``, and that they stay low until the
  first output beat is offered. The stream-output head register is reset for this reason. The
  output monitor checks it from the first edge after every full-length reset.
- Re-arm. Before the driver sequence clears ENABLE, ``rearm()`` reads CTRL, and if ENABLE is
  still set it waits eight ``hclk`` cycles and expects STATUS.DISARMED. A fabric reset clears
  ENABLE and lets the core re-arm on its own, so the check is skipped then.
- Dim stripe. The ``tables`` case ends with a 2-line stripe at unit weights (every SPATIAL
  entry 3, every RANGE entry 255), flash 2 to 5 and ambient 0 to 2. S_F stays below 200, so
  the low bits of ``Fc x S_A`` decide the quotient. Every pixel takes the ratio path. Only
  ``tests/cases/tables`` changed when the cases were regenerated, and its first eight stripes
  are unchanged.

Three earlier survivors of the default draw already have tests. The bypass of the reset
synchroniser in test mode (17) is caught by a core reset in test mode in ``test=resets``. A
matcher that waited for a whole row (90) is caught by the slow last rows of ``test=heights``.
Bit 11 of the window's bottom-row count (106) is caught by the first lines of a 2,050-line
stripe in ``test=heights``.

The twelve runs took 29.8 s of CPU time together in ``--only bench,coverage``, with
``test=tables`` at 1.5 s. Coverage stays at 99.7% of lines and 99.5% of branches.

How survivors were judged
-------------------------

For each survivor we built a scratch testbench, which is not committed. It places a second copy
of the RTL that carries the mutant beside ``dut``, drives both from the same stimulus, and
compares every output port in every cycle after reset. We ran all twelve runs this way from a
start of zeros. A survivor that shows no port difference there is written down below with the
reason it cannot show. That reason is an argument from the RTL and not a machine proof, except
where the table says the argument covers every input.

Default draw
------------

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - outcome
   * - 108
     - divide unit's root gate not opened by reset
     - caught by ``test=recovery``, ``reset_min`` and ``heights`` through the marker check.
       A core reset that finds the output idle leaves the last beat's ``tlast`` on the port
   * - 2
     - divide unit's root gate held open
     - not caught, power only (see below)
   * - 23
     - window root gate not opened by reset or stripe start
     - not caught, no port change (see below)
   * - 93
     - pass select of lanes 7 and 8 in the third pass
     - not caught, no port change for any input (see below)
   * - 100
     - last load of flash row 4 does not repeat column 767 into its sixth position
     - not caught, no port change (see below)

Mutant 2. The gate enable comes from a flop, so the gate closes one cycle after the unit's busy
term falls. By then every flop under it holds a value that an extra edge would not change:
valid flags and counts are 0, the FIFO is empty and every data register has its load enable
low. With the gate always open, the only port change that the comparison found is inside a
core reset that meets the output idle. There ``out_tlast`` falls one cycle earlier, because
the reset no longer waits for the enable flop. The interface fixes only ``tready`` and
``out_tvalid`` during a reset, and the markers from its end. The idle-power check would see
this mutant, but the bench cannot.

Mutant 23. Without ``stripe_start`` in the enable, the gate opens one cycle later at each
stripe start, so the window unit starts the stripe one cycle later. Its first row waits for the
vectors of band 0, which come thousands of cycles after the stripe start. The other difference
is that a core reset meeting an idle window unit does not reach its gated flops. When the unit
is idle those flops are already at their reset values, or they are fields that the stripe
start reloads (row counters, row phase, word, done and abort flags), or data registers that a
valid flag guards. The comparison showed no port difference.

Mutant 93. In the third pass the select reads 111 instead of 100. Lanes 0 to 6 still take
taps 18 to 24, because the third-pass choice comes last in the mux. Lanes 7 and 8 take the
pixels of taps 16 and 17 instead of 7 and 8, but their tap numbers are 25 and 26, and
``tap_lanes`` ties the spatial weight of those taps to 0. Their weight and both products are
therefore 0 whatever pixels arrive, and every lane register is reloaded in each pass. This
holds for every input.

Mutant 100. Yosys builds one mux for each of the six pixels of the last load, and the mutant
removes the repeat from the sixth only (position 16, column 773). Between that load and the
first load of the next row at most six shifts move it, to position 10 at the lowest. The taps
read positions 0 to 8, and the next first load writes positions 7 to 16. The comparison showed
no port difference. With the repeat removed from all six pixels, as a scratch check, columns
768 and 769 reach the taps of pixels 765 to 767 and the output differs in ``test=workload``
and four other runs, so the bench does watch this logic.

Second draw (``--seed 2``)
--------------------------

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - outcome
   * - 17
     - bit 2 of the ratio numerator ``Fc x S_A`` stuck at 1
     - caught by ``test=tables`` on the dim stripe (the model gives 27 of its 1,536 pixels a different value under this change)
   * - 104
     - core reset leaves the stream input in the flush state, not disarmed
     - caught by ``test=resets``, ``reset_min`` and ``recovery`` through the re-arm check
   * - 30
     - ambient row map, wrap of the row at offset -1
     - not caught, no port change for any input (see below)
   * - 106
     - ``lane_active`` reset to 1
     - not caught, no port change (see below)
   * - 28
     - ambient row 0 of the matcher keeps a need of two words after block 95
     - not caught, no port change (see below)
   * - 96
     - bit 11 of the window's read row stuck at 0
     - not answered, needs output row 2048
   * - 26
     - fabric end of the copy handshake armed by a high request, not a low one
     - not answered (see below)

Mutant 30. The mutated subtraction is the wrap ``phase - 14`` of map row 1, whose offset is -1.
After clamping, that offset is -1 or 0, and ``row_phase`` runs from 0 to 13. Therefore
``phase`` never exceeds 13, and the branch is never taken. This holds for every input.

Mutant 106. After each core reset the lane stage runs three empty passes with no valid pixel.
At most one of them shifts the window rows, before any stripe can start. The shift moves only
pixels left from before the reset. Every window of a row reads pixels that the row's own loads
wrote, with the tail standing in for the columns left of the stripe. The comparison showed no
port difference.

Mutant 28. After a band's last block the buffer asks for up to two more words, which it may
fetch in the matcher's own read slots. The next band start reloads its need, fill and request
counts, and a stripe abort drops them, so the words are never compared. The comparison showed
no difference, not even in timing.

Mutant 96. ``read_row`` first sets bit 11 at output row 2048. A stripe of 2,049 lines takes
about 4.7 million core cycles, far beyond the 40 s that all runs may take together.
``test=heights`` checks bit 11 of the row count below the output row (default draw, 106), but
it cannot check this one.

Mutant 26. After a fabric reset the original arms the fabric end once it has seen the request
low. The mutant arms it when it sees the request high, one cycle later. So the first copy after
every fabric reset, including power-on, opens one ``hclk`` cycle later. The comparison showed
this in ``test=backpressure``, ``resets``, ``reset_min`` and ``recovery`` as a later
``tready`` and a longer COPY_PENDING, which no stated figure fixes. The mutant would also take
a request that is still crossing from before the reset, but only if COMMIT were set again
within the few cycles that the request takes to fall. A scratch probe wrote COMMIT (with the
reset tables) in the first cycle after a two-cycle ``hresetn``, at eight points from zero to
seven ``hclk`` cycles after a stripe was offered. It found no port difference. This mutant is
neither caught nor proved harmless.

Not run
-------

The comparisons ran from a start of zeros only, and not from the random starts of gate-level
simulation. Gate-level runs of the changed bench, ``make xcheck`` and ``make sync-skew`` were
not run.
