Design review
=============

The plan was reviewed before design work against the Statement of Work alone. Each finding
below came with a failing case, and the plan was changed to fix it. The last column names the
testbench run or flow run that covers the finding; "open" means that the run does not exist yet
or has not passed. Every testbench run named here passes in ``make ci``. Runs are recorded in
runs/. DR-20 comes from a later review of the routed design, which read the block matcher
against the image-like workload.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Root gates enabled by "a stream is valid" close when the DMA stops after the last beat
       of a stripe, so the last 12 output lines are never produced and STRIPE_DONE never sets.
       A DMA pause with ``out_tvalid`` high repeats a beat on every frozen edge.
     - Each root enable is its unit's pending work (beat waiting, rows owed, band open, pixel in
       flight, output beat held, copy open). Idle means no input valid and everything drained.
     - bench run ``test=backpressure`` (inputs idle after the last beat, input pause with an
       output beat held); idle power after the drain: open
   * - DR-2
     - high
     - Flops behind a closed root gate see no edge during a synchronous reset, so
       ``out_tvalid`` and pointers survive the reset, and control outputs stay X after power-on.
     - The synchronised core reset forces every root gate open; the minimum reset length covers
       the synchroniser, the enable flop and the ICG latch.
     - bench run ``test=resets``; four-state Icarus run after reset: open
   * - DR-3
     - high
     - Band ``b`` waited for flash row ``8b+9``, which never arrives in the last band of a
       stripe, so the flush deadlocks. ``H = 1 mod 8`` overwrote vectors in use, and ``H < 12``
       flushed lines that do not exist.
     - Band ``b`` starts on row ``min(8b+9, H-1)`` with clamped rows, vector buffers have free
       flags, the flush is ``min(12, H)`` lines and ``STRIPE_LINES = 0`` is refused.
     - bench run ``test=heights`` (1, 5, 8, 9, 16, 17, heights 1 to 10 with a slow last row,
       the first lines of a 2,050-line stripe) and the workload height
   * - DR-4
     - high
     - With a reset synchroniser on ``hresetn``, a write in the first cycle after reset
       completes OKAY with no effect.
     - ``hresetn`` is taken directly, as AMBA defines it; only the core side synchronises it.
     - bench run ``test=resets`` (write and read in the first ``hclk`` cycle after reset)
   * - DR-5
     - high
     - Joining the inputs at the ports makes ``flash_tvalid`` to ``amb_tready`` combinational
       inside two 400 ps budgets, leaving 62 ps for a 101 to 157 ps path.
     - Two-entry skid buffer per input with ``tready`` from a flop, join behind the buffers,
       ``out_tready`` reaching only the output FIFO, credit-based issue.
     - bench run ``test=backpressure`` (inputs offset by up to two beats); port timing in the
       func mode: open
   * - DR-6
     - medium
     - A beat lost on the flash input pairs ambient beat ``j`` with flash beat ``j+1``, and
       dropping both-or-neither never finds both inputs at ``tuser`` again.
     - Each input drains on its own ``tready`` to its own next ``tuser`` beat; joint transfers
       resume when both wait there. Replaced by the disarmed input of DR-14.
     - bench run ``test=framing`` (one flash beat removed, then a good stripe)
   * - DR-7
     - medium
     - After ``hresetn`` alone, the core's stripe-done toggle meets a receiver reset to 0 and
       raises a false interrupt; a core reset alone does the same from the other side.
     - Every toggle receiver loads its reference from its synchronised input during its own
       reset, for two cycles after it, and while the other domain is in reset.
     - bench run ``test=resets`` (each reset alone after completed stripes, write-1-to-clear in
       the first cycle after)
   * - DR-8
     - medium
     - Software writing 89 table registers can meet the stripe-start copy half way, and a
       whole stripe uses a half-old range table.
     - CTRL.COMMIT: the copy is taken at the next stripe start after COMMIT, which then clears;
       writes to copied registers get ERROR while COMMIT reads 1.
     - bench run ``test=ahb`` (reprogramming during a capture, the stripe after COMMIT checked)
   * - DR-9
     - medium
     - A flash macro holds rows ``y-4`` and ``y+4``. With ``dy`` alternating between -2 and +2,
       the window needs 288 reads a row from it against 256 slots, about 2,250 cycles per 1000
       pixels.
     - Three window slots per flash macro per beat, and the window keeps a sliding set of pixels
       for each of its nine flash rows. As built, the window reads each word once and uses two
       of the three slots.
     - bench run ``test=alternating``: 3,023 cycles per 1000 pixels at nine lanes
   * - DR-10
     - medium
     - A 0 to 30 ps SRAM clock lead does not meet the macro's 50 ps hold at FF: clock-to-Q of
       36 to 52 ps against 58 ps leaves -7 to -24 ps on 1,110 inputs.
     - About 30 ps of lead plus one or two hold buffers on each SRAM input in the pin channels,
       about 3% of cell area.
     - run 06b: hold slack +0.7 ps at FF in sign-off, SRAM inputs included; hold buffers 4.2%
       of cell area (``scripts/cell_shares.py``)
   * - DR-11
     - medium
     - A 300 ps insertion budget put the flash SRAM clock pins at the die edge with two gate
       levels, 316 to 356 ps before derate.
     - Flash row in MX or R180 so its clock pins face the band, at most two gate levels with
       the fine gates as leaf drivers, SLVT allowed on clock cells; budget about 320 ps.
     - run 06b clock report on the extracted SPEF: skew 69.2 ps at SS and 43.6 ps at FF, largest
       insertion 351.9 ps at SS, 1.9 ps over 350 ps (open)
   * - DR-12
     - medium
     - 700 ps of logic a stage plus scan clock-to-Q, setup, uncertainty and OCV comes to 99 to
       106% of the period.
     - At most 600 ps of logic between flops at SS.
     - run 06b: setup slack +40.7 ps at SS after routing in sign-off; the SAD engine still has
       about 700 ps of logic, over the 600 ps rule (open)
   * - DR-13
     - low
     - Sign-off's macro power setting adds to the SRAM Liberty's own clock energy, counting
       each macro twice.
     - No macro power setting; the Liberty figure (about 3 mW a macro at full rate) stands and
       the IR figure is marked conservative.
     - sign-off ir on run 06b, 1.31% with the Liberty's 3.16 mW a macro (specification, Power)
   * - DR-14
     - high
     - Ambient loses the ``tuser`` beat of stripe ``k+1``. Flash is held at its ``tuser`` beat
       while ambient drains to the ``tuser`` of stripe ``k+2``, so every later stripe pairs
       ambient ``k+2`` with flash ``k+1`` and all markers agree. Losing ambient's last beat of
       stripe ``k`` does the same.
     - A framing error or a core reset disarms the input: both inputs are discarded until the
       core sees ENABLE low with both inputs empty, and only ENABLE set again starts a stripe.
       STATUS.DISARMED and a driver sequence were added.
     - bench runs ``test=framing`` (lost ``tuser`` beat, lost last beat) and
       ``test=recovery``
   * - DR-15
     - high
     - The first stripe after a core reset copied the tables without COMMIT, so a core reset
       while software was half way through rewriting them gave a stripe with a set that was
       never committed.
     - The stripe start waits for COMMIT unless a copy has completed since the core reset, and
       COMMIT clears only on the request fall that follows the load, never on one caused by a
       core reset. A simulation assertion checks every load against the set recorded while
       COMMIT was 1.
     - bench run ``test=recovery`` (core reset with half a set written), the assertion in every
       run
   * - DR-16
     - high
     - With both inputs at full rate, output row 0 could start on the first vector of band 0
       while row 9 was still being written. A beat lost in row 9 ends that row one word early,
       the matcher waits for the missing word before block 95, and output row 0 stalls at pixel
       760. The drain waits for a line boundary that never comes, so both inputs stay blocked
       until a core reset. Slow inputs put more rows at risk.
     - An output row starts only when every vector of its band is ready and its input rows
       are written whole, so a started row waits only for output credits. Band ``b`` still
       fits the 3 line times from the start of input row ``8b+9`` to output row ``8b``.
     - bench run ``test=frame_late_row`` (a beat lost in rows 9 to 17, at full rate and with
       slow inputs, each followed by a good stripe)
   * - DR-17
     - medium
     - A domain reset clears its acknowledge or toggle on the edge that raises its reset state,
       and the two cross on separate synchronisers. With the 889 ps crossing bound and clock
       skew at both ends the arithmetic allows them to resolve three ``core_clk`` cycles apart,
       one more than the core waited after an acknowledge fell. COMMIT also cleared on a request
       fall caused by a core reset.
     - Every received toggle, request and acknowledge takes two flops more than the other
       domain's reset state, and its event is dropped once that reset is seen. No load in a
       cycle that sees the fabric reset, and a copy that a fabric reset meets waits for the next
       COMMIT. The hclk to core_clk bound is 700 ps, keeping the skew under one core_clk period.
     - bench runs ``test=recovery`` (``hresetn`` in each of 24 ``hclk`` cycles across a copy)
       and ``test=reset_min``; ``scripts/sync_skew`` runs them and ``test=resets`` with first
       stages up to two ``core_clk`` or one ``hclk`` edge late
   * - DR-18
     - medium
     - Full-load power came from uncorrelated random pixels, the stimulus reserved for IR drop.
       A full load that no capture produces moves the 15% idle limit away from the standby
       budget. Toggle counts later showed that random pixels with the typical range table
       switch the core less than an image-like pair (609 against 788 million). In this design
       the plan's stimulus therefore made the idle limit stricter than the budget and left
       IR drop below its worst case.
     - Full load from an image-like ambient and flash pair with typical tables. IR drop from
       random pixels with a flat range table, which switch the core most (949 million).
     - bench run ``test=workload`` (the image-like stripe, then the random stripe, bit-exact
       output, 3,023 cycles per 1000 pixels each); gate-level power of both windows and sign-off
       IR: open
   * - DR-19
     - low
     - The effect of clearing ENABLE, or of ``hresetn`` alone, during a stripe was not stated,
       so a driver could wait forever for input or for STRIPE_DONE.
     - ENABLE only permits a stripe to start. A stripe in progress runs to its end with its
       working copy and sets STRIPE_DONE.
     - bench run ``test=recovery`` (ENABLE cleared at output line 1, ``hresetn`` alone at line
       2) and ``test=ahb``
   * - DR-20
     - high (function)
     - Plain SAD against a brighter flash frame finds the moved offset in 6% of the workload's
       blocks, because the darkest candidate wins. A gain for each block (flash window at
       ``(0, 0)`` over the ambient block) fails wherever the flash-to-ambient ratio is not
       uniform inside the block. A glint of radius 3 (peak 1000) in a block at ``A`` = 180,
       ``F`` = 369 gives a gain of 5.0 instead of 2.05, every pixel then differs by about +530
       DN, and the brightest candidate wins. A block 25% in cast shadow (ratio 1.05 against
       1.95) gives 1.74, and the least shadowed candidate wins. A block whose ambient sum is 0,
       or whose mean is 4 DN, gives the darkest candidate or noise.
     - Proposed, not built. The gain comes from finished neighbouring blocks (median of blocks
       ``k-2`` to ``k-4``, seeded from the band above), summed only over pixels below
       SPECULAR_THR, at or above SHADOW_THR and not saturated, and taken in the ``dy = 0``
       steps, so it needs no extra reads or latency. Absolute differences are truncated at a
       programmable limit of about 64 DN. The vector is ``(0, 0)`` when the block's texture, or
       the margin of the best SAD below SAD(0, 0), is under a noise threshold. The ambient rows
       are scaled in a pipeline stage of their own, off the path of the 40 differences.
     - open, not built in release 1.0. The limitation is measured by ``make matcher-rates``
       (specification, Known limitation), with hit rates by block class from the case
       generator's own record. The fix also needs held-out cases of other kinds (flash gain
       that depends on depth, ambient mean at or below 10 DN, saturated highlights), with the
       thresholds fixed before those cases are generated.
