Copy race patch
===============

``copy_race.patch`` changes the fabric end of the table-copy handshake in the register slave
(``ahb_regs``). After a fabric reset the slave opens no copy for six ``hclk`` cycles, so a copy
request that was still crossing when the reset came can no longer open one.

The patch is applied in rtl/ from commit 672d4ad on, together with the mends of DR-30 to DR-32,
and release 1.1 is a new layout of that RTL (runs/run11_release.rst). The functional ECO of the
patch on release 1.0's routed database (``flow/eco_copy_race.tcl``, run 10,
runs/run10_copy_race.rst) is therefore not part of any release. Its stage, its timing and
equivalence scripts (``flow/eco_copy_race_timing.tcl``, ``scripts/eco_equiv``,
``scripts/design_patched``, ``scripts/synth_module``) and its sign-off configuration
(signoff/rukbat_nr_eco.toml, with the views of run 10 in views/copy_race) stay in the tree outside
the build and CI. They run at commit f833f01, whose Makefile has the targets (``make
eco-rtl-check``, ``make eco-copy-race``, ``make release-copy-race``). The review cases below ran
there on a patched copy, and ``make review-runs`` runs their bench runs on the RTL in place.

Fault
-----

A COMMIT written in the first ``hclk`` cycle after a two-cycle ``hresetn`` is lost when the reset
met a copy request whose rise was still in the four fabric flops that carry it (a two-flop
synchroniser and two more). The frozen fabric end arms on the first low request that it sees
after the reset, which can be a sample from before the rise, and then opens a copy for the stale
request once the new COMMIT is set. That copy clears COMMIT, the next COMMIT meets the core's own
request and is cleared without a load, and the next stripe runs on the old tables (design review,
DR-29).

Fix
---

A three-bit counter is loaded with 5 while ``hresetn`` is low and counts down to zero after it.
``request_armed``, which lets the fabric end open a copy, is now set on the cycle after the counter
reaches zero and no longer waits for a low request. The first copy after a fabric reset can
therefore open on the seventh ``hclk`` edge after ``hresetn`` rises. Nothing else changes.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - reset value
     - function
   * - ``request_holdoff`` (new)
     - 3
     - 5
     - cycles left before the fabric end takes a request
   * - ``request_armed``
     - 1
     - 0
     - set one cycle after ``request_holdoff`` is zero (in the frozen RTL, set once
       ``copy_req_seen`` is low)

The length follows from the crossing. We count ``hclk`` edges from the first edge with ``hresetn``
high (edge 1):

- The core drops a request that met the reset at most five ``core_clk`` cycles (4.4 ns) after
  the first edge of the reset, counting a late first stage and arrival skew in its fabric reset
  synchroniser. With the 889 ps bound on paths from ``core_clk`` to ``hclk``, the fall reaches the
  fabric side at most 5.3 ns after that edge. A reset of minimum length (two cycles) ends 5 ns
  after it, so edge 1 is the last edge that can sample the stale level, and edge 2 samples it low.
- The sample of edge 1 is in ``copy_req_seen`` from edge 4 to edge 5. A copy that opens on edge 5
  or earlier can take it, so at least five cycles of hold-off are needed.
- A COMMIT written in the first cycle after the reset is set on edge 2. The core raises its new
  request at least three ``core_clk`` periods (2.7 ns) later, past its COMMIT synchroniser and
  the START state, so the request is first sampled on edge 4 and reaches ``copy_req_seen`` on
  edge 7.

The frozen design's wait for a low request is dropped on purpose. Between the stale request and
the new one ``copy_req_seen`` can be low for only two cycles (edges 5 and 6). A hold-off that
still waited for a low would have to end within those two cycles, and a longer one would leave
the core's new request unserved. Without the wait, any hold-off of five cycles or more is correct, and we
take six for one cycle of margin. The cost is a copy that opens up to six cycles later after a
fabric reset.

A synchronous reset of the request's four flops was also considered and rejected. The first
stage still samples the falling request on edge 1, so the stale level can pass through the
cleared flops after the reset, and the fix would need the hold-off anyway.

The patch keeps the specification's rules (Resets, Clocks and gating, Test):

- The counter takes ``hresetn`` synchronously, like every other fabric flop, and has no
  asynchronous reset, so its flops map to ASAP7 scan flops.
- It is fed only by ``hresetn`` and its own state, so it adds no crossing. ``copy_req_seen`` is
  already synchronised and loses one load.
- Its three flops belong on the ``hclk`` scan chain (chain 7), with no flop left off a chain.
- The counter has fewer than four enabled bits, so synthesis adds no clock gate for it.

Results
-------

``make eco-rtl-check`` copies rtl/ into build/eco_rtl and applies every patch in
``ECO_PATCHES`` (this patch by default). On that copy it runs every testbench run of
design.json, the COMMIT sweep from the stripe offer (``test=recovery +copy_race_first=0``) and the
tall-stripe bench with Verilator (``scripts/bench_runs``), the late-capturing synchronisers with
three seeds of ``recovery``, ``reset_min``, ``resets`` and the sweep from the offer
(``scripts/sync_skew``), and the four-state check under Icarus (``scripts/xcheck``).
``make eco-rtl-check ECO_PATCHES=`` runs the same on the frozen RTL, which fails as it must. The
runs of the review cases (below) have since joined the list.

.. list-table::
   :header-rows: 1

   * - check
     - frozen RTL
     - patched RTL
   * - twelve runs of design.json and the tall stripe
     - pass
     - pass
   * - COMMIT sweep from the offer
     - fails at 3 and 4 cycles after the offer
     - pass
   * - late-capturing synchronisers, nine runs as configured
     - pass
     - pass
   * - late-capturing synchronisers, sweep from the offer, three seeds
     - all three fail
     - pass
   * - four-state check
     - pass
     - pass

On the frozen RTL the sweep from the offer gives::

   ERROR test=recovery at 435410.970 ns: COMMIT after the copy that hresetn met 3 hclk cycles after the offer: 0x004 reads 0x00000001, expected 0x00000003
   ERROR test=recovery at 435590.970 ns: COMMIT after the copy that hresetn met 4 hclk cycles after the offer: 0x004 reads 0x00000001, expected 0x00000003
   BENCH FAIL test=recovery: 2 errors

With late-capturing synchronisers it fails at 3, 4 and 5 cycles after the offer (seed 1), and
seeds 2 and 3 stop on the top level's check of the working copy, which is worse than a lost
COMMIT::

   [435618000] %Error: rukbat_nr.sv:465: Assertion failed in rukbat_nr_tb.dut: working copy loaded from a set that was not committed

The hold-off length was also tried on scratch copies with the late-capturing synchronisers and
five seeds of both ``recovery`` runs. A load value of 4 (five cycles) passed. A load value of 3
failed in five runs, at points 6 to 8 of the configured sweep and 6 and 7 of the sweep from the
offer, and passed the sweep from the offer without late capture. This agrees with the count
above.

Review cases
------------

The patch had one review by reading, which found no fault in the handshake and listed the cases
it had traced (design review, RC-2 and RC-3). Each of them now has a bench run on the patched and
on the frozen RTL, apart from the return from scan shift, which no RTL bench can reach and which
is derived below. The runs are variants of two configured runs, chosen by plusargs whose defaults
leave those runs as they were. On the frozen RTL all twelve configured runs print the same lines
as before the change, simulation times included.

.. list-table::
   :header-rows: 1

   * - plusarg
     - run
     - effect (default)
   * - ``+core_race=1``
     - ``test=reset_min``
     - ENABLE is cleared during each core reset of the sweep across the copy (64 points from the
       stripe offer to past the copy), and the input is re-armed as soon as
       STATUS shows it ready. Where COMMIT still reads 1, a write to SPATIAL[12] must get ERROR
       and change nothing, and ENABLE is then written alone, so the next stripe runs only if the
       kept COMMIT is taken (off)
   * - ``+copy_race_reset=N``
     - ``test=recovery``
     - the ``hresetn`` that meets the copy lasts ``N`` cycles (2)
   * - ``+copy_race_second=G``
     - ``test=recovery``
     - COMMIT is written in the first cycle after that ``hresetn``, and a second one of the same
       length starts once ``G`` edges have seen the first released. At ``G`` = 1 the COMMIT
       write meets the second reset (off)
   * - ``+copy_race_commit=D``
     - ``test=recovery``
     - the COMMIT after the reset has its address phase in cycle ``D`` (1)
   * - ``+copy_race_burst=K``
     - ``test=recovery``
     - ``K`` COMMIT writes back to back from the first cycle, write ``j`` taking effect on edge
       ``j + 1`` (1)

Every ``test=recovery`` variant runs with ``+copy_race_first=0``, so its eight points start
``hresetn`` 0 to 7 cycles after the stripe offer. As in the plain sweep, each point then needs
the copy after the reset to clear COMMIT before STRIPE_LINES can be written, and a second COMMIT
to read 1 forty cycles later. A COMMIT lost to a stale request shows as that read, as a copy
loaded from a set that was not committed (the assertion in ``rukbat_nr``) or as STRIPE_LINES
refused 64 times.

The results below come from ``make eco-rtl-check`` and ``make eco-rtl-check ECO_PATCHES=`` at
commit 08c730f, "plain" from ``scripts/bench_runs`` and "seeds" from ``scripts/sync_skew`` with
late-capturing synchronisers, seeds 1 to 3. On the patched copy the target passed all 94 runs
and exited 0. On the frozen RTL 6 of 31 plain runs and 26 of 63 runs with late capture failed,
the sweep from the offer among them as before, and make exited 2 (``eco-rtl-check: bench runs
exit 1, sync skew exit 1, xcheck exit 0``).

.. list-table::
   :header-rows: 1

   * - case
     - what was run
     - frozen RTL
     - patched RTL
     - test
   * - RC-2, core reset across the copy
     - core reset at 64 points from the offer, quickest re-arm
     - pass, plain and seeds
     - pass, plain and seeds
     - ``test=reset_min +core_race=1``
   * - RC-3, longer ``hresetn``
     - 3, 4 and 8 cycles
     - 3 cycles fails with seeds 2 and 3, the rest pass
     - pass, plain and seeds
     - ``test=recovery +copy_race_first=0 +copy_race_reset=N``
   * - RC-3, second ``hresetn`` inside the hold-off
     - gaps of 1 to 6 cycles
     - gaps 3 to 6 fail, plain and seeds. Gaps 1 and 2 pass
     - pass, plain and seeds
     - ``test=recovery +copy_race_first=0 +copy_race_second=G``
   * - RC-3, COMMIT during the hold-off
     - one COMMIT in cycle 2, 3, 4, 5 or 6
     - cycle 2 fails with seeds 1 to 3, cycle 3 with seeds 2 and 3. Plain passes
     - pass, plain and seeds
     - ``test=recovery +copy_race_first=0 +copy_race_commit=D``
   * - RC-3, COMMIT during the hold-off
     - COMMIT in each of cycles 1 to 6
     - fails with seed 3
     - pass, plain and seeds
     - ``test=recovery +copy_race_first=0 +copy_race_burst=6``
   * - RC-3, COMMIT during a copy
     - COMMIT in each of cycles 1 to 12, landing on edges 2 to 13
     - fails, plain and seeds
     - pass, plain and seeds
     - ``test=recovery +copy_race_first=0 +copy_race_burst=12``
   * - RC-3, return from scan shift
     - derivation below
     - not run
     - not run
     - none

RC-2
~~~~

In the plain run COMMIT was still set after the core reset at the first 37 points and had been
cleared by the copy from point 37 on, on both RTLs. With late capture the split moved by a point
or two (39 and 38 kept), and seed 2 swept in steps of two cycles because its copy took 50 cycles
(19 kept). At every kept point the copied write got ERROR, the stripe after ENABLE ran on the
committed set and COMMIT then read 0::

   COMMIT kept across the core reset at 37 of 64 points (K kept, c cleared by the copy): KKKKKKKKKKKKKKKKKKKKKKKKKKKKKKKKKKKKKccccccccccccccccccccccccccc
   quickest re-arm: ENABLE set 18.762 ns after core_rst_n rose

The stale acknowledge cannot meet a stripe start. The fabric side drops ``copy_ack`` on the edge
after it sees the core reset, at most about 11.8 ns after ``core_rst_n`` falls (the core's reset
state flop, the 889 ps bound and three ``hclk`` edges with a late first stage). The core sees that fall within six ``core_clk`` cycles and the 700 ps bound, about
17.8 ns after the fall. A stripe start needs ENABLE seen high after the core has left reset with
ENABLE low, and the quickest re-arm above sets ENABLE 28.8 ns after the fall at a 10 ns reset,
so the core sees it about 13 ns after the stale acknowledge has gone. The core's START state
also waits for a low acknowledge. The frozen RTL passes as well, because the patch does not
touch the core end.

RC-3
~~~~

Every kind of variant fails on the frozen RTL at some of its settings, so each reaches the race
that the hold-off closes. The second ``hresetn`` recreates DR-29 on the core's new request, and at gaps of 3 to 6
the frozen RTL loses the COMMIT even without late capture::

   ERROR test=recovery at 435045.970 ns: COMMIT after the copy that hresetn met 1 hclk cycles after the offer: 0x004 reads 0x00000001, expected 0x00000003
   [434954000] %Error: rukbat_nr.sv:465: Assertion failed in rukbat_nr_tb.dut: working copy loaded from a set that was not committed

The first line is from gap 3 plain, the second from gap 3 with seed 1. A longer ``hresetn`` or a
later COMMIT narrows the window, and the frozen RTL fails there only with late capture.

To place the burst, a scratch copy of the testbench (not committed) printed the fabric's copy
state on each edge of the plain sweep on the patched RTL. At every point the first copy after
the reset entered LOCK on edge 8, raised ``copy_ack`` on edge 10 and cleared COMMIT on edge 16.
Late capture can only delay these edges. The 12 writes of the burst land on edges 2 to 13, five
of them in the hold-off and six in the open copy. Outside make, the testbench of commit e18e0d5
was also run plain on the patched copy with longer bursts. A burst of 15 (up to edge 16, where
the clear wins) passed, and a burst of 16 failed with STRIPE_LINES refused 64 times. Its last write comes after the copy and sets a COMMIT that no stripe can take, so this is
a limit of the bench and not a fault. On the frozen RTL the burst of 12 fails the same way,
because the copy that it opens for the stale request clears COMMIT before the burst ends.

The return from scan shift was derived, not simulated, because the scan flops exist only in the
layout. Shift leaves any value in ``request_holdoff`` (up to 7) and in ``request_armed``, as in
every other flop of chain 7. The integration notes (Modes and scan shift) require both resets,
with both clocks running, before function resumes. ``hresetn`` loads 5 into the counter and
clears ``request_armed``, the copy state, ``copy_ack`` and COMMIT on every edge that it is low,
so the hold-off starts as after any fabric reset. The counter only counts down and stops at
zero, so no value that shift leaves can hold it, and a value of 6 or 7 would only lengthen the
first hold-off.

Not run or not covered:

- At points where the copy had cleared COMMIT before the core reset, the re-arm writes COMMIT
  again as the case asks, so those points would not show a COMMIT cleared without a load.
- A driver that sets ENABLE without waiting for STATUS.DISARMED to clear was not run.
- The variants run on the RTL only, with the parameters listed. No run is on the ECO'd netlist.

Logic delta
-----------

``make eco-rtl-synth`` synthesises ``ahb_regs`` alone, with its synchronisers and toggle
receivers, from the frozen and the patched RTL through flow/synth.tcl and the flow's own
settings, and lists the flops that the patch adds or removes. ``LANES`` is set to 9, as the top
sets it. At the module's default of 13 the ID register reads differently, and the ECO'd netlist
did not compare with the patched module in ``hrdata[2]``.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - patched RTL
   * - flops
     - 796
     - 799
   * - cells
     - 4,099
     - 4,212
   * - area (um2)
     - 516.001
     - 524.690
   * - clock gates
     - 90
     - 90

The new flops are ``request_holdoff[0]$_SDFFE_PN1P_``, ``request_holdoff[1]$_SDFFE_PN0P_`` and
``request_holdoff[2]$_SDFFE_PN1P_``. No flop is removed, and every other flop keeps its name. The
cell and area totals differ by more than the patch because abc maps the whole module again. The
new logic itself, traced back from the four flops' D pins in the patched netlist, is nine gates
(AND4, AND3, AO21, AOI21, OA21, NAND2, NOR2 and two inverters) and three BUFx2. In the frozen
netlist ``request_armed`` is driven by one OA21x2 (``request_armed`` or not ``copy_req_seen``,
held low by ``hresetn``), which goes.

ECO stage
---------

``flow/eco_copy_race.tcl`` runs on the routed database of the variant ``eco`` after its slew step
and writes the variant ``copy_race``. Cells are found by query, and the stage stops unless
``request_armed``'s D comes from an OA21 fed by ``request_armed`` inverted, ``copy_req_seen``
inverted and a buffered branch of the ``hresetn`` port. Names under ``u_ahb_regs/`` that end in
``$_SDFF...`` are those that synthesis gives, so the netlist compares with the patched RTL
register by register. Each bit is held true and read inverted from QN, as synthesis holds it.

.. list-table::
   :header-rows: 1

   * - cells under ``u_ahb_regs/``
     - cell
     - function
   * - ``request_holdoff[0..2]$...``
     - SDFHx1_ASAP7_75t_L
     - the counter, on the ``hclk`` leaf of ``request_armed`` and on its scan enable net
   * - ``request_armed_next_gate``
     - AND4x1_ASAP7_75t_R
     - D of ``request_armed``, the count at zero and ``hresetn`` high
   * - ``request_holdoff_true_0_inverter``, ``request_holdoff_next_0_gate``
     - INVx1, AOI21x1 (RVT)
     - next state of bit 0
   * - ``request_holdoff_true_2_inverter``, ``request_holdoff_count_1_gate``,
       ``request_holdoff_carry_1_gate``, ``request_holdoff_next_1_gate``
     - INVx1, AND3x1, NOR2x1, OA21x2 (RVT)
     - next state of bit 1
   * - ``request_holdoff_count_2_gate``, ``request_holdoff_next_2_gate``
     - AO21x1, NAND2x1 (RVT)
     - next state of bit 2
   * - ``request_holdoff_scan_buffer_0..3``
     - BUFx2_ASAP7_75t_R
     - scan links into and out of the three flops
   * - ``_6585_`` (removed)
     - OA21x2_ASAP7_75t_R
     - old D of ``request_armed``

The counter's reset input is the ``hresetn`` branch that fed the old gate, so the new paths start
at the port as every other ``hresetn`` load does. The gates are RVT, the slowest flavour, because
every new path has about 1 ns of setup room at SS and the hold margin matters more.

The flops are stitched into chain 7 after ``request_armed``, ahead of
``u_frame_error_receiver/reference``, which the stage checks against the chain file before it
cuts the link. Each of the four links gets a BUFx2, as hold repair gave most scan links in the
flow. Without it the SI hold at FF between flops of one leaf rests on the clock to QN delay alone
(16.1 ps on the old link). The stage writes the chain file again in the variant's folder with
chain 7 at 785 flops and renumbered, the parity flags following from the positions.
``scripts/scan_shift`` learns the new chain from that file, which ``make scan-shift-copy-race``
passes in place of the base one.

Fill is removed and the global router is started incrementally before any edit. The new cells
are placed with every other cell locked, so only they move. Only the wires of the changed nets
are destroyed (the 16 new nets, the clock leaf, the scan enable net, the ``hresetn`` branch,
``request_armed``'s output and the two nets that lost the old gate) and those 22 nets are routed
again. Detailed routing follows with the slew step's recovery from DRT-1231, then fill and supply
connections. With ``ECO_LAST_STEP=global_route`` the stage stops after global routing and writes
the database, the netlist and a SPEF in which the changed nets take their global routes and every
other net keeps the extraction of the start database.

Check up to global routing
--------------------------

``make eco-copy-race-check`` runs the stage to global routing on a copy, then times the changed
nets in sessions of one corner and mode (``flow/eco_copy_race_timing.tcl``), proves the ECO'd
register slave against the patched one (``scripts/eco_equiv``) and shifts every chain through the
ECO'd netlist with the new chain file. We ran it on run 08e's databases (the routed database after
the slew step, its final extraction and the base chain file) with 4 threads::

   make eco-copy-race-check NUM_CORES=4 FINAL_RESULTS=RUN08E/eco RESULTS=RUN08E/base

The 16 cells were legalised with 22.4 um of displacement in all, 2.6 um at most, and check_placement
passed. The global router routed the 22 changed nets, and the stage ran in 20 s with 1.7 GB.

Timing reads every pin of the changed nets and of the 13 flops on the leaf. Setup is judged at SS
against 22 ps and hold at FF against 12 ps, the margins of the ECO stage, and slew at SS against
288 ps. All four sessions pass. The "before" column is the same report on the start database with
its final extraction.

.. list-table::
   :header-rows: 1

   * - pin or figure
     - check
     - before (ps)
     - after (ps)
   * - ``request_armed/D``
     - setup SS func
     - 1010.5
     - 973.6
   * - ``request_holdoff[0..2]/D``
     - setup SS func
     - 
     - 963.6, 996.5, 1000.1
   * - ``request_armed/D``
     - hold FF func
     - 33.9
     - 37.4
   * - ``request_holdoff[0..2]/D``
     - hold FF func
     - 
     - 27.9, 38.7, 30.0
   * - ``request_holdoff[0..2]/SI``
     - hold FF shift
     - 
     - 30.4, 42.5, 40.5
   * - ``u_frame_error_receiver/reference/SI``
     - hold FF shift
     - 16.1
     - 36.5
   * - worst setup of the touched pins
     - SS func
     - 465.9
     - 454.7
   * - worst hold of the touched pins (``copy_ack/SI``, an old link)
     - FF func and shift
     - 16.5
     - 15.3
   * - late clock arrival on the leaf
     - FF
     - 135.1 to 139.2
     - 136.2 to 138.8
   * - worst slew of the touched pins
     - SS
     - 160.3
     - 160.3

The worst setup path of the touched pins is an old one from the ``hresetn`` port through
``input1066`` to a clock gate enable. The worst hold is the old link from ``copy_req_seen`` to
``copy_ack``, which the clock leaf's new load and its global route moved by 1.2 ps. The leaf's
arrivals come from its global route against an extraction, so they are estimates until the ECO's
own extraction.

``scripts/eco_equiv`` reads the ECO'd flat netlist and the patched ``ahb_regs`` from ``make
eco-rtl-synth``. Each design becomes a combinational module whose inputs are the registers' states
and the module's inputs and whose outputs are the next states and the module's outputs. Scan is
held off (``scan_en`` at 0, as the sign-off's ``[[inserted]]`` holds it) and clock gates are folded
in as enables. Registers are matched by name, and the seven registers of other units that feed
the slave's synchronisers are matched to its inputs by the registers that read them. Yosys then
proves every point with ``equiv_simple``.

.. list-table::
   :header-rows: 1

   * - netlist
     - against
     - result
   * - ECO'd, at global routing
     - patched ``ahb_regs``
     - 799 registers and 35 outputs (834 points) proved, ``ECO EQUIV PASS``
   * - run 08e final (frozen RTL)
     - frozen ``ahb_regs``
     - 796 registers and 35 outputs proved
   * - run 08e final (frozen RTL)
     - patched ``ahb_regs``
     - fails, three registers only in the module
   * - ECO'd with the NAND2 of bit 2 changed to AND2
     - patched ``ahb_regs``
     - fails, ``request_holdoff[2]`` unproven
   * - ECO'd, at global routing
     - patched ``ahb_regs`` at LANES 13
     - fails, ``hrdata[2]`` unproven (the ID register)

The 752 outputs that feed other units are registers and are compared as those registers. The
other 35 are ports of the chip and are compared directly.

The scan shift passes with the new chain file (7 chains of 2,218 to 2,219 flops and chain 7 of 785,
1,571 checks on chain 7, 159 s to build, 2.8 GB). With the base chain file on the same netlist it
fails with 645 errors on chain 7, from position 265 on.

ECO run
-------

Run 10 rebuilt release 1.0 from a fresh clone (commit 29c4188) to its final database, whose
netlist and database have the SHA-256 of run 09's (``c166544a...``, ``24df0955...``). The stage
then ran on its routed database after the slew step, from commit 8a5a18a, with eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - cells added
     - 16: three SDFHx1 (LVT), nine RVT gates, four BUFx2 on the scan links
   * - cells removed
     - 1, the OA21x2 ``u_ahb_regs/_6585_``
   * - cells moved or resized
     - none; the new cells were legalised with every other cell locked
   * - nets routed again
     - 22: the 16 new nets, the clock leaf ``clknet_3_7__leaf_hclk_regs``, scan enable
       (``net9912``), the ``hresetn`` branch (``net1065``), ``request_armed``'s output and the
       two nets that lost the old gate
   * - detailed routing
     - 46 min at eight threads, 36 GB, 354 markers after the first pass and 0 after the seventh;
       no DRT-1231 stop, so no other net lost its wires
   * - wire length
     - 663,010 um before, 663,052 um after (+42 um), the router's own totals
   * - chain 7
     - 785 flops, ``request_holdoff[0..2]`` at positions 264 to 266 after ``request_armed``

Make targets and sign-off configuration
---------------------------------------

The Makefile's copy race section leaves ``make eco`` and ``make final`` as they are.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``eco-copy-race``
     - runs the stage on the variant ``eco``'s routed database and writes the variant ``copy_race``
       (routed database, chain file, netlist, SDC)
   * - ``final-copy-race``
     - the flow's final report and GDS of the variant
   * - ``views-copy-race``
     - ``make views`` on the variant, into build/views_copy_race
   * - ``scan-shift-copy-race``
     - ``make scan-shift`` on the variant's final netlist with its chain file
   * - ``eco-copy-race-synth``
     - synthesises the patched RTL whole into build/eco_flow and writes the patched design file
       build/eco_rtl/design_patched.json
   * - ``eco-copy-race-check``
     - the check above, up to global routing on a copy
   * - ``own-checks-copy-race``
     - ``make eco-rtl-check``, then the scan shift with the variant's chain file, cell shares, idle
       power and the clock report with the ``hclk`` net of ``request_armed`` on the variant's final
       database, each written under a name ending in ``_copy_race``

``signoff/rukbat_nr_eco.toml`` is the ECO's own sign-off configuration, named
``rukbat_nr-copy_race``. It includes the same locked limits file, takes the patched design file,
sets ``files.synth`` to the patched whole synthesis for the equivalence, and reads the final
database and GDS of the variant that ``variant`` names (``copy_race``; ``-D variant=eco`` points
the same checks at release 1.0). Its ``[frozen]`` table starts from the final database of the
variant ``eco`` and keeps ports, pins, pin order, outline, placement, clock tree and the supply
layers M8, V8 and M9. Netlist, logic and base layers cannot be kept by a functional ECO. Only the
new flops (``u_ahb_regs/request_holdoff*``), which join the clock tree, and the removed gate
(``u_ahb_regs/_6585_``), which leaves the placement, are excepted. Run 10 showed that the new
gates and the fill placed again around them count as no change, and the check fails on an
excepted name that matches nothing. Its own targets are no moved and no resized cell, and the
added, removed and rerouted counts are recorded. The hand-off views of 1.1 in views/copy_race are
compared with build/views_copy_race. The rest of the file repeats signoff/rukbat_nr.toml.

Note that the ``[vars]`` table must follow the top-level keys. In run 10's first sign-off it
stood above ``design`` and ``patience``, which became variables, so that run read design.json
and its frozen RTL. ``signoff validate`` accepted the file either way.

What remains
------------

- ``make release-copy-race`` from a clean checkout with an empty build folder, with SIGNOFF PASS
  of the complete sign-off and every own check. Run 10 did each step, but from several commits
  and with a first sign-off that read the wrong design file.
- The gate simulation of the corrected configuration on the ECO'd netlist, and the same
  configuration's gate simulation failing on release 1.0's netlist (``signoff run
  signoff/rukbat_nr_eco.toml -D variant=eco --only gatesim``), each in a sign-off run of its own
  to the end (runs/run10_copy_race.rst says how far they came).
- Coverage and mutants on the patched RTL with the corrected configuration.
- DR-29 closes and the ``copy_race`` row leaves signoff/pending once the clean build of release
  1.1 passes its sign-off. The specification (Registers and table copy, Resets) states the
  hold-off as the patched design's behaviour.
- The removed gate's name (``_6585_``) in the ``[frozen]`` except list comes from the frozen
  synthesis. The stage finds the gate by its connections, so a new synthesis would run the stage
  but need a new except list.
- The sign-off configuration repeats the base one and should share a common file with it.
