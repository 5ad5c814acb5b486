Eighth full run: clean rebuild of bdd8a13, SIGNOFF PASS at 8daa276
==================================================================

This run builds the block from a clean checkout of commit ``bdd8a13`` with
the flow of that commit, through ``make final`` and then ``make signoff
FLOW_THREADS=8 SIGNOFF_RECORD=1``, the hand-off views and a release run. It
is the first layout of the RTL with the three digitizer-reset mends
(``9076503``, ``8740366``, ``d2ac0b2``), of the SRAM address chains
(``c29d838``) and of the taps kept out of the gcell row at the SRAM tops
(``00e6f5a``). The clone later took the bench and document commits up to
``1fda929``, which change no input of the flow.

The run is not one ``make signoff`` from a clean checkout of one commit.
Synthesis to detailed route ran at ``bdd8a13``, the ECO at ``9cd83ba``,
antenna repair at ``0e65d14``, and the slew stage, the final views,
``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=1``, the hand-off views and the
release run at ``8daa276``. Each stage's scripts are the same at
``8daa276`` as where it ran, so a clean ``make signoff`` at ``8daa276``
takes each stage's inputs as they were here; such a rebuild has not been
run.

A first start from ``d2ac0b2`` stopped at the end of global routing: the
router left no overflow, so it wrote no congestion report, and the stage
failed to open the file. The stage now takes the total overflow from the
router's final congestion table and reads the report only when overflow is
left (``bdd8a13``). The run went on from the saved clock-tree database.

Stages
------

.. image:: route_bdd8a13.png
   :width: 480
   :alt: Detailed routes of the eighth run before the ECO


.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 35,543 cells (35,484 in the seventh run)
   * - placement
     - setup +0.590 ns, hold -0.246 ns (estimated wires); 176 SRAM address
       pins driven by chains, 28 mask pins tied; worst address pin slew
       0.040 ns at ss (``u_accumulator_bank3`` ``addr1[4]``)
   * - clock trees and repair
     - setup +0.199 ns, hold +0.100 ns
   * - global route
     - overflow 0 on every layer (88 gcells at the SRAM edges in the seventh
       run); 3,619,484 um; setup +0.013 ns and hold +0.100 ns after repair
   * - detailed route
     - 2,624,656 um, 0 violations
   * - ECO, before
     - setup +0.644 ns at ss; hold +0.006 ns at tt in shift and capture,
       +0.054 ns at ff; clk_core port registers in func 1 over 0.5 ns
       (-0.554 ns, ``u_cross_multiplier/g_lane[1].second[0]``), 0 over
       1.5 ns in shift and capture (+1.111 ns); 199 pins over the stage's
       slew thresholds, the worst 1.021 ns on a twiddle-ROM net of stage
       pair 1
   * - ECO, round 1
     - setup +0.622 ns; hold +0.053 ns at ff; every port register within its
       limit; 58 pins over the thresholds, none over 0.75 ns
   * - ECO, round 2
     - setup +0.596 ns; hold +0.065 ns at ff; 81 pins over the thresholds,
       one net over 0.75 ns (``u_host_bridge/_369_/Y``, 0.791 ns)
   * - ECO, round 3
     - setup +0.576 ns; hold +0.068 ns at ff; every port register within
       its limit; 18 pins over the thresholds; the stage stopped with
       ``FLOW FAILED: slew of 0.8666 ns at ss on u_host_bridge/_369_/Y after
       3 rounds, over the limit of 0.75 ns``

The one net that stopped the ECO is driven by an a222oi_1 (one of the host
bridge's read multiplexers) and has a single nand2_1 load 15 um away. It read
0.673 ns at ss before the ECO, under the limit but over the stage's 0.65 ns
threshold, so round 1 put a buf_8 in front of the load. A buf_8's input is
far larger than the nand2_1's, and the weak driver then read 0.791 ns, and
0.867 ns after round 3 added a second buf_8. The ECO now leaves a net of one
or two loads whose driver is already as slow at its own pin as at the loads
(``9cd83ba``), since no repeater can help there, and the limit check judges
it. The clone took that commit and the ECO started again from the detailed
routes.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - Seventh run, after 3 rounds
     - Eighth run, first ECO, after 3 rounds
   * - setup at ss
     - +0.384 ns
     - +0.576 ns
   * - hold (worst corner)
     - -0.168 ns at tt (shift)
     - +0.068 ns at ff
   * - clk_core port registers in shift and capture
     - 54 over 1.5 ns
     - 0 over (+1.111 ns)
   * - worst slew at ss
     - 1.271 ns
     - 0.867 ns (the net above)

The ECO's second start, at ``9cd83ba``, gave after its first round setup
+0.585 ns at ss, hold +0.062 ns at ff in every mode, every port register
within its limit (clk_core +1.120 ns in shift and capture) and 80 pins over
the stage's thresholds, none over 0.75 ns (the worst 0.664 ns, the same
a222oi_1 net, now left). Ten nets were left as driver-limited, between 0.56
and 0.67 ns at their drivers. After its second round the ECO ended and
wrote ``5_3_eco.odb`` at 22:30, about an hour after it started:

.. list-table::
   :header-rows: 1

   * - Figure, extracted, after the ECO
     - Value
   * - setup at ss (func; shift and capture)
     - +0.613 ns; +20.981 ns
   * - hold at ss, tt and ff
     - +0.271, +0.124 and +0.059 ns (shift and capture at ss; every mode
       at tt and ff)
   * - port registers at ss
     - clk_core -0.271 ns in func, +1.108 ns in shift and capture;
       clk_fab +0.081 ns; clk_dig -0.231 ns; none over its limit
   * - worst slew at ss
     - 0.675 ns at the clk_fab tree's root (``u_clk_fab_mux/u_cell/X``);
       84 pins over the stage's thresholds, none over 0.75 ns

Antenna repair and fill
-----------------------

The first start of the antenna stage, at ``994cc94``, placed 2,107 diodes on
379 nets in its first round; its detailed route stopped 60% into the first
pass with DRT-1231 (``u_integration_control/discard_count[2]`` RESET_B
without an access point). The stage then destroyed that pin's net's wires
and routed again in the same session, which started from the stopped
route's partial state: 3,014 violations, unchanged through 40 passes. The run
was stopped there. Each try of the antenna and slew stages is now a session
of its own (``0e65d14``): a route that stops with DRT-1231 names the pin's
net and ends the session, and the next try starts from the stage's input
database with that net's wires destroyed.

.. list-table::
   :header-rows: 1

   * - Antenna stage, second start (``0e65d14``)
     - Figures
   * - try 1
     - 379 nets over the rule, 2,107 diodes; the route stopped at the same
       pin (DRT-1231), and the try named ``fanout_net_1_6``
   * - try 2, diode rounds 1 to 5
     - 2,107, 478, 88, 26 and 36 diodes on 379, 24, 5, 3 and 3 nets; each
       route ended with 0 violations (6,157 violations in the first pass of
       round 1, 0 after its fifth)
   * - try 2, nets left
     - ``u_accumulator/net3791`` and ``net3923`` over the rule after five
       rounds; the stage put a diode of its own beside each of their six
       input pins (two of them beside diodes already on the net), and one
       more round placed 10 diodes; then 0 nets over the rule
   * - try 2, end
     - 2,751 diodes; 6 tie cells moved clear of diodes and their nets routed
       again; fill placed; 2,618,387 um of wire, 0 antenna violations

Slew stage
----------

The antenna rounds had routed nets again and loaded them with diodes: 52
pins were over the stage's 0.70 ns at ss, the worst 1.011 ns on two of the
register file's DELAY write-data nets (``net4257``, ``net4249``: a buf_16 to
shadow registers and their diodes about 1 mm away). The first start of the
stage (``0e65d14``) put 13 buf_8 repeaters on 6 nets, among them one beside
the flip-flop and diode that an xnor2_1 drives
(``u_accumulator/_1251_``, 0.704 ns at its own pin). The larger input took
that driver to 0.756 ns, over the 0.75 ns limit, and the stage stopped. Such
a driver now gets the next larger drive of its cell (``b67914c``), and the
second start resized ``_1251_`` to an xnor2_2 and put 12 buf_8 repeaters on
5 nets: three each on ``net4257`` and ``net4249``, one on a window-buffer net,
three on ``u_corner_turn`` ``mirror_word[22]`` and two on an accumulator net.
Its route ended with 0 violations (157, 31, 24, then 0), no antenna round
was needed, and the check session on the new routes found no pin over
0.70 ns at ss; worst setup at ss went from +0.580 to +0.593 ns in that
session's timing. The stage's report gives 0.437 ns at the resized driver's
own pin, which is the xnor2_2's figure, read after the swap; the report now
gives the figure before it (``d18da74``, report text only).

A first sign-off of the final database written from it (``make signoff`` at
``d18da74``, stopped before DRC ended) failed on three items:

- parasitics, routing and LVS: ``fanout_net_1_6`` (a reset fanout buffer's
  net of 31 RESET_B loads) was open, its driver joined to one load. It is
  the net that the antenna stage's second try had routed anew: the guides
  kept in the database were older than the net, and the router reported no
  violation.
- electrical: two corner-turn SRAM outputs over the Liberty's 27.56 fF,
  ``u_corner_turn_bank1`` ``dout1[11]`` at 37.5 fF and ``u_corner_turn_bank0``
  ``dout1[29]`` at 35.9 fF at ss, with antenna diodes on their routes.
- clocks: seven register clock pins of
  ``clknet_4_0__leaf_u_host_bridge/bundle_clk`` at 151 to 155 ps at tt,
  over 150 ps: a clkbuf_16 450 um from its seven registers, with seven
  diodes on the route.

Every other check that had ended passed (slack, corners, equivalence, rtl,
crossings, gate-level bench, grid, antenna, power, IR, sdc, macros,
placement). The slew stage now also lists nets that the extraction finds
open, pins over their capacitance limit at ss and, in a second session
extracted at tt, register clock pins over 148 ps (``04f89bb``, ``2acaa0a``,
``8daa276``). An open net loses its wires and gets new global routes, a
driver over its capacitance limit gets a buf_8 beside it, and a clock leaf
over the limit gets a clkbuf_16 halfway to its loads; any of them left after
the route stops the flow. The stage's tt extraction read 154.5 ps at
``config_delays[4]``, where sign-off read 154.6 ps.

The final stage had written the views from that database. Its copy of the
SDC kept the source file's date, so ``make signoff`` found the final views
older than the slew stage's database and ran the final stage and the GDS
again, with the same content; the copy now takes the time it is made
(``e1f7f0b``).

The third start of the slew stage, at ``8daa276``, on the same antenna
stage's database:

.. list-table::
   :header-rows: 1

   * - Slew stage, third start
     - Figures
   * - found
     - 52 pins over 0.70 ns at ss (worst 1.011 ns), 7 register clock pins over
       148 ps at tt (the host-bridge leaf above), 1 open net
       (``fanout_net_1_6``), 2 pins over their capacitance limit at ss
   * - changed
     - ``fanout_net_1_6`` routed anew from new global routes; a buf_8 beside
       each of the two SRAM outputs; ``u_accumulator/_1251_`` xnor2_1 to
       xnor2_2; 12 buf_8 repeaters on 5 nets as in the second start; one
       clkbuf_16 halfway on the host-bridge leaf (14 loads, 7 of them diodes)
   * - route
     - 202, 36, 36, then 0 violations; no antenna round needed
   * - check after
     - 0 pins over 0.70 ns at ss, 0 open nets, 0 pins over their
       capacitance limit, 0 register clock pins over 148 ps at tt; worst
       setup at ss +0.580 ns before, +0.599 ns after

.. image:: route_8daa276.png
   :width: 480
   :alt: Final layout of the eighth run: delay lines along the bottom, corner-turn banks in the middle, accumulator banks along the top, keep-out at the lower right

Sign-off
--------

``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=1`` at ``8daa276`` on the
final database gave **SIGNOFF PASS at correlator**: 29 checks passed, and
frozen, rebuilt, levels, faults and record do not apply (the record check
wrote 14 figures to ``runs/signoff.csv`` and compared none). Figures from ``build/signoff/full/report.json``
and the row written to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup, ss
     - +0.599 ns (func, ``u_ahb_slave/register_address[1]`` to
       ``ahb_hrdata[1]``; +0.665 ns register to register); +20.801 ns in shift
       and capture
   * - hold
     - +0.051 ns at ff, +0.099 ns at tt, +0.276 ns at ss (every mode)
   * - port registers at ss
     - clk_core 0.317 ns in func (limit 0.5), 1.119 ns in shift and capture
       (limit 1.5); clk_fab 0.094 ns (0.6); clk_dig 0.229 ns (1.875)
   * - clock-pin slew, tt
     - 146.85 ps (limit 150), ``u_fft/stage_pair[0].u_second/line_re[6][13]``;
       0 of 11,284 pins over
   * - mean register arrival, func
     - clk_core 4.763, 2.683 and 1.774 ns at ss, tt and ff; clk_fab 3.818,
       2.081 and 1.362 ns; clk_dig 3.003, 1.652 and 1.090 ns
   * - slew, capacitance, fanout
     - 0 pins over; worst slew 0.0394 ns at ss at
       ``u_corner_turn_bank0`` ``addr1[5]`` against the macro's 0.04 ns;
       worst capacitance 26.61 fF at ``u_corner_turn_bank0`` ``dout1[15]``
       against 27.56 fF
   * - DRC, LVS, antennas, routing
     - all pass; 0 router violations, 0 opens, 0 shorts; LVS compared
       503,894 instances, 53,269 nets and 150 ports
   * - IR drop, power
     - 0.037% on VDD, 0.039% on VSS; 146.4 mW on the workload at tt, of it
       80.6 mW in the macros (estimates, typical-only macro view)
   * - equivalence, rtl
     - pass; rtl: 31 of 34,056 compare points checked on random cycles only,
       0 differences in 64 runs of 20,000 cycles
   * - bench, coverage, mutants, gate-level bench
     - 17 of 17; lines 99.75%, branches 99.28%; mutants 90%, control 95%;
       24 of 24
   * - size
     - 35,533 synthesized cells (35,356 logic), 48,817 placed, cell area
       714,892 um2, 44.5% of the core; 2,618,695 um of wire

SRAM address pins
-----------------

At placement the chains gave 0.038 to 0.040 ns at ss on the worst pin of
each group. On the detailed routes, extracted at every corner, OpenSTA found
no address or mask pin over the macro's 0.04 ns (``report_check_types
-max_slew -violators`` on ``5_2_droute.odb`` with the ECO's parasitics, a
check of our own beside sign-off). The chip select and data pins read up to
0.72 ns at ss at placement, which the Liberty does not limit.

Project checks and hand-off
---------------------------

``make project-checks`` in the same ``make signoff`` on the final database:

- floorplan: every target met; 46.38% utilization routed, outline
  3,064.08 x 2,042.72 um (ratio 1.5000), keep-out 510.68 um with 0 cells,
  rows, grid or signal shapes below met4, pins on their sides, 10 macros in
  R0 with the closest 50.00 um from the core edge, nothing above met4,
  8 scan chains of 1,410 and 1,411 flip-flops;
- scan: every chain returns its pattern on the final netlist (9 of 9);
- four-state reset: 44 of 44;
- IHP against sky130 spectra: 1,072 of 1,072 workload words equal, the
  final sky130 netlist against the IHP synthesis (3 of 3);
- IHP reference (``signoff/correlator_ihp.toml``): lock, design, size,
  bench and coverage pass (76,866 cells).

``make handoff handoff-check`` on the final database: every view built, and
every check passes (the abstract reads back; each SPEF annotates every
driver with a load among 52,015 nets; 248 port paths of each Liberty model
within tolerance of flat extracted timing, 5 not compared).

Release run
-----------

``signoff run signoff/correlator.toml -D build=build/correlator --release
--out build/signoff/release`` on the same build, started once the recorded
run had written its row, gave **SIGNOFF PASS at correlator**: 30 checks
passed, the record check among them (16 of 16 items against the row in
``runs/signoff.csv``), and frozen, rebuilt, levels and faults do not apply.
DRC took 2,758 s and LVS 1,624 s of it. The hand-off manifest was first
written with the recorded row not yet committed (commit marked dirty) and
was written again once the row was committed.

Checks of the same RTL beside the run: the bench, coverage and mutants pass
(``make function`` content at ``40114d2``: 17 of 17 runs, lines 99.75% and
branches 99.28%, mutants 27 of 30 and control 19 of 20), and the same
figures came out of this run's sign-off.
