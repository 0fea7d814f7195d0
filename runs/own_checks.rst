Own checks
==========

These scripts cover what the sign-off command does not measure. Each fails when it cannot run,
and each was made to fail once on a bad input, as listed below. Figures here come from copies of
the run 03 placed database (no clock tree, no routing), so they are first estimates.

Four-state check (``scripts/xcheck``)
-------------------------------------

Icarus builds the RTL with the harness ``tests/xcheck_tb.sv``. Every input is X for the first
1 ns, ``core_rst_n`` is low for 10 ns and ``hresetn`` for two ``hclk`` cycles. From the sixth
``core_clk`` edge after release, no control output may be X or Z through a one-line stripe and
its interrupt.

The first run failed twice, and both failures led to RTL changes:

- Icarus 13 rejected two whole-array assignments in ``rtl/window_unit.sv`` ("the type of the
  variable 'next_flash_row' doesn't match the context type"). They are now loops.
- ``out_tlast`` and ``out_tuser`` stayed unknown for 7,516 samples, until the first output beat,
  because the output FIFO's head register had no reset. The marker bits are now reset.

After both changes the check passes (``XCHECK PASS``, 5 s). Seen to fail: with ``iverilog``
missing from PATH, with a missing source file, and on the RTL before the two changes.

Scan stitching and shift (``flow/scan_stitch.tcl``, ``scripts/scan_shift``)
---------------------------------------------------------------------------

On a copy of the run 03 database the stitch script built 7 ``core_clk`` chains of 2,183 to 2,184
flops and one ``hclk`` chain of 784, left the 20 synchroniser flops out, and wrote the chain
file. The shift simulation (Verilator with cell models from the TT Liberty, each clock shifted
alone at 10 ns) passed on the stitched netlist, checking each chain's length, order and
inversions, and that no flop of the other domain moved. Seen to fail: on the unstitched netlist,
with two positions of a chain swapped in the chain file, with a malformed chain-file line, and
with the clocks of two flops in different chains swapped. The stitch script is not yet hooked
into the flow.

Cell shares (``scripts/cell_shares.py``)
----------------------------------------

On the stitched copy: 88,551 cells, SLVT 21.41% (limit 32%), no hold buffers yet, utilization
56.11%. Seen to fail with 19,158 buffers and inverters swapped to SLVT (45.16%) and with cells
renamed as hold buffers (20.66% of area).

Idle power (``scripts/idle_power``)
-----------------------------------

Gate-level runs of ``test=workload`` and ``test=idle`` on the netlist of the stitched copy, with
placement parasitics and the TT Liberty. Standard-cell power is 22.7 mW at full load and 0.46 mW
idle (2.0%, limit 15%). There is no clock tree in this netlist, so the idle figure leaves out the
tree's own power and is only an estimate. Seen to fail with a missing SPEF and with a bench that
has no idle run. At the time ``test=workload`` streamed random pixels with the typical tables.
It now streams an image-like pair (power stimuli record), and this check has not been rerun.

Scan chains in the placed database (``scripts/check_floorplan.py``)
--------------------------------------------------------------------

The floorplan check in CI now traces the chains in the globally placed database itself. Each
chain is followed from ``scan_in[i]`` through SI and QN of each flop to ``scan_out[i]``, through
any buffers and inverters on the way, and must neither fork, stop nor loop. Every scan flop must
be on exactly one chain, except the synchroniser flops (instances of ``sync_2ff`` and
``reset_sync``), which must be off every chain with SI on their own D or on a tie. Each chain
flop's clock is traced back to its port as the stitcher does, chains 0 to 6 must hold only
``core_clk`` flops and chain 7 only ``hclk`` flops, and no chain may end on a synchroniser first
stage. The stitcher cuts the core flops into seven strips of equal count, so the core chains
must differ by one flop at most. Order, length and inversion flags must match the chain file,
which ``ci-flow`` passes with ``--chains``.

We ran it on copies of the stitched ``3_3_place_gp.odb``, its ``scan_chains.txt`` and
``1_synth.odb`` from the current flow (about 10 s):

.. code-block:: text

   PASS  scan chain 0 from scan_in[0] to scan_out[0]:  2183 flops
   PASS  scan chain 7 from scan_in[7] to scan_out[7]:  784 flops
   PASS  every scan flop on exactly one chain:  16070 on chains, 20 synchroniser flops left out
   PASS  synchroniser flops off the chains:  22 under sync_2ff or reset_sync, 20 of them scan flops
   PASS  no chain ends on a synchroniser first stage:  11 first stages
   PASS  core chain lengths within one flop:  2183 to 2184 flops, hclk chain 784
   FLOORPLAN CHECK PASS (0 failed)

``make scan-check-bad`` runs ``scripts/break_chain.py``, which writes four broken copies of the
placed database into ``build/scan_breaks`` and runs the check on each. A copy passes only if the
check fails on exactly the lines listed for its fault. It takes about 45 s. The check before this
change passed all four copies.

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - before
     - after
   * - swap
     - SI of chain 2 position 1000 moved to the QN of chain 5 position 1000
     - PASS
     - FAIL on chains 2 and 5 (ends, forks), one chain per flop (2,367 off every chain),
       length balance, chain file
   * - hclk
     - chain 7 position 300 taken out and put between chain 0 positions 1000 and 1001
     - PASS
     - FAIL on the clock of each chain (chain 0 position 1001 on ``hclk``), chain file
   * - open
     - ``scan_out_3_buffer`` input disconnected
     - PASS
     - FAIL on chain 3 only (ends without reaching ``scan_out[3]``)
   * - synchroniser
     - ``u_sync_core_reset`` first stage appended to the end of chain 7
     - PASS
     - FAIL on synchroniser flops off the chains, their SI, chain end on a first stage,
       chain file

By hand we also made the check fail on a chain file with one flipped inversion flag, one with a
flop line missing from five chains, one with a repeated chain index, and a missing chain file.

Not covered: a chain may pass through any number of buffers and inverters, so a missing port
buffer is not reported. Synchronisers are found through the module hierarchy kept in the
database, and the check fails if none is found. The check has been run only on the globally
placed database, not after placement repair or the clock tree. ``scan-check-bad`` runs in
``make ci`` after the floorplan and scan check.

On the run 06b final database
-----------------------------

All own checks ran on the final database, netlist and SPEF of run 06b (frozen RTL).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - limit
     - verdict
   * - scan shift (``make scan-shift``), shift mode, 8 chains
     - 7 chains of 2,184 to 2,185 flops and one of 788 flushed with a random pattern, no
       mismatch
     - every bit out as shifted in
     - SCAN SHIFT PASS
   * - SLVT share (``make cell-shares``)
     - 23.6% of 101,295 cells
     - 32%
     - pass
   * - hold-buffer share
     - 4.2% of the cell area (8,338 buffers)
     - under 10%
     - pass
   * - utilization
     - 59.9% of the core
     - reported only
     -
   * - idle against full load at TT (``make idle-power``)
     - 1.67 mW idle (``test=idle``) against 42.7 mW full load (``test=workload``, image-like
       pair), 3.9%
     - 15%
     - IDLE POWER PASS
   * - clock skew (``make clock-report``)
     - 69.2 ps at SS, 43.6 ps at FF over every flop and SRAM clock pin
     - 80 ps
     - pass
   * - largest insertion
     - 351.9 ps at SS, 236.3 ps at FF
     - 350 ps
     - FAIL, 1.9 ps over

The idle figure is standard-cell power from zero-delay simulation of the final netlist with
extracted parasitics, so glitch power is left out; the SRAMs draw 47.4 mW at full load and 1.93
mW idle by their Liberty figures, which the limit does not count.

Clock net of one register (``--leaf``)
---------------------------------------

The copy race ECO adds three ``request_holdoff`` flops to the ``hclk`` net that clocks
``u_ahb_regs/request_armed$_SDFF_PN0_``, so its clock report must show that net on its own.
``scripts/clock_report.py --leaf REGISTER`` finds the register among the sinks of the clock walk
and reports, at each corner, the net on its clock pin, the cell that drives it, every sink on the
net with its arrival, and the spread of those arrivals. ``scripts/clock_report_doc.py --leaf``
adds the same as a subsection after the gated branches, and ``make own-checks-copy-race`` passes
it through ``CLOCK_LEAF``.

We ran ``make clock-report-cts NUM_CORES=3 CLOCK_LEAF='u_ahb_regs/request_armed$_SDFF_PN0_'`` on a
copy of the base clock tree database (``4_cts.odb`` of a fresh build of commit 29c4188), with
placement estimates, in 91 s:

.. code-block:: text

   leaf of u_ahb_regs/request_armed$_SDFF_PN0_: net clknet_3_7__leaf_hclk_regs, driven by clkbuf_3_7__f_hclk_regs (BUFx24_ASAP7_75t_SL), no clock gate above
   ...
   10 sinks, insertion 216.4 to 219.3 ps, mean 217.3, skew 2.9 ps
   PASS  skew at most 80 ps and insertion at most 350 ps at slow, fast

.. list-table::
   :header-rows: 1

   * - corner
     - sinks
     - min (ps)
     - max (ps)
     - skew (ps)
   * - SS
     - 10
     - 216.4
     - 219.3
     - 2.9
   * - FF
     - 10
     - 140.0
     - 142.7
     - 2.7

The ten sinks are ``request_armed``, ``copy_req_seen``, ``copy_ack``, ``commit_pending``,
``copy_state[1]``, ``irq_status[1]``, ``read_valid``, ``settle_count[1]`` and the two flops of
``u_frame_error_receiver``. These are estimates on an unrouted tree.

On the same database without ``--leaf``, the script gave the same JSON and printed the same report
as the version before the option. The document written from that JSON by both versions of the
generator was the same byte for byte, and so was the one written without the option from the JSON
with the leaf. Idle power has not run on this database, so these documents took a placeholder
power file and were not kept.

Seen to fail: ``--leaf u_ahb_regs/request_armed`` (no register of that name) fails both corner
sessions with "leaf register u_ahb_regs/request_armed is not a register on any clock", and the
script exits 1. The generator fails (CLOCK REPORT DOCUMENT FAIL) when the JSON holds no net for
the named register, tried with the JSON written without the option and with a register that the
base design does not have (``request_holdoff[0]``).

Not run: the variant ``copy_race`` has no final database yet, so ``make own-checks-copy-race``
has not run, and neither has the clock report with the option on extracted parasitics.
