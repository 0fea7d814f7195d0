Rukbat-NR specification
=======================

Rukbat-NR is the flash/no-flash joint bilateral luma denoiser of the camera ISP. It takes an
ambient frame and a flash frame of one capture in lockstep vertical stripes 768 pixels wide,
filters the ambient frame with weights taken from the flash frame, and returns the denoised
ambient stripe. It is one flat block, ``rukbat_nr``, in ASAP7 with fifteen 256x64 single-port
SRAMs, running the core at 1.125 GHz (``core_clk``, 889 ps) and the register interface at
400 MHz on the fabric clock (``hclk``).

Ports and registers are listed in the interface description (Rukbat-NR interface). This
document fixes the function, the unit structure, the clocking and the physical plan. Every
rule that the reference model and the testbench need is given here once.

Data format
-----------

A pixel is 10-bit unsigned luma. A stream beat carries six pixels of one line in
``tdata[59:0]``, pixel ``k`` of the beat in bits ``10k+9:10k``, the leftmost pixel first.
Bits 63:60 are zero on the output and ignored on the inputs.

A stripe is 768 pixels wide (128 beats a line) and ``H`` lines high, where ``H`` is the
working copy of ``STRIPE_LINES`` (1 to 4095). Beats arrive in raster order. ``tlast`` marks
beat 127 of every line and ``tuser`` marks beat 0 of line 0. The two inputs carry the same
positions of the ambient (``A``) and flash (``F``) frames.

The output stream carries one beat for every input beat pair of a completed stripe, in the
same format and with the same markers.

Throughput and lag
------------------

The tap-lane count ``LANES`` sets the rate. A pixel takes ``P = ceil(25 / LANES)`` cycles,
so a beat takes ``6P`` cycles and a line ``768P``. The design supports ``LANES`` from 9 to
13 and is built with 9, the value chosen at trial synthesis (see Sizes and margins).

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 13
     - LANES = 9
   * - cycles per pixel ``P``
     - 2
     - 3
   * - cycles per beat (slot period)
     - 12
     - 18
   * - cycles per line
     - 1536
     - 2304
   * - pixel rate at 1.125 GHz
     - 562.5 Mpixel/s
     - 375 Mpixel/s

With both inputs always valid and the output always ready, a full line in mid-stripe must
take at most 2% more than ``768P`` cycles. The output lags the input by at most 12 lines,
set by the line-buffer capacity. At the ports the inputs lead the output by at most 12 lines
and five beats: beat pair ``n`` of a stripe (counted from 0) is taken only when at least
``n - 1,541`` of its output beats have been accepted.

Function
--------

Coordinates are stripe coordinates: ``x`` from 0 to 767, ``y`` from 0 to ``H-1``. Every
reference outside the stripe is clamped to its edge, with
``cx(x) = min(max(x, 0), 767)`` and ``cy(y) = min(max(y, 0), H-1)``.

Block matcher
~~~~~~~~~~~~~

The stripe is divided into 8x8 blocks. Block ``(bx, by)`` covers columns ``8bx..8bx+7`` and
rows ``8by..8by+7``, with ``bx`` from 0 to 95 and ``by`` from 0 to ``ceil(H/8)-1``. Band
``by`` is the row of 96 blocks. For every offset ``(dx, dy)`` with each component in -2..2:

.. code-block:: text

   SAD(dx, dy) = sum over i, j in 0..7 of
                 | A(cy(8by+i), 8bx+j) - F(cy(cy(8by+i) + dy), cx(8bx+j+dx)) |

Rows of the last band past ``H-1`` are clamped, so they repeat row ``H-1``. The vector of
the block is the offset with the smallest SAD. A tie goes to the smaller ``|dx| + |dy|``,
and a remaining tie to the offset that comes first in raster order of ``(dy, dx)``, that is
``dy`` from -2 upwards and then ``dx`` from -2 upwards. SAD values fit 16 bits (at most
64 x 1023).

Known limitation
^^^^^^^^^^^^^^^^

The SAD compares raw flash pixels with raw ambient pixels, as the Statement of Work defines the
matcher (section Function). A flash capture is brighter than the ambient one by a gain ``g``
that changes with the flash light and the surface, so at the true offset every pixel of a block
differs by about ``(g - 1) A``. A nearby flash window that is darker than the true one then
often gives a smaller SAD, and the vector points at it. Where the gain is not uniform inside the
block (a glint, the edge of a cast shadow, saturated flash pixels) or the block is dark enough
for noise to dominate, one gain for the whole block would not remove the error either (design
review, DR-20).

We measured the effect with ``make matcher-rates`` (``model/matcher_hit_rates.py``). It builds
the ``workload`` case of ``model/gen_cases.py`` (seed 1010, one stripe of 32 lines, 384 blocks),
takes the vectors of the reference model and compares them with the offset by which the
generator moved the flash frame. The generator records a class for every block from its
noise-free signals, and a block takes the last class in the table whose rule it meets.

.. list-table::
   :header-rows: 1

   * - class
     - rule
     - blocks
     - vector at the moved offset
     - median gain
   * - plain textured
     - none of the rules below
     - 241
     - 8 (3.3%)
     - 1.94
   * - in cast shadow
     - every pixel in the cast shadow of the flash
     - 7
     - 4 (57.1%)
     - 1.07
   * - dark
     - mean ambient signal below 32 DN
     - 6
     - 2 (33.3%)
     - 1.86
   * - shadow edge
     - some pixels in the cast shadow, not all
     - 6
     - 1 (16.7%)
     - 1.48
   * - glint
     - a glint adds more than 10% to the flash signal of a pixel
     - 83
     - 9 (10.8%)
     - 2.22
   * - partly saturated
     - flash signal above 1023 DN at a pixel
     - 41
     - 0 (0%)
     - 2.96
   * - all
     -
     - 384
     - 24 (6.2%)
     - 1.98

The gain is the mean of the flash window at the moved offset over the mean of the ambient
block. In all 360 missed blocks the chosen flash window is darker than the one at the moved
offset. Only blocks inside the cast shadow, where the flash adds almost no light, have a gain
near one, and they are the only class that is found in most cases. The dark, shadow-edge and
cast-shadow classes hold fewer than ten blocks each in this stripe, so their shares are rough.

The RTL follows the reference model bit for bit whichever vector wins, so this limits image
quality and is not a functional fault. Its effect on the output image has not been measured.
The matcher stays plain SAD in release 1.0. The correction proposed in DR-20 (a gain taken from
finished neighbouring blocks, truncated differences and a confidence rule) is not built.

Windows
~~~~~~~

Output pixel ``(x, y)`` lies in block ``(x div 8, y div 8)`` with vector ``(dx, dy)``. Its
taps are numbered ``t = 5(i+2) + (j+2)`` for ``i, j`` in -2..2, so tap 12 is the centre.

.. code-block:: text

   A(t) = A(cy(y+i), cx(x+j))
   F(t) = F(cy(cy(y+dy) + i), cx(cx(x+dx) + j))

The ambient centre is ``Ac = A(12) = A(y, x)`` and the flash centre ``Fc = F(12)``. Note
that the flash window is clamped twice, first its centre and then each tap, so a window at
the stripe edge repeats the edge pixels exactly as an ambient window does.

Weights and sums
~~~~~~~~~~~~~~~~

For every tap:

.. code-block:: text

   d(t)  = | F(t) - Fc |                              10 bits
   r(t)  = min(d(t) >> RANGE_SHIFT, 63)                6 bits
   w(t)  = (SPATIAL[t] * RANGE[r(t)]) >> 9             7 bits, 0..127
   S_w   = sum of w(t)                                12 bits, at most 3175
   S_A   = sum of w(t) * A(t)                         22 bits, at most 3,248,025
   S_F   = sum of w(t) * F(t)                         22 bits

``SPATIAL`` and ``RANGE`` are the 8-bit tables of the working copy. Each product ``w x A``
or ``w x F`` is below 2^17, and 25 of them are below 2^22, so no table can overflow the
22-bit accumulator.

Divide and blend
~~~~~~~~~~~~~~~~

.. code-block:: text

   shadow   = (Fc - Ac) < SHADOW_THR        signed difference, unsigned threshold
   specular = Fc > SPECULAR_THR

   if S_w = 0:                               out = Ac
   else if shadow or specular or S_F = 0:    out = floor(S_A / S_w)
   else:                                     out = min(1023, floor(Fc * S_A / S_F))

The normal case is the filtered ambient times the flash detail ratio, since the ``S_w``
terms of the two weighted means cancel. ``floor(S_A / S_w)`` never exceeds 1023. The
numerator ``Fc * S_A`` needs 32 bits.

Stripes
~~~~~~~

A stripe starts with a beat pair that carries ``tuser``. The core takes that pair only when
all of the following hold:

- ``CTRL.ENABLE``, as seen on ``core_clk``, is 1, and the stream input is armed (see Framing
  errors);
- the previous stripe has ended, its last output beat has left the output FIFO and no pixel
  is in flight;
- the working copy of the tables is up to date (see Table copy).

The stripe then takes ``H`` lines of input. After the last input beat the last ``min(12, H)``
output lines are produced with the clamped bottom rows (the flush). The join takes no pair of
the next stripe until the flush has ended, and each skid buffer can take two of its beats
before then. When the last output beat of the stripe has been accepted, IRQ_STATUS.STRIPE_DONE
is set.

ENABLE only permits a stripe to start. A stripe in progress always runs to its end with its
working copy, whether ENABLE is cleared during it or ``hresetn`` alone is asserted, and it sets
STRIPE_DONE when it ends. If it ends while ``hresetn`` is low, STRIPE_DONE is set once the reset
and its two settle cycles are over, unless a core reset is seen before then (see Resets). A driver that stops the streams must therefore
wait for STRIPE_DONE of the stripe in progress first.

Framing errors
~~~~~~~~~~~~~~

The stream input checks every joined beat pair against the position that it expects. A pair
is a framing error when:

- the two inputs disagree in ``tlast`` or in ``tuser``;
- ``tuser`` is 1 anywhere but at the start of a stripe, or 0 where a stripe must start;
- ``tlast`` is 1 on a beat other than 127, or 0 on beat 127.

A pair that must start a stripe is checked as soon as both skid buffers hold it and no stripe is
open or flushing, also while ENABLE, COMMIT or the output hold the start back, and a bad one
disarms the input at once.

The failing pair is not written. STATUS.FRAME_ERROR and IRQ_STATUS.FRAME_ERROR are set. The
output ends at the next output line boundary: a line that has started is completed, and no
further line of that stripe is produced. STRIPE_DONE is not set for it.

The stream input is then disarmed. Both inputs keep ``tready`` high and every beat is
discarded, whatever its markers. The input is re-armed only when the core has seen
``CTRL.ENABLE`` low with both skid buffers empty, no ``tvalid`` at either port and the aborted
stripe gone from the output. STATUS.DISARMED and STATUS.FRAME_ERROR then clear, and the next
pair of ``tuser`` beats starts a stripe once ENABLE is set again. We do not resume at the next
``tuser`` beat of each input on its own, because a lost ``tuser`` beat (or a lost last beat,
whose pair carries the other input's ``tuser``) would then pair ambient stripe ``k+2`` with
flash stripe ``k+1``, and every marker would agree from then on.

A core reset leaves the input disarmed in the same way. At power-on ENABLE is 0, so the input
is re-armed within a few cycles of the core reset ending and no step is needed.

The driver recovers from a framing error or a core reset as follows:

1. Stop both input streams. Beats already offered are taken and discarded.
2. Clear CTRL.ENABLE.
3. Poll STATUS until DISARMED reads 0.
4. After a core reset, set CTRL.COMMIT (the tables on ``hclk`` are kept, see Resets).
5. Restart both streams at a stripe start and set CTRL.ENABLE.

Unit structure
--------------

The core has five units and the register slave. Each sits in its own module and has its own
root clock gate.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - stream input and line buffers
     - ``stream_in``, ``line_buffers``
     - skid buffers, join, framing check, position counters, the 15 SRAMs, slot table,
       write interlock
   * - block matcher
     - ``block_matcher``
     - local block windows, SAD engine, vector buffers
   * - window unit
     - ``window_unit``
     - row registers, window taps, output row sequencing, credit-based issue
   * - tap lanes
     - ``tap_lanes``
     - ``LANES`` lanes, adder trees
   * - divide, blend and output
     - ``divide_blend``, ``stream_out``
     - two-pass accumulator, divider, blend, output FIFO
   * - register slave
     - ``ahb_regs``, ``table_copy``
     - AHB-Lite slave and tables on ``hclk``, working copy on ``core_clk``, crossings

Stream input
~~~~~~~~~~~~

Each input passes through a two-entry skid buffer whose ``tready`` comes from a flop and is
held low by the core reset. The join behind the buffers moves a beat pair only when both
buffers hold a beat, so one input may lead the other by up to two beats at the ports. Every
data path at a stream port starts or ends at a flop next to the port.

Line buffers
~~~~~~~~~~~~

Each SRAM holds two stripe lines at six pixels a word, 128 words a line. Consecutive rows
sit in different macros, so a window reads its rows in parallel.

.. list-table::
   :header-rows: 1

   * - bank
     - macros
     - rows held
     - row ``r`` is in macro
     - address of word ``w``
   * - ambient
     - 7
     - 14
     - ``r mod 7``
     - ``128 ((r mod 14) div 7) + w``
   * - flash
     - 8
     - 16
     - ``r mod 8``
     - ``128 ((r mod 16) div 8) + w``

Every macro serves writes, matcher reads and window reads through its single port, following
the wide-word packing of the sensor lane remapper in the reference documents. A fixed slot
table repeats every beat period (``6P`` cycles). It gives each macro one write slot, two
matcher read slots and window read slots (one on an ambient macro, three on a flash macro):

.. list-table::
   :header-rows: 1

   * - slot
     - ambient macro
     - flash macro
   * - 0
     - write
     - write
   * - 2
     - window read
     - window read
   * - 4
     - (free)
     - window read
   * - 6
     - (free)
     - window read
   * - 8
     - matcher read
     - matcher read
   * - 10
     - matcher read
     - matcher read

A flash macro holds both rows ``y-4`` and ``y+4`` of an output row, so it needs two window
slots a beat. The plan kept a third for a window that re-reads words when ``dy`` changes from
block to block. The window unit as built shifts each of its source rows one pixel at a time
and reads every word once, so a change of ``dy`` needs no extra read and slot 6 stays unused
(``ce_in`` low). Read data is registered once behind the macro, so a read issued in slot
``s`` is available in the cycle of slot ``s+2``. Slots not in the table leave the macro
disabled (``ce_in`` low), which saves its clock energy.

The write interlock keeps the lag. Input word ``w`` of row ``r`` may be written only after
output row ``r-12`` has finished with word ``w+1`` of its rows (word 127 after the whole
row). Output row ``y`` reads ambient rows up to ``y+2`` and flash rows up to ``y+4``; the
input row ``y+12`` writes over ambient row ``y-2`` and flash row ``y-4``, which output row
``y`` is the last to use. The input stalls (``tready`` low) when it reaches the interlock.

Block matcher
~~~~~~~~~~~~~

Band ``b`` needs flash rows ``8b-2`` to ``8b+9``. It starts when flash row
``min(8b+9, H-1)`` is being written and trails the write pointer, reading a block's words
only after they are written. It loads the block data from the line buffers into a local
window (ambient 8x8, flash 12 rows by 12 columns) that slides 8 columns a block, about 27
word reads a block through the matcher slots. The engine takes 40 absolute differences a
cycle, one ambient block row of 8 pixels against the 5 ``dx`` offsets, and so needs 40
cycles a block (5 ``dy`` by 8 rows) and 3,840 cycles a band.

Vectors are 6 bits a block (``dx+2`` and ``dy+2``, 3 bits each), double-buffered by band in
flip-flops (2 x 96 x 6 bits). Each buffer has a free flag. The matcher waits until the output
has left band ``b-2`` before it writes band ``b``, and the window waits for band ``y div 8``
before it issues row ``y``.

Window unit and issue
~~~~~~~~~~~~~~~~~~~~~

The window unit produces output rows in order. Row ``y`` may start when all 96 vectors of its
band are ready and ambient row ``min(y+2, H-1)`` and flash row ``min(y+4, H-1)`` have been
written whole. It keeps a sliding set of words for each of the five ambient and nine flash
rows and forms both 5x5 windows of each pixel with the clamping above. Each cycle it hands
``LANES`` taps to the tap lanes, tap ``t`` to lane ``t mod LANES`` in pass ``t div LANES``.

A row that has started waits for nothing but output credits. After a framing error the line in
progress therefore always completes, whichever row the failing pair was in, and a row that has
not started never starts.

The output FIFO holds whole beats. The window issues a pixel only when the FIFO has room for
every pixel in flight, counting credits in pixels: it starts with the FIFO's capacity,
spends one for each issued pixel and gets six back for each beat that leaves the FIFO. The
datapath behind the window never stalls and needs no global stall signal, and ``out_tready``
reaches only the FIFO.

Tap lanes and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane forms ``d``, ``r``, ``w`` and the two products of one tap. A lane whose tap number is
25 or more contributes zero. Three adder trees sum ``w``, ``w x A`` and ``w x F`` over the
lanes each cycle. The accumulator adds the passes of one pixel. It is one cycle, a 22-bit add
and a clear mux, timed at a single cycle with no exception.

Divide and blend
~~~~~~~~~~~~~~~~

The divider is pipelined and takes one division a pixel. One divider serves both cases: the
numerator and divisor are chosen before it (``Fc x S_A`` over ``S_F``, or ``S_A`` over
``S_w``) and the quotient is saturated at 1023. Output pixels are packed six a beat into the
output FIFO.

Registers and table copy
------------------------

The AHB-Lite slave holds the registers and tables on ``hclk`` (see the interface
description for the map). Software writes the tables and then sets CTRL.COMMIT.

At a stripe start the core takes a working copy of ``STRIPE_LINES``, ``RANGE_SHIFT``,
``SHADOW_THR``, ``SPECULAR_THR``, ``SPATIAL`` and ``RANGE`` when CTRL.COMMIT, as seen on
``core_clk``, is 1. A stripe with no copy keeps the set that it had, provided that a copy has
completed since the last core reset. Otherwise the stripe start waits for COMMIT, so the
working copy is always a set that software committed and never one that it is still writing.
The copy uses a four-phase handshake:

1. The core raises its request (``copy_req``).
2. The fabric side sees it through a two-flop synchroniser and two further flops (see
   Events), stops accepting writes to the copied registers (as while COMMIT reads 1) and
   raises its acknowledge (``copy_ack``).
3. The core sees the acknowledge through a two-flop synchroniser and two further flops, loads
   every copied register in that cycle (the data has been still for at least two ``hclk``
   cycles), and drops its request.
4. The fabric side sees the request fall, clears COMMIT and drops its acknowledge. The core
   starts the stripe when it sees the acknowledge low.

The request falls only after the load, so its fall is the core's report that the set has been
captured, and COMMIT clears on nothing else. A request that falls because the core is reset
does not clear COMMIT, and the fabric side opens a copy only while COMMIT is 1, so a request
still crossing from before a fabric reset is ignored. A fabric reset seen by the core during a
copy abandons it, and the stripe start waits for the next COMMIT, because a load near the reset
may have taken tables that were being reset. The core never loads in a cycle in which it sees
the fabric in reset.

After a fabric reset the fabric end opens no copy for six ``hclk`` cycles, so the first copy
after ``hresetn`` rises can open up to six ``hclk`` cycles later than the request alone would
allow. A request that met the reset while it was crossing has then left the four fabric flops
before a new COMMIT can open a copy for it. A COMMIT written in those cycles is kept and taken
by the copy that follows. Release 1.0 lacks this hold-off and can lose a COMMIT written in the
first cycle after a two-cycle ``hresetn`` that met a copy request (design review, DR-29).

A copy of ``STRIPE_LINES = 0`` is refused: the working ``STRIPE_LINES`` keeps its previous
value and the other registers are copied. While COMMIT reads 1 or a copy is open, writes to
the copied registers get an ERROR response and change nothing.

Events
~~~~~~

Stripe done and framing error travel from the core to ``hclk`` as toggles through two-flop
synchronisers. ``CTRL.ENABLE``, COMMIT and the status levels travel as levels through
two-flop synchronisers.

An event sets its IRQ_STATUS bit on the fifth or sixth ``hclk`` edge after the core's toggle
changes, which is one ``core_clk`` cycle after the last output beat is accepted or the failing
pair is found, and ``irq`` follows one ``hclk`` cycle later.

A reset of one domain changes its reset state and clears its toggles, request or acknowledge
on the same edge, and the two signals cross on separate synchronisers. Every received toggle,
request and acknowledge therefore passes two flops more than the other domain's reset state,
and its event is discarded when that reset is seen in the same cycle or earlier. Two signals
whose arrival skew at their synchronisers stays below one period of the receiving clock resolve
at most two cycles apart: one cycle for an edge that falls between their arrivals and one for a
first stage that resolves late. The crossing constraints bound every path from ``hclk`` to
``core_clk`` at 700 ps, which with up to 80 ps of clock skew at each end keeps the skew under
889 ps. Paths from ``core_clk`` to ``hclk`` are bounded at 889 ps, far below the ``hclk``
period, so there the two resolve at most one cycle apart.

Clocks and gating
-----------------

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk
     - hclk
     - scan_en
     - test_mode
   * - func
     - 889 ps
     - 2.5 ns
     - 0
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1

``core_clk`` and ``hclk`` are asynchronous. Every clock gate is an ICG behind the wrapper
``clock_gate``, with its test enable on ``scan_en``.

Root gates stop whole units that have no work. Each unit drives its own gate from a flop
that runs on the free clock, and the enable is the unit's pending work or the core reset:

.. list-table::
   :header-rows: 1

   * - root gate
     - enabled while
   * - stream input and line buffers, with the SRAM clocks
     - a beat waits in a skid buffer or at a port, a stripe is open, or the input is disarmed
   * - block matcher
     - a band is open or waiting to start
   * - window unit
     - a stripe is open and output rows are still owed, or credits are outstanding
   * - tap lanes
     - a pixel is in the lanes
   * - divide, blend and output
     - a pixel is in flight or an output beat is held
   * - table copy
     - a copy is open

A gate never closes on a unit that can still receive an event: a stream input whose gate is
closed holds ``tready`` low. Idle is the state with no input valid and everything drained;
only the clock root, the enable flops, the synchronisers and leakage then consume power.
Synthesis adds fine gates on register enables below the root gates as the leaf drivers, so
no register has more than two gate levels above it.

Power
-----

Standard-cell power at idle must stay within 15% of standard-cell power at full load, both at
TT. The limit is set by the phone's standby budget, so full load must be the activity of a real
capture and not the highest activity that the datapath can reach. Static IR drop is taken at
the worst case instead. Each figure comes from a gate-level run of the testbench over the window
that the run prints:

.. list-table::
   :header-rows: 1

   * - figure
     - testbench run
     - stimulus
     - window
   * - full load
     - ``test=workload``
     - one 32-line stripe of an image-like ambient and flash pair with typical tables, inputs
       always valid and output always ready
     - ``workload_start_ns`` to ``workload_end_ns``
   * - idle
     - ``test=idle``
     - the clocks alone after a drained stripe, no input valid
     - ``idle_start_ns`` to ``idle_end_ns``
   * - static IR drop
     - ``test=workload``
     - a second stripe of the same size and rate, after the first has drained, with
       uncorrelated random pixels and a flat range table
     - ``random_start_ns`` to ``random_end_ns``

The two sustained windows run from the end of output line 1 to the end of line ``H-13`` of
their own stripe. The
image-like pair has smooth shading, slanted edges, texture, and shot and read noise, so
neighbouring pixels are close as in a capture. The flash frame adds a light that falls off
across the stripe, a cast shadow and specular glints, and sees the scene moved by up to two
pixels in regions of 96 columns. Shadow, specular and normal pixels therefore all occur and the
block vectors vary. How far the two stimuli lie apart is listed in Test cases, section Sustained
workloads.

The random stripe is programmed with a flat range table (every RANGE entry 255). With the typical table the
range weight of most taps of a random window is zero, and the tap lanes then switch less
than on the image-like stripe, so random pixels alone are not the worst case of this datapath.
The toggle counts behind this are in the power stimuli record in runs/. Which run draws more
cell power is settled by the gate-level figures. If the image-like stripe draws more, the IR
window no longer covers the worst case and must be changed.

The SRAM power in the IR run is the macro Liberty's own. It gives 1.345 pJ for each clock edge
and 128.9 uW of leakage, about 3.2 mW a macro at 1.125 GHz. In run 06b the fifteen macros drew
47.4 mW of the 92.9 mW in the random-pixel window (sign-off run record in runs/), 3.16 mW each.
That is above the 1.5 mW a macro that the Statement of Work assumes (section Targets). Sign-off
adds no macro power of its own, since that would count the clock energy of the Liberty twice
(design review, DR-13), so the IR figure is conservative for the SRAMs. The Liberty charges the clock energy on
every edge with ``ce_in`` high or low, so the disabled slots (see Line buffers) save nothing in
this figure. The view is typical only (0.7 V, 25 C), so the SRAM power is an estimate.

Resets
------

``core_rst_n`` is asserted asynchronously and released through a two-flop reset synchroniser
on ``core_clk``. All other core flops take the synchronised reset synchronously, because
ASAP7's scan flops have no asynchronous reset. The synchronised reset forces every root gate
open, so every flop sees an edge in reset. In test mode the reset synchroniser passes
``core_rst_n`` straight through.

``hresetn`` may be asserted asynchronously and is released synchronously after a rising edge of
``hclk``, as AMBA AHB-Lite defines it. HREADYOUT is forced high while ``hresetn`` is low. The
rest of the AHB slave takes ``hresetn`` synchronously and directly, so it serves a transfer in
the first cycle after reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - derivation
   * - ``core_rst_n``
     - at least 10 ns and at least 4 ``hclk`` cycles
     - 4 ``hclk`` cycles let the fabric side sample the core reset state at least once. 10 ns
       covers the synchroniser (2 cycles), the gate enable flop and the ICG latch (2 cycles)
       at 889 ps with room.
   * - ``hresetn``
     - at least 2 ``hclk`` cycles and at least 5 ``core_clk`` cycles
     - 5 ``core_clk`` cycles let the core sample the fabric reset state. At the function
       clocks 2 ``hclk`` cycles (5 ns) are the longer.

A reset of one domain alone returns that domain to idle and leaves the other running:

- A core reset empties the pipeline, drops any stripe in progress, returns the working copy
  to its reset values and leaves the stream input disarmed. The next stripe waits for COMMIT.
  The registers and tables on ``hclk`` keep their values. STATUS.CORE_RESET reads 1 while the
  fabric side sees the core in reset.
- ``amb_tready``, ``flash_tready`` and ``out_tvalid`` are gated by the core reset, which is
  asserted asynchronously as soon as ``core_rst_n`` falls (in test mode it follows
  ``core_rst_n`` directly). They are low as soon as ``core_rst_n`` is low and stay low until
  two cycles after the synchronised reset ends. No input beat is taken on an edge at which
  ``core_rst_n`` is low, and no output beat is transferred then.
- A fabric reset returns every register and table to its reset value, drops COMMIT and any
  open copy, and leaves the core's working copy and any stripe in progress untouched. If the
  core was waiting for a copy, the copy is abandoned and the stripe start waits for the next
  COMMIT. No copy opens in the first six ``hclk`` cycles after the reset (see Registers and
  table copy).
- Each handshake end goes idle while either domain's reset is seen, and the core makes a new
  request at the next COMMIT, so neither side waits forever.
- Each toggle receiver keeps its reference through ``hresetn`` and the two settle cycles after
  it. It loads the reference from its synchronised input, with no event, only while it sees the
  core in reset, so a core reset raises no false interrupt. An event (STRIPE_DONE, FRAME_ERROR)
  that the core raises while ``hresetn`` is low therefore sets its IRQ_STATUS bit once the reset
  and its two settle cycles are over, unless a core reset is seen before then, and ``irq``
  follows if the bit is enabled.

Test
----

Full scan uses 8 chains: chains 0 to 6 on ``core_clk`` and chain 7 on ``hclk``. No chain
crosses a domain or ends on a synchroniser's first stage. The scan ports stand in the RTL
with ``scan_out`` tied low, and the flow replaces the flops with scan flops and stitches
them. ``scan_en`` opens every clock gate through its test enable.

Floorplan and clocking
----------------------

The die is a rectangle 1.6 times as wide as high, sized for 54% starting utilization (cells
and macros over the core) from the synthesis of the frozen RTL, and fixed at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands at commit 623f01e. From then on a change to ``rtl/`` needs a
reason from a report, a review finding or a failing test. The frozen synthesis (run 06) has
12,137 um2 of standard cells and 10,534 um2 of macros, which at 54% and 1.6:1 give the outline
that the flow uses from now on:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
   * - die
     - 264.816
     - 165.510
   * - core
     - 260.496
     - 161.190

The core sits 2.16 um inside the die on every side and is snapped to whole sites and rows.

- The flash bank is a row of 8 SRAMs along the north edge and the ambient bank a row of 7
  along the south edge, both from the west edge eastward. Macros are never turned by 90
  degrees, so their pins stay on M4 of a vertical edge. The ambient row is placed R0 or MY
  and the flash row MX or R180, so the clock, enable and address pins at the top of the pin
  edge face the middle band. Each macro keeps a channel of about 8 um on its pin side for its
  input registers and hold buffers.
- The middle band holds, west to east, the input registers and write path, the window row
  registers and row-select muxes with the matcher between the two banks, the tap lanes with
  the core table copy, then the adder trees, accumulator, divider, blend and output stage at
  the east edge.
- The AHB slave, tables and crossings sit in the north-east corner, east of the flash bank.
  Scan and test pins sit on the south edge east of the ambient bank.

Pins: streams in on the west edge, out on the east; AHB-Lite and ``irq`` on the north;
``core_clk`` and ``core_rst_n`` mid-south; scan and test on the south. Signals route on M1
to M7, and M8 and M9 carry the power mesh, whose M9 straps are the block's power pins.

``core_clk`` enters mid-south, climbs a channel between two ambient SRAMs and reaches the
root gates at the centroids of their branches. The SRAM clock pins are taken off the macro
tree and hung on the line-buffer branch about 30 ps ahead of their port registers, which helps
the read path and the macros' 50 ps hold. One or two hold buffers are budgeted on each SRAM
input in the pin channels. Clock buffers and gates may use SLVT.

Sizes and margins
-----------------

Line-buffer capacity
   Output row ``y`` needs ambient rows ``y-2..y+2`` and flash rows ``y-4..y+4`` while the
   input writes row ``y+12``. That is 15 ambient and 17 flash rows, less the one that the
   input overwrites as the output leaves it: 14 and 16 rows, 7 and 8 macros of two lines.

Slot budget
   A flash macro needs 1 write, 3 window and 2 matcher slots, 6 of the 12 (or 18) cycles of
   a beat period. The matcher needs about 27 word reads a block in 40 cycles, against two
   slots on each of 15 macros every beat period.

Matcher deadline
   Band ``b`` starts with flash row ``8b+9`` and takes 3,840 cycles, 2.5 line times at 13
   lanes (1.67 at 9). The window needs it at output row ``8b``, which the 12-line lag puts 3
   line times after row ``8b+9`` starts. The margin is 0.5 line times at 13 lanes.

Accumulator width
   25 x 127 x 1023 = 3,248,025 < 2^22.

Timing
   An SRAM read at SS takes 218 ps, 240 ps with the 10% derate of a typical-only view; wire
   and the row-select mux take about 120 ps, setup 25 ps, uncertainty 27 ps and OCV about
   25 ps, 437 of 889 ps. Logic between flops is held to 600 ps at SS, because a scan flop's
   clock-to-Q (77 to 125 ps), setup, uncertainty and OCV take the rest.

Clock insertion
   Trunk and tree about 230 ps to the farthest sink (about 260 um from the pin), a root gate
   and a fine gate of 45 ps each, about 320 ps against the 350 ps limit.

Cell count
   The plan estimated 58,500 cells at 13 lanes and 50,500 at 9. Trial synthesis at 13 lanes
   gave 95,145 logic cells (buffers and ties aside), and the design is built with 9 lanes (see
   the trial synthesis record in runs/). At 9 lanes a pixel takes three cycles. The synthesis
   of the frozen RTL at 9 lanes has 84,517 logic cells and 7,752 buffers and ties, 92,269 cells
   besides the 15 SRAMs. That is about 1.7 times the 50,000 cells of the Statement of Work and
   of the plan's estimate. The counts by unit below come from the hierarchical netlist of that
   synthesis (``1_2_yosys.v``, from which the outline was sized) through
   ``scripts/count_cells.py`` on the Yosys statistics of the same run. Counting the cell
   instances of each unit's modules in the netlist gives the same figures.

   .. list-table::
      :header-rows: 1

      * - unit
        - instance
        - logic cells
        - buffers and ties
        - logic cells at 13 lanes (trial)
      * - tap lanes
        - ``u_tap_lanes``
        - 26,011
        - 1,847
        - 36,789
      * - block matcher and vectors
        - ``u_block_matcher``
        - 25,599
        - 1,373
        - 25,110
      * - window unit
        - ``u_window_unit``
        - 15,103
        - 2,559
        - 15,136
      * - line buffers
        - ``u_line_buffers``
        - 4,670
        - 152
        - 4,665
      * - divide, blend
        - ``u_divide_blend``
        - 4,469
        - 193
        - 4,775
      * - AHB slave
        - ``u_ahb_regs``
        - 3,737
        - 457
        - 3,760
      * - table copy
        - ``u_table_copy``
        - 3,094
        - 1,060
        - 3,092
      * - stream input
        - ``u_stream_in``
        - 923
        - 46
        - 918
      * - stream output
        - ``u_stream_out``
        - 905
        - 55
        - 894
      * - reset synchroniser
        - ``u_reset_sync``
        - 6
        - 1
        - 6
      * - top level
        - ``rukbat_nr``
        - 0
        - 9
        - 0
      * - total
        -
        - 84,517
        - 7,752
        - 95,145

   The final database of run 06b holds 101,295 cells, after scan stitching, the clock tree,
   hold buffers and repair (own checks record in runs/).

   From run 07 the synthesis script maps register arrays to flops before coarse synthesis and
   keeps registers with equal next states apart (the netlist-to-RTL comparison needs both, see
   the run 07 record in runs/). The RTL is unchanged. That synthesis has 86,801 logic cells and
   7,847 buffers and ties, 2.7% more logic cells than the table above. By unit (same script):

   .. list-table::
      :header-rows: 1

      * - unit
        - logic cells, run 07
        - buffers and ties, run 07
      * - tap lanes
        - 26,865
        - 1,754
      * - block matcher and vectors
        - 26,680
        - 1,590
      * - window unit
        - 15,535
        - 2,530
      * - line buffers
        - 4,667
        - 156
      * - divide, blend
        - 4,406
        - 207
      * - AHB slave
        - 3,734
        - 443
      * - table copy
        - 3,094
        - 1,060
      * - stream input
        - 917
        - 43
      * - stream output
        - 897
        - 54
      * - reset synchroniser
        - 6
        - 1
      * - top level
        - 0
        - 9
      * - total
        - 86,801
        - 7,847
