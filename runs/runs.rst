Runs
====

One row per run that decided something. WNS, TNS and hold are at the slow
(setup) and fast (hold) corners of the stage reached, with ideal clocks before
the clock tree. The record of each run is in the file named in the last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - first synthesis, 88,438 cells
     - placement
     - -0.043
     - -0.078
     - -0.231
     - not run
     - not run
     - 762,555
     - place_trial.rst
   * - adder cells, first RTL
     - placement
     - -2.524
     - -61.9
     - -0.220
     - not run
     - not run
     - not recorded
     - place_trial.rst
   * - adder cells, pipelined RTL, 35,418 cells
     - placement
     - +0.594
     - 0
     - +0.039
     - 12 gcells on met2 (trial global route)
     - not run
     - 603,206
     - place_trial.rst
   * - first full pass, scan chains and designed trees
     - detailed route, antenna rounds
     - -2.259 (global routes; +0.153 after the tree)
     - -155.6
     - -1.479 (global routes)
     - 197 gcells at SRAM edges, 12 elsewhere
     - 0 router markers before antenna repair
     - not recorded
     - route_first.rst
   * - clean placement of f4b9c2f, chains ending on resettable flip-flops
     - placement
     - +0.616
     - 0
     - -0.226 (before the tree)
     - not run
     - not run
     - not recorded
     - README (CI placement)
   * - rebuild of e107a15
     - global route (stopped)
     - not recorded
     - not recorded
     - not recorded
     - 211 gcells at SRAM edges, 68 west of u_delay_line0
     - not run
     - not recorded
     - route_second.rst
   * - rebuild of 2fa05d8, registered rotator select and window writes
     - global route (stopped, GRT-0232 in repair)
     - -1.162 (global routes; +0.211 after the tree)
     - -18.7
     - -0.825 (global routes)
     - 96 gcells, all at SRAM top edges
     - not run
     - not recorded
     - route_second.rst
   * - rebuild of 080550f, clock-pin slew buffers, repair on global routes
     - detailed route (running)
     - +0.068 (global routes after two repair rounds; -1.337 before)
     - 0
     - +0.077 (global routes after repair; -1.217 before)
     - 157 gcells, all at SRAM edges
     - not run
     - not recorded
     - route_second.rst
   * - first full sign-off run, rebuild of 52cdbaa (outline from measured growth)
     - GDS and every sign-off check
     - +0.662 (extracted, ss)
     - 0
     - -0.137 (tt), -0.072 (ff)
     - 59 gcells, all at SRAM edges
     - DRC and LVS pass; 2 antenna nets
     - 693,108
     - signoff_first.rst
   * - second full sign-off run, rebuild of 51dcd55 (ties, tree wire buffers, hold at tt)
     - GDS and every sign-off check
     - +0.761 (extracted, ss)
     - 0
     - -0.091 (tt), -0.068 (ff)
     - 88 gcells, all at SRAM edges
     - DRC, LVS and antennas pass
     - 711,226
     - signoff_second.rst
   * - third run, try 1 (800 um tree buffers, split tree nets, port taps, RESOVER wire RC)
     - global route
     - +0.092
     - 0
     - +0.100
     - 67 gcells, all at SRAM edges
     - not run
     - not recorded
     - signoff_third.rst
   * - third run, try 2 (gates resized on slow outputs)
     - global route
     - +0.028
     - 0
     - +0.100
     - 82 gcells, all at SRAM edges; 56 slew misses
     - not run
     - not recorded
     - signoff_third.rst
   * - third run, try 3 (last electrical repair after hold)
     - global route, stopped at the timing gate
     - +0.022
     - 0
     - -0.253 (tt)
     - 78 gcells, all at SRAM edges
     - not run
     - not recorded
     - signoff_third.rst
   * - third full sign-off run, 7eadc88 (800 um tree, RESOVER wire RC, hold ECO)
     - GDS and every sign-off check
     - +0.629 (extracted, ss)
     - 0
     - +0.060 (ff), +0.124 (tt)
     - 78 gcells, all at SRAM edges
     - DRC, LVS and antennas pass
     - 702,988
     - signoff_third.rst
   * - clean rebuild of 7a2e4eb, and of ed3b144
     - tree stage (stopped)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not recorded
     - signoff_fourth.rst
   * - ECO trial on the third run's routed database (65eaad0 ECO)
     - ECO, one round
     - +0.629 (extracted, ss)
     - 0
     - +0.063 (ff)
     - not run
     - 0 router violations
     - not recorded
     - signoff_fourth.rst
   * - clean rebuild of a87ad23
     - global route, stopped at the timing gate
     - -0.487
     - -2.411
     - +0.100
     - 95 gcells at SRAM edges, 6 elsewhere
     - not run
     - not recorded
     - signoff_fourth.rst
   * - tree-stage trial of the delay-chain trim, on the placement of a87ad23
     - tree stage
     - +0.101 (-0.933 before repair; -1.620 without the trim)
     - 0
     - +0.096 (-1.021 before repair; -1.654 without)
     - not run
     - not run
     - not recorded
     - signoff_fourth.rst
   * - clean rebuild of 9c5baf4 (fourth run)
     - sign-off: OPEN, clocks (clk_fab port skew 0.844 ns) and electrical (11 pins up to 0.799 ns at ss) open
     - +0.614 (sign-off, ss; +0.674 before the ECO)
     - 0
     - +0.059 (ff, sign-off; +0.007 before the ECO)
     - 92 gcells, all at SRAM edges
     - DRC, LVS and antennas pass
     - 697,829
     - signoff_fourth.rst
   * - clean rebuild of b8ce0e3 (fifth run; ECO from dfbfb50)
     - sign-off: PASS
     - +0.632 (sign-off, ss; +0.656 before the ECO)
     - 0
     - +0.030 (ff, sign-off; -0.039 before the ECO)
     - 78 gcells, all at SRAM edges
     - DRC, LVS and antennas pass
     - 696,427
     - signoff_fifth.rst
   * - clean rebuild of bd9d4a0 (the release's flow)
     - sign-off: FAIL, electrical (8 pins up to 0.959 ns at ss) and antenna (1 net at an SRAM pin)
     - +0.398 (extracted, ss, after the ECO)
     - 0
     - +0.067 (ff, after the ECO)
     - 93 gcells, all at SRAM edges
     - antenna: 1 net over the ratio
     - not recorded
     - signoff_fifth.rst
   * - clean rebuild of 01c9eaa (sixth run; ECO from 1c6869f, antenna repair from 79e59eb, slew stage from 8e6b0ec)
     - sign-off: PASS (first sign-off at 79e59eb: FAIL, electrical, 8 pins of one net up to 0.761 ns at ss)
     - +0.748 (sign-off, ss; +0.737 before the ECO)
     - 0
     - +0.019 (ff, sign-off, shift and capture; -0.016 before the ECO)
     - 71 gcells, all at SRAM edges
     - DRC, LVS and antennas pass
     - 700,262
     - signoff_sixth.rst
   * - clean rebuild of 79e59eb (seventh run)
     - ECO: stopped after 3 rounds, hold -0.009 ns at ss in shift; clk_dig root at 1.0 ns of slew
     - +0.384 (extracted, ss, after the ECO; +0.369 before)
     - 0
     - -0.090 (ff, after the ECO; -0.168 at tt; -0.536 at ff before)
     - 88 gcells, all at SRAM edges
     - not run
     - not recorded
     - signoff_seventh.rst
   * - clean rebuild of bdd8a13 (eighth run; ECO from 9cd83ba, antenna stage from 0e65d14, slew stage, final views and sign-off at 8daa276), first layout of the digitizer-reset mends and SRAM address chains
     - sign-off: SIGNOFF PASS (ECO, antenna and slew stages each stopped once, and a first sign-off failed on an open net, two SRAM output capacitances and one clock leaf at tt, before the flow handled them)
     - +0.599
     - 0
     - +0.051 (ff)
     - 0 on every layer
     - DRC, LVS and antennas pass
     - 714,892
     - signoff_eighth.rst
   * - clean checkout of 61aeac7 (ninth run; slew stage, final views and sign-off at a5636bf, which changes only the slew stage), one ``make signoff``
     - sign-off: SIGNOFF PASS (no stage started twice; the slew stage repaired five host-bridge clock pins in one round)
     - +0.837
     - 0
     - +0.013 (ff)
     - 0 on every layer
     - DRC, LVS and antennas pass
     - 708,309
     - signoff_ninth.rst
   * - clean checkout of 4c0cd36 (second rebuild, flow of a5636bf, its own synthesis), slew stage then rerun at a7e11f1
     - sign-off: SIGNOFF FAIL on clk_core port registers (0.642 ns against 0.5) after the slew stage buffered a clock gate; after the rerun, clocks, slack, electrical and parasitics pass (0.443 ns), the rest not run
     - +0.568
     - 0
     - +0.008 (ff; +0.007 after the rerun)
     - 0 on every layer
     - DRC, LVS and antennas pass in the first sign-off; not run after the rerun
     - 708,691
     - signoff_ninth.rst
   * - clean checkout of f082cf4 (rebuild A), ECO rerun at e03fde7
     - ECO: four clk_core port registers over 0.5 ns (+0.626 ns); after the rerun none (+0.481 ns); antenna stage stopped (DRT-1231, then DRT-0206)
     - +0.101 (global route)
     - 0
     - +0.100 (global route)
     - 0 on every layer
     - not run
     - not recorded
     - rebuilds_c84d1f4.rst
   * - clean checkout of f082cf4 (rebuild B), 6 threads
     - ECO, stopped: nine clk_core port registers up to +1.517 ns before it, five after its first round
     - +0.003 (global route)
     - 0
     - +0.100 (global route)
     - 0 on every layer
     - not run
     - not recorded
     - rebuilds_c84d1f4.rst
   * - clean checkout of c84d1f4 (rebuild C), ECO rerun at 42835a6
     - ECO failed: clk_fab mux output 0.782 ns at ss; in the rerun the net took a clock buffer
     - +0.077 (global route)
     - 0
     - +0.100 (global route)
     - 0 on every layer
     - 0 router violations after detailed route
     - not recorded
     - rebuilds_c84d1f4.rst
