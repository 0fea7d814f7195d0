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
