Run 05: first pass past the clock tree
======================================

Run 05 took the RTL of commit b4c8001 (before the recovery and crossing changes) through the
whole flow as far as detailed routing, with the scan chains now stitched in the flow and the
new routing, ECO and final stages. It ran on 8 threads from synthesis. We stopped detailed
routing after its second iteration, because the router needed 35 GB and the frozen RTL (run 06)
needed the memory for its own route. The run found three faults, each fixed in the flow for
run 06.

Scan chains in the flow
-----------------------

``flow/scan_stitch.tcl`` now runs after global placement. It cut the flops into 8 chains:

.. code-block:: text

   Scan chain 0 on core_clk: 2183 flops, 3617 um from pin to pin
   Scan chain 7 on hclk: 784 flops, 1684 um from pin to pin
   Scan stitch: 15286 core_clk and 784 hclk flops in 8 chains, 20 synchroniser flops left out

The chains added about 6,000 hold buffers at the clock tree (7,885 against 1,787 in the clock
tree trial on run 03), since each chain link is a short QN to SI path. They take 2.3% of the
cell area.

Weak enable drivers after the clock tree
----------------------------------------

The first clock-tree stage ended with setup at -571 ps. The worst path ran through an inverter
that drove 82 loads with 1.2 ns of slew:

.. code-block:: text

   82  106.66 1185.54  517.79  876.97 v u_tap_lanes/_0862_/Y (INVx1_ASAP7_75t_R)

The inverter drove 11 loads after placement. The tree script copies leaf clock gates to split
their sinks, and every copy's enable joins the original's enable net, so the repair buffers of
placement were bypassed. Nothing repaired slew after the tree. ``flow/cts_repair.tcl`` now runs
``repair_design`` ahead of timing repair, which inserted 197 buffers in 64 nets.

.. list-table::
   :header-rows: 1

   * - clock-tree stage, placement parasitics
     - before
     - after
   * - setup WNS at SS (ps)
     - -571.2
     - +11.1
   * - setup TNS at SS (ps)
     - -5,026
     - 0
   * - hold WNS at FF (ps)
     - met
     - +3.7
   * - insertion at SS, max (ps)
     - not read
     - 332.2
   * - skew at SS / FF (ps)
     - not read
     - 52.2 / 36.1

Net names equal to instance names
---------------------------------

Sign-off's netlist checks could not read the netlist written from the clock-tree database:

.. code-block:: text

   ERROR: Cannot add cell `\clock_delay_1000_0' because a signal with the same name was already created

The clock scripts named each new net after the cell that drives it, which Verilog forbids in one
module. They now add ``_net`` to the net's name, and the ECO stage renames any such net in an
older database. On a renamed copy of this database the structure and crossing checks passed,
with the allowances and crossing entries now in the sign-off configuration.

Routing
-------

Global routing had no overflow, with 21% of the M2 to M7 resources used, and its repair left
setup and hold met (357 hold buffers more). Detailed routing:

.. list-table::
   :header-rows: 1

   * - detailed routing iteration
     - violations
     - elapsed
   * - 0
     - 35,015
     - 23 min
   * - 1
     - 5,615
     - 7 min
   * - 2
     - stopped
     -

Most markers of the first iteration were end-of-line keep-out and spacing on M2 and M3, which
the router usually clears in later iterations. Whether it converges was left to run 06.

Not run
-------

The ECO stage, the final stage, the GDS, the views and sign-off were not reached on this run.
