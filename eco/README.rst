Copy race patch
===============

``copy_race.patch`` changes the fabric end of the table-copy handshake in the register slave
(``ahb_regs``). After a fabric reset the slave opens no copy for six ``hclk`` cycles, so a copy
request that was still crossing when the reset came can no longer open one. The RTL in rtl/ is
frozen and its layout is signed off, so the fix stands as a patch that make applies to a copy of
the RTL, and it will reach the layout as a functional ECO on the routed database.

**The patch is not in the layout.** The routed database, the hand-off views and every sign-off
run are still of the frozen RTL, and the fault stays in signoff/pending as ``copy_race`` until the
ECO is built and signed off.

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
``make eco-rtl-check ECO_PATCHES=`` runs the same on the frozen RTL, which fails as it must.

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

Logic delta
-----------

``make eco-rtl-synth`` synthesises ``ahb_regs`` alone, with its synchronisers and toggle
receivers, from the frozen and the patched RTL through flow/synth.tcl and the flow's own
settings, and lists the flops that the patch adds or removes.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - patched RTL
   * - flops
     - 796
     - 799
   * - cells
     - 4,184
     - 4,214
   * - area (um2)
     - 525.915
     - 524.676
   * - clock gates
     - 90
     - 90

The new flops are ``request_holdoff[0]$_SDFFE_PN1P_``, ``request_holdoff[1]$_SDFFE_PN0P_`` and
``request_holdoff[2]$_SDFFE_PN1P_``. No flop is removed, and every other flop keeps its name. The
cell and area totals differ by more than the patch because abc maps the whole module again. The
new logic itself, traced back from the four flops' D pins in the patched netlist with a scratch
script that is not committed, is nine gates (AND4, AND3, AO21, AOI21, OA21, NAND2, NOR2 and two
inverters) and three BUFx2. In the frozen netlist ``request_armed`` is driven by one OA21x2
(``request_armed`` or not ``copy_req_seen``, held low by ``hresetn``), which goes.

Functional ECO
--------------

The ECO on the routed database has to do the following. Names under ``u_ahb_regs/`` are those
that synthesis gives, so the netlist can be compared with the patched RTL register by register.

- Add three SDFHx1 flops named ``u_ahb_regs/request_holdoff[0]$_SDFFE_PN1P_``,
  ``u_ahb_regs/request_holdoff[1]$_SDFFE_PN0P_`` and ``u_ahb_regs/request_holdoff[2]$_SDFFE_PN1P_``,
  placed near ``u_ahb_regs/request_armed$_SDFF_PN0_`` and clocked from the ``hclk`` leaf that
  clocks it.
- Add the counter's next-state logic (load 5 while ``hresetn`` is low, count down, hold at zero)
  and the AND4 that drives ``request_armed``'s D (all three bits zero and ``hresetn`` high). Note
  that SDFHx1 has only QN, so each bit is held inverted, as in the synthesised netlist.
- Cut ``request_armed``'s D from its present driver and remove that gate. The feedback from
  ``request_armed``'s output and one load of ``copy_req_seen`` go with it.
- Stitch the three flops into chain 7 beside ``request_armed`` and write the chain file again,
  because the scan shift check and the floorplan and scan check read it. Chain 7 grows by three
  flops, and its inversion count changes with them.
- Route the touched nets again and extract. The new paths run from ``hclk`` to ``hclk`` and from
  the ``hresetn`` port (AHB input delay, 1.25 ns of 2.5 ns) to the counter, as the other
  ``hresetn`` loads do, so no constraint changes. There is no new crossing, and the crossing list
  of the sign-off configuration stays as it is. The three new sinks join the ``hclk`` tree, whose
  skew must be checked again.

When the ECO lands, the specification (Registers and table copy, Resets) must state the hold-off,
DR-29 closes, and the ``copy_race`` row leaves signoff/pending once the ECO's sign-off passes.

Not run
-------

- The sign-off command's bench, coverage and mutant checks were not run on the patched RTL. They
  take the RTL that design.json names, and the ECO's own sign-off configuration (same limits, a
  ``[frozen]`` table and its own targets) is not written.
- No gate-level simulation, equivalence check, layout step or timing run was made on the patch.
- The configured ``test=recovery`` still starts its COMMIT sweep at the sixth cycle after the
  offer, so only the extra run of ``make eco-rtl-check`` covers the fix. For the ECO the bench
  should start the sweep at the offer, as a bench patch in eco/.
