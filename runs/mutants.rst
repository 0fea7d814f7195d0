Mutants
=======

``signoff run signoff/rukbat_nr.toml --only mutants`` (signoff 1.6d) draws 30 mutants over all
modules and 20 in control logic. The figures below come from the benches at commit 7f79f90,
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
     - 28 of 30
     - 18 of 20
     - 18 of 20
   * - ``--seed 2``
     - 27 of 30
     - 28 of 30
     - 18 of 20
     - 19 of 20

"Before" is commit 35d76b8, whose benches are those of commit 481748f. Both draws were run
again on it first and gave the survivors of the earlier record. The survivors of both draws
are listed below with their outcome.

Bench changes
-------------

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

``scripts/sync_skew`` (``make sync-skew``) passes on the changed bench at commit 7f79f90, all
nine runs, ``test=recovery`` among them with synchronisers that capture late.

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

In the earlier round we built a scratch testbench for each survivor, which is not committed. It
places a second copy of the RTL that carries the mutant beside ``dut``, drives both from the
same stimulus, and compares every output port in every cycle after reset. We ran all twelve runs
of that bench this way from a start of zeros, and the comparisons were not repeated on the
changed bench. A survivor that shows no port difference there is written down below with the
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
     - not answered: a port changes for one cycle inside a core reset, and no stated rule
       fixes it (see below)
   * - 23
     - window root gate not opened by reset or stripe start
     - not caught, no port change (see below)
   * - 93
     - pass select of lanes 7 and 8 in the third pass
     - not caught, no port change for any input (see below)
   * - 100
     - last load of flash row 4 does not repeat column 767 into its sixth position
     - not caught, no port change (see below)

Mutant 2. The enable flop of the divide unit's root gate is held at 1, so the gate never
closes. In the original the enable comes from a flop, and the gate closes one cycle after the
unit's busy term falls. By then every flop under it holds a value that a further edge would not
change: valid flags and counts are 0, the FIFO is empty and every data register has its load
enable low. Outside a core reset the comparison found no port change. Inside a core reset that
meets the output idle, ``out_tlast`` and ``out_tuser`` fall on the first ``core_clk`` edge of
the reset instead of the second, because the reset no longer waits for the enable flop and the
ICG latch. The interface fixes the markers from the end of a full-length reset only.

We looked for a stated rule that a bench could hold. The specification states what the gate is
for (Clocks and gating: at idle only the clock root, the enable flops, the synchronisers and
leakage consume power), and that the synchronised reset forces every root gate open (Resets),
but neither reaches a port. A check of each root gate's enable by a hierarchical reference into
``dut`` was considered and not built. Sign-off's bench may not reach inside ``dut``, and the
mutant check simulates one flattened netlist, in which the RTL's hierarchical names do not
exist. Writing into the interface the edge of a reset on which the markers fall would make the
gate's reset latency a port property, so we did not do that either. The idle-power check would
see this mutant as clock power on the divide branch, but it is not a bench run. The mutant
therefore has neither a test nor a written case, which the project's rule for the sign-off draw
asks for.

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

Earlier round
-------------

The round at commit 481748f moved the default draw from 28 of 30 and 17 of 20, and the second
draw from 26 of 30 and 17 of 20, to the figures in the "before" columns above. Its bench
changes:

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

Not run
-------

The comparisons ran from a start of zeros only, and not from the random starts of gate-level
simulation. Gate-level runs of the changed bench and ``make xcheck`` were not run. The tall
stripe counts for coverage and mutants only, and was not run at gate level. The COMMIT sweep
from the offer (``+copy_race_first=0``) is run by hand and fails on the frozen RTL, as listed
above.
