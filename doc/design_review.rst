Design review
=============

The plan was reviewed before design work against the Statement of Work alone. Each of the
findings DR-1 to DR-19 came with a failing case, and the plan was changed to fix it. DR-20 comes
from a later review of the routed design, which read the block matcher against the image-like
workload. DR-21 to DR-28 are misses that sign-off, the own checks and the flow's reports
found while runs 06b and 07 closed the frozen RTL. Each was fixed in the flow with the RTL
unchanged, or stands open. DR-29 is a fault of the frozen RTL that a bench run written for a
surviving mutant found. DR-30 to DR-32 are faults at the ports of the frozen RTL with the copy
race patch, found by port checks at nine and thirteen lanes. The four are fixed together in the
RTL of release 1.1, which is a new layout. RC-1 to RC-3 come from a review of the copy race patch
by reading. RC-1 found the scan figures that the integration notes give for the ECO'd part wrong.
RC-2 and RC-3 found no fault in the handshake, and each case they traced has since been given a
bench run on the patched and the frozen RTL, or a written derivation where no bench can reach it.
Those runs are not part of ``make ci``. ``make review-runs`` runs them on the RTL.

The last column names what shows each fix: a testbench run (``test=NAME``), an own check (its
make target), a sign-off check on a named run, or a run record. "Open" means that no such run
exists yet or that it has not passed, and the entry says what stands open. Every testbench run
named here passes in ``make ci``, and every sign-off check named for run 07 passed in its
complete sign-off run (SIGNOFF PASS). Runs are recorded in runs/.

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
     - bench runs ``test=backpressure`` (inputs idle after the last beat, input pause with an
       output beat held, every held beat checked unchanged until taken) and ``test=idle`` (a
       drained stripe, then no output activity). Idle power after the drain was 3.9% of full
       load on run 06b and 3.1% on run 08e (``make idle-power``, doc/clock_report.rst)
   * - DR-2
     - high
     - Flops behind a closed root gate see no edge during a synchronous reset, so
       ``out_tvalid`` and pointers survive the reset, and control outputs stay X after power-on.
     - The synchronised core reset forces every root gate open; the minimum reset length covers
       the synchroniser, the enable flop and the ICG latch.
     - bench runs ``test=resets``, ``test=reset_min`` and ``test=recovery`` (ports quiet from
       the first edge of every core reset, the output unchanged on that edge when the reset
       finds it idle after a stripe and cleared when it meets a held beat, ``out_tlast`` and
       ``out_tuser`` low from the second edge until the next beat). The four-state Icarus run
       after reset (``make xcheck``) passed with run 07's own checks, and sign-off gatesim on
       run 07 ran every bench run on both netlists from random starts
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
     - ``hresetn`` is taken directly on ``hclk`` and released after an ``hclk`` edge, as AMBA
       AHB-Lite defines it; only the core side synchronises it.
     - bench runs ``test=resets`` (write and read in the first ``hclk`` cycle after reset) and
       ``test=reset_min`` (CTRL written in the first cycle after a two-cycle ``hresetn``)
   * - DR-5
     - high
     - Joining the inputs at the ports makes ``flash_tvalid`` to ``amb_tready`` combinational
       inside two 400 ps budgets, leaving 62 ps for a 101 to 157 ps path.
     - Two-entry skid buffer per input with ``tready`` from a flop (gated only by the core
       reset, DR-30), join behind the buffers,
       ``out_tready`` reaching only the output FIFO, credit-based issue.
     - bench run ``test=backpressure`` (inputs offset by up to two beats). Port timing in the
       func mode passes sign-off slack on run 07 with the port budgets that sign-off sdc holds
       to the specification's (worst setup path ``flash_tvalid`` to ``u_stream_in/disarmed``,
       +26.1 ps at SS)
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
     - Every toggle receiver loads its reference from its synchronised input, with no event,
       while the other domain is seen in reset. Through its own reset and two cycles after it,
       the reference is kept and no event is raised (DR-32).
     - bench run ``test=resets`` (each reset alone in mid-stripe with both event toggles at 1,
       ``irq`` watched for a false rise, IRQ_STATUS read 0 after it and the next STRIPE_DONE
       raised), which ``make sync-skew`` also runs with late synchronisers. No run writes 1 to
       IRQ_STATUS in the first cycle after a reset, so that case is not tested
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
     - bench run ``test=alternating``: 3,023 cycles per 1000 pixels at nine lanes, where the
       bench fails above 3,060 (also in run 07's sign-off figures)
   * - DR-10
     - medium
     - A 0 to 30 ps SRAM clock lead does not meet the macro's 50 ps hold at FF: clock-to-Q of
       36 to 52 ps against 58 ps leaves -7 to -24 ps on 1,110 inputs.
     - About 30 ps of lead plus one or two hold buffers on each SRAM input in the pin channels,
       about 3% of cell area.
     - run 07: hold slack +4.7 ps at FF in sign-off slack, and the five worst hold paths of
       ``make worst-paths`` all end on scan inputs, so every SRAM input holds with at least
       +9.2 ps. Both are estimates, because the SRAM has a typical timing view only. Hold
       buffers take 6.39% of the cell area (``make cell-shares``)
   * - DR-11
     - medium
     - A 300 ps insertion budget put the flash SRAM clock pins at the die edge with two gate
       levels, 316 to 356 ps before derate.
     - Flash row in MX or R180 so its clock pins face the band, at most two gate levels with
       the fine gates as leaf drivers, SLVT allowed on clock cells; budget about 320 ps.
     - run 07 clock report on the extracted SPEF (``scripts/clock_report.py``): largest
       insertion 327.2 ps at SS and 219.9 ps at FF, skew 61.6 ps and 43.2 ps. The flash row's
       orientation is held by ``scripts/check_floorplan.py`` in CI. Run 06b's miss is DR-24
   * - DR-12
     - medium
     - 700 ps of logic a stage plus scan clock-to-Q, setup, uncertainty and OCV comes to 99 to
       106% of the period.
     - At most 600 ps of logic between flops at SS.
     - run 07: setup slack +26.1 ps at SS in sign-off slack. The SAD engine's paths carry 14 to
       16 levels with +37.3 ps or more (``make worst-paths``), over the 600 ps rule, which
       run 03 put at about 700 ps of logic there (open)
   * - DR-13
     - low
     - Sign-off's macro power setting adds to the SRAM Liberty's own clock energy, counting
       each macro twice.
     - No macro power setting; the Liberty figure (about 3 mW a macro at full rate) stands and
       the IR figure is marked conservative.
     - sign-off ir on run 07, 1.34% on VDD and 1.24% on VSS with the Liberty's 3.16 mW a macro
       (specification, Power), which is 47.4 mW of the 93.1 mW that sign-off power gives at TT
   * - DR-14
     - high
     - Ambient loses the ``tuser`` beat of stripe ``k+1``. Flash is held at its ``tuser`` beat
       while ambient drains to the ``tuser`` of stripe ``k+2``, so every later stripe pairs
       ambient ``k+2`` with flash ``k+1`` and all markers agree. Losing ambient's last beat of
       stripe ``k`` does the same.
     - A framing error or a core reset disarms the input: both inputs are discarded until the
       core sees ENABLE low with both inputs empty, and only ENABLE set again starts a stripe.
       STATUS.DISARMED and a driver sequence were added.
     - bench runs ``test=framing`` (lost ``tuser`` beat, lost last beat), ``test=recovery``
       and ``test=frame_late_row`` (DISARMED after each error, the driver sequence before the
       next stripe)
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
       run on the RTL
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
       and ``test=reset_min``; ``make sync-skew`` runs them and ``test=resets`` with first
       stages up to two ``core_clk`` or one ``hclk`` edge late, and passed with run 07's own
       checks. The 700 ps bound holds in sign-off slack and crossings on run 07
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
       output, 3,023 cycles per 1000 pixels each). On run 06b the image-like window drew 42.7 mW
       of standard-cell power (``make idle-power``) and the random window 45.5 mW of cells
       (sign-off power), figures from two different tools. Sign-off ir on run 07 takes the
       random window (1.34%, and 1.92% on run 08e). On run 08e the image-like window drew
       42.6 mW of cells (``make idle-power``)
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
   * - DR-21
     - medium
     - The complete sign-off run on run 06b found 29,883 M2 minimum-area markers in the GDS and
       30 database shapes missing from it, so routing, drc and lvs failed. The ECO stage had
       extracted the routed database before writing it, and extraction drops the router's
       patches.
     - The ECO stage writes the database first and applies its swaps in a second session
       without extraction (``flow/eco.tcl``, ``flow/eco_apply.tcl``).
     - sign-off routing, drc and lvs on the rebuilt run 06b database, and on run 07 (no DRC
       marker, no routing violation)
   * - DR-22
     - medium
     - Sign-off rtl on run 06b found 8 ``hrdata`` bits, 985 registers and 171 SRAM inputs
       different between the final netlist and the RTL, while equiv and gatesim passed. Yosys's
       memory passes widened arrays written all at once into one word (``row_base[5]`` of the
       SAD engine became ``row_base[0][79:0]``), and ``opt_merge`` kept one flop for the seven
       row address bytes that the window unit writes from the same ``read_word`` bits.
     - ``flow/synth.tcl`` maps register arrays to flops right after ``proc``, ahead of the
       memory passes, and runs Yosys's synth steps one by one with ``-keepdc`` on every
       ``opt``. The RTL is unchanged. Synthesis gives 2.7% more logic cells (86,801) and 234
       more flops.
     - run 07, sign-off rtl: no output, register or macro input different (938 s)
   * - DR-23
     - medium
     - On run 06b, 44 pins were over the 320 ps slew limit at SS in sign-off electrical, worst
       ``u_block_matcher/g_flash[6].u_row/_589__leaf7/ENA`` at 370.2 ps. The tree script joined
       the enable of every copied leaf gate to the original's net, whose AND3x1 driver synthesis
       had sized for one pin. The others were loads of a BUFx5 in the window unit with 45 pins.
     - ``flow/clock_tree.tcl`` gives each group of copies an enable buffer sized for its load
       and placed at the group's centroid (311 in run 07), and repairs keep a 20% slew and load
       margin. Run 06b's database is gone, so the BUFx5 net was not traced again.
     - run 07, sign-off electrical at SS: no pin over the slew or capacitance limit, worst slew
       314.2 ps
   * - DR-24
     - medium
     - Run 06b's largest insertion was 351.9 ps at SS on a block-matcher leaf, 1.9 ps over
       350 ps (``make clock-report``). The tree is balanced up to its latest register. With
       run 06b's tree script on a copy of run 07's first placement, the root gates stood at
       their branch centroids, those far from the clock pin arrived at 184 to 202 ps against 93
       to 110 ps, and the latest register before balancing was at 364 ps.
     - The root gates stand together at the hub above the clock pin, level with the centre of
       the registers and driven by the spine directly. Each branch's top buffer takes the wire
       from the hub (``flow/clock_tree.tcl``).
     - run 07 clock report on the extracted SPEF (``scripts/clock_report.py``): insertion 265.6
       to 327.2 ps at SS and 176.7 to 219.9 ps at FF, skew 61.6 ps and 43.2 ps
   * - DR-25
     - medium
     - The flow leaves ``scan_en`` free with a core_clk input delay, so its paths to the scan
       enables of the hclk chain were timed across the asynchronous clocks and missed by 55 ps.
       Repair after global route in run 07 removed two buffers of the scan enable tree for them,
       which left one buffer with 84 scan enables and 55 pins over the slew limit (worst
       439.4 ps against 320 ps).
     - The flow-only part of the func SDC does not time ``scan_en`` to hclk registers, with the
       reason written beside it. Sign-off holds ``scan_en`` low by case analysis and reads
       neither line.
     - run 07: global route again with no slew miss, and sign-off electrical passes. Run 07
       took the fix by hand. Run 08, the committed form throughout from a clean checkout, is
       not cured: global routing left 71 scan enable pins over the limit, and sign-off
       electrical failed with 79 at SS (worst 469.4 ps). Repair timing still worked on paths
       from ``scan_en`` to the test enables of leaf clock gates (runs/run08_release.rst). The
       ECO stage's slew step answers the symptom; open. From commit fe4f403 the step first
       gives the drivers of nets over 288 ps their fastest flavour (``flow/eco_slew_swap.tcl``)
       and buffers only loads still over 304 ps (``flow/eco_slew.tcl``), because the buffers'
       detailed route of the whole block did not converge on run 11. On run 11 three drivers
       went to SL, no load stayed over 304 ps, and sign-off read the worst slew at 300.7 ps at
       SS and 303.8 ps at FF against 320 ps (runs/run11_release.rst)
   * - DR-26
     - low
     - The ECO stage read run 07's routed database at hold -0.9 ps at FF, on a scan link from
       the divide unit to the tap lanes through one BUFx2 that was already at R, the slowest
       flavour, so no swap of a gate on the path could fix it.
     - The ECO stage may give flops a slower flavour on hold paths, never on setup paths. In
       run 07 it swapped 210 cells, 199 of them flops.
     - run 07, sign-off slack: hold +4.7 ps at FF on that link. This is 0.3 ps short of the
       +5 ps that the closure work aimed at, which stays open, and above the specification's
       bar of 0. Setup reads +18.6 ps in ``make worst-paths`` against the +20 ps aim, and
       +26.1 ps in sign-off. Run 08e, sign-off slack: hold +8.9 ps at FF and setup +35.4 ps at
       SS, both aims met
   * - DR-27
     - medium
     - After the flop swaps of run 07, the ECO stage's own two-corner session reads setup at
       -988.9 ps at SS, where one-corner sessions read +18.6 ps and sign-off +26.1 ps, so the
       stage's own report after the swaps cannot be used to judge them.
     - None found. Run 07's figures come from one-corner sessions (``make worst-paths``) and
       from sign-off.
     - open, the cause is not explained and no test shows it
   * - DR-28
     - medium
     - The idle-power check did not complete on run 07. Its Verilator build of the final
       netlist ran past the script's 1,800 s limit three times (IDLE POWER FAIL), and one
       translation unit of 99 MB was still compiling after 24 minutes with 8.8 GB.
     - The unsplittable unit was the bench's task sequence, a coroutine of about half a million
       lines. ``scripts/idle_power`` compiles units past 20 MB without optimisation and splits
       the rest.
     - ``make idle-power`` on run 08e: IDLE POWER PASS, 3.1% (1.33 of 42.6 mW), build 848 s.
       doc/clock_report.rst is written from it
   * - DR-29
     - medium
     - A COMMIT written in the first ``hclk`` cycle after a two-cycle ``hresetn`` is lost when
       the reset met a copy request that was still rising through the fabric synchroniser. The
       fabric end arms on the low that it sees first and opens a copy for the stale request,
       which clears COMMIT. The next COMMIT then meets the core's own request and clears
       without a table load, so the next stripe runs on the old tables.
     - The fabric end opens no copy in the first six ``hclk`` cycles after ``hresetn``, long
       enough for a request from before the reset to leave its four flops, and no longer waits
       for a low request (Copy race patch). The patch is applied in the RTL of release 1.1,
       which is a new layout. Release 1.0 carries the fault.
     - bench run ``test=recovery``, whose sweep of a two-cycle ``hresetn`` starts at the stripe
       offer (point 0). It fails at points 3 and 4 on the frozen RTL of release 1.0 and passes
       on the RTL of release 1.1, also with late-capturing synchronisers (``make sync-skew``).
       Sign-off of release 1.1 passed on run 12, its build from a clean checkout in one go,
       gate-level simulation of ``test=recovery`` on its final netlist included
       (runs/run12_release.rst)
   * - DR-30
     - high
     - ``amb_tready``, ``flash_tready`` and ``out_tvalid`` came from flops that take the
       synchronised core reset on the next ``core_clk`` edge. When ``core_rst_n`` fell between
       two edges, a beat offered at either input or held at the output was still transferred on
       that edge with the block in reset, and the reset then dropped it.
     - The three handshake outputs are gated by the core reset, which is asserted
       asynchronously (and follows ``core_rst_n`` directly in test mode), so they are low as soon
       as ``core_rst_n`` is low. The port budgets of 400 ps and 310 ps are unchanged.
     - bench run ``test=resets`` (the core reset falls 0.2 ns after an edge that leaves both
       inputs offering with ``tready`` high and the last beat of a line held at the output,
       and both ``tready`` and ``out_tvalid`` are read low 0.1 ns later, in function and in test
       mode). Fails on the RTL before the mend
   * - DR-31
     - medium
     - ``hreadyout`` came from the data-phase flop, so an ``hresetn`` that fell inside the first
       ERROR cycle left it low until the next ``hclk`` edge. AMBA AHB-Lite requires a slave to
       drive HREADYOUT high during reset, and allows the reset to be asserted asynchronously.
     - ``hreadyout`` is the data-phase flop ORed with the inverted ``hresetn``. The path from
       ``hresetn`` to ``hreadyout`` is a false path in the func mode, because the fall is
       asynchronous and the edge that releases the reset finds the flop at 1.
     - bench run ``test=ahb`` (``hresetn`` falls 1.1 ns into the first ERROR cycle of a byte
       write, and ``hreadyout`` is read high before the next edge), and in every run a bench
       assertion that ``hreadyout`` is 1 while ``hresetn`` is low and until the first edge
       after its release, which covers the false path. Fails on the RTL before the mend
   * - DR-32
     - high
     - The toggle receivers loaded their reference through the fabric's own reset and two
       cycles after it, so a STRIPE_DONE or FRAME_ERROR that the core raised while ``hresetn``
       was low was consumed with no event. A driver that waits for STRIPE_DONE of the stripe in
       progress before it stops the streams then hangs.
     - The receivers keep their reference through the fabric's own reset and the two settle
       cycles and load it, with no event, only while the core is seen in reset. The event is
       raised once the settle cycles are over, unless a core reset is seen before then.
     - bench runs ``test=recovery`` (the last output beat taken two cycles into an eight-cycle
       ``hresetn``, STRIPE_DONE read about 40 ns after the release and ``irq`` raised once
       IRQ_ENABLE is written again) and ``test=framing`` (a framing error found during a
       24-cycle ``hresetn`` sets IRQ_STATUS.FRAME_ERROR after it). ``test=resets`` checks that a
       core reset inside a longer ``hresetn`` raises no event. Both fail on the RTL before the
       mend
   * - RC-1
     - serious
     - The ECO adds three flops to chain 7, so it grows from 782 to 785 flops. Every scan flop
       inverts, so the odd chain returns the complement of what was shifted in. The integration
       notes gave stale lengths (788 for chain 7) and "the bit shifted in" for it, so a tester
       following them would fail every compare on ``scan_out[7]`` of the ECO'd part.
     - The chain file of each release (clock, ports, length, polarity and order of each chain) is
       a hand-off view, ``rukbat_nr_scan_chains.txt``, written by ``make views`` and compared by
       sign-off's rebuilt check with the committed copy. The integration notes' chain table is
       generated from the view of the current release (``make chain-table``).
     - own check ``make scan-shift`` compares ``scan_out`` with the view's length and polarity,
       and ``make scan-shift-bad`` sees it fail on a copy of the view with chain 3 two flops
       longer and on one with chain 7's polarity reversed. On run 10's ECO'd netlist the shift
       passes with the view of 1.1 (chain 7 of 785 flops, inverted), and sign-off's rebuilt
       check finds the committed views of 1.1 equal to the rebuilt ones
   * - RC-2
     - low
     - The core end of the copy handshake still waits for a low acknowledge after ``core_rst_n``,
       and the fabric side can raise ``copy_ack`` until it sees the core reset, about 10 ns after
       ``core_rst_n`` falls, so the core could take a stale acknowledge. Read as benign, because
       COMMIT stays set across the core reset, copied writes stay refused and the committed set
       is loaded.
     - None. After a core reset the input stays disarmed until the core has seen ENABLE low, so
       the quickest re-arm that the driver sequence allows reaches the handshake about 13 ns
       after the stale acknowledge has gone (Copy race patch, Review cases).
     - bench run ``test=reset_min +core_race=1``: a core reset at 64 points, one or two
       ``core_clk`` cycles apart, from the stripe offer past the copy, ENABLE cleared in the reset
       and the input re-armed as soon as STATUS allows. Where COMMIT is still set (37 of 64
       points plain), a copied write gets ERROR, ENABLE alone is written and the next stripe runs
       on the committed set and clears COMMIT. Passes on the frozen and the patched RTL, also with
       late-capturing synchronisers, in ``make review-runs``
   * - RC-3a
     - none found
     - Hold-off against an ``hresetn`` longer than two cycles that meets a copy, with COMMIT in
       the first cycle after it.
     - None needed. The counter is held at its load value for the whole reset.
     - bench runs ``test=recovery +copy_race_reset=N`` for 3, 4 and 8
       cycles. Pass on the patched RTL and on the RTL of release 1.1 (``make review-runs``). The frozen RTL fails at 3 cycles with late-capturing
       synchronisers (seeds 2 and 3)
   * - RC-3b
     - none found
     - A second ``hresetn`` inside the hold-off, after a COMMIT in the first cycle after the
       first one, so that the second reset can meet the core's new request while it crosses.
     - None needed. The second reset loads the counter again.
     - bench runs ``test=recovery +copy_race_second=G`` for gaps of 1 to 6
       cycles. Pass on the patched RTL and on the RTL of release 1.1 (``make review-runs``). The frozen RTL fails at gaps of 3 to 6, plain and with
       late-capturing synchronisers
   * - RC-3c
     - none found
     - COMMIT written in a later cycle of the hold-off, or in every cycle of it.
     - None needed. The hold-off does not depend on COMMIT.
     - bench runs ``test=recovery +copy_race_commit=D`` for cycles 2 to 6 and
       ``+copy_race_burst=6``. Pass on the patched RTL and on the RTL of release 1.1 (``make
       review-runs``). The frozen RTL fails at cycles 2 and 3
       and with the burst, with late-capturing synchronisers only
   * - RC-3d
     - none found
     - COMMIT written again while the first copy after the fabric reset is open.
     - None needed. Such a write has no effect and one copy is taken (interface description,
       Where requests meet).
     - bench run ``test=recovery +copy_race_burst=12`` (writes on edges 2 to
       13 after ``hresetn``, the copy open from edge 8 and COMMIT cleared on edge 16). Passes on
       the patched RTL and on the RTL of release 1.1 (``make review-runs``) and fails on the frozen RTL, plain and with late-capturing synchronisers
   * - RC-3e
     - none found
     - Return from scan shift to function with the hold-off counter loaded by the shift.
     - None needed. The integration notes require both resets after shift, and ``hresetn``
       loads the counter.
     - written derivation (Copy race patch, Review cases). Not simulated, because the scan flops
       exist only in the layout
