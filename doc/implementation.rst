Angaran-CORR implementation notes
=================================

These notes record how the specification is implemented on sky130hd: the
size that synthesis measured and the FFT length chosen from it, the outline
derived from that size, the constraints by mode, and the flow that builds the
block. The figures name the run in ``runs/`` that produced them.


Synthesis and sizing
--------------------

The first synthesis mapped every adder as a Kogge-Stone prefix tree and used
ABC's delay script, which builds exclusive-ORs and carries from small NAND
gates. It gave 88,438 cells, 2.5 times the planned 35,000. The second recipe
extracts full and half adders onto the kit's ``fa_1`` and ``ha_1`` cells and
maps the rest with ABC's default script. Three RTL stages were split where the
placed timing showed a long path (accumulator saturation, window multiplier,
cross-multiplier operand select), with every value unchanged.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells (with the ten macros)
     - Standard-cell area
     - Run
   * - sky130hd, FFT_POINTS = 64, first recipe
     - 88,438
     - 620,046 um2
     - place_trial, first synthesis
   * - sky130hd, FFT_POINTS = 32, first recipe
     - 81,092
     - 544,420 um2
     - place_trial, first synthesis
   * - sky130hd, FFT_POINTS = 64, adder cells
     - 35,418
     - 466,251 um2
     - place_trial, second synthesis
   * - sky130hd, FFT_POINTS = 32, adder cells
     - 31,172
     - not recorded
     - place_trial, second synthesis
   * - IHP SG13G2 reference, FFT_POINTS = 64
     - 76,145
     - 1,145,033 um2
     - place_trial, second synthesis

SG13G2 has no full-adder cell, so the IHP reference keeps the first recipe.

Placement adds scan flip-flops (already in the count above as plain
flip-flops), repair buffers and the fanout splitting of the scan enable and
resets. At 64 points the placed block holds 39,237 standard cells besides the
taps, close to the requirement's estimate of 38,000. At 32 points it would
hold about 35,000, and the accumulator banks would be half used, because the
window buffers, the cross-multiplier and the rotator do not shrink with the
FFT. We therefore keep FFT_POINTS = 64, which also fills the ten macros
exactly.


Outline
-------

The outline was fixed at RTL freeze (11d2867) and is written into the flow's
settings as figures: a die of 3,064.08 x 2,042.72 um (6.259 mm2, the locked
``die_area_um2`` goal) and a 10 um margin to the core, which the floorplan
snaps to 3,043.82 x 2,020.96 um of rows and sites. Hold, slew and ECO cells can
then only raise utilization, never move the outline, and the floorplan check
fails on any other die.

The figures came from the first full pass. The core less the keep-out must
hold the standard cells with their growth from synthesis to the routed block,
the taps (one 1.25 um2 tap per 28 um of row, 1.6% of the rows) and the macros,
at 46% utilization. The rebuild of 080550f grew the cells from 468,690 um2 at
synthesis to 688,009 um2 after repair on the global routes (+46.8%), so the
growth allowance was set to 47%:

.. code-block:: text

   usable = (1.47 x 468,690 + (1 - 0.016) x 1,957,368) / (0.46 - 0.016) = 5,893,494 um2

With a 1.5:1 die, the 10 um margin and a keep-out of a quarter of the die
height, the quadratic in the die height gives 2,040.46 um, rounded up to
2,042.72 um of whole rows (2.72 um), and a keep-out of 510.68 um. The
rebuild of 51dcd55 measured 46.33% routed on this outline
(``runs/signoff_second.rst``).


Constraints
-----------

One SDC (``constraints/correlator.sdc``) serves every mode and reads the mode
from ``SIGNOFF_MODE``. It is arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode, scan_en
     - Clocks
     - Ports
   * - func
     - 0, 0
     - clk_core 12.5 ns, clk_dig 62.5 ns, clk_fab 20 ns, asynchronous
     - tick 5.6 ns on clk_core, samples 25 ns on clk_dig, AHB 10 ns in and
       9 ns out on clk_fab, from the mean clock arrival
   * - shift
     - 1, 1
     - clk_core 50 ns, reaching the clk_dig and clk_fab trees through the
       clock multiplexers
     - every port at 20% of the test clock
   * - capture
     - 1, 0
     - as in shift, with no crossing exception, since every register is on
       the test clock
     - every port at 20% of the test clock

Crossings between the functional clocks are bounded by one core period with
``set_max_delay -ignore_clock_latency`` and have their hold check removed with
``set_false_path -hold``. There is no clock group and no blanket false path.
In func the test-clock input of each clock multiplexer is disabled, because
the timer's clock network does not follow the case analysis on its select.
Derates are 5% early and late on cells and nets, and 10% on the SRAM macros,
whose Liberty is typical-only. The SDC sets a 0.75 ns transition limit for the
design. The SRAM Liberty adds a 0.04 ns limit on the address and mask pins
(addr0, addr1, wmask0), which is also the top of the input slew range that its
tables cover. The control, clock and data pins carry no limit of their own
in the timer, so they are held to the design limit. The flow and sign-off
both read the kit's view with these limits.


Flow
----

The flow is a set of OpenROAD Tcl scripts driven by ``flow/flow.mk``. Each
stage reads the previous stage's database and writes its own under
``build/correlator/``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Output
   * - synthesis
     - ``synth/correlator.tcl``
     - ``1_synth.v``
   * - floorplan, macros, pins, keep-out, taps
     - ``flow/correlator/floorplan.tcl``
     - ``2_1_floorplan.odb``
   * - power grid
     - ``flow/correlator/pdn.tcl``
     - ``2_2_pdn.odb``
   * - scan flip-flops, placement, scan stitching, clock gates to their port registers, repair
     - ``flow/correlator/place.tcl``
     - ``3_place.odb``
   * - clock trees, repair in func, shift and capture
     - ``flow/correlator/cts.tcl``
     - ``4_cts.odb``
   * - global route and repair on it, detailed route
     - ``flow/correlator/global_route.tcl``, ``flow/correlator/route.tcl``
     - ``5_1_grt.odb``, ``5_2_droute.odb``
   * - the hold, port-register and slew ECO on the detailed routes (antenna repair first only with ``eco_antennas_first``, off)
     - ``flow/correlator/eco_hold.tcl``
     - ``5_3_eco.odb``
   * - antenna repair of the ECO's routes, tie cells cleared of diodes, fill; each try in a session of its own (``flow/correlator/route_session.tcl``)
     - ``flow/correlator/antenna_fill.tcl``
     - ``5_route.odb``
   * - slew repair of what antenna repair took over the limit, on the final routes; open nets, pins over their capacitance limit and register clock pins over 148 ps at tt
     - ``flow/correlator/slew_eco.tcl``
     - ``5_5_slew.odb``
   * - fill, final netlist, DEF, GDS, LEF abstract
     - ``flow/correlator/final.tcl``
     - ``6_final.odb``, ``6_final.gds``

The floorplan check (``scripts/check_floorplan.tcl``) holds the placed
database to the floorplan targets: utilization, outline ratio, keep-out, pin
sides, macro orientation and spacing, and the signal layers.

SRAM address drivers
--------------------

An SRAM address pin is a 6.9 fF load with the 0.04 ns limit given under
Constraints. The SRAM Liberty measures slew from 10 to 90% and the cells from
20 to 80%, so the timer reads a cell's edge as 4/3 of its own figure at the
macro pin. With a 2 fF wire on top, no single cell of the kit comes near the
limit at ss, while a clkinv_16 does once its own input edge is sharp. The
figures below are from the kit's Liberty in OpenSTA, as read at the pin, for
a 0.15 ns edge into the cell (the chain gives the same for any input edge up
to 1.5 ns).

.. list-table::
   :header-rows: 1

   * - Driver
     - ss (ps)
     - tt (ps)
     - ff (ps)
   * - buf_8
     - 66.0
     - 42.0
     - 32.9
   * - buf_12
     - 61.5
     - 39.5
     - 31.1
   * - buf_16
     - 65.3
     - 43.7
     - 34.9
   * - clkbuf_16
     - 71.7
     - 44.7
     - 35.6
   * - inv_16
     - 64.7
     - 55.9
     - 47.9
   * - clkinv_16
     - 57.7
     - 50.7
     - 44.3
   * - buf_8, inv_16, clkinv_16
     - 37.5
     - 25.3
     - 20.2

Placement therefore gives every address pin its own chain of buf_8, inv_16
and clkinv_16 right after the timing-driven global placement. The chain is
set in the rows just outside the macro edge that holds the pin, with the
clkinv_16 nearest, and the legalizer takes it from there. The two inverters
and every net after the buffer are dont_touch, so that repair and the ECOs
leave them as placed, and repair_design never meets a pin limit it cannot
reach (it stops with RSZ-0090 on one). The buffer itself stays free, because
the resizer stops with RSZ-3006 when it must buffer a net in front of a
dont_touch load. The mask pins are tied to 1, each by its own conb_1, and see
no edge. ``3_place_sram_pins.rpt`` lists every pin with its side and chain.

A placement trial of the flow of ``c29d838`` on the RTL of release 1.0, with
estimated wires, gave the figures below for the 176 driven pins. The worst
is u_accumulator_bank3's addr1[4], one of four pins within 2 um on the
macro's bottom edge, whose chains stack up in the rows below it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst, no drivers (ns)
     - Worst, with drivers (ns)
     - Mean, with drivers (ns)
   * - ss
     - 0.744
     - 0.0396
     - 0.0373
   * - tt
     - 0.431
     - 0.0265
     - 0.0249
   * - ff
     - 0.296
     - 0.0207
     - 0.0194

The margin at ss is under 1 ps on the worst pins, so the routed wires decide
whether they pass. In the eighth full run the worst pin of each group read
0.038 to 0.040 ns at ss at placement, and on the extracted detailed routes
no address or mask pin was over 0.04 ns at any corner (an OpenSTA check of
our own). The run's sign-off on the final layout found none over 0.04 ns at
any corner: 0.0394 ns at ss, 0.0261 ns at tt and 0.0205 ns at ff at
``u_corner_turn_bank0`` ``addr1[5]``.

Clock trees
-----------

Each clock port drives one clkbuf_16 beside its pin, and the tree builder
takes clk_core from there and clk_dig and clk_fab from their clock
multiplexers. Every clock gate gets a subtree of its own, and the builder
delays the free branches to the latency of the gated ones. The tree wires run
on met3 and met4, where a clkbuf_16 drives 800 um with little slew (about
0.23 ohm and 0.2 fF per um at ss), so the builder places a buffer every
800 um and uses only clkbuf_8 and clkbuf_16. Buffers every 100 um, as in the
first two full runs, put clk_core's mean insertion delay at 8.3 ns at ss,
two thirds of the period, and 5% of that on the unshared branches ate the
hold and skew budget. With 800 um it is 4.9 ns at the tree stage.

The builder's latency balancer hangs each clock's ungated registers behind a
chain of delay buffers, to the latency that it expects below the clock
gates. In the clean rebuild of ``a87ad23`` the clk_core chain held six
clkbuf_16, and once the tree's splits and root buffers were in, the 372
ungated clk_core registers averaged 5.761 ns at ss against 4.771 ns for the
10,185 gated ones. A frame-scheduler counter path that launches on the
ungated tree and captures below its gate lost 2.7 ns to that skew and read
-0.487 ns on the global routes. The script now removes delay buffers from
the end of each clock's chain, as many as the difference of the two means
holds (three on clk_core, none on clk_fab or clk_dig), before the SRAM pins
and port registers join their leaves. On the same placement this took setup
before repair from -1.620 to -0.933 ns and hold from -1.654 to -1.021 ns,
with the total hold miss from 562 to 253 ns; the report is
``4_1_cts_delay_chains.rpt``.

The builder stops dividing a region at 15 sinks, however far apart they are.
The 372 ungated clk_core registers are spread over the die, so a few of its
last-level nets spanned 1.7 mm and read up to 1.1 ns of slew at ss. The
script cuts each tree net over 0.5 ns in two across its longer side, with a
buffer at the middle of each half (14 nets). Clock gates whose output is
slow take sdlclkp_4, at the tree stage and again on the global routes.

The SRAM clock pins and the clock multiplexers' test inputs leave the tree
while it is built. An SRAM pin then joins a sink leaf within 400 um whose
latency is 0.4 ns ahead of the registers' mean, since it gets a slew buffer
of its own. A port register more than 0.15 ns from its clock's mean moves to
a sink leaf within 300 um below the same gate or root, and a gate whose port
registers are early or late on average takes its clock input from another
net, so that no register changes its clock or its enable. Clock pins over
0.25 ns of slew at ss get a clkbuf_8 at the centroid of their group.

Before the tree, placement moves clock gates to their registers. The placer
sets a clock gate beside the logic that makes its enable, and a register
beside its data. In the fourth full run the register file's four telescope
delay gates sat at y = 1,350 um beside the register file, nine of each
gate's ten shadow registers (clk_fab port registers) at the bottom edge
beside the host bridge's delay outputs, and the tenth beside the gate. The
tree builder then set each gate half-way down, so each gated subtree ran
640 um one way and 830 um the other, with leaf slews up to 0.79 ns at ss,
and the registers stood 0.84 ns after clk_fab's mean at sign-off against the
0.6 ns limit. ``gather_port_gates`` in ``place.tcl`` now takes each clock
gate that clocks port registers and has at most 32 registers, moves it to
its registers' median, and moves each of its port registers that lies more
than 300 um from that median there too; the enable and data nets that grow
long are signal nets, which the electrical repair that follows buffers. In
the fifth full run it moved the four delay gates, one shadow register each
and the read gate of delay line 3 (``3_place_port_gates.rpt``); no clk_fab
port register then needed a move at the tree stage, and sign-off read
clk_fab's port skew at 0.140 ns.

What the tree still leaves outside the port-skew limit on the extracted
routes is corrected in the ECO (below).

Hold ECO
--------

The global-route repair holds hold to a 0.1 ns margin on estimated wires. The
wire RC follows the extraction rules' ``RESOVER`` tables and the PDK's cut
resistance, which brought the estimate of the ten worst hold paths at tt
within 0.07 ns of the extraction on average (``runs/rc_correlation.rst``).
What extraction still finds is fixed on the detailed routes by
``eco_hold.tcl``. It times func, shift and capture at every corner, each mode
in an openroad session of its own on extracted parasitics, and puts the
smallest delay cell that clears a 0.06 ns margin before each endpoint,
stepping back where setup at ss would fall under 0.1 ns. Only the new and
changed nets are routed again, by incremental global and detailed routing.
The editing session never extracts, because OpenRCX rewrites every wire in a
form that the detailed router then reads with diagonal segments (DRT-1010).

Antennas are repaired after the ECO, in ``antenna_fill.tcl``. In the third
full run the diodes that came there loaded a 1.15 mm net from a buf_16 to
four shadow registers of the register file (15 diodes), which then read
0.877 ns at its far end at ss against the 0.75 ns limit. The ECO can repair
antennas first, in sessions of its own, so that its extraction sees the
diodes (``eco_antennas_first``), but on the detailed routes of the clean
rebuild of ``9c5baf4`` every such try stopped in the router: at a RESET_B
pin without an access point (DRT-1231), and with those nets routed anew, at
the router's connectivity check (DRT-0206). The setting is therefore off,
and the ECO's slew repair acts from 0.65 ns at ss, leaving the diodes
0.1 ns. That margin was not enough in the fourth full run: a 1.3 mm net
from a buf_16 to four shadow registers read 0.611 ns in the ECO and
0.799 ns at sign-off, after antenna repair had hung three diodes on it and
routed it again (the diodes add 0.003 pF; the new route's resistance did
the rest). The ECO's func session therefore also runs the antenna check on
the routes it times, and pins on nets that break the rule are repaired from
0.5 ns at ss. ``antenna_fill.tcl`` logs the diodes it adds.

Each mode's session also lists the port registers with their offset from
their clock's mean latency at ss: in func without the reset pins, since the
resets are asynchronous there, and in shift and capture with them, since the
tester drives the resets on the test clock. On the third full run's
database this found the same counts and worst offsets as sign-off (1,400
registers in shift and capture, 17 on clk_core and 36 on clk_dig in func),
except 187 clk_fab registers where sign-off counts 196. The limit is 3% of the period or 0.5 ns. Each mode gives
a register a window of shifts that leaves it 0.15 ns inside that mode's
limit, and a register outside any window takes the smallest shift into
their overlap: its other paths lose what the port path gains, and on the
third full run's routes an accumulator register moved 1.9 ns earlier, to its
clock's mean, missed hold at its SRAM's chip select by 1.3 ns at ss. An early one gets the clock delay cell that comes nearest; a late
one moves to a sink leaf within 300 um below its own gate or root, so that
it keeps its clock and enable. Where no such leaf is earlier, as for a
shadow register alone below a telescope delay gate, it may hang on an upper
net of its own subtree whose driver's slew at ss is at most 0.2 ns (clock
pins are held to 150 ps at tt), and failing that the gate takes its clock
input from an earlier sink leaf or upper tree net below its own root, never
its own net. (Until ``79a63c3`` the gate looked at sink leaves only and
could pick its own: on the clean rebuild of ``01c9eaa`` the window's active
gate did, and its port register stayed 0.740 ns after the clk_core mean.)
Where no such net is earlier, the gate takes a clkbuf_8 beside it, fed from
the tree net below its root whose latency best fits the need less the
buffer's delay (0.3 ns, ``eco_tap_buffer_delay``), among nets whose driver
has at most 0.5 ns of slew at ss. On that rebuild every upper net above the
window's active gate had 0.3 ns or more of slew at ss, too much for a clock
pin, and the gate's own subtree of four buffer levels set its register's
lateness. Until ``1c6869f`` the step asked the timer for the clock at the
gate's clock pin by its active edge, which a clock gate's pin does not
have, so no late gate was ever moved in any run before it; the clock is
now read from the pin's arrival. With that, on the same routes the
window's active gate finds 26 earlier nets and takes one 0.30 ns earlier.
A port register below a gate that moves stays on its own net (from
``2abb412``), since the gate's move shifts it too. The moves are made in the first round, so that
the second can repair the hold that they cost.

The func session lists the pins over 0.65 ns of slew at ss (0.5 ns on
antenna nets). Each such signal net's driver takes its family's strongest
size of the same width, since a wider cell moves under other nets' wires.
A signal net whose pins stay over is cut into groups: the pin over the
threshold farthest from the driver, with every load within 300 um of it
(``eco_group_radius``), gets a chain of buf_8 repeaters towards the group's
centre, one for each 450 um of distance (``eco_chain_step``), spaced evenly
between the driver and the centre, so that the driver, each repeater and
the last one's group share the distance; the farthest pin left over the
threshold starts the next group. (The first form, ``b4a11a5``, put the last
repeater at the centre itself, which on the clean rebuild of ``01c9eaa``
left small drivers of near groups the whole wire and read 0.951 ns at the
repeater's input.)
Until commit ``b4a11a5`` the net got one buf_8 halfway between its driver
and the centre of all its loads, and in the clean rebuild of ``bd9d4a0`` a
register-file write-data net with four shadow registers at the bottom edge
and a gate 800 um above them kept the registers at 0.929 ns that way. A
clock net gets one clkbuf_16 halfway to the centre of its loads, but only a
sink leaf and only from 0.65 ns: in the fifth full run's first ECO try,
clock repeaters placed from the antenna threshold on the clk_core register
tree's first net and on a delay net moved clk_core port registers to
1.514 ns off the mean in shift and left hold at -0.140 ns at ff.

The ECO runs ``eco_rounds`` rounds (two), and a third only where a pin is
still over the slew limit itself or hold still misses. A hold miss, setup
lost at ss or a pin over the slew limit after the rounds stops the stage.

Diodes raise a layer's allowed antenna ratio only up to the rule's last
step. In the clean rebuild of ``bd9d4a0`` a met3 route into an SRAM
address pin stood at a ratio of 13,239 against 12,189 after five rounds of
diodes, and the stage went on. ``antenna_fill.tcl`` now checks each net
after the rounds; a net still over the rule gets a buf_4 beside each macro
input on it, so that the macro pin has a short route of its own, the diode
rounds run again, and a net left over the rule (or one with no macro input)
stops the stage. A guard compares the check by net with
``check_antennas``: it stopped the sixth full run's first antenna stage,
where the check by net had been given the database object instead of the
net's name and found nothing (6e5294f). Run again, the stage stopped on
a clock sink leaf of the corner turn's bank 0 write clock that five diode
rounds left over the rule and that has no macro input; a stop now keeps
the routed database as ``5_4_antenna_stopped.odb`` (e0972ab). The repair
adds nothing to a net that already has diodes (GRT-0243), and that net broke
no rule on the ECO's routes, so its miss came with a later round's route.
Such a net without a macro input now takes a diode of the flow's own beside
each of its input pins (up to 16 pins) before the rounds run again. In
the sixth run's third antenna stage the same clock leaf was left after the
five rounds, took 13 such diodes and came out clean, with no net left over
the rule. Six of the 13 stand beside diodes that the rounds had already
hung on the net, since the step counts a diode's pin among the inputs; they
add capacitance to a clock leaf and protect nothing more. The ECO's
slew stop has not yet been seen to act on a real database.

Antenna repair routes nets again after the ECO, so a net that the ECO left
under its threshold can come out over the limit. In the sixth full run a
register-file write-data net (``net4141``, a buf_16 to four shadow registers
1.2 mm below) read 0.476 ns at ss on the ECO's routes and 0.761 ns at
sign-off, where eight pins on it and its four diodes failed the slew limit:
the antenna rounds had routed it again, its extracted resistance went from
603 to 1,786 ohms, and its capacitance rose by 4%. ``slew_eco.tcl`` (stage
``5_5_slew``) therefore takes the routed, filled block, extracts it at ss in
a session of its own (the router cannot work on wires that OpenRCX has
rewritten), and gives each net with a pin over 0.70 ns (the limit less
``final_slew_margin``) repeater chains as the ECO does, with the net's
diodes going along with their group. Only the changed nets are routed again;
the stage then repairs antennas on them, moves tie cells clear of new
diodes, fills and extracts the result in a new session, in rounds (below). On the sixth run's routed database
a first form, which left the diodes on the driver's net, kept the long
route there and read 0.787 ns at the diodes.

The antenna and slew stages route a change on the routed block, and the
router can stop there with DRT-1231 (a pin without an access point) on a
net that the change did not touch. A second route in the same session
starts from the stopped route's partial state: in the eighth full run it
kept 3,014 violations through 40 passes. Each try of the two stages is
therefore a session of its own (``route_session.tcl``): a route that stops
with DRT-1231 names the pin's net and ends the session, and the next try
starts from the stage's input database with that net's wires destroyed. The
router then routes the net from the guides kept in the database, which can
be older than the net: in the eighth run it joined the driver of
``fanout_net_1_6`` to one of its 31 loads and reported no violation.

The slew stage's check therefore also lists what else antenna repair and
the stage's own routes can break, and repairs it in the same round:

- nets that the extraction annotates only in part (open): their wires are
  destroyed and one pin is disconnected and connected again, which gives
  them new global routes;
- pins over their Liberty capacitance limit at ss: a buf_8 beside the driver,
  just outside the edge of a macro (two corner-turn SRAM outputs at 37.5 and
  35.9 fF against 27.56 fF in the eighth run);
- register clock pins over 148 ps at tt, from a second check session
  extracted at tt (sign-off allows 150 ps): the pins over move in groups
  behind a clkbuf_8 at the group's centre, a group being the worst pin left
  with every sink and diode of its net within 60 um
  (``final_clock_group_radius``); the net's other loads, clock buffers of
  the branches below among them, keep their latency. A clock driver that is
  as slow at its own pin as the pins over takes the next larger drive of its
  cell instead. Clock-gate CLK pins are not listed: sign-off's clock-pin
  check counts register clock pins, a gate's pin stays under the 0.75 ns
  limit that the ss check holds, and a buffer in front of a gate delays
  every register below it (a port register by 0.15 ns, to 0.642 ns off its
  clock's mean against 0.5 ns, in the second rebuild of the ninth run's
  record). On the eighth run's one leaf over, this check read 154.5 ps
  where sign-off read 154.6 ps. The margin is small on purpose, since a
  clock buffer moves its registers by about 0.1 ns.
- a weak driver of one or two loads that is as slow at its own pin as at the
  loads: the same cell with the next larger drive, since a repeater beside
  the loads only adds a larger input (an xnor2_1 went from 0.704 to
  0.756 ns that way in the eighth run).

The stage repairs in up to three rounds (``final_rounds``), each judged by
a new pair of check sessions on its own routes. The first round repairs
every pin over 0.70 ns at ss; a later one only what sign-off would fail:
pins over the 0.75 ns limit, open nets, pins over their capacitance limit
and register clock pins over 148 ps at tt. Any of these left after the
third round stops the flow, as does any router violation.

Routing only the changed nets again kept 318 shorts (with wider drivers)
and then 204 (15 repeaters, 6 hold cells, 6 clock delay cells) through 40
iterations on the clean rebuild of ``9c5baf4``, largely on nets beside the
new cells whose wires the router had kept. After the incremental global
route of each round, the stage therefore destroys every signal and clock
wire and routes the block anew from its guides (``eco_route_all``). In the
fourth and fifth full runs each such route ended with no violation in about
15 to 20 minutes, and the fifth run passed sign-off with it.

Accumulator row
---------------

The accumulator banks sit in one row along the top edge, and the east bank's
read-modify-write wires and clock branch reach about 1.5 mm. On the global
routes of this pass the worst setup paths are the AHB read data output, the
frame scheduler's counters, the window multiplier and the phase rotator's
sums, and no accumulator path is among them, so the row stays where it is.
Which branch sets the tree's latest registers was not traced.
