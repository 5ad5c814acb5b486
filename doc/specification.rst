Angaran-CORR correlator specification
=====================================

Angaran-CORR is the back end of one optical sub-band of a four-telescope
intensity interferometer. Four 8-bit photocurrent streams arrive at 16 MS/s.
Each telescope is delayed by a programmable whole number of samples, cut into
64-sample windows at 50% overlap and windowed. One streaming FFT transforms two
telescopes at a time, packed as one complex sample. A corner turn collects the
per-bin results of all four telescopes, a phase rotator removes the residual
delay, and the cross-multiplier forms four autos and six baselines per bin,
which are accumulated over an integration for the host to read over AHB-Lite.

The block is implemented on sky130 (sky130hd) at 80 MHz. The same RTL is
synthesized for IHP SG13G2 as the reference, and both netlists must give
bit-identical spectra. The register-level view seen by software and the port
tables are in the interface specification (``doc/interface.rst``). The sizes
below are for the planned FFT length ``FFT_POINTS = N = 64``. Where a rule
depends on N it is written with N, and the values for N = 32 follow.

.. contents::
   :local:
   :depth: 1


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset
     - Logic
   * - clk_core
     - 80 MHz (12.5 ns)
     - rst_core_n, through a two-stage reset synchronizer
     - FIFO read side to the accumulators, integration control, core side of the host bridge
   * - clk_dig
     - 16 MHz (62.5 ns), never faster than clk_core/5 plus 1%
     - rst_dig_n, through a two-stage reset synchronizer
     - sample capture and the FIFO write side
   * - clk_fab
     - 50 MHz (20 ns)
     - ahb_hresetn, used directly
     - AHB-Lite slave, register file, host side of the bridge

The three clocks are asynchronous to each other. rst_core_n and rst_dig_n are
asserted asynchronously and released through a reset synchronizer in their own
domain. ahb_hresetn is released by the fabric synchronously to clk_fab, so the
AHB slave and the register file use it directly, and its release is timed like
any other AHB input. Every domain that must know about another domain's reset
sees it through a reset synchronizer of its own followed by a two-stage
synchronizer, so the flag changes on its own clock and never in the middle of
logic that is not being reset. The flag rises two to three of the observer's
clock edges after the other reset is asserted, and falls four to five edges
after it is released.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Apart from the resets, only single-bit levels and toggles and the Gray-coded
FIFO pointers pass synchronizers, each bit through a two-stage sync_bit. Any
other value is held steady by the side that sends it and taken by the
receiver on a synchronized toggle or pointer, so none of its bits has a
synchronizer.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - How it crosses
   * - FIFO write and read pointers
     - clk_dig, clk_core (both ways)
     - Gray-coded, one sync_bit per bit
   * - FIFO entries
     - clk_dig to clk_core
     - written one clk_dig cycle before the write pointer shows them, and
       read only once the synchronized pointer does
   * - ENABLE
     - clk_fab to clk_core
     - level, one sync_bit
   * - commit toggle, with DELAY, SLOPE, INT_LENGTH and the COMMIT bits
     - clk_fab to clk_core
     - the toggle flips when COMMIT is written. The core loads the bundle from
       the shadow registers through a clock gate in the cycle after it sees the
       flip, and the slave holds writes to those registers while COMMIT reads 1
   * - commit acknowledge toggle
     - clk_core to clk_fab
     - flips when the window takes the bundle, which clears COMMIT
   * - read toggle, with the read address
     - clk_fab to clk_core
     - the address is registered when the toggle flips and held until the
       reply returns. The core loads it through a clock gate in the cycle
       after it sees the flip
   * - read acknowledge toggle, with the reply word
     - clk_core to clk_fab
     - the reply is registered when the toggle flips and held until the next
       request. The fabric side loads it through a clock gate once the
       acknowledge matches its request
   * - done toggle
     - clk_core to clk_fab
     - flips once per completed integration, and a change sets IRQ_STATUS.DONE

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` clears everything in clk_core: the delay-line pointers, the
window buffers' bookkeeping, the scheduler, the FFT and every pipeline valid,
the active configuration (delays 0, slopes 0, integration length 1,
generation 0), all status counters and sticky bits, and the integration state
(no integration, completed half 1, so the first integration writes half 0).
The SRAM contents are not cleared. While the core is in reset the digitizer
side keeps its FIFO write pointer at zero and drops every sample, and the host
side answers every access that needs the core with an ERROR response and
cancels a commit or read in flight (see the interface specification). The
register file keeps its contents, so software must commit again after a core
reset. The first sample passed to the core after a core reset is the one taken
on the clk_dig edge on which the digitizer side's flag falls, the fourth or
fifth after rst_core_n rises.

``rst_dig_n`` clears the capture registers, the sample index and the FIFO write
side. While the digitizer side is in reset the core side keeps its FIFO read
pointer and its copy of the write pointer at zero, takes no samples, aborts an
integration in progress and restarts the fill count (see Integration
control). The core keeps its configuration and counters.

``ahb_hresetn`` clears the AHB slave and the register file (every register to
its reset value, ENABLE to 0, the interrupt cleared). The core sees ENABLE
fall through its synchronizer, which aborts an integration in progress, and the
core side of the host bridge drops a request of the old fabric session. The
core keeps its active configuration and counters, and a commit that the core
had already taken still applies. A done event that the core raises while it
still sees the fabric in reset, or that is still crossing when ahb_hresetn
falls, is dropped: DONE_COUNT counts it, but IRQ_STATUS.DONE is not set.

The sample FIFO and the host bridge are each one reset unit: each side clears
its pointers or handshake state, and its synchronized copy of the other side's
state, while it sees the other side in reset. Neither side therefore resumes
against a stale pointer or toggle.

No port accepts a transfer while the logic behind it is in reset. Samples are
not captured while either rst_dig_n or the core is in reset, tick is ignored
while the core is in reset, and the AHB slave holds ahb_hreadyout high with
an OKAY response while ahb_hresetn is low.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least four periods of the slowest clock
that observes it, with all clocks running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Observed by
     - Minimum low time
   * - rst_core_n
     - clk_core, clk_dig, clk_fab
     - 250 ns (4 clk_dig periods)
   * - rst_dig_n
     - clk_dig, clk_core
     - 250 ns (4 clk_dig periods)
   * - ahb_hresetn
     - clk_fab, clk_core
     - 80 ns (4 clk_fab periods)

Four periods cover the asynchronous assertion of every synchronizer, the two
release stages, and one more cycle for the synchronous clears that follow a
peer's reset. Resets may be applied in any order and overlap freely.

The four-state reset check applies all three together first, as a power-on
reset, and then each alone in the running block. A core reset released before
the digitizer's first reset passes the never-cleared sample index into the
frame scheduler's bookkeeping, which simulation then holds unknown until the
next core reset. Any real power-up value of the index gives a well-formed
stream, so the block itself does not depend on the order.

Modes
~~~~~

In the functional mode ``func``, test_mode and scan_en are 0. In scan shift
(``shift``) both are 1, and clk_core carries the 20 MHz test clock (50 ns).
Two clock multiplexers, selected by test_mode, put clk_core onto the clk_dig
and clk_fab trees, so every flip-flop shifts on one clock. In test mode the
reset synchronizers are bypassed, so each reset comes straight from its port.
Scan capture runs with test_mode 1 and scan_en 0 on the same test clock.


Data path
---------

Sample capture and FIFO
~~~~~~~~~~~~~~~~~~~~~~~

Every clk_dig cycle carries one sample of each telescope: telescope t is
``dig_data[8t+7:8t]``, qualified by ``dig_valid[t]``. The capture register
takes both on each rising edge of clk_dig. A sample whose valid bit is 0 is
replaced by mid-scale, 128, which is zero after the offset, and is flagged as
blanked.

The digitizer side numbers its clock cycles. The reset synchronizer releases
the capture logic on the second rising edge of clk_dig after rst_dig_n rises,
and the sample taken on the third rising edge is sample 0. Every later edge
takes the next index, whether or not the sample is kept, so the numbering
follows the digitizer clock alone. Sample ``i`` belongs to hop
``i >> log2(N/2)`` (a hop is N/2 samples, 32 at N = 64), and is the first
sample of its hop when ``i mod N/2 = 0``. The FIFO word is 54 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - samples of telescopes 3 to 0, after blanking
   * - 35:32
     - blanked flags, one per telescope
   * - 36
     - first sample of a hop
   * - 52:37
     - hop number ``(i >> log2(N/2)) mod 2^16``
   * - 53
     - one or more samples were dropped since the previous word (overflow)

The FIFO has 8 entries of flip-flops, with 4-bit Gray-coded pointers passed
through two-stage synchronizers. If the FIFO is full when a sample arrives,
the sample is dropped and the next word that is written carries the overflow
flag. The core then sets FIFO_OVERFLOW in STATUS and aborts as described under
Integration control. At the nominal rates the FIFO never fills, because the
core reads a word at most every other cycle and words arrive every five. While
the core is in reset the samples are dropped without an overflow flag.

Delay lines
~~~~~~~~~~~

Each telescope t has a 1024x8 SRAM line that only delays. The core pops a FIFO
word at most every other clk_core cycle. For the popped sample of index i it
writes the sample of each telescope at the line's write pointer ``w`` in cycle
c, and in cycle c+1 reads address ``(w - d_t) mod 1024``, where d_t is the
telescope's active delay (0 to 1,023). The write pointer then advances by one.
Delay 0 returns the sample just written, and delay 1,023 the oldest word in
the line, so every delay from 0 to 1,023 is supported. No line ever reads and
writes in the same cycle.

We call the four delayed samples read for index i the *delayed word* i:
telescope t holds input sample ``i - d_t``. Delayed word i keeps the hop
fields of sample i, so hops and frames are always counted on the input stream
while each telescope carries its own delay.

The delays in force change only at the first sample of a hop (see
Configuration generations), so every hop is read at one set of delays.

Window buffer
~~~~~~~~~~~~~

Delayed words are written into a flip-flop window buffer of three hop slots,
3 x 32 words of 4 x 8 bits (3,072 flip-flops at N = 64). Hops take the slots
in turn, in the order they arrive (not by hop number, because 2^16 hop numbers
are not a multiple of three). A word that carries the first-of-hop flag starts
the next slot, unless a frame still has to read that slot (see Frames and the
scheduler). A hop that received fewer than 32 words is marked incomplete,
and its missing words read as 128, so an unclean frame is still
deterministic.

Each slot records, with its hop: the hop number, the configuration generation
its words were read at, whether it is complete, and whether it is *filled*.
A hop is filled when the core had already popped at least 1,023 samples since
its last restart before the hop's first sample (restart: core reset, or an
abort caused by a digitizer reset or FIFO overflow). Every word of such a hop
was read from a line location written after the restart, whatever the delay.

Frames and the scheduler
~~~~~~~~~~~~~~~~~~~~~~~~

Frame h is the 64-word window of hops h and h+1 (delayed words 32h to
32h+63). It is *ready* once all 32 words of hop h+1 have been written, and
*clean* when both hops are complete and filled and were read at the same
configuration generation. Only clean frames are accumulated and counted.

The scheduler starts one frame at a time and feeds the FFT for 160 clk_core
cycles (5N/2). In frame cycle ``c`` (0 to 159) the FFT input is valid when
``c mod 5`` is 0, 1, 2 or 3. Cycles 0 to 79 carry pair (0,1) and cycles 80 to
159 carry pair (2,3), oldest word first: window sample j (0 to 63) of a pair
is presented in cycle ``j + floor(j / 4)`` of that pair's 80 cycles.

A frame can start in the cycle after the previous frame's last cycle, once it
is ready. At that moment the scheduler counts the words already written into
hop h+2. If that lag is more than N/8 words (8 at N = 64), the frame is
skipped: it is not started, SKIP_COUNT increments, and the scheduler waits
for frame h+1. The bound keeps the oldest word of hop h in its slot until
pair (2,3) has read it, with N/8 word times (40 cycles at N = 64) to spare.
The writer reaches hop h+3 no sooner than N/2 - lag words after the frame
starts, and pair (2,3) reads word 0 of hop h N/4 word times after the start.

Words arrive once per word time (five cycles) within the specified clock
rates. A digitizer clock far above 16 MHz would deliver hops faster than the
frames can take them, so the block is specified only for clk_dig up to
clk_core/5 plus 1%. At exact 5:1 rates the lag never grows and no hop is
skipped, except around a digitizer reset. With clk_dig 50 ppm fast against
clk_core/5 the lag grows by N/2 x 50e-6 words a frame, and a hop is skipped
about once in 5,600 frames (6,250 at N = 32).

The bound holds only while hop h+2 is whole. After a hop that ended short, at
a digitizer reset or a FIFO overflow, the next first-of-hop word can arrive
while the frame still needs the slot that it would open. The writer therefore
drops that word and the rest of its hop if the slot holds the first hop of the
frame being started or run and pair (2,3) has not yet read its word 0, or the
second hop and pair (2,3) has not yet read word N/2. Once pair (2,3) has read
word 0 of a slot it stays ahead of the writer, because it reads four words in
five cycles and the writer writes at most one in two. A short hop comes only
with a restart of the fill count, so the dropped hop would never have been in
a clean frame, and it is not counted in SKIP_COUNT.

A hop cut short by a digitizer reset ends with its last word before the
reset. The frames that contain it are started or skipped by the usual rule
(at most two, counted in FRAME_COUNT or SKIP_COUNT) and are never clean.

While the core sees the digitizer side in reset and no frame is ready, the
scheduler runs one empty frame after the last started frame. Every word of it
is missing, so the FFT gets zeros, and it pushes the last frame out of the FFT
so that its integration completes while the digitizer is stopped. The empty
frame is not clean, its tag is never accumulated, and FRAME_COUNT does not
count it. A frame that becomes ready while it runs waits as behind any frame.

Window and packing
~~~~~~~~~~~~~~~~~~

Samples are unsigned. For window sample j of telescope t with input code s:

.. code-block:: text

   x = floor(((s - 128) * w[j] + 128) / 256)          12-bit signed, -2047 to 2032
   w[j] = floor(4095 * 0.5 * (1 - cos(2*pi*j/N)) + 0.5)   12-bit unsigned, j = 0 to N-1

The window is the periodic Hann window, so two overlapped windows add to a
constant. The formula has two exact ties, at j = N/4 and j = 3N/4, where the
argument of the floor is 2048 in exact arithmetic. The table is evaluated in
IEEE double precision, where cos(pi/2) and cos(3*pi/2) are not exactly zero,
so w[N/4] = 2047 and w[3N/4] = 2048, for every N. The reference model and the
window ROM hold these values. ``floor`` is the mathematical floor, which is an arithmetic right
shift in hardware. The FFT input is the complex sample ``x_a + j*x_b`` of the
pair's two telescopes: telescope 0 (pair (0,1)) or telescope 2 (pair (2,3))
as the real part, telescope 1 or telescope 3 as the imaginary part.

FFT
~~~

The FFT is a streaming radix-2^2 single-path delay feedback (SDF) FFT of
decimation in frequency with N points. It takes one complex sample per valid
cycle, and every register in it advances only on a valid cycle, so it stalls
without loss when the input is idle. Its output leaves in bit-reversed order:
output position p of a block (0 to N-1) holds bin ``bitrev(p)`` over log2(N)
bits. The output of a block is complete when the first N-1 samples of the
next block, plus the pipeline's own stages, have been presented. The frames
follow back to back, so this is never a wait in operation, and when the
digitizer stops the scheduler's empty frame pushes out the last one.

The arithmetic is defined on a block of N values ``v[0..N-1]`` (12-bit input)
as follows, and the hardware must give exactly these values:

.. code-block:: text

   size M = N; width = 12
   while M >= 4:                              # one radix-2^2 stage pair
       for every sub-block starting at b = 0, M, 2M, ...:
           for n in 0 .. M/4-1:
               a0, a1, a2, a3 = v[b+n], v[b+n+M/4], v[b+n+M/2], v[b+n+3M/4]
               p0 = a0 + a2                   # first butterfly, span M/2
               p1 = a1 + a3
               q0 = a0 - a2
               q1 = -j * (a1 - a3)            # (re, im) -> (im, -re)
               y0 = p0 + p1                   # second butterfly, span M/4
               y1 = p0 - p1
               y2 = q0 + q1
               y3 = q0 - q1
               if M > 4:                      # twiddle after the pair
                   y1 = twiddle(y1, 2n * N/M)
                   y2 = twiddle(y2, 1n * N/M)
                   y3 = twiddle(y3, 3n * N/M)
               v[b+n], v[b+n+M/4], v[b+n+M/2], v[b+n+3M/4] = y0, y1, y2, y3
       width += 2; M = M / 4
   if M == 2:                                 # odd log2(N): last radix-2 stage
       for b = 0, 2, 4, ...: v[b], v[b+1] = v[b] + v[b+1], v[b] - v[b+1]
       width += 1
   output position p = v[p], rounded:  (v + 2^(r-1)) >> r,  r = log2(N) - 4

   twiddle(y, m) = ((y.re*c - y.im*s + 2^13) >> 14,  (y.re*s + y.im*c + 2^13) >> 14)
   with c = floor(16384*cos(2*pi*m/N) + 0.5), s = floor(-16384*sin(2*pi*m/N) + 0.5)

``>>`` is an arithmetic shift (floor). Every butterfly output grows by one bit,
and a twiddle keeps its input width, so the widths after the stage pairs are
14, 16 and 18 bits at N = 64 (the output is 18 bits, rounded by r = 2 to 16
bits). Nothing saturates or wraps: the Hann window bounds every partial sum.
After a stage pair that has summed ``4^p`` inputs, each component is at most
the sum of ``|x|`` over those inputs times sqrt(2), and the window coefficients
of inputs spaced N/4^p apart add to at most ``4^p/2`` times full scale. At
N = 64 that gives 5,791 (of 8,191), 23,165 (of 32,767) and 92,660 (of
131,071), and at most 23,166 after rounding to 16 bits. The reference model
checks these bounds on every block it computes, and gives the bounds for
N = 32 (5,792, 23,165 and 46,330) as well.

The twiddle index m runs from 0 to 45 at N = 64; the table is generated from
the formula above. The complex multiplications are pipelined (three register
stages), which changes only the latency.

Corner turn
~~~~~~~~~~~

Corner-turn word: the FFT output rounded to 16 bits, real part in bits 31:16
and imaginary part in bits 15:0 (two's complement). Bank 0 holds bins 0 to
N/2-1 and bank 1 holds bins N/2 to N-1. The address is

.. code-block:: text

   address = {frame[1:0], pair, bin mod (N/2)}      (8 bits at N = 64)

where ``frame[1:0]`` counts the frames started by the scheduler, modulo 4, and
``pair`` is 0 for pair (0,1) and 1 for pair (2,3). The FFT writes each output
into the bank of its bin. The four frame buffers use the whole 256-word bank,
so a frame's words are kept for two frames after the bin-set engine has read
them, and no write can meet a read of the same frame. (The plan named a
double buffer, which also works with about 5 cycles to spare. Four buffers
cost no area and remove the race.)

Once the last output of a frame is written, the bin-set engine reads it in 32
bin sets of 5 cycles, bin k = 0, 1, ..., N/2-1. In the first cycle of a bin set
it reads Z[k] of pair (0,1) from bank 0 and Z[N-k] of pair (0,1) from bank 1
(address N/2 - k) on the two banks' read ports, and in the second cycle the
same for pair (2,3). For k = 0 the bank 0 word serves as both operands and
bank 1 is not read (bank 1 address 0 holds the Nyquist bin N/2, which is
dropped). Writes use port 0 and reads port 1, so writes and paired reads never
meet.

Real-input split
~~~~~~~~~~~~~~~~

With ``Z[k] = a + jb`` and ``Z[N-k] = c + jd`` of one pair (``c = a, d = b`` at
k = 0), the spectra of the pair's two telescopes are

.. code-block:: text

   X_A[k] = ((a + c + 1) >> 1)  +  j((b - d + 1) >> 1)      (Z[k] + conj Z[N-k]) / 2
   X_B[k] = ((b + d + 1) >> 1)  +  j((c - a + 1) >> 1)      (Z[k] - conj Z[N-k]) / 2j

with 17-bit sums and 16-bit results. X_A belongs to telescope 0 or 2 and X_B to
telescope 1 or 3. For a real telescope input every component is at most
16,384 in magnitude, because the windowed input is at most 2,048 and the
window coefficients add to N/2 times full scale.

Phase rotator
~~~~~~~~~~~~~

Each telescope has a 16-bit phase slope ``slope_t`` in units of 2^-16 turn per
bin. For bin k the rotation index and coefficients are

.. code-block:: text

   phase = (k * slope_t) mod 65536
   index = phase >> 6                                     (0 to 1023)
   c = floor(16384*cos(2*pi*index/1024) + 0.5),  s = floor(16384*sin(2*pi*index/1024) + 0.5)
   Y.re = (X.re*c - X.im*s + 8192) >> 14
   Y.im = (X.re*s + X.im*c + 8192) >> 14

so Y is X turned by ``+2*pi*index/1024`` radians. The result fits 16 bits
because the magnitude of X is at most 16,380 for a real telescope input and the coefficients
have a magnitude of at most 1. The sine table holds a quarter wave of 257 entries and
the rest follows by symmetry. One complex multiplier serves the four
telescopes in four of the five cycles of a bin set. A frame always uses the
slopes of its own configuration generation (see below).

Cross-multiplication and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bin has 16 product words. With ``Y_t = re_t + j*im_t`` and a baseline
``V_ij = Y_i * conj(Y_j)``:

.. list-table::
   :header-rows: 1

   * - Word
     - Product
     - Bank, address low bits
   * - 0 to 3
     - auto_t, t = 0 to 3: ``(re_t^2 + im_t^2 + 128) >> 8``
     - bank 0, word 0 to 3
   * - 4, 5
     - Re, Im of V_01
     - bank 1, word 0, 1
   * - 6, 7
     - Re, Im of V_02
     - bank 1, word 2, 3
   * - 8, 9
     - Re, Im of V_03
     - bank 2, word 0, 1
   * - 10, 11
     - Re, Im of V_12
     - bank 2, word 2, 3
   * - 12, 13
     - Re, Im of V_13
     - bank 3, word 0, 1
   * - 14, 15
     - Re, Im of V_23
     - bank 3, word 2, 3

.. code-block:: text

   Re V_ij = (re_i*re_j + im_i*im_j + 128) >> 8
   Im V_ij = (im_i*re_j - re_i*im_j + 128) >> 8

The sums are exact (33 bits) before the rounding shift. A product word is at
most 2^20 in magnitude (the squared magnitude of a full-scale bin, 16,384^2,
shifted by 8), so a 32-bit signed accumulator holds at least 2,047 frames of
the largest possible product before it can saturate. Real signals use a small
part of that range.

Bank b holds words 4b to 4b+3 of every bin at

.. code-block:: text

   address = {half, bin[4:0], word mod 4}      (8 bits at N = 64)

The accumulation is a read-modify-write: ``acc = clear ? p : sat32(acc + p)``,
where ``clear`` marks the first frame of an integration and ``sat32`` holds
the 32-bit signed extreme on overflow and sets the sticky bit SATURATED.
Each bank is written on four of every five cycles of a bin set, and the fifth
cycle of its read port is the host readout slot. An address is revisited only
once a frame (160 cycles), so the read-modify-write latency has no hazard.

At N = 64 the 32 bins times 16 words times two halves fill the four banks
exactly. At N = 32 a frame has 16 bins, 80 cycles and 16 bin sets, the bin
field is 4 bits and half the bank is used. At N = 128 the accumulator would
need twice the memory, so 128 needs other macros and the top refuses it at
elaboration.


Frames, configuration and integration
-------------------------------------

Configuration generations
~~~~~~~~~~~~~~~~~~~~~~~~~

The host writes delays, slopes and the integration length to shadow registers
and commits them. The commit crosses to clk_core as one bundle and waits in
the core's pending slot. It takes effect at the first popped sample that starts
a hop and is at least two hops after the previous change of generation,
counting hop starts as the core pops them, across a digitizer reset too
(after a core reset the first change may come at any hop start). From
that sample on, the lines read at the new delays and the 2-bit generation
counter advances. The new slopes are written into entry ``generation`` of a
four-entry slope table, and the new integration length is used from the next
integration start. An integration that starts with the last frame before the
change (frame h-2 for a change at hop h) may use either length. While the core
sees the digitizer side in reset no hop starts, so a pending bundle takes
effect once 5N clk_core cycles (two hops) have passed since the previous
change.

A frame carries the generation of its hops through the pipeline, and the
rotator reads the slope table entry of that generation. At most one
generation change every two hops means at most three generations are live
between the scheduler and the rotator (a frame reaches the rotator about 2.5
hops after its last hop was read), so four entries never overwrite a slope
set that a frame still needs. The frame that straddles the change (one hop at
the old delays and one at the new) is not clean and is left out of the
integration and its frame count. Delays, slopes and integration boundaries
therefore always apply to whole frames.

Integration control
~~~~~~~~~~~~~~~~~~~

The tick input is registered in clk_core, and a tick event is a cycle in which
it is 1 after a cycle in which it was 0. An integration is *armed* by a tick
event while ENABLE is 1, no integration is running, and no frame of an earlier
integration is still in flight. The integration then starts with the first
clean frame that the scheduler starts after the cycle of the tick event. A
tick in the same cycle as a frame start arms for the next frame. Later ticks
are ignored until the block stops integrating. After a core reset a tick
counts once the core sees ENABLE again, when its rise is sampled on the fourth
or fifth clk_core edge after rst_core_n rises or later. A tick held high
through a core reset gives no event.

An integration takes INT_LENGTH clean frames (0 counts as 1). The next
integration starts with the next clean frame, so integrations follow back to
back without a tick. Integration n writes accumulator half ``n mod 2`` after a
reset, and each later integration writes the other half from its
predecessor. Its first frame writes its products with ``clear``. Frames that
are not clean while integrating are counted in DISCARD_COUNT, from the first
frame of an integration until the block stops, also between back-to-back
integrations.

An integration is complete when the last accumulator write of its last frame
has landed. Then, in this order within one cycle: the completed half becomes
the one the host reads, DONE_COUNT increments, INT_FIRST_HOP takes the hop
number of the integration's first frame, and a done event is sent to clk_fab,
where it sets IRQ_STATUS.DONE. If DONE was still set, OVERRUN is set too.

ENABLE falling while an integration is armed but has not started disarms it
without setting ABORTED. An integration in progress is aborted, with ABORTED
set, when ENABLE falls,
when the core sees the digitizer side in reset, or on a FIFO overflow. The two
last also restart the fill count, so the next integration starts only once
every line has been rewritten and the window buffers hold filled hops. An
integration whose last frame was already started when the abort came is not
aborted and completes normally. The aborted integration's products stay in
the half that the host does not read, and the next integration overwrites it.
After an abort the block waits for a new tick, as after ENABLE is set. A
digitizer reset or a FIFO overflow also disarms an armed integration and ends
back-to-back integrations, without ABORTED. The block then waits for a new
tick.

Frame tag
~~~~~~~~~

Each frame started by the scheduler carries a tag: its generation (2 bits),
whether it is accumulated, clear (first of an integration), last (end of an
integration), its accumulator half, and its first hop number. The tag follows
the frame through the FFT, the corner turn and the bin-set pipeline to the
accumulator.

Skipped hops, discards and overruns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A skipped frame is never started, so it is neither accumulated nor counted as
discarded. The integration continues with later clean frames. The host reads
SKIP_COUNT and DISCARD_COUNT, and IRQ_STATUS.OVERRUN tells it that results
were replaced before it acknowledged the previous done.


Throughput and latency
----------------------

Samples enter the FFT on four of every five core cycles, and a bin set of ten
products completes every five. A frame takes 160 cycles (2 us), equal to one
hop of 32 samples at 16 MS/s, so the sustained rate is exactly 5.0 core cycles
per bin set. The testbench prints it as ``FIGURE cycles_per_bin_set``,
measured over the bin sets of the sustained workload.


Memories
--------

Every SRAM sits behind a wrapper in the per-kit layer with one write and one
read port. The wrapper registers address, data and control beside the macro
pins, and registers the read data as soon as it arrives (after the falling
edge on sky130), with no logic in front. A read request presented in cycle c
returns its data in cycle c+3. A write presented in cycle c is seen by a read
presented in cycle c+1 or later. A read and a write of one address in one
cycle are never issued, and the wrapper asserts this.

.. list-table::
   :header-rows: 1

   * - Instances
     - Wrapper
     - sky130 macro
     - IHP macro
   * - u_delay_line0..3
     - sram_delay_line (1024x8)
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - RM_IHPSG13_2P_512x16_c2_bm_bist, two samples a word, bit mask
   * - u_corner_turn_bank0..1
     - sram_bank (256x32)
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - RM_IHPSG13_2P_256x32_c2_bm_bist
   * - u_accumulator_bank0..3
     - sram_bank (256x32)
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - RM_IHPSG13_2P_256x32_c2_bm_bist

On sky130, port 0 of the 1RW+1R macro only writes and port 1 only reads.


Clock gating and scan
---------------------

Clock gates (sky130_fd_sc_hd__sdlclkp, sg13g2_slgcp_1) are instantiated in the
RTL through the clock_gate wrapper, with their test enable on scan_en: the FFT
registers on the input valid, the pipelines on their stage valids, the window
buffer slots on their write enables, the register banks on their write
enables and the SRAM pin registers on their requests. Full scan runs in eight
chains balanced to within one flip-flop, stitched by placement after global
placement. No chain ends on the first stage of a synchronizer. The scan ports
stand in the RTL with scan_out tied low until the flow stitches the chains.

Scan chains
~~~~~~~~~~~

The flow cuts the scan flip-flops by height into eight bands of equal count,
one chain to a band, and walks each band as a serpentine over an even number
of strips about 40 um tall. Every chain therefore starts and ends at the east
edge, where the scan ports are, and the bands take the scan inputs in the
order of their height on that edge. A synchronizer's first stage (``stage[0]`` in
sync_bit and reset_sync) is always followed on its chain by its own second
stage, so it feeds nothing but that flip-flop and never ends a chain. In shift
every flip-flop is clocked by clk_core, the clk_dig and clk_fab trees through
their clock muxes, so the chains need no lockup latches. Hold between chain
neighbours on different trees is repaired at the fast corner.

Capture runs with test_mode 1 and scan_en 0 on the same 50 ns test clock. The
former crossings between the three domains are then paths of one clock from
one tree to another, which the ``capture`` mode of the constraints times for
setup and hold. Resets come straight from their ports in both test modes.

Clock trees
~~~~~~~~~~~

Each clock port drives one clkbuf_16 beside its pin, so the port's driver only
sees a few microns of wire. The trees are built from there:

.. list-table::
   :header-rows: 1

   * - Tree
     - Root
     - Sinks
   * - clk_core
     - root buffer at the clk_core pin
     - every clk_core register, the clk_core clock gates, the SRAM clock pins
       and the test inputs of the two clock muxes
   * - clk_dig
     - output of u_clk_dig_mux
     - sample capture and the FIFO write side, with their clock gates
   * - clk_fab
     - output of u_clk_fab_mux
     - AHB slave, register file and the fabric side of the bridge, with their
       clock gates

Every sdlclkp output starts a subtree of its own. The gates are sinks of the
upper tree, clustered up to eight within 150 um, and the registers on the
ungated branches are delayed to the latency of the gated ones, so a gated and
an ungated register of one clock arrive together. Leaves drive up to 20
registers within 60 um, from clkbuf_4, clkbuf_8 and clkbuf_16, and clock wires
are estimated on met3 and met4.

The SRAM clock pins (clk0 and clk1 of all ten macros) are left off the net
while the tree is built. Each is then joined to the ungated leaf of the
clk_core tree that is nearest to it and whose registers sit close to the mean
register latency, one nanosecond off the mean weighing as much as 2 mm of
wire. The macros are therefore clocked at the flip-flops' mean arrival, within
the spread of one leaf. Their address and data registers sit beside the pins
and their read data is registered at the next rising edge, so both sides of
every SRAM path see about the same clock.

The clock muxes' test inputs are also left off while the tree is built. Each
is then joined to the ungated net of the clk_core tree whose latency, plus the
depth of the mux and of the tree below it in the functional mode, comes
closest to the mean clk_core register latency. In shift and capture the
registers of all three trees are then clocked at about the same time, and
hold repair between the trees only covers their spread. Port budgets count
from the mean register arrival of their clock on the built tree.

Every clock pin must see at most 150 ps of slew at the typical corner. The tree
builder leaves some registers on upper-level nets and some gated branches of a
few spread-out registers on one buffer, so after the tree, and again on the
global routes, each clock pin over 0.25 ns at the slow corner is moved behind a
clkbuf_8 at the centroid of such pins in its 80 um bin of the die. This adds
one buffer delay to those pins, which timing repair then absorbs.


Sizing
------

FFT_POINTS (32, 64 or 128) is the sizing parameter, and the window, the corner
turn depth and the accumulator depth follow it. The planned size is about
35,000 synthesized cells and 38,000 to 42,000 placed with the tree, scan and
repair. The counts of the first synthesis at 64 and 32 are recorded in the
implementation notes (``doc/implementation.rst``) with the choice they led to.


Floorplan
---------

The outline is a 1.5:1 rectangle, wider than tall. Utilization is the placed
standard-cell area (taps, tree and repair buffers included, fill and decap
excluded) plus the macro area, over the core area less the keep-out. The ten
macros take 1.957 mm2 (four 455.3 x 446.46 um delay lines and six
479.78 x 397.5 um banks). The outline is fixed at RTL freeze from the first
full pass at 46% utilization, and is provisional until then. The derivation
with the measured cell area is kept in the implementation notes.

The data flows from south to north through three macro rows, each macro
taking data in at its south edge and giving it out at its north edge
(orientation R0):

.. list-table::
   :header-rows: 1

   * - Tier, bottom to top
     - Contents
   * - bottom channel
     - sample capture and FIFO at the west end, write buses to the delay-line south edges
   * - delay-line row
     - four delay lines side by side from the west edge, clear of the keep-out
   * - lower logic
     - window and FFT, fed from the delay lines' north edges
   * - corner-turn row
     - two banks at mid-width, logic on both sides joining the two logic tiers
   * - upper logic
     - real split, rotator, cross-multiplier and the accumulator adders, under the accumulator banks
   * - accumulator row
     - four banks toward the east, the host interface in the north-west corner beside them
   * - top channel
     - read-data registers at the accumulator north edges, readout bus to the host interface

Channels between macros, and between every outer macro and the core edge,
start at 50 um, wide enough for rows with taps and for the pin registers.
The keep-out is a square at the lower-right corner, a quarter of the block
height on a side, with no rows, a placement blockage, and routing blockages on
li1 to met3. Signals route on met1 to met4. The power grid has met1 rails,
met4 straps in the logic areas and met5 straps across the whole block, over
the macros and the keep-out. The block's supply pins are the met5 straps.

Pins: samples, clk_dig and rst_dig_n on the west edge; clk_core and rst_core_n
on the west edge at mid-height; AHB, clk_fab, irq_done and tick on the north
edge; test ports on the east edge above the keep-out.


Timing
------

Every stage must fit 12.5 ns at ss_100C_1v60 with 375 ps of setup
uncertainty, 5% derates (10% on the typical-only SRAM views) and scan
flip-flops, which leaves about eight full-adder delays. Multipliers have three
pipeline stages, every adder of 24 bits or more has a stage of its own, the
twiddle and sine tables are registered, and every bus that crosses or rounds
a macro is registered at both ends. The constraints are written by clock and
interface, with the port budgets taken from the mean clock arrival. Crossings
keep a bound (set_max_delay -ignore_clock_latency with set_false_path -hold),
and nothing is a blanket exception.


Verification
------------

The reference model (``model/``) implements this specification bit for bit at
the level of frames and integrations, and generates the testbench's stimulus
and expected results into ``tests/cases/``. The self-checking testbench
(``tb/``) drives the ports as the interface specification describes and
compares every result word read over AHB with the model. Its runs are listed
with what each covers in the testbench's own file header and in the design
review table.

Reset tests
~~~~~~~~~~~

The reset runs hold the block to the rules under Reset of one domain alone and
Minimum reset lengths. Each reset is first applied alone while samples stream
and an integration runs, with the first access issued in the first clk_fab
cycle after the release. reset_min then applies every reset at its minimum
length, alone and all three together, from a state drawn from its seed, and
sweeps the resets over the transfers between the clocks. A crossing's
transfer runs from the flip of its toggle or pointer through the two
synchronizer stages and the receiver's copy register to the event that the
receiver takes from it, and the sweeps assert a reset in every one of those
cycles.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Run
     - What it checks
   * - rst_core_n alone in mid-traffic
     - reset_core
     - A 500 ns reset at hop 62, in the second integration. While it is low,
       STATUS, a result word and COMMIT get ERROR, and CONTROL and COMMIT are
       answered normally. After it STATUS shows no sticky bit and no
       integration, the fabric registers are unchanged, and the integrations
       from a new commit and tick match the model (first hops 32 and 95).
   * - rst_dig_n alone in mid-traffic
     - reset_dig
     - A reset of 25 samples at hop 62, in the second integration. While it
       is low STATUS shows ABORTED and no integration, and CONTROL is served.
       The numbering and the fill then restart, and the next integration
       matches the model (first hop 32 of the new numbering).
   * - ahb_hresetn alone in mid-traffic
     - reset_fab
     - A reset of three samples at hop 62, during an integration. Every
       fabric register then reads its reset value and irq_done is low, while
       the core sees ENABLE fall, sets ABORTED and keeps DONE_COUNT. The
       integration after a new enable and tick matches the model (first hop
       66).
   * - Access in the first cycle after rst_core_n
     - reset_core, reset_min
     - Core reads are issued in the first clk_fab cycle after every release.
       They may get ERROR only while the host side still sees the reset (up
       to seven clk_fab cycles). In the sweeps of reset_min they alternate
       between DONE_COUNT and STATUS, so a stale reply would show as the other
       register's value.
   * - Access in the first cycle after rst_dig_n
     - reset_dig, reset_min
     - A core read and a register write in the first clk_fab cycle after the
       release are served normally. The sample on the third clk_dig edge is
       sample 0, which the model's spectra after the reset depend on, and
       the first sweeps of reset_min count the blanked samples after each
       release exactly.
   * - Access in the first cycle after ahb_hresetn
     - reset_fab, reset_min, ahb
     - A write and a read of DELAY3 in the first clk_fab cycle after each
       release in reset_fab and ahb, and after most of those in reset_min.
       reset_min also issues a commit and six core reads from each of
       the first six clk_fab cycles after the release, at five phases of
       clk_fab against clk_core, while the core may still see the fabric in
       reset. Every read must return its own register.
   * - Each reset at its minimum length, alone, from a random state
     - reset_min
     - 25 core and 25 digitizer resets of 250 ns, released at 2.5 ns steps
       across a clk_dig period, after random shadow registers, INT_LENGTH,
       IRQ_ENABLE and ENABLE, a commit left pending, a random tick and random
       core reads. Each is followed by an exact count of blanked samples and a
       new commit, and each core reset by the core's reset values. 113
       ahb_hresetn pulses of exactly four clk_fab periods follow in the sweeps
       below.
   * - All three resets together at their minimum lengths
     - reset_min
     - 13 releases of all three resets together, at 5 ns steps across a
       clk_dig period, with the reset values and blank counts after each.
       The model's case then applies the three together just before hop 213,
       and the integration after them matches the model.
   * - A reset in each cycle of a FIFO pointer transfer
     - reset_min
     - The core and digitizer resets above are asserted at 2.5 ns steps
       across a clk_dig period while words pass through the FIFO, which meets
       both Gray pointers in every stage of their synchronizers. A release
       cannot meet a pointer in flight, because both pointers stay at zero
       until both sides have seen the release. After a core reset the write
       side waits for its flag to fall, and after a digitizer reset its first
       write comes on the third clk_dig edge, when the core has already seen
       the release.
   * - A reset in each cycle of a commit or read handshake
     - reset_min
     - rst_core_n is asserted at 2.5 ns steps over the 220 ns of a clearing
       commit followed by a STATUS read (88 points), and ahb_hresetn in each
       of the 12 clk_fab cycles after the commit, at five phases against
       clk_core (60 points). Together they meet the request and acknowledge
       toggles in every stage. After each, six alternating core reads return
       their own registers, COMMIT reads 0 and the next clear is taken. After
       ahb_hresetn the clear must also take effect (BLANK_COUNT3 falls).
   * - A reset in each cycle of a done toggle
     - reset_min
     - One-frame integrations complete once a hop. ahb_hresetn is asserted in
       each clk_fab cycle from 13 before to 2 after the edge on which irq_done
       rises, and at seven 2.5 ns steps inside the cycle in which the toggle
       flips. rst_core_n is asserted in five of those cycles and at two
       points inside that cycle. IRQ_STATUS and DONE_COUNT are read every
       hop. Only the completion at the reset may go without DONE, OVERRUN
       never sets, and the block starts again from a tick on the same hop
       grid.
       After a core reset no done event appears while the lines fill, and the
       first completion reads DONE_COUNT 1.
   * - A digitizer reset just after a frame starts
     - reset_dig
     - One-frame integrations run back to back on random samples (case
       dig_stop). rst_dig_n is held low for 250 ns from 3 to 10 samples into
       hop 43, and the stream restarts at sample 0 each time. Frame 41 starts
       up to N/8 words into hop 43, which the ports do not show. Where it had
       started, its integration must complete without ABORTED and all 512
       result words must equal the model's products of frame 41. Where the
       core saw the reset first, frame 40's integration must be the last and
       match the model. At least one phase must reach the first case.
   * - Commits while the digitizer is in reset
     - reset_dig
     - With rst_dig_n held low, a bundle is committed and taken, a second
       COMMIT follows with a write of DELAY0 right behind it, and a third
       COMMIT, equal to the second, with a write of DELAY1 behind it. Each
       write must complete within 5 us of its COMMIT's address phase (the
       two-hop spacing of bundles plus the crossings) with rst_dig_n still
       low, and COMMIT must then read 0. After the release the integrations
       run two frames (first hops 32 and 34) at delay and slope 0, which the
       last bundle set. ENABLE falls after the second completion, and bins 0,
       1 and 31 of the last completed integration (first hop 34, or 36 if its
       last frame had started) match the model.
   * - A digitizer stop after a frame has started
     - reset_dig
     - One-frame integrations as above, with rst_dig_n held low for 40 us
       from 12 samples into hop 43. The integration of frame 41 must complete
       within four hops of the end of hop 42 while rst_dig_n is still low,
       with INT_FIRST_HOP 41, no ABORTED and all 512 words equal to the
       model's. Ten hops after the release DONE_COUNT must not have moved.

Logic that no port stimulus reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check draws faults from every module. A few of them change nothing
that the ports can show in a run of any practical length. They are listed
here, so that a survivor in this table is expected and one outside it is a
gap in the testbench.

.. list-table::
   :header-rows: 1

   * - Logic
     - Reason
   * - DONE_COUNT bit 31
     - DONE_COUNT counts completions modulo 2^32 and is cleared only by a core
       reset and by COMMIT[1]. Bit 31 first rises at the 2^31st completion.
       An integration takes at least one 2 us frame, so this needs at least
       4,295 s of operation (3.4 x 10^11 clk_core cycles). The testbench
       checks the increment on the low bits only.
   * - Cross-multiplier operands beyond 16,384 in magnitude
     - Every rotated component stays between -16,380 and 16,380. Bin 0 is
       never rotated and is bounded by the real split, and the other bins
       stay near 10,500 or below for 8-bit samples. The Booth digits that
       only a larger operand produces therefore never occur (for example
       bits 15:13 = 101 in the top digit of the auto lane). The most negative
       component that the reference model gives in a search over bin 0 and
       full-scale sign patterns at every bin, phase and rotation is -16,376.
       The search is not a proof.
   * - The value of a missing word in the window buffer, and the hop lengths
       that the scheduler keeps for a running frame
     - Only a hop that received fewer than 32 words has missing positions,
       and a frame with such a hop is not clean. A clean frame has both slots
       complete, so both kept lengths are 32. The FFT output of a block
       depends only on that block's 64 samples, and the corner turn drops
       every frame that is not accumulated, so neither value can reach a
       product or a counter.
   * - The FFT fill length after a core reset
     - The FFT marks its output valid 74 valid input cycles after a core
       reset. These cycles fall in the first frame after the reset, which is
       never clean, because no hop is filled until 1,023 samples have been
       popped. The corner turn counts blocks on position 63, so a longer fill
       that still ends inside the first block changes nothing at the ports.

The FIFO's hop-number bit 15 is reached by fifo_overflow, which runs the
digitizer alone past hop 0x9010 and then moves the first word of a hop
through all eight FIFO entries with core resets released at successive
samples.
