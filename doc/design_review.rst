Design review
=============

The architecture plan was reviewed before design work by readers who had no
part in it and got only the requirements and the plan. Each finding below
came with a failing case, was checked against the plan and the macro views,
and was fixed in the plan and then in the specification. A second reading of
the plan later added the cases S1 to S4. The last column names the testbench
run (``+test=NAME``) or flow run that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Delay 0 on telescope 0 and 1,023 on telescope 1. A window read straight
       from the 1024-sample line needs samples the line has already
       overwritten, so delays above 928 were unreachable.
     - high
     - The SRAM line is a pure delay (write, then read ``d`` slots back in the
       next cycle), and the overlapped windows are cut from a three-hop
       flip-flop window buffer after the lines.
     - ``workload`` (delays 0, 1023, 1, 512), ``max_delay`` (all 1023)
   * - R2
     - The master issues a NONSEQ write in the first clk_fab cycle after
       HRESETn rises, while a two-stage reset synchronizer still holds the
       slave in reset, so the write is lost with an OKAY response.
     - high
     - The AHB slave and register file use ahb_hresetn directly, which the
       fabric releases synchronously. Its release is timed as an AHB input.
     - ``ahb``, ``reset_fab``; recovery and removal slack in sign-off
   * - R3
     - A core reset alone clears the FIFO read pointer while the write pointer
       stays at 13, so stale words are replayed (and 3 words in the mirror
       case).
     - medium
     - The FIFO is one reset unit. Each side holds its pointer and its copy
       of the other pointer at zero while it sees the other side in reset.
     - ``reset_core``, ``reset_dig``, ``reset_min``
   * - R4
     - Enable and tick right after a core reset with delay 900. The first
       frame reads line words from before the reset, which differ between
       runs and kits.
     - medium
     - A hop is accumulated only once 1,023 samples have been written since
       the last restart before its first sample, so the first integration
       waits for the fill.
     - ``max_delay`` (first integration at hop 32)
   * - R5
     - For bin 0 the paired read took bank 1 address 0, which holds the
       Nyquist bin, so all bin-0 words were wrong when bin 32 carried energy.
     - medium
     - Bin 0 is its own partner. The bank 0 word serves as both operands and
       bank 1 is not read.
     - ``nyquist``
   * - R6
     - The FFT puts the rotator about half a frame behind the scheduler, so a
       commit applied delay and slope to different frames, and the
       accumulator's read-modify-write latency let a new integration read the
       old half.
     - medium
     - Each frame carries a tag (generation, accumulate, clear, last, half,
       first hop) to the accumulator. Every operation carries its own half
       and clear flag, and the host's half swaps after the last write lands.
     - ``commit_every_frame``, ``workload`` (5.0 cycles per bin set)
   * - R7
     - An invalid sample blanked to code 0 enters as -128 after the offset and
       puts half of full scale into bin 0 of that telescope.
     - medium
     - Invalid samples are blanked to 128, which is zero after the offset, and
       counted per telescope.
     - ``blanked``
   * - R8
     - The bank's port 1 address is split over three edges, and the 40 ps
       transition limit on the address and mask pins is beyond any single
       driver at the slow corner.
     - medium
     - Pin registers per pin group inside the wrapper. Placement drives each
       address pin from a buffer and two inverters beside the pin, which give
       0.038 to 0.040 ns at ss at the ninth run's placement; its sign-off
       found no address pin over 0.04 ns at any corner (worst 0.0392 ns at
       ss). The mask pins are tied. Flow and sign-off read the macro Liberty
       with its limit, and no pin is waived.
     - placed-timing run, sign-off electrical check
   * - R9
     - A delay line flush with the core edge leaves its west-edge pins with no
       room for registers, and rows under 14 um get no taps.
     - medium
     - Channels of at least 50 um between every outer macro and the core edge
       as well as between macros.
     - floorplan check in CI, pin access in the first routed run
   * - R10
     - With clk_dig 50 ppm fast against clk_core/5, the scheduler's lag grows
       for 20,000 frames and the plan did not say what happens at the limit.
     - medium
     - A frame whose start would find more than 8 words of the next hop
       already written is skipped and counted in SKIP_COUNT.
     - ``dig_fast`` (clk_dig 1% fast)
   * - S1
     - A delay change reaches the window buffer while a frame built from old
       samples is already scheduled with the new generation, and the next
       frame mixes samples read at both delays.
     - medium
     - Delays switch only at a hop start. A hop records the generation it was
       read at, and a frame is clean only when both its hops agree, so the
       one mixed frame is left out of the integration and its count.
     - ``commit_every_frame``
   * - S2
     - With a commit every frame, a second commit overwrites the slopes that
       an earlier frame in the pipeline still needs.
     - medium
     - A four-entry slope table indexed by the frame's generation, with at
       most one generation change every two hops.
     - ``commit_every_frame``
   * - S3
     - After a digitizer reset alone, old line contents are correlated with
       new samples at the wrong relative delay for about 31 frames. A FIFO
       overflow does the same.
     - medium
     - A digitizer reset seen by the core, or a word carrying the overflow
       flag, aborts the integration, sets a status bit and restarts the fill.
     - ``reset_dig``, ``fifo_overflow``
   * - S4
     - In scan capture all three trees run from clk_core, and a clk_core flop
       feeding a clk_fab synchronizer can race the later clk_fab tree. No
       mode times it.
     - medium
     - A capture mode (test_mode 1, scan_en 0, 20 MHz on clk_core) without
       the crossing exceptions is in the constraints and the sign-off
       configuration, and the clock-mux test inputs join the clk_core tree at
       the latency that aligns the three trees. Hold is repaired in func,
       shift and capture at the fast corner after the tree.
     - capture hold after the tree in ``runs/route_first.rst`` (+0.100 ns with
       wires estimated from placement); both routed sign-off runs timed
       capture on extracted wires. In the rebuild of 51dcd55
       (``runs/signoff_second.rst``) capture hold missed at tt (-0.091 ns)
       and ff (-0.068 ns). In the third full run (``runs/signoff_third.rst``,
       7eadc88), after the hold ECO, capture setup and hold pass at every
       corner (hold +0.060 ns at ff, +0.124 ns at tt); in the fifth
       (``runs/signoff_fifth.rst``, SIGNOFF PASS) capture hold is
       +0.030 ns at ff, +0.056 ns at tt and +0.181 ns at ss
   * - C1
     - The locked cell ceiling of 76,000 lets synthesis reach 114,000 cells
       before the size check fails.
     - note
     - Not changed. The 38,000 cells are an estimate and synthesis settings
       alone move counts by half, so the ceiling only guards against gross
       error. The placed count is measured and reported against 38,000.
     - synthesis and placement records in ``runs/``
