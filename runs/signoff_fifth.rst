Fifth full run: clean rebuild of b8ce0e3, SIGNOFF PASS
=====================================================

This run rebuilt the block from a clean checkout of commit b8ce0e3 with
``make signoff SIGNOFF_RECORD=1 FLOW_THREADS=8``, restarted twice at the ECO
stage. Synthesis, floorplan,
placement, the clock trees, global and detailed routing ran at b8ce0e3 (the
stages up to the detailed routes have not changed since). The ECO stage was
stopped twice and started again on the same detailed routes with a changed
``eco_hold.tcl``; the run that completed used dfbfb50's ECO, and the clone
then took 7492c75 (the emptied pending list) before antenna repair, fill,
the final views and sign-off. The flow files of 7492c75 and of bd9d4a0 and
later are those of dfbfb50.

``signoff run`` gave **SIGNOFF PASS at correlator**, with every check that
applies passing and no pending row.

.. image:: route_b8ce0e3.png
   :width: 480
   :alt: Routed layout of the fifth full run: delay lines along the bottom, corner-turn banks in the middle, accumulator banks along the top, keep-out at the lower right

What changed since the fourth run, and why
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cause it answers (fourth run)
   * - b8ce0e3
     - placement: a clock gate that clocks port registers, with at most 32
       registers, moves to its registers' median once the timing-driven
       placement is done, and each of its port registers farther than
       300 um from that median joins it (``gather_port_gates`` in
       ``place.tcl``; report ``3_place_port_gates.rpt``)
     - clk_fab port skew 0.844 ns and the last clock slews (0.819 ns): the
       placer had set the four telescope delay gates at y = 1,350 um beside
       their enable logic, with nine of each gate's ten shadow registers at
       the bottom edge and the tenth beside the gate; the tree builder put
       each gate half-way down, so each subtree crossed 640 um one way and
       830 um the other
   * - 9fc5966
     - ECO: clock nets over the slew threshold get a clkbuf_16 repeater
     - the ECO's slew repair skipped clock nets
   * - de54157
     - ECO: pins on nets that break the antenna rule on the ECO's routes are
       repaired from 0.5 ns at ss, against 0.65 ns elsewhere
     - ``net4164``: 0.611 ns after the ECO, 0.799 ns at sign-off once antenna
       repair had routed it again with three diodes
   * - dfbfb50
     - ECO: only sink leaves among clock nets take a repeater, and only from
       the plain threshold
     - the first ECO try of this run (below)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - 5 gates and 9 cells moved by ``gather_port_gates``: the four
       telescope delay gates with one shadow register each (from y = 1,334
       to 1,351 um down to the registers' median at y = 47 to 50 um), and
       the read gate of delay line 3 (from y = 513 to 52 um); setup +0.580 ns
       with ideal clocks
   * - tree stage
     - mean register latency at ss, estimated: clk_core 4.728 ns, clk_fab
       3.696 ns, clk_dig 3.210 ns (fourth run: 4.905, 3.369, 3.150); 17
       port-register or gate moves, none on clk_fab (fourth run: 45, among
       them 20 shadow registers 0.30 to 0.59 ns late); delay-chain trim 3 of
       6 clk_core delay buffers; setup -1.088 ns and hold -1.311 ns before
       repair, +0.066 and +0.097 ns after; +0.202 and +0.100 ns after the
       test modes' hold repair
   * - global route
     - setup +0.105 ns, hold +0.100 ns; overflow 78 gcells, all at the SRAM
       top edges
   * - detailed route
     - 0 violations, 2,612,961 um
   * - ECO, first try (de54157)
     - round 1 placed repeaters for antenna nets from 0.5 ns on clock nets
       too, among them the clk_core register tree's first net
       (``clknet_0_clk_core_regs``, 0.519 ns) and a delay net (0.502 ns).
       After its whole-block route: hold -0.140 ns at ff, clk_core port
       registers 1.514 ns off the mean in shift (2 over 1.5 ns). Stopped in
       round 2; port registers move in round 1 only, so round 2 could not
       have mended the shift skew
   * - ECO, second try (dfbfb50)
     - before: setup +0.656 ns, hold -0.039 ns at ff, clk_fab port registers
       0 over (worst -0.111 ns), clk_core 1 over in func (-0.558 ns, given a
       clock delay cell), 42 pins over 0.65 ns; 404 antenna nets, 72 pins on
       them over 0.5 ns. Round 1: 18 hold cells, 1 clock delay cell, 1 port
       register moved, 1 driver resized, 36 repeaters (hold after its
       whole-block route +0.064 ns at ff); round 2: 9 repeaters. After
       round 2: setup
       +0.640 ns, hold +0.061 ns at ff, every port register within its
       limit (clk_fab worst -0.117 ns, clk_core +0.351 ns in func and
       +1.226 ns in shift and capture), worst slew 0.746 ns at ss on a net
       that feeds an SRAM clock slew buffer
   * - antenna repair and fill
     - 5 rounds, 3,055 diodes, 0 antenna nets after; 4 tie cells moved clear
       of diodes

The tool's verdict
------------------

::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_cycles_per_bin_set=5 synth_cells=35474 die_area_um2=6.2591e+06
      core_area_um2=6.1514e+06 cell_area_um2=6.9643e+05 wire_length_um=2.5993e+06
      power_mw=145.19 period_ns=12.5 setup_slack_ns=0.63207 hold_slack_ns=0.029793

    pass port_skew/func/ss_100C_1v60/clk_fab 0.14036 ns (at most 0.6), 0 of 196 port registers over
    pass port_skew/func/ss_100C_1v60/clk_core 0.33549 ns (at most 0.5), 0 of 17 port registers over
    pass port_skew/shift/ss_100C_1v60/clk_core 1.2278 ns (at most 1.5), 0 of 1399 port registers over
    pass slew/func/tt_025C_1v80 (clock pins) 147.04 ps (at most 150), 0 of 11273 pins over
    pass slew/func/ss_100C_1v60 0 pins over; worst u_corner_turn/u_corner_turn_bank0/u_macro/addr0[7] 0.5928 ns
    pass hold/func/ff_n40C_1v95 0.029793 ns, u_corner_turn/u_corner_turn_bank1/read_data[27]$_DFF_P_/Q
      to u_corner_turn/mirror_word[27]$_DFF_P_/D
    pass drop/VSS 0.039444 % (at most 3)
    pass top/correlator compared 510037 instances, 52075 nets and 150 ports (lvs)

The lock check compared the locked files (2 of 2). The IHP reference's checks
(lock, design, size, bench, coverage) passed as well.

Project checks and hand-off views
---------------------------------

``make project-checks`` on the same build, from the run's log::

    PASS check-floorplan-final  All floorplan targets met
    PASS scan-check             9 passed, 0 failed
    PASS reset-xcheck           44 passed, 0 failed
    PASS ihp-compare            3 passed, 0 failed
    REPORT clock-report           Worst clock-pin slew 0.234 ns at u_window/pending_delays[25]$_DFF_P_/CLK
    REPORT cell-count             Placed standard cells 47931 (logic 43622, tie 1254, antenna diode 3055)
      and 10 macros, against about 38,000; not counted: 52298 taps, 409798 fill, 0 decap

The floorplan check read 46.08% utilization routed, the outline at its frozen
figures and 8 scan chains of 1,409 and 1,410 flip-flops; the spectra check
read 1,072 of 1,072 workload words equal between the final sky130 netlist
and the IHP synthesis.

``make handoff handoff-check`` on the same build (manifest commit 5c44270,
whose flow files are those of dfbfb50): every view built, and every check
passed::

    PASS gds build/correlator/reports/handoff/correlator.gds
    PASS abstract       PASS abstract build/correlator/handoff/correlator.lef
    PASS spef_slow      every driver with a load annotated, of 50821 nets (2012 drivers without load)
    PASS model_slow     248 port paths within tolerance, 5 not compared
    PASS model_typical  248 port paths within tolerance, 4 not compared
    PASS model_fast     248 port paths within tolerance, 4 not compared

(the typical and fast SPEF lines read as the slow one). No port arc of any
model has its worst path at an SRAM pin.

Release runs
------------

``signoff run signoff/correlator.toml -D build=build/correlator --release``
on the same build, after its recorded figures had been committed
(5c44270)::

    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 1972 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
              sky130_sram_1kbyte_1rw1r_8x1024_8 (the kit's)
            note: density was not checked

``signoff run signoff/correlator_ihp.toml --release`` on the same build's IHP
synthesis::

    SIGNOFF FAIL correlator_ihp (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure,
      crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
      slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen,
      rebuilt, levels, goals, faults

Lock, design, size, bench, coverage and mutants pass; the 22 others stop at
"the configuration has no files.odb", and record at "runs/signoff.csv has no
row for correlator_ihp". The reference has no layout by the requirements, so
it cannot pass a release run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Fourth run
     - This run
   * - Verdict
     - OPEN: clocks, electrical
     - PASS
   * - clk_fab port skew, func, ss
     - 0.844 ns, 4 of 196 over
     - 0.140 ns
   * - clk_core port skew, func / shift, ss
     - 0.329 / 1.086 ns
     - 0.335 / 1.228 ns
   * - Slew at ss
     - 11 pins over, 0.799 ns
     - 0 over, 0.593 ns
   * - Clock-pin slew at tt
     - 143.3 ps
     - 147.0 ps
   * - Setup, worst of all modes, ss
     - +0.614 ns
     - +0.632 ns
   * - Hold, worst of all modes and corners
     - +0.059 ns (ff)
     - +0.030 ns (ff)
   * - Standard-cell area
     - 697,829 um2
     - 696,427 um2
   * - Wire length
     - 2,601,810 um
     - 2,599,303 um
   * - Power on the workload, tt
     - 145.3 mW
     - 145.2 mW

Clean rebuild of the release flow (bd9d4a0)
-------------------------------------------

A second clean checkout, of bd9d4a0 (flow files those of dfbfb50, as in the
release commit), was built by ``make signoff SIGNOFF_RECORD=1
FLOW_THREADS=8`` after the fifth run's sign-off. Its synthesis differs from
the fifth run's in 706 lines of 1_synth.v. Its stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - the same 5 gates and 9 cells moved by ``gather_port_gates``
   * - tree stage
     - mean register latency at ss: clk_core 4.670 ns, clk_fab 3.713 ns,
       clk_dig 3.210 ns; setup +0.097 ns and hold +0.085 ns after repair,
       +0.232 and +0.100 ns after the test modes
   * - global and detailed route
     - setup +0.047 ns, hold +0.088 ns, overflow 93 gcells at the SRAM
       edges only; 0 router violations, 2,621,623 um
   * - ECO
     - before: setup +0.415 ns, hold -0.021 ns at tt; every port register
       within its limit (clk_fab worst -0.100 ns); 126 pins over the
       thresholds. After two rounds: setup +0.398 ns, hold +0.067 ns at ff,
       port registers within their limits (clk_fab -0.102 ns, clk_core
       +0.459 ns in func and +1.072 ns in shift and capture), but **4 pins
       at 0.929 ns of slew at ss**, the D pins of four shadow registers

The cause, read on its ECO database: the register file's write-data bit
reaches the four shadow registers at the bottom edge (y about 50 um) and a
gate of the register file at y = 1,372 um on one net. The ECO placed its
repeater half-way between the driver (y = 855 um) and the centre of all five
loads, at y = 586 um, where it drives 530 um down to the registers and
790 um up to the gate (0.833 ns at its output). In the fifth run the same
bit's net held the four registers only. The ECO's repeater takes every load
of the net; a net whose loads lie at both ends needs a repeater for each
group instead, or a buffer tree built at placement.

An ECO that gives the repeater only the pins over the threshold around the
one farthest from the driver (within 300 um), and puts one repeater for each
450 um in a chain, was tried on this rebuild's detailed routes from a
scratch copy of the flow: round 1 put two repeaters on that net for the four
registers alone, and after its whole-block route read setup +0.367 ns,
hold +0.057 ns at ff, every port register within its limit, and the worst
pin at 0.747 ns at ss (an accumulator repeater's input), with no shadow
register among the 29 pins over the thresholds. The try was not carried on
to antenna repair and sign-off, and the change is not in the flow.

The rebuild went on through antenna repair (5 rounds), fill and the final
views into ``signoff run``. At the time of this record its sign-off had
reported these failures, among 14 checks passed so far::

    FAIL  electrical   25 of 28 items passed
          fail slew/func/ss_100C_1v60: 8 pins over; worst u_register_file/shadow_delays[21]$_DFF_PN0_/D
            0.9589 ns (at most 0.75)
    FAIL  antenna      0 of 1 items passed
          fail nets: 1 nets break an antenna rule: u_corner_turn/u_corner_turn_bank0/net3414 on met3 at
            u_corner_turn/u_corner_turn_bank0/u_macro/addr0[4] (ratio 13238.53, at most 12189.32)

The antenna miss is a net into an SRAM address pin that the flow's five
rounds of antenna repair left (its own check after the rounds still found 1
net, and the stage went on without failing); its cause was not read. The rebuild's
sign-off verdict is therefore FAIL; the rest of its run had not finished.

What is thin, and what was not run
----------------------------------

- DRC checked no density and did not look inside the SRAM macros (the
  tool's notes).
- Hold at ff has 30 ps left and the clock-pin slew at tt 3 ps; both pass,
  but a rebuild can move them either way.
- Synthesis is not repeatable from one clean run to the next (this run's
  netlist and the fourth run's differ in 936 lines of 1_synth.v at the same
  RTL and script), so a clean rebuild of a later commit places and routes
  differently; whether it passes as well is not known from this run.
- The ECO was changed during the run: its stages up to the detailed routes
  ran once, at b8ce0e3, and the ECO stage three times.
- A later ECO change (831d09d: repeater chains on long nets, clock repeaters
  at any level) was tried on this run's detailed routes and stopped after
  one round with hold at -0.012 ns at ff and one repeater's input at
  0.839 ns at ss; it was reverted (bd9d4a0) and is not part of the flow.
