Rukbat-NR interface
===================

Rukbat-NR has two AXI4-Stream inputs and one AXI4-Stream output on ``core_clk``, an AHB-Lite
slave and an interrupt on ``hclk``, and the scan ports. This note gives what is seen at the
ports and registers. The function behind them is in the Rukbat-NR specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - core_clk
     - in
     - 1
     -
     - south
     - core clock, 889 ps
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - core reset, active low, asserted asynchronously
   * - amb_tvalid, amb_tlast, amb_tuser
     - in
     - 1
     - core_clk
     - west
     - ambient stream control
   * - amb_tdata
     - in
     - 64
     - core_clk
     - west
     - six ambient pixels
   * - amb_tready
     - out
     - 1
     - core_clk
     - west
     - ambient stream ready, from a flop gated by the core reset
   * - flash_tvalid, flash_tlast, flash_tuser
     - in
     - 1
     - core_clk
     - west
     - flash stream control
   * - flash_tdata
     - in
     - 64
     - core_clk
     - west
     - six flash pixels
   * - flash_tready
     - out
     - 1
     - core_clk
     - west
     - flash stream ready, from a flop gated by the core reset
   * - out_tvalid, out_tlast, out_tuser
     - out
     - 1
     - core_clk
     - east
     - output stream control, from flops, ``out_tvalid`` gated by the core reset
   * - out_tdata
     - out
     - 64
     - core_clk
     - east
     - six output pixels, bits 63:60 zero
   * - out_tready
     - in
     - 1
     - core_clk
     - east
     - output stream ready
   * - hclk
     - in
     - 1
     -
     - north
     - fabric clock, 400 MHz
   * - hresetn
     - in
     - 1
     - hclk
     - north
     - fabric reset, active low, asserted asynchronously, released synchronously
   * - hsel, hwrite, hready
     - in
     - 1
     - hclk
     - north
     - AHB-Lite select, direction, bus ready
   * - haddr
     - in
     - 12
     - hclk
     - north
     - byte address within the 4 KB window
   * - htrans, hsize
     - in
     - 2, 3
     - hclk
     - north
     - transfer type and size
   * - hwdata
     - in
     - 32
     - hclk
     - north
     - write data
   * - hrdata
     - out
     - 32
     - hclk
     - north
     - read data
   * - hreadyout, hresp
     - out
     - 1
     - hclk
     - north
     - transfer done and response (1 is ERROR)
   * - irq
     - out
     - 1
     - hclk
     - north
     - OR of the enabled IRQ_STATUS bits, from a flop
   * - scan_en, test_mode
     - in
     - 1
     -
     - south
     - scan shift enable and test mode, 0 in function
   * - scan_in
     - in
     - 8
     -
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 8
     -
     - south
     - scan chain outputs, 0 in the RTL

Streams
-------

The streams follow AXI4-Stream. A beat is transferred on a rising edge of ``core_clk`` with
``tvalid`` and ``tready`` both high. The block drives ``amb_tready``, ``flash_tready`` and every
output-stream signal from flops, and gates ``amb_tready``, ``flash_tready`` and ``out_tvalid``
with the core reset. ``out_tvalid`` stays high and ``out_tdata`` stays stable until
the beat is taken. The inputs may be up to two beats apart at the ports; each input has its
own two-entry skid buffer, so ``amb_tready`` and ``flash_tready`` are independent.

The core reset is asserted asynchronously as soon as ``core_rst_n`` falls, and in test mode it
follows ``core_rst_n`` directly. ``amb_tready``, ``flash_tready`` and ``out_tvalid`` are therefore
low as soon as ``core_rst_n`` is low. No input beat is taken on an edge at which ``core_rst_n``
is low, and no output beat is transferred then.

On the other output-stream ports a core reset of at least its minimum length acts from the first
rising edge of ``core_clk`` after ``core_rst_n`` falls, in test mode as well. What that first
edge does to them depends on whether the output was busy in the cycle before the one in which
``core_rst_n`` falls, that is, whether a beat was offered or a pixel was on its way to the
output. The output is never busy from the cycle after the one that takes the last beat of a
stripe up to the next cycle that takes an input beat. The output's root clock gate is enabled
from a flop, so it is still closed on the first edge of a reset that finds the output idle.

.. list-table::
   :header-rows: 1

   * - port
     - first edge
     - second edge to the end of the reset
   * - ``amb_tready``, ``flash_tready``, ``out_tvalid``
     - low from the fall of ``core_rst_n``, so no beat is transferred
     - low
   * - ``out_tlast``, ``out_tuser``
     - low if the output was busy, otherwise unchanged
     - low
   * - ``out_tdata``
     - may change if the output was busy, otherwise unchanged
     - unchanged

Both ``tready`` and ``out_tvalid`` stay low for two cycles after the synchronised reset ends.
``out_tdata``, ``out_tlast`` and ``out_tuser`` keep their values until the first output beat
after the reset is offered.

Register map
------------

All registers are 32 bits at word addresses within ``haddr[11:0]``. Bits not listed read 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - ID
     - [7:0] LANES, [17:8] WIDTH
     - RO
     - LANES, 768
     - tap-lane count and stripe width in pixels
   * - 0x004
     - CTRL
     - [0] ENABLE, [1] COMMIT
     - RW, W1S
     - 0
     - ENABLE lets stripes start; writing 1 to COMMIT requests a table copy at the next
       stripe start, and the copy clears it; writing 0 to COMMIT has no effect. After a core
       reset no stripe starts before COMMIT
   * - 0x008
     - STATUS
     - [0] CORE_RESET, [1] STRIPE_ACTIVE, [2] COPY_PENDING, [3] FRAME_ERROR, [4] DISARMED
     - RO
     - see text
     - core in reset, stripe in progress, COMMIT set or a copy open, input disarmed by a
       framing error, input disarmed by a framing error or a core reset (inputs discarded
       until the core sees ENABLE low with both inputs empty)
   * - 0x00C
     - IRQ_STATUS
     - [0] STRIPE_DONE, [1] FRAME_ERROR
     - W1C
     - 0
     - events
   * - 0x010
     - IRQ_ENABLE
     - [1:0]
     - RW
     - 0
     - interrupt enables
   * - 0x014
     - STRIPE_LINES
     - [11:0]
     - RW, copied
     - 16
     - stripe height ``H``; 0 is refused at the copy
   * - 0x018
     - RANGE_SHIFT
     - [3:0]
     - RW, copied
     - 0
     - range index shift
   * - 0x01C
     - SHADOW_THR
     - [9:0]
     - RW, copied
     - 0
     - shadow threshold on ``Fc - Ac``
   * - 0x020
     - SPECULAR_THR
     - [9:0]
     - RW, copied
     - 1023
     - specular threshold on ``Fc``
   * - 0x100 + 4t
     - SPATIAL[t]
     - [7:0]
     - RW, copied
     - 0
     - spatial weight of tap ``t``, 0 to 24
   * - 0x200 + 4i
     - RANGE[i]
     - [7:0]
     - RW, copied
     - 0
     - range weight of index ``i``, 0 to 63

With the reset tables every weight is zero, so ``S_w = 0`` and the block passes ``Ac``
through.

The core's working copy resets to the same values as the registers. STATUS.CORE_RESET is 1
while the fabric side sees the core in reset. STATUS.STRIPE_ACTIVE, FRAME_ERROR and DISARMED
are core levels seen through synchronisers, so they lag the core by up to three ``hclk``
cycles. STRIPE_ACTIVE is 1 from the cycle in which the core starts a stripe, after its table
copy where one is taken, until the stripe's last output beat is accepted, and a framing error in
the stripe clears it at once. A core reset clears STATUS.FRAME_ERROR, and DISARMED reads 1 from
a framing error or a core reset until the input is re-armed. The driver sequence that re-arms it
is given in the specification (Framing errors).

AHB-Lite transfers
------------------

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high (NONSEQ or SEQ). IDLE and
BUSY get a zero-wait OKAY response.

- A 32-bit transfer (``hsize = 2``) at a word-aligned address completes with no wait state.
  A read returns the register in the data phase. A write takes ``hwdata`` in the data phase
  and the register changes at the end of it.
- Any other size, or a 32-bit transfer with ``haddr[1:0]`` not zero, gets a two-cycle ERROR
  response (``hreadyout`` low with ``hresp`` high, then both high) and changes nothing. Size
  and alignment are checked first, at every address.
- A write to a copied register while STATUS.COPY_PENDING reads 1 gets the same ERROR
  response and changes nothing.
- Unmapped addresses read 0 and ignore writes with an OKAY response. Writes to ID and
  STATUS are ignored with an OKAY response.

While ``hresetn`` is low, ``hreadyout`` is high and no transfer is taken. The slave serves a
transfer in the first ``hclk`` cycle after ``hresetn`` rises.

``irq`` is registered. It rises one ``hclk`` cycle after an enabled IRQ_STATUS bit is set or
enabled.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Write of 1 to an IRQ_STATUS bit in the cycle that its event arrives
     - The event wins: the bit stays 1.
   * - CTRL write setting COMMIT in the cycles around a stripe start
     - Order free. If the core sees COMMIT before it takes the stripe's first beat pair,
       that stripe uses the new set; otherwise the next stripe does. Either way COMMIT
       clears only when a copy has been taken.
   * - Write to a copied register whose address phase is in the COMMIT write's data phase or
       later, until the copy clears COMMIT
     - ERROR, and the copy takes the set as it stood at the COMMIT write.
   * - Write of 1 to COMMIT while COMMIT is 1
     - No effect; one copy is taken.
   * - The two inputs up to two beats apart
     - Both skid buffers accept independently; beat pairs are joined in order, and the
       result is the same as with the inputs aligned.
   * - ENABLE cleared during a stripe
     - The stripe runs to its end; the next one waits for ENABLE.
   * - Core reset within four ``hclk`` cycles after a stripe's last output beat is accepted,
       or, for a stripe that ended while ``hresetn`` was low, before that reset's two settle
       cycles are over
     - That stripe's STRIPE_DONE may be lost.
   * - ``hresetn`` alone during a stripe
     - The stripe runs to its end with its working copy and sets STRIPE_DONE, with ENABLE
       back at 0. If the stripe ends while ``hresetn`` is low, STRIPE_DONE is set once the
       reset and its two settle cycles are over. IRQ_ENABLE is back at 0 as well, so ``irq``
       stays low until the driver enables the bit.
   * - Core reset while COMMIT is 0 and copied registers are being written
     - Writes are taken. The next stripe waits until COMMIT is set, and copies the set as it
       stands then.
   * - ``hresetn`` during a copy
     - The copy is abandoned, and the stripe start waits for the next COMMIT. No copy opens in
       the first six ``hclk`` cycles after ``hresetn`` rises, so the first copy after a fabric
       reset can start up to six ``hclk`` cycles later. A COMMIT written in those cycles is kept
       and taken by the copy that follows.
