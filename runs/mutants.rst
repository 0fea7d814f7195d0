Mutants
=======

``signoff run signoff/rukbat_nr.toml --only mutants`` (signoff 1.6d) draws 30 mutants over all
modules and 20 in control logic. The figures below come from the benches at commit 6d7c281,
run with ``--only bench,coverage,mutants -j 3``. The bars are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - all, after
     - control, before
     - control, after
   * - default seed
     - 28 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
   * - ``--seed 2``
     - 28 of 30
     - 28 of 30
     - 19 of 20
     - 19 of 20

"Before" is commit 7f79f90 (see Earlier rounds). Mutant 2 of the default draw is now caught,
and every mutant that was caught before is still caught. The survivors of both draws are listed
below with their outcome.

Bench changes
-------------

The interface now gives what a core reset does to each stream port on each edge, counted from
the first rising edge of ``core_clk`` after ``core_rst_n`` falls (interface, Streams). The output
monitor checks it in every run:

- Both ``tready`` and ``out_tvalid`` are low from the first edge. This check used to start at
  the third edge.
- If a beat was offered in the cycle before the one in which ``core_rst_n`` falls, the first
  edge also clears ``out_tlast`` and ``out_tuser``.
- If the last beat of a complete stripe has been taken and no input beat since, the output is
  idle, and the first edge leaves ``out_tvalid``, ``out_tdata``, ``out_tlast`` and ``out_tuser``
  as they were.
- From the second edge until the next beat is offered, ``out_tlast`` and ``out_tuser`` are low
  and ``out_tdata`` keeps the value that it had after the first edge. The marker check used to
  start at the release of a full-length reset.

A fall of ``core_rst_n`` on a ``core_clk`` edge is counted one edge short, and its first edge is
not judged, because the bench cannot tell whether the design took that edge in reset. No core
reset of the twelve runs falls on an edge.

So that a core reset meets a held beat, ``test=resets`` now holds the output at the last beat of
a line before its core reset in function mode, and releases it with the reset. On the RTL the
first edge is judged as idle at two core resets of ``test=recovery`` (after half a table set,
and at the first point of the COMMIT sweep) and six of ``test=reset_min`` (the 10 ns reset
alone, both resets together and the first four points of the copy sweep), and as busy at the
held beat of ``test=resets``. The other core resets meet a stripe that has taken input, or the
output of an abandoned stripe, and are judged from the second edge on.

Each new check was seen to fail on a scratch copy of the RTL with one change, which is not
committed, simulated with the clock gate model of ``scripts/clock_gate_cell.v``:

.. list-table::
   :header-rows: 1

   * - change
     - failing runs
     - first failing check
   * - divide unit's root enable held at 1, as mutant 2
     - ``recovery``, ``reset_min``
     - first edge of a reset that finds the output idle
   * - output markers not reset
     - ``resets``, ``recovery``, ``reset_min``, ``heights``
     - first edge of a reset that meets a held beat, then markers from the second edge
   * - output data register reset
     - ``recovery``, ``reset_min``, ``heights``
     - ``out_tdata`` kept after the first edge
   * - input skid ready not reset
     - ``resets``, ``recovery``, ``reset_min``, ``heights``
     - both ``tready`` low from the first edge

Sign-off's bench passes on the RTL with all twelve runs, and coverage with the tall stripe.
Coverage stays at 99.7% of lines (1,332 of 1,336) and 99.5% of branches (586 of
589). The twelve runs took 19.6 s of CPU time together in the default run, and the mutant check
took 841 s for the default draw and 1,018 s for the second.

``scripts/sync_skew --threads 3`` (``make sync-skew`` with three threads) passes on the changed
bench, all nine runs. The reset synchroniser is not one of the synchronisers that it makes late,
and the rule is stated at the ports. Mutant 2, made by hand in a scratch copy and built with the
late-capturing model, fails ``test=recovery`` (2 errors) and ``test=reset_min`` (4 to 6 errors)
at each of the three seeds, and passes ``test=resets``.

A fault of the frozen RTL
-------------------------

With ``+copy_race_first=0`` the COMMIT sweep starts at the offer, and on the frozen RTL it fails
at two points::

   ERROR test=recovery at 435410.970 ns: COMMIT after the copy that hresetn met 3 hclk cycles after the offer: 0x004 reads 0x00000001, expected 0x00000003
   ERROR test=recovery at 435590.970 ns: COMMIT after the copy that hresetn met 4 hclk cycles after the offer: 0x004 reads 0x00000001, expected 0x00000003
   BENCH FAIL test=recovery: 2 errors

At these points the core raises its copy request shortly before ``hresetn`` and drops it when it
sees the fabric reset. The request takes four ``hclk`` flops to reach ``copy_req_seen``, and
none of them is reset, so its rise is still in them when ``hresetn`` ends. The fabric end sees
the request low in the first cycle after the reset and arms, then sees the stale pulse while
COMMIT is 1 and opens a copy for it. The core takes that acknowledge on its own new request, and
COMMIT clears when the stale pulse falls. The core's new request then reaches the fabric side,
meets the COMMIT that the driver sets as soon as its STRIPE_LINES write is taken, and a second
copy opens that the core never loads. COMMIT clears, so the next stripe would run on the set of
the earlier copy. This breaks two stated rules: a request still crossing from before a fabric
reset is ignored (specification, Registers and table copy), and COMMIT clears only when a copy
has been taken (interface, Where requests meet). The window needs a short ``hresetn`` (two
cycles here), since during a longer one the stale pulse passes while the fabric end is still in
reset.

The RTL is frozen and is not changed here. The configured run starts at the sixth cycle, where
the fabric side has seen the request before the reset, the failing points stay in the bench
behind ``+copy_race_first=0``, and the miss stands in signoff/pending as ``copy_race``. A fix
would keep the fabric end from opening a copy until a request raised before the reset has had
time to cross, for example by holding off the copy after ``hresetn`` for as long as the
toggle receivers' settle count does, stretched to the request's four flops. It has not been
designed or tried.

How survivors were judged
-------------------------

In the round at commit 481748f we built a scratch testbench for each survivor, which is not
committed. It places a second copy of the RTL that carries the mutant beside ``dut``, drives
both from the same stimulus, and compares every output port in every cycle after reset. We ran
all twelve runs of that bench this way from a start of zeros, and the comparisons were not
repeated on the later benches. A survivor that shows no port difference there is written down below with the
reason it cannot show. That reason is an argument from the RTL and not a machine proof, except
where the table says the argument covers every input. For seed-2 mutant 26 and the copy fault,
scratch copies of the RTL with the change made by hand were traced cycle by cycle, and the test
was then confirmed on the mutant check's own netlist (``+signoff_mutant=26``).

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
     - caught by ``test=recovery`` and ``reset_min`` through the first edge of a core reset
       that finds the output idle (see below)
   * - 23
     - window root gate not opened by reset or stripe start
     - not caught, no port change (see below)
   * - 93
     - pass select of lanes 7 and 8 in the third pass
     - not caught, no port change for any input (see below)
   * - 100
     - last load of flash row 4 does not repeat column 767 into its sixth position
     - not caught, no port change (see below)

Mutant 2. The busy term of the divide unit's root enable is stuck at 1, so the enable flop holds
1 and the gate never closes. In the original the gate closes one cycle after the unit's busy
term falls. By then every flop under it holds a value that a further edge would not change:
valid flags and counts are 0, the FIFO is empty and every data register has its load enable
low. Outside a core reset the comparison found no port change. Inside a core reset that finds
the output idle, the original's gate is still closed on the first edge, because the reset
reaches it only through the enable flop and the ICG latch. ``out_tlast`` and ``out_tuser``
therefore fall on the second edge, and the mutant clears them on the first.

The round before left this mutant without a test, because no stated rule fixed the edge on
which the markers fall. The interface now states it, and the first-edge check catches the
mutant on the mutant check's own netlist (``mutants/runs/2.log.cmd``, and ``test=reset_min``
with ``+signoff_mutant=2``)::

   ERROR test=recovery at 235672.345 ns: first edge of a core reset that met the output idle changed it: valid 0 data 0bc6e7b66cfb2eca last 1 user 0 before, valid 0 data 0bc6e7b66cfb2eca last 0 user 0 after
   ERROR test=recovery at 434650.992 ns: first edge of a core reset that met the output idle changed it: valid 0 data 0c2b06c230cc9329 last 1 user 0 before, valid 0 data 0c2b06c230cc9329 last 0 user 0 after
   BENCH FAIL test=recovery: 2 errors
   ERROR test=reset_min at 7051.771 ns: first edge of a core reset that met the output idle changed it: valid 0 data 0c2311c5b1cc9f35 last 1 user 0 before, valid 0 data 0c2311c5b1cc9f35 last 0 user 0 after
   BENCH FAIL test=reset_min: 6 errors

The same command without ``+signoff_mutant`` gives BENCH PASS.

Mutant 23. The enable of the window unit's root gate loses its reset and stripe-start terms and
becomes ``stripe_open | unit_busy``. At a stripe start ``stripe_open`` rises on the free clock,
so the gate opens and ``stripe_init`` comes one cycle later. The first output row waits for
every vector of band 0, thousands of cycles after the start, and the write interlock permits
every input row below 12 whatever the output position, so that cycle reaches no port. A core
reset that meets the unit busy finds the gate open on its first edge, and every gated flop is
reset then, as in the original. A core reset that meets the unit idle leaves the gate closed,
and the gated flops keep the state in which the last stripe left them. That is the state in
which the original starts every stripe after its first. The flags that ``unit_busy`` reads
(steps, tokens, valid flags, load and shift strobes, band release) are 0 and the credits are
full, as after a reset, and the read enables are 0. The row counters, row phase, word, done,
abort and row-active flags are reloaded by ``stripe_init`` before anything reads them, and the
data registers are read only under a valid flag. The comparison showed no port difference. No
stated figure or rule reaches the window's gate from the ports, so the written case stays.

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
     - caught by ``test=tables`` on the dim stripe
   * - 104
     - core reset leaves the stream input in the flush state, not disarmed
     - caught by ``test=resets``, ``reset_min`` and ``recovery`` through the re-arm check
   * - 26
     - fabric end of the copy handshake armed by a high request, not a low one
     - caught by ``test=recovery`` through the COMMIT sweep (see below)
   * - 96
     - bit 11 of the window's read row stuck at 0
     - caught by the tall-stripe bench (see below)
   * - 30
     - ambient row map, wrap of the row at offset -1
     - not caught, no port change for any input (see below)
   * - 106
     - ``lane_active`` reset to 1
     - not caught, no port change (see below)
   * - 28
     - ambient row 0 of the matcher keeps a need of two words after block 95
     - not caught, no port change (see below)

Mutant 26. After a fabric reset the original arms the fabric end once it has seen the request
low, and the mutant arms it on a high request. When ``hresetn`` meets a copy whose request the
fabric side has already seen, the request is still high after the reset for a cycle or two
before the core's drop arrives. The mutant opens a copy for it if COMMIT is written in the first
cycle, and the COMMIT sweep of ``test=recovery`` then reads CTRL as 0x1 at every point from the
sixth to the eleventh cycle::

   ERROR test=recovery at 434833.470 ns: COMMIT after the copy that hresetn met 6 hclk cycles after the offer: 0x004 reads 0x00000001, expected 0x00000003

Mutant 96. ``read_row`` first sets bit 11 at output row 2048, and the mutant wraps it to 0
there. The tall-stripe bench then sees ``tuser`` on row 2048 and output beats past the end of
the stripe::

   ERROR at 4249666.476 ns: output line 2048 beat 0: data 070dbc6d5ae69da0 last 0 user 1, expected 070dbc6d5ae69da0 last 0 user 0
   ERROR at 4251730.734 ns: output beat 262272 after the 262272 of the stripe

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

Earlier rounds
--------------

The round at commit 7f79f90 left the default draw at 28 of 30 and 18 of 20, and moved the
second draw from 27 of 30 and 18 of 20 to 28 of 30 and 19 of 20 (the "before" columns above). "Before" there was commit 35d76b8, whose benches are those of commit
481748f. Both draws were run again on it first and gave the survivors of the earlier record.
Its bench changes:

- COMMIT right after a short fabric reset (``test=recovery``). At each of eight points, from
  the sixth ``hclk`` cycle after a stripe's offer onwards, ``hresetn`` is held low for two
  cycles while the stripe's copy is open. Both resets come first, so the stripe has no working
  copy to start on and must wait for the next COMMIT. CTRL is written with ENABLE and COMMIT in
  the first cycle after ``hresetn``, so the stripe takes the reset set. STRIPE_LINES = 1 is then
  written until it is taken (OKAY instead of ERROR), and COMMIT is set again. That COMMIT must
  still read 1 forty ``hclk`` cycles later, because the stripe has started and no other stripe
  can take it. The last COMMIT serves a one-line stripe at the end. Both sets are the reset
  values apart from STRIPE_LINES, so only STRIPE_LINES and CTRL are written, which keeps each
  point within a few hundred ``hclk`` cycles.
- Tall stripe (``tb/tall_stripe_tb.sv``, an ``[[extra_bench]]`` in signoff/rukbat_nr.toml). One
  stripe of 2,049 lines runs on the reset tables, where every weight is zero and the output is
  the ambient centre. The bench forms each pixel from its position, so that no two of the
  stripe's rows are alike, and checks every output beat, its markers and the end of the stripe.
  It counts for coverage and mutants but not at a release.

The twelve runs of the bench took 26.9 s of CPU time together in the final default run
(``test=recovery`` went from 2.9 to 4.5 s), against 23.0 s before. The tall stripe took 32.4 s
on the RTL alone and 35.4 to 36.7 s on the mutant check's netlist, where its limit is 194 s. It
runs last, after the twelve runs, so only survivors and mutants that the twelve runs do not
catch reach it. The mutant check took 954 s for the default draw and 1,006 s for the second,
against 733 s and 851 s before. At a release only the bench of design.json counts, and there the
second draw's control figure is 18 of 20, since mutant 96 needs the tall stripe. Coverage stays
at 99.7% of lines (1,332 of 1,336) and 99.5% of branches (586 of 589), and the twelve runs alone
give the same figures.

``scripts/sync_skew`` (``make sync-skew``) passes on the changed bench at commit 7f79f90, all nine
runs, ``test=recovery`` among them with synchronisers that capture late.

The round at commit 481748f moved the default draw from 28 of 30 and 17 of 20, and the second
draw from 26 of 30 and 17 of 20, to the figures from which the round at commit 7f79f90
started. Its bench changes:

- Output markers after a core reset. The interface was changed to state that a core reset of
  at least its minimum length clears ``out_tlast`` and ``out_tuser``, and that they stay low
  until the first output beat is offered. The stream-output head register is reset for this reason. The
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

Not run
-------

The comparisons ran from a start of zeros only, and not from the random starts of gate-level
simulation. Gate-level runs (sign-off's gatesim) of the bench at commit 6d7c281 were not run, nor
were those of the earlier rounds. ``make xcheck`` has its own harness and was not run again. The tall
stripe counts for coverage and mutants only, and was not run at gate level. The COMMIT sweep
from the offer (``+copy_race_first=0``) is run by hand and fails on the frozen RTL, as listed
above.
