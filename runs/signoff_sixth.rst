Sixth full run: clean rebuild of 01c9eaa, ECO of 1c6869f, slew stage of 8e6b0ec, SIGNOFF PASS
==============================================================================================

This run rebuilt the block from a clean checkout of commit 01c9eaa on a
newly set-up machine. Synthesis, floorplan, placement, the clock trees,
global and detailed routing ran at 01c9eaa with ``FLOW_THREADS=8``
(``make build/correlator/5_2_droute.odb``); the stages up to the detailed
routes are the same in every later commit. The clone then took the ECO and
antenna changes below and ran ``make signoff FLOW_THREADS=8
SIGNOFF_RECORD=1`` from the ECO stage on. The ECO stage was started four
times on the same detailed routes: the first three tries (b4a11a5, 79a63c3,
99c890d) were stopped in their first round, once the round's choices showed
the faults that the next commit answers. The try that completed ran at
1c6869f. The commit after it (2abb412) changes only a case that this run
does not meet (a port register moved below a gate that moves), so its ECO
makes the same choices on these routes. Antenna repair ran three times
(below); the third, at 79e59eb, completed. The final views and a first
sign-off ran at 79e59eb and failed on the slew limit; the clone then took
8e6b0ec, which adds the slew stage (``5_5_slew``) after antenna repair, and
``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=1`` ran from that stage on:
the slew stage, the final views, sign-off, the IHP reference's checks and
the project checks, then ``make handoff handoff-check HANDOFF_THREADS=3``
and ``signoff run signoff/correlator.toml --release`` on the same build.
The flow files of 8e6b0ec are those of the commits after it up to the one
that records this run.

A second clean rebuild (of b4a11a5, all stages from synthesis) ran beside
it to its ECO and was stopped there, so that this run had the cores; its
figures below are from its ECO's first look.

The first antenna stage stopped at its own guard after its five diode
rounds: ``check_antennas`` found 1 net over the rule, and the check by net,
which was given the database object where it takes a net's name, found none
(fixed in 6e5294f, which changes only that call). The stage then ran again
from the ECO's database at 6e5294f. Pulling that commit also brought
2abb412's ECO script into the clone, and make started the ECO stage again;
it was stopped within seconds, before it wrote a database, but its log
(``5_3_eco.log``) was emptied, so the ECO's figures here come from its
reports (``5_3_eco_before.rpt``, ``5_3_eco_after.rpt``,
``5_3_eco_cells.rpt``) and the make output. The script's date was set back
so that make kept the completed ECO database.

The second antenna stage made the same five rounds (404, 38, 5, 2 and 1
nets over the rule; 3,119 diodes) and left one net, now found by both
checks: ``clknet_2_1__leaf_u_corner_turn/u_corner_turn_bank0/write_clock``,
a clock sink leaf of the corner turn's bank 0 write clock. It has no macro
input, so the buffer step does not apply, and the stage stopped as it
should rather than hand a net over the rule to sign-off. Its database was
not kept (e0972ab now keeps it on such a stop), so its final route and the
pin over the rule have not been read. On the ECO's database the same net
(7 register clock pins) breaks no rule: its worst pin reads a met2 side-area
ratio of 302.7 against 400 and met3 456 against 3,872, so the miss came
with a later round's new route. The repair's log warns twice that it cannot
repair a net that already has diodes (GRT-0243), which fits a net whose
first diodes no longer suffice after it was routed again. The flow now
gives such a net a diode of its own beside each input pin (7cd51fe).

The third antenna stage (79e59eb, on the same ECO database) made the same
five rounds, left the same clock leaf over the rule, gave it 13 diodes of
its own (beside its 7 clock pins and, needlessly, beside the 6 diodes that
the rounds had hung on it), routed it again and found no net over the rule;
it then moved 6 tie cells clear of diodes, filled and wrote ``5_route.odb``
(3,132 diodes in all).

The first sign-off (79e59eb) failed one check, electrical: 8 pins over the
0.75 ns slew limit at ss in every mode, all on one net: ``net4141``, from
``wire4150`` (a buf_16 at y = 1,208 um) to the shadow registers
``u_register_file/shadow_delays[7]``, ``[17]``, ``[27]`` and ``[37]`` at
the bottom edge and their four diodes, worst 0.7614 ns at
``ANTENNA_2073/DIODE``. Every other check passed, among them antenna, DRC
and LVS, and so did the IHP reference's checks and the project checks. On the ECO's
database the same pins read 0.476 ns at ss; the extracted net then had 603
ohms and 0.2853 pF of wire, and at sign-off 1,786 ohms and 0.2917 pF: the
antenna rounds hung four diodes on it and routed it again with three times
the resistance. The ECO repairs nets that break the antenna rule from
0.5 ns, and this one stood at 0.476 ns.

The slew stage (8e6b0ec) extracted ``5_route.odb`` at ss, found 10 pins over
0.70 ns (the 8 above and a cosine-ROM net at 0.740 ns), put three buf_8
repeaters on ``net4141`` (one for each 450 um towards the registers, the
diodes going with them) and one on the cosine-ROM net, routed the changed
nets again with no violation and no antenna left, and read after a new
extraction: 2 pins over 0.70 ns, the worst 0.7256 ns (the cosine-ROM
driver), setup at ss +0.7475 ns before and after.

The second sign-off (8e6b0ec) gave **SIGNOFF PASS at correlator**: 29
checks passed and none failed; frozen, rebuilt, levels, faults and record
do not apply (the run wrote its 14 figures to ``runs/signoff.csv``). The
IHP reference's checks (lock, design, size, bench, coverage) passed
(76,868 cells), and so did the project checks: every floorplan target on
the routed database (46.14% routed utilization), 9 of 9 scan-chain tests,
44 of 44 four-state reset cases, and 1,072 of 1,072 workload words equal
between the final sky130 netlist and the IHP synthesis. ``make handoff
handoff-check`` built every view from the final database (manifest commit
8e6b0ec) and every view check passed. ``signoff run
signoff/correlator.toml --release`` on the same build, started once the
sign-off had written its figures, gave **SIGNOFF PASS at correlator**: 30
checks passed, among them record (16 of 16 items within 2% of
``runs/signoff.csv``); frozen, rebuilt, levels and faults do not apply.

.. image:: route_01c9eaa.png
   :width: 480
   :alt: Routed layout of the sixth full run: delay lines along the bottom, corner-turn banks in the middle, accumulator banks along the top, keep-out at the lower right

Figures of the second sign-off
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at ss (func, shift, capture)
     - +0.748 ns (func); +21.297 ns in shift and capture
   * - hold
     - ff: +0.030 ns in func, +0.019 ns in shift and capture; tt: +0.080
       and +0.070 ns; ss: +0.225 and +0.216 ns
   * - slew at ss
     - 0 pins over 0.75 ns; worst listed 0.615 ns at
       ``u_delay_line1/u_sram/u_macro/addr1[7]``
   * - port registers at ss
     - func: clk_core 0.490 ns (limit 0.5, ``u_window/slope_write_generation[1]``),
       clk_fab 0.101 ns, clk_dig 0.142 ns; shift and capture: clk_core
       1.028 ns (limit 1.5)
   * - clock-pin slew at tt
     - 138.75 ps (limit 150), 0 of 11,273 pins over
   * - mean register arrival at ss (tt)
     - clk_core 4.757 ns (2.676), clk_fab 3.583 ns (1.962), clk_dig
       3.419 ns (1.886)
   * - LVS
     - 510,399 instances, 52,449 nets and 150 ports compared
   * - DRC, antennas, routing
     - 236 KLayout rules, 0 violations; 0 nets over an antenna rule; 0
       opens, 0 shorts, 0 router violations
   * - IR drop (static)
     - 0.037% on VDD, 0.039% on VSS
   * - power at tt on the workload
     - 145.3 mW, of it 80.6 mW in the macros
   * - cells
     - 48,382 placed (43,996 logic, 1,254 ties, 3,132 diodes); cell area
       700,262 um2; 35,474 synthesized
   * - wire
     - 2,588,396 um

What changed since the fifth run, and why
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cause it answers
   * - b4a11a5
     - ECO: a signal net's loads are taken in groups around the farthest
       pin over the threshold (300 um), each group with a chain of buf_8
       repeaters (one for each 450 um); a third round only where a pin is
       over the limit itself or hold misses; a pin over the limit after the
       rounds stops the stage. Antenna repair: a net that the diode rounds
       leave over the rule gets a buf_4 beside each macro input on it, the
       rounds run again, and a net left over the rule stops the stage
     - the clean rebuild of bd9d4a0: one repeater at the centre of a
       write-data net's loads 530 um below and 790 um above it left four
       shadow registers at 0.929 ns; a met3 route into an SRAM address pin
       stayed over the antenna ratio after five diode rounds and the stage
       went on
   * - 79a63c3
     - ECO: the repeaters of a group stand evenly between the driver and
       the group's centre; a late clock gate may take an upper tree net
       below its root, never its own net
     - first try of this run: a repeater at the centre of a near group left
       its small driver the whole wire (0.951 ns at the repeater's input);
       the window's active gate found only its own leaf
   * - 99c890d
     - ECO: a late clock gate with no earlier net for its clock pin takes a
       clkbuf_8 beside it, fed from an earlier tree net
     - second try: every upper net above the window's active gate had
       0.3 ns or more of slew at ss
   * - 1c6869f
     - ECO: a clock gate's clock is read from its pin's arrival
     - third try: the timer names no active edge at a clock gate's clock
       pin, so the late-gate step had never moved a gate in any run; the
       window's active gate stayed 0.740 ns after the clk_core mean (limit
       0.5 ns)
   * - 2abb412
     - ECO: a port register below a clock gate that moves stays on its net
     - the second clean rebuild's first round moved a twiddle register
       1.009 ns earlier and then its gate 0.999 ns
   * - 6e5294f
     - antenna repair: the check by net takes the net's name
     - this run's first antenna stage stopped at its guard
   * - e0972ab, 7cd51fe
     - antenna repair: a stop keeps the routed database; a net left over
       the rule without a macro input takes a diode of the flow's own
       beside each of its input pins (up to 16), and the rounds run again
     - the second antenna stage stopped on a clock sink leaf with 7
       register clock pins
   * - 8e6b0ec
     - slew stage after antenna repair (``5_5_slew``): extraction at ss,
       repeater chains on nets with a pin over 0.70 ns, diodes moving with
       their loads, incremental route, antenna rounds, a new extraction,
       and a stop on any pin over 0.75 ns
     - the first sign-off: 8 pins of ``net4141`` over the slew limit
       (0.761 ns) after the antenna rounds had routed it again

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - ``gather_port_gates`` moved 5 gates and 9 cells (the four telescope
       delay gates to their shadow registers at the bottom edge, one SRAM
       read gate)
   * - global and detailed route
     - global route: overflow 71 gcells at the SRAM edges only, setup
       +0.075 ns and hold +0.100 ns after its repair; detailed route:
       0 violations, 2,600,698 um
   * - ECO, before
     - setup +0.737 ns at ss, hold -0.016 ns at ff (shift and capture);
       the window's active gate left its port register 0.737 ns after the
       clk_core mean in func (limit 0.5 ns); 163 pins over the thresholds
   * - ECO, round 1
     - the window's active gate took a leaf 0.302 ns earlier and the
       twiddle gate of stage pair 1 one 0.281 ns earlier; 73 repeaters on
       62 nets, one driver resized, 6 hold cells; after the whole-block
       route: port registers within their limits (clk_core +0.422 ns),
       hold -0.051 ns at ff, worst slew 0.785 ns at ss
   * - ECO, round 2
     - 13 repeaters, 25 hold cells; after: setup +0.748 ns at ss, hold
       +0.057 ns at ff, clk_core port registers +0.430 ns in func and
       +0.939 ns in shift and capture, clk_fab +0.113 ns; worst slew
       0.740 ns at ss (limit 0.75), 23 pins over the thresholds
   * - antenna repair and fill
     - first stage (stopped at its guard): five rounds found 404, 38, 5, 2
       and 1 nets over the rule (GRT-0243, a net that already has diodes,
       twice), placed 3,119 diodes in all, and left 1 net; second
       stage at 6e5294f: the same rounds, and a stop on the one net left, a
       clock sink leaf with no macro input; third stage at 79e59eb: the same
       rounds, 13 own diodes on that leaf, no net left, 6 tie cells moved,
       3,132 diodes in all
   * - first sign-off (79e59eb)
     - SIGNOFF FAIL, electrical only: 8 pins of ``net4141`` up to 0.7614 ns
       at ss (limit 0.75); setup +0.748 ns at ss, hold +0.019 ns at ff;
       every other check passed, as did the IHP reference's checks and the
       project checks
   * - slew stage (8e6b0ec)
     - 10 pins over 0.70 ns at ss before; 4 buf_8 repeaters on 2 nets (3 on
       ``net4141``), no router violation, no diode round needed; 2 pins over
       0.70 ns after, the worst 0.7256 ns; setup at ss +0.7475 ns before and
       after
   * - sign-off (8e6b0ec)
     - SIGNOFF PASS; figures below

The ECO's worst slew after its rounds, 0.740 ns at
``u_phase_rotator/u_cosine_rom/_903_/Y``, stands 10 ps under the limit
before antenna repair, which can load such a net further.

The second clean rebuild (b4a11a5, stopped at its ECO) read before its ECO:
setup +0.598 ns at ss, hold -0.658 ns at ss in shift and capture, and the
twiddle gate of stage pair 1 leaving a port register 1.282 ns after the
clk_core mean in func. Its synthesis and placement differ from this run's,
as every clean synthesis does.
