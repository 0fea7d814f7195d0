Rukbat-NR integration notes
===========================

Rukbat-NR (``rukbat_nr``) is one flat hard block in ASAP7, 264.816 um wide and 165.510 um high,
with fifteen 256x64 SRAMs inside. Its core runs at 1.125 GHz on ``core_clk`` and its AHB-Lite
register slave at 400 MHz on ``hclk``. The ambient and flash streams enter on the west edge and
the output stream leaves on the east edge, the AHB-Lite port and ``irq`` sit on the north edge,
and the clock, reset, scan and test pins sit on the south edge. These notes are for the
engineer who places the block in its parent. The function is in the Rukbat-NR specification and
what is seen at the ports and registers in the Rukbat-NR interface.

Outline and layers
------------------

The die is fixed at RTL freeze and the core sits 2.16 um inside it on every side. The block is
designed for placement in R0, with the streams entering on the west.

The block uses every metal layer of the kit:

- M1 to M7 carry signals, and the router uses M2 to M7.
- M1, M2, M5, M6 and M7 carry the rails and straps of the internal grid.
- M8 and M9 carry the supply mesh, and the M9 straps are the supply pins.

The parent must therefore route nothing over the block, on any layer from M1 to M9. The
abstract is written with every occupied layer blocked over the whole die. Signal pins are
reached at the die edge on their own layer, M4 on the west and east edges and M5 on the north
and south edges.

Pins
----

``flow/floorplan.py`` places the pins. On each edge the ports of that edge are sorted by name
and bit, spread evenly over the span in the table and snapped to the 0.048 um track grid. Each
pin is 0.192 um long and 0.024 um wide at the die edge. The one exception is ``core_clk``, which
enters the south edge in the channel between ambient SRAMs 4 and 5, nearest the middle of the
edge, so that its trunk climbs straight into the logic band.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - order along the edge
     - span by the generator's rule
   * - west
     - M4
     - 136
     - south to north: ``amb_tdata[0..63]``, ``amb_tlast``, ``amb_tready``, ``amb_tuser``,
       ``amb_tvalid``, then the same for ``flash_``
     - y from 46.16 to 119.32 um, the logic band between the SRAM rows less 2 um at each end
   * - east
     - M4
     - 68
     - south to north: ``out_tdata[0..63]``, ``out_tlast``, ``out_tready``, ``out_tuser``,
       ``out_tvalid``
     - y from 46.16 to 119.32 um
   * - north
     - M5
     - 89
     - west to east: ``haddr``, ``hclk``, ``hrdata``, ``hready``, ``hreadyout``, ``hresetn``,
       ``hresp``, ``hsel``, ``hsize``, ``htrans``, ``hwdata``, ``hwrite``, ``irq``
     - x from 202.016 to 260.656 um, east of the flash SRAM row
   * - south
     - M5
     - 20
     - ``core_clk`` alone, then west to east: ``core_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[0..7]``, ``scan_out[0..7]``
     - ``core_clk`` near x = 121.8 um, the rest from 177.284 to 260.656 um, east of the
       ambient SRAM row

The pin centres below are read from the database of run 07. Pins are placed with the floorplan
and do not move in later stages.

.. list-table::
   :header-rows: 1

   * - edge
     - first pin and position (um)
     - last pin and position (um)
     - pitch (um)
   * - west
     - ``amb_tdata[0]``, y = 46.428
     - ``flash_tvalid``, y = 119.052
     - 0.528, some 0.576
   * - east
     - ``out_tdata[0]``, y = 46.716
     - ``out_tvalid``, y = 118.764
     - 1.056, some 1.104
   * - north
     - ``haddr[0]``, x = 202.332
     - ``irq``, x = 260.316
     - 0.672, some 0.624
   * - south, ``core_clk``
     - x = 121.836
     -
     -
   * - south, other pins
     - ``core_rst_n``, x = 179.484
     - ``scan_out[7]``, x = 258.444
     - 4.368 to 4.416

Port budgets
------------

Budgets are the outside delays of ``constraints/func.sdc`` and ``constraints/shift.sdc``, which
the sign-off configuration (``signoff/rukbat_nr.toml`` and its limits) holds as port budgets.
Every minimum delay is 0. The delays count from the mean clock arrival at the block's
registers, not from the clock pin, so the parent clocks its own port registers at the block's
mean insertion (see Clocks and Hand-off views). The block's own port registers sit close to that mean (17.4 ps of
port skew in run 06b).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay in func
     - outside delay in shift
   * - ``amb_tvalid``, ``amb_tdata``, ``amb_tlast``, ``amb_tuser`` and the same ``flash_`` ports
       (in)
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``amb_tready``, ``flash_tready`` (out)
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``out_tvalid``, ``out_tdata``, ``out_tlast``, ``out_tuser`` (out)
     - ``core_clk``
     - 310 ps
     - 400 ps
   * - ``out_tready`` (in)
     - ``core_clk``
     - 310 ps
     - 400 ps
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready`` (in)
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq`` (out)
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
   * - ``scan_in[0..6]``, ``scan_out[0..6]``
     - ``core_clk``
     - 444 ps
     - 4 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 1.25 ns
     - 4 ns
   * - ``core_rst_n`` (in)
     - none
     - asynchronous, path inside bounded at 889 ps, no hold check
     - asynchronous, path inside bounded at 10 ns, no hold check
   * - ``scan_en``, ``test_mode`` (in)
     - none
     - held at 0
     - held at 1

In shift the tester holds the functional ports still, and they keep a budget only so that every
endpoint stays timed. The block drives ``amb_tready``, ``flash_tready``, every output-stream
signal and ``irq`` from flops. ``amb_tready``, ``flash_tready`` and ``out_tvalid`` are also gated
by the core reset, and ``hreadyout`` is the data-phase flop ORed with the inverted ``hresetn``.
The path from ``hresetn`` to ``hreadyout`` is a false path of the function constraints, because
the fall of ``hresetn`` is asynchronous and the edge that releases it finds the flop at 1.

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driving it, clock pins included, and every
output with a 5 fF load. The parent's driver at an input must be at least that strong, and the
wire and pins on an output must stay within 5 fF. The timing models are written without that
driver, from a session that reads the function constraints with no driving cell, because
``write_timing_model`` counts the driving cell of each input, the clock pins' too, into every arc.
The parent times its own drivers into the model. The SDC views keep the driver as sign-off reads
it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - func
     - shift
     - relation
   * - ``core_clk``
     - south
     - 889 ps
     - 10 ns
     - asynchronous to ``hclk``
   * - ``hclk``
     - north
     - 2.5 ns
     - 10 ns
     - asynchronous to ``core_clk``

The two clocks need no phase relation. Every crossing between them is inside the block and ends
on a two-flop synchroniser or on table data held still by the copy handshake. The constraints
carry 27 ps of setup and 8 ps of hold uncertainty on both clocks in both modes.

Each clock has its own tree inside the block. Six root gates sit on ``core_clk``, and the SRAM
clock pins are clocked about 30 ps ahead of their port registers. The timing models carry the
tree with zero source latency, so the parent balances its own tree to the block's insertion. The
figures below come from ``make clock-report`` on the extracted final database. Run 06b is given
beside run 11, the final database of release 1.1, for comparison.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - run 06b insertion (ps)
     - run 06b mean (ps)
     - run 06b skew (ps)
     - run 11 insertion, mean and skew (ps)
   * - ``core_clk``, SS
     - 282.7 to 351.9
     - 327.2
     - 69.2
     - 257.3 to 328.3, mean 302.2, skew 71.0
   * - ``core_clk``, FF
     - 192.7 to 236.3
     - 220.9
     - 43.6
     - 177.0 to 229.9, mean 204.2, skew 52.9
   * - ``hclk``, SS
     - 208.4 to 226.3
     - 216.7
     - 17.9
     - 203.3 to 223.6, mean 217.5, skew 20.3
   * - ``hclk``, FF
     - 128.4 to 150.2
     - 136.4
     - 21.8
     - 130.5 to 149.5, mean 137.3, skew 19.1

The specification limits skew to 80 ps and insertion to 350 ps. Run 06b missed the insertion
limit by 1.9 ps at SS on a leaf of the block matcher, and run 11 meets both, with 21.7 ps of
insertion and 9.0 ps of skew to spare. The clock report (doc/clock_report.rst) gives every branch and SRAM pin.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - asserted
     - released
     - minimum low time
   * - ``core_rst_n``
     - asynchronously, active low
     - through a two-flop synchroniser on ``core_clk``
     - at least 10 ns and at least 4 ``hclk`` cycles
   * - ``hresetn``
     - asynchronously, active low
     - synchronously after a rising edge of ``hclk``, as AMBA AHB-Lite defines it
     - at least 2 ``hclk`` cycles and at least 5 ``core_clk`` cycles

The two resets need no order. Either can be asserted alone, in mid-traffic, or together with
the other, and the specification (section Resets) states what each does alone. The minimum
lengths assume that both clocks run during the reset, because each domain must sample the
other's reset state.

- ``amb_tready``, ``flash_tready`` and ``out_tvalid`` are low as soon as ``core_rst_n`` is low,
  so no beat is transferred on an edge at which ``core_rst_n`` is low. After ``core_rst_n``
  rises they stay low until two cycles after the synchronised reset ends. The registers and
  tables on ``hclk`` keep their values, the input stays disarmed until the driver re-arms it
  (specification, Framing errors), and the next stripe waits for CTRL.COMMIT.
- ``hreadyout`` is high while ``hresetn`` is low. After ``hresetn`` rises, the slave serves a
  transfer in the first ``hclk`` cycle. The fabric end opens no table copy in the first six
  ``hclk`` cycles, so the first copy after a fabric reset can start up to six ``hclk`` cycles
  later. A COMMIT written in that time is kept.
- An event that the core raises while ``hresetn`` is low sets its IRQ_STATUS bit once the reset
  and its two settle cycles are over, unless a core reset is seen before then. IRQ_ENABLE is back at 0 then, so ``irq`` stays low until
  the driver enables the bit.

These rules are those of the RTL and of release 1.1. Release 1.0 is built from RTL that drives
``amb_tready``, ``flash_tready``, ``out_tvalid`` and ``hreadyout`` straight from flops, so in it
these ports change only on a clock edge, an event that the core raises while ``hresetn`` is low
is lost, and the copy hold-off is missing.

At power-on we assert both resets with both clocks running, release them in either order, write
the tables, set CTRL.COMMIT and CTRL.ENABLE, and then start both streams at a stripe start.

Modes and scan shift
--------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - func
     - 0
     - 0
     - ``core_clk`` 889 ps, ``hclk`` 2.5 ns
   * - shift
     - 1
     - 1
     - both at 10 ns (100 MHz) from the tester

``test_mode`` is tied low in the application. In test it only bypasses the reset synchroniser,
so ``core_rst_n`` reaches the core flops directly. ``scan_en`` selects the scan input of every
scan flop and opens every clock gate through its test enable. Both are timed as constants in
each mode, so they change only while both clocks are stopped.

To enter scan shift:

1. Stop the streams and the AHB-Lite traffic, and stop both clocks.
2. Set ``test_mode`` and ``scan_en`` to 1. Hold ``core_rst_n`` and ``hresetn`` high.
3. Clock ``core_clk`` to shift chains 0 to 6 and ``hclk`` to shift chain 7, each at up to
   100 MHz. The tester drives ``scan_in`` and strobes ``scan_out`` with 4 ns on each side.

To return to function, stop both clocks, set ``scan_en`` and ``test_mode`` to 0 and apply both
resets as at power-on, with both clocks running, because the chains leave no functional state
behind. The event receivers keep their reference through ``hresetn`` and take it from the core's
toggles only while they see the core in reset, so ``core_rst_n`` must last its full minimum of
4 ``hclk`` cycles there. Otherwise a shifted reference can raise a false STRIPE_DONE or
FRAME_ERROR after ``hresetn``.

Capture (``scan_en`` low with ``test_mode`` high) is not one of the two modes, and no
constraint set times it.

Scan chains
-----------

``flow/scan_stitch.tcl`` builds 8 chains. No chain crosses a clock domain, and the 22
synchroniser flops are on no chain. The core flops are cut into seven strips of equal count
from west to east, and each chain climbs the west half of its strip and returns down the east
half, so both of its ends lie on the south edge.

The scan flops have only an inverted output, so every flop inverts the chain, and a chain of odd
length returns the complement of what entered it. A change of one flop in a chain therefore
flips its polarity as well as its length. The tester must take both from the scan chain view of
the release it tests (``rukbat_nr_scan_chains.txt``, see Hand-off views), which gives each
chain's clock, ports, length and polarity at ``scan_out`` and the order of its flops. The table
below is generated from the committed views by ``make chain-table`` (``scripts/chain_table``).

.. BEGIN scan chain table, generated by scripts/chain_table from views/rukbat_nr_scan_chains.txt (release 1.1), do not edit

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - in
     - out
     - flops, 1.1
     - ``scan_out`` after a full load, 1.1
   * - 0
     - ``core_clk``
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 2,218
     - the first bit shifted in
   * - 1
     - ``core_clk``
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 2,218
     - the first bit shifted in
   * - 2
     - ``core_clk``
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 2,219
     - its complement
   * - 3
     - ``core_clk``
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 2,218
     - the first bit shifted in
   * - 4
     - ``core_clk``
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 2,219
     - its complement
   * - 5
     - ``core_clk``
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 2,218
     - the first bit shifted in
   * - 6
     - ``core_clk``
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 2,219
     - its complement
   * - 7
     - ``hclk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 785
     - its complement

A full load of release 1.1 takes 2,219 ``core_clk`` cycles and 785 ``hclk`` cycles.

.. END scan chain table

The view of 1.1 was written by ``make views`` in run 11. Release 1.0's chains have other orders
and chain 7 held 782 flops there; its view is at commit f833f01.

``make scan-shift`` flushes a random pattern through every chain of the final netlist, with the
view as the tester reads it. ``scan_out`` is compared with the length and polarity that each
chain line states, and every flop with its position and flag. Each clock is shifted alone while
the other stands still. Shifting both at once is allowed by the shift constraints but has not
been simulated. ``make scan-shift-bad`` runs the same shift on two copies of the view, one with
the length of chain 3 raised by two and one with the polarity of chain 7 reversed, and passes
only if each copy fails at that chain's ``scan_out`` and nowhere else.

On release 1.1, ``make scan-shift`` passed on the final netlist of run 12 with the committed
view, 0 errors on every chain, and ``make scan-shift-bad`` on run 11's identical netlist ended
``SCAN SHIFT ON BROKEN VIEWS PASS (0 of 2 missed)``:

.. list-table::
   :header-rows: 1

   * - view
     - result
   * - 1.1 view
     - ``SCAN SHIFT PASS``, 0 errors on every chain (run 12)
   * - chain 3 stated at 2,220 flops
     - fails, 1,120 of 2,221 ``scan_out`` compares wrong on chain 3, no error elsewhere
   * - chain 7 stated with the other polarity
     - fails, 786 of 786 ``scan_out`` compares wrong on chain 7, no error elsewhere

Both broken copies also give a view fault line, because the stated figure disagrees with the
flop list, but the target counts a copy as caught only when its chain's ``scan_out`` compares
fail.

Supply
------

The supply pins are the M9 straps of the mesh in ``flow/pdn.tcl``. They run north to south,
1.6 um wide, with VDD and VSS alternating 10 um apart, so each net repeats every 20 um. The M8
straps below them run east to west on the same pitch. The block has one voltage domain and no
supply pin on any other layer. The strap figures are read from the abstract of the rebuild's
clock tree database (strap centres, each 1.6 um wide). ``flow/pdn.tcl`` has not changed since
run 07.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - first strap x (um)
     - last strap x (um)
     - y extent (um)
   * - VDD
     - M9
     - 13
     - 16.16
     - 256.16
     - 2.151 to 163.359
   * - VSS
     - M9
     - 13
     - 6.16
     - 246.16
     - 2.151 to 163.359

Run 06b drew 92.9 mW at TT in the random-pixel window of the workload run, 45.5 mW in the cells
and 47.4 mW in the SRAMs. The SRAM figure is the Liberty's own and rests on a typical-only view,
so it is an estimate (specification, Power). With the M9 straps held at the supply, the static
drop inside the block is 1.31% (9.2 mV). The specification allows 3% per rail for the whole
path, so the drop of the parent's grid up to the straps adds to the block's, and the two levels
must share the 3%. With the run 06b figure the parent may lose at most 1.69% up to the straps.

Registers
---------

The register map is in the Rukbat-NR interface, section Register map. The slave decodes
``haddr[11:0]`` as a 4 KB window, and the parent's decoder drives ``hsel``.

SRAM timing view
----------------

The SRAMs are the platform's ``fakeram_256x64`` (16.72 x 42.0 um). Its Liberty has one typical
view (0.7 V, 25 C), which the flow and sign-off use unchanged at SS, TT and FF. To stand for the
missing corners, both modes' constraints derate the macro's own delays by 10% (0.90 early,
1.10 late), twice the 5% on cells and nets. An access of 218 ps is thus timed as 240 ps at SS.
Every figure on a path that touches a macro is an estimate, among them the read paths, the
macros' 50 ps hold at FF and the SRAM power. The timing must be run again with corner views
before the block's timing is final.

Hand-off views
--------------

``make views`` writes, from the final database:

- the GDS, the abstract (LEF), the netlist and the extracted SPEF,
- a timing model (Liberty) of the func mode at SS, TT and FF, each from a session with one
  corner loaded and without port drivers,
- the early and late arrival of each clock at the reference register of the port budgets, at
  SS, TT and FF (``rukbat_nr_CORNER_arrivals.txt``, in ps),
- the SDC of both modes at each corner, with the reference pins of the port budgets resolved,
- the scan chain view ``rukbat_nr_scan_chains.txt``, written by ``scripts/chain_view`` from the
  stitcher's chain file (see Scan chains).

The port budgets count from the clock pin of the register nearest the mean arrival, and the
timing models carry only the earliest and latest arrival of the tree. A parent clocks its port
registers at the reference arrival of its corner, at the late figure where a register launches a
setup path into the block or captures a hold path from it, and at the early figure otherwise.
Like the models, these arrivals count from the clock pin with no driver.

The shift mode has constraints but no timing model. The abstract, the models, the arrivals, the
SDC views and the scan chain view are committed in views/ and compared with the rebuilt ones in
every sign-off run. The GDS, the netlist and the parasitics of each
corner are rebuilt by ``make signoff``, and ``make release`` gathers them in ``build/release``
with their SHA-256.

Abstract check
--------------

``make abstract-check`` places the abstract and times the models in a small parent netlist of our
own (``tests/cases/parent``), so that the view set is known to fit the port budgets before it is
handed over. The parent holds the block once, in R0, and one register for each checked port,
clocked through a leaf buffer from the net that feeds the block's clock pin. Each launching
register drives its port through a ``BUFx4_ASAP7_75t_R``. The checked ports are
``amb_tdata[0]``, ``amb_tready``, ``out_tready`` and ``out_tdata[0]`` on ``core_clk`` and
``hwdata[0]`` and ``hrdata[0]`` on ``hclk``, one of each direction for every clock's budget.

Each model is read in an OpenROAD session of its own: SS for setup, FF for hold and TT for its
arcs only. The session places the block as a fixed macro and the parent's cells beside their
pins, estimates parasitics from the placement and times each path twice. The block's clock pins
stand at the parent's clock root, because the models carry the tree, and the parent's registers
are clocked at the reference arrivals of the views. The first timing gives the parent's own
part of the path. The register's clock is then moved by the part of the budget that the parent
leaves unused, so that the parent takes exactly the budget, and the second timing must not give
a negative slack. Budgets, periods and uncertainty are read from the sign-off configuration, and
the parent has the 5% OCV of ``constraints/func.sdc``.

The check also holds the abstract to these notes: the outline, one pin for every port of the RTL
top with its direction, every signal pin on the edge, layer and span of the table in Pins, VDD
and VSS on M9 only, and every layer from M1 to M9 blocked over the block. Each model must have
the setup and hold arcs of the checked inputs, the clock-to-output arcs of the checked outputs
and the clock tree arcs of both clocks. A missing file, a failed session or a missing figure is
a FAIL, and the check ends with ``ABSTRACT CHECK PASS`` or ``ABSTRACT CHECK FAIL``.

``make abstract-check-bad`` runs the check on four copies of the views, each broken at run time
in ``build/abstract_bad``. The setup arc of ``amb_tdata[0]`` at SS and the hold arc of
``hwdata[0]`` at FF are raised 20 ps past the slack that the unchanged views leave, ``irq`` is
removed from the abstract, and ``out_tdata[0]`` is moved to M5. The target passes only if each
copy fails on its own line and on no line that the unchanged views pass. Both targets take the
views folder as ``ABSTRACT_VIEWS`` (default ``build/views``) and the folder of the arrivals as
``ABSTRACT_ARRIVALS`` (default the views folder).

Run on the final views
~~~~~~~~~~~~~~~~~~~~~~

On the views of run 11 (``make views`` on its final database, the copies in views/), every
check passed (``ABSTRACT CHECK PASS``, 32 of 32), and each of the four broken copies of
``make abstract-check-bad`` failed on its own line alone (``ABSTRACT CHECK ON BROKEN VIEWS
PASS``), the raised arcs at -20.0 ps. The slacks below are those with the parent's side of each port held
to its budget. ``amb_tready`` now leaves through the gate of the core reset, so its setup slack
fell from +279.0 ps in release 1.0 to +63.7 ps.

.. list-table::
   :header-rows: 1

   * - port
     - budget (ps)
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``amb_tdata[0]`` (in)
     - 400
     - +240.4
     - +38.5
   * - ``out_tready`` (in)
     - 310
     - +197.6
     - +29.4
   * - ``hwdata[0]`` (in)
     - 1250
     - +905.4
     - +20.0
   * - ``amb_tready`` (out)
     - 400
     - +63.7
     - +153.4
   * - ``out_tdata[0]`` (out)
     - 310
     - +383.1
     - +34.9
   * - ``hrdata[0]`` (out)
     - 1250
     - +510.1
     - +347.0

Trial comparison with the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the final views existed, the check ran on trial views written from the clock tree
database of the rebuild (``4_cts.odb``) with parasitics estimated from the placement, and with
the port drivers still in the models. We timed the same ports in the block itself on that
database, with ``constraints/func.sdc`` as sign-off reads it. This comparison has not been
repeated on the final views.

.. list-table::
   :header-rows: 1

   * - port
     - setup at SS, parent (ps)
     - setup at SS, block (ps)
     - hold at FF, parent (ps)
     - hold at FF, block (ps)
   * - ``amb_tdata[0]`` (in)
     - +226.5
     - +200.1
     - +25.6
     - +8.8
   * - ``out_tready`` (in)
     - +156.9
     - +126.1
     - +9.1
     - -7.4
   * - ``hwdata[0]`` (in)
     - +847.3
     - +821.2
     - +31.7
     - +20.8
   * - ``amb_tready`` (out)
     - +264.9
     - +317.2
     - +41.4
     - +62.3
   * - ``out_tdata[0]`` (out)
     - +373.5
     - +418.9
     - +32.0
     - +58.9
   * - ``hrdata[0]`` (out)
     - +436.1
     - +464.7
     - +361.0
     - +106.0

The differences come from the models, not from the parent:

- ``write_timing_model`` sets the derates aside, so the setup and hold arcs at the inputs carry
  no OCV of the block's own path and tree. The parent read the inputs 26 to 31 ps better than
  the block at SS and 11 to 17 ps better at FF. Hold through ``out_tready`` passed in the parent
  (+9.1 ps) where the block itself missed by 7.4 ps on that unrouted database.
- The parent derates the whole clock-to-output arc, tree included, and has no common path with
  the block's reference register to credit back. The outputs read 29 to 52 ps worse than the
  block at SS and 21 to 27 ps worse at FF.
- A clock-to-output arc has one value at each corner, that of the latest path. ``hrdata[0]`` is
  muxed from many registers, so its hold at FF read +361.0 ps in the parent and +106.0 ps in
  the block.

The check therefore shows that the views agree with the budgets to within these margins. It
does not replace the block's own sign-off at its ports.

Release 1.1
-----------

Release 1.1 is a new layout of the RTL with the copy race fix (DR-29) and the reset mends of DR-30
to DR-32, on the same outline, pin plan, grid and clock tree scheme as release 1.0. Run 11 built it
and passed sign-off, and run 12 built it from a clean checkout of commit 6e04b7d in one go with the
same result. views/ holds its views. For the parent the changes are these.

- ``amb_tready``, ``flash_tready`` and ``out_tvalid`` fall as soon as ``core_rst_n`` falls, and
  ``hreadyout`` is high while ``hresetn`` is low (Resets). The func SDC holds a false path
  from ``hresetn`` to ``hreadyout`` (Port budgets).
- After ``hresetn`` rises, the fabric end opens no table copy for six ``hclk`` cycles, so the
  first copy after a fabric reset can start up to six ``hclk`` cycles (15 ns) later than in 1.0.
  A COMMIT written in that time is kept and taken by the copy that follows.
- A STRIPE_DONE or FRAME_ERROR that the core raises while ``hresetn`` is low sets its
  IRQ_STATUS bit once the reset and its two settle cycles are over, unless a core reset is seen
  before then.
- The synthesis and placement are new. The abstract is byte for byte that of 1.0; the timing
  models, arrivals and SDC views are new, and ``amb_tready`` has 63.7 ps of setup slack left at
  its 400 ps budget (Abstract check). The core chains keep their lengths (2,218 to 2,219 flops),
  chain 7 holds 785 flops, and every order is new. The tester must take the chain view of 1.1.

Run 10 made the copy race fix alone as a functional ECO on release 1.0's routed database (Copy
race patch, ECO run). The reset mends change the ports in five places, so that ECO was not
released. A metal-only form of it was not possible, because the layout of 1.0 carries no spare
cells, and the layout of 1.1 carries none either.

Open items
----------

- Release 1.0 (commit 99b451a) was built by run 09, one ``make signoff`` from a clean checkout,
  which gave SIGNOFF PASS with every own check passing. Its bench started the recovery sweep
  at the sixth point and so skipped the points at which its RTL loses a COMMIT (DR-29). With the
  sweep from the offer it fails, so release 1.0 is not signed off. Its final database has run
  08e's SHA-256, so the figures above that name run 08e hold for it. The abstract check passes
  on run 09's views.
- The block matcher finds the moved flash offset in 6.2% of the workload's blocks
  (specification, Known limitation). The correction of DR-20 is built in neither release.
- In release 1.0 a COMMIT written in the first ``hclk`` cycle after a two-cycle ``hresetn`` can
  be lost when the reset meets a copy request still crossing to the fabric side, and the next
  stripe then runs on the old tables (DR-29). Release 1.0 also transfers a stream beat on the
  first edge after ``core_rst_n`` falls (DR-30), holds ``hreadyout`` low in reset until the next
  edge (DR-31) and loses an event raised while ``hresetn`` is low (DR-32). No software
  workaround has been tested. Release 1.1 (commit 6e04b7d, run 12) carries the fixes.
- Neither layout has spare cells, so a later fix needs new cells in the base layers, as the
  copy race ECO did.
- The synthesis has 86,801 logic cells in release 1.0 and 86,910 in the RTL of release 1.1,
  about 1.7 times the 50,000 planned.
- SRAM paths and power rest on a typical-only view (see SRAM timing view).
- Capture with ``test_mode`` high is not a constrained mode, and both clocks shifting at once
  has not been simulated.
- The split of the 3% IR-drop budget between the block and the parent is not agreed.
- The timing models carry no OCV and give the latest clock-to-output path for hold as well
  (see Abstract check).
