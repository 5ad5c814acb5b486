Seventh full run: clean rebuild of 79e59eb, stopped in the ECO
==============================================================

This run rebuilt the block from a clean checkout of commit 79e59eb with
``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=1``, beside the end of the
sixth run on the same machine. Synthesis gave 35,484 cells (the sixth run's
synthesis of the same RTL gave 35,474). It ran through the detailed routes
and stopped in the ECO stage (``5_3_eco``) after three rounds, at the stage's
own hold guard: ``FLOW FAILED: hold misses by -0.0093 ns in mode shift at
slow``. Antenna repair, the slew stage, sign-off, the project checks and the
hand-off views did not run. The clone took 8e6b0ec (the slew stage) while the
ECO ran; that commit changes nothing up to the ECO.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - global route
     - overflow 88 gcells, all at the SRAM edges; setup +0.100 ns, hold
       -0.064 ns
   * - detailed route
     - 2,671,907 um (sixth run: 2,600,698 um)
   * - ECO, before
     - setup +0.369 ns at ss; hold -1.387 ns at ss in shift and capture;
       clk_core port registers in shift and capture 38 over the 1.5 ns limit,
       worst +2.197 ns (``u_sample_capture/capture_data[2]``); clk_core in
       func 3 over 0.5 ns (+0.530 ns, a twiddle register of stage pair 1);
       246 pins over the slew thresholds, the worst 1.014 ns at the clk_dig
       tree's root (``u_clk_dig_mux/u_cell/X`` into ``delaybuf_0_clk_dig``
       and ``clkbuf_0_clk_dig_tree``)
   * - ECO, rounds 1 to 3
     - 47 port-register moves and 2 clock delay cells (round 1), 213 hold
       cells, 100 buf_8 repeaters; after round 3: hold -0.009 ns at ss and -0.168 ns at tt in
       shift and capture (the sample FIFO's scan inputs), clk_core port
       registers in shift and capture still 54 over 1.5 ns (+1.620 ns), the
       clk_dig root at 0.999 ns and a cosine-ROM net at 1.271 ns at the input
       of an ECO repeater; the stage stopped on the hold miss

Causes read from the databases
------------------------------

- The clk_dig root: the clock mux (a mux2_2) and the two clkbuf_16 that it
  drives stand within 30 um of each other, as in the sixth run, but the
  net between them was extracted at 0.108 pF and 234 ohms, against
  0.029 pF and 128 ohms in the sixth run: its route detours. The detour is
  already in the detailed routes before the ECO (``5_2_droute.odb``): the
  net's wire spans x = 95 to 371 um, mostly on met3, against 303 to 373 um
  in the sixth run, for pins between x = 318 and 372 um. Its global-route
  guide starts at ``delaybuf_0_clk_dig`` (y = 514 um) in the gcell row
  that holds the delay-line SRAMs' top edge (y = 510.6 to 517.5 um; the
  macros end at 511.4 um), runs west on met3 to x = 55 um, beyond delay
  line 0's west edge (60.1 um), climbs on met4 there, and returns east on
  met3 one row up. Clock nets route on met3 and met4 only, and the guide
  fits met4 being unavailable in that row over the macros. With 1.0 ns of
  slew at the mux, every clk_dig register is late, and in shift and capture,
  where the digitizer side runs on the test clock, the capture registers sit
  1.6 to 2.2 ns after the clk_core mean. The ECO gives clock nets repeaters
  only on sink leaves and resizes no clock driver, so it cannot act on this
  net. Not yet changed in the flow.
- The cosine-ROM net: its ECO repeater's input read 1.05 ns after round 2
  and 1.27 ns after round 3, so the chain made that net worse on this
  rebuild. Not yet traced.
- The hold misses at tt in shift and capture (-0.168 ns) stand on the sample
  FIFO's scan inputs, whose clock comes through the same late clk_dig tree.

The run shows that the flow of 79e59eb does not close a rebuild whose routes
differ from the sixth run's, and names the step that fails first.
