# Angaran-CORR correlator, sky130hd

Angaran-CORR is the back end of one optical sub-band of a four-telescope
intensity interferometer. It takes four 8-bit photocurrent streams at 16 MS/s,
delays each telescope by up to 1,023 samples in its own SRAM line, cuts
64-sample Hann-windowed frames at 50% overlap, transforms two telescopes at a
time in one streaming radix-2^2 FFT, turns the result into per-bin sets of all
four telescopes, removes the residual delay with a per-telescope phase slope,
and accumulates four autos and six baselines per bin in 32-bit accumulators
that the host reads over AHB-Lite. The block shipped on IHP SG13G2 and is
implemented here on sky130 (sky130hd) at 80 MHz with ten SRAM macros. The same
RTL is synthesized for IHP SG13G2 as the reference.

<img src="runs/route_a5636bf.png" width="480" alt="Final layout of the ninth full run: delay lines along the bottom, corner-turn banks in the middle, accumulator banks along the top, keep-out at the lower right">

**The block is signed off at this RTL.** The ninth full run
(`runs/signoff_ninth.rst`) built the block with one `make signoff
FLOW_THREADS=8 SIGNOFF_RECORD=1` on an empty build folder, from a clean
checkout of `61aeac7` whose slew stage and later stages ran at `a5636bf`.
That commit changes only the slew stage's script, so every earlier stage's
inputs are the same at `a5636bf`. It gave **SIGNOFF PASS at correlator** with
no pending item. The release run on the same build (`signoff run
signoff/correlator.toml --release`) gave **SIGNOFF PASS at correlator** as
well, and these views are release 1.2.

The RTL is the same as in release 1.1. It changed since release 1.0 (the
sixth full run, RTL of `11d2867`) to mend three defects around the digitizer reset, and the SRAM address pins are
now held to the macro's own 0.04 ns transition limit instead of the block's
0.75 ns:

- a digitizer reset just after a frame started could let the restarted
  stream overwrite a hop slot that the frame still read, so its integration
  completed with wrong words (`d2ac0b2`);
- with the digitizer held in reset, a write behind two commits held the AHB
  bus until the digitizer ran again (`9076503`);
- an integration whose last frame started before a digitizer stop completed
  only once the digitizer ran again (`8740366`);
- every SRAM address pin is driven by a buf_8, inv_16 and clkinv_16 chain
  beside the pin, and sign-off reads the macro Liberty with its limit
  (`c29d838`); the worst address pin of the ninth run reads 0.0392 ns at
  ss.

The bench has a part for each of the three defects, which fails on the RTL
of release 1.0 and passes now.

Since release 1.1 only the slew stage changed. It repairs in up to three
rounds, each judged by check sessions on its own routes, and moves register
clock pins over 148 ps at tt behind a clkbuf_8 beside them; a clock driver as
slow at its own pin as those pins takes the next larger drive (`a5636bf`).
Its tt check lists the register clock pins that sign-off's clock-pin check
counts, and no longer clock-gate pins, which stay under the 0.75 ns limit
that its ss check holds (`a7e11f1`). Clean rebuilds of release 1.1's commit
(`61aeac7`) on other hosts had stopped in that stage with clock-gate pins at
up to 175.7 ps at tt after its single round. Release 1.2's slew stage ran at
`a5636bf`; its checks listed no clock-gate pin over 148 ps, so the stage of
`a7e11f1` makes the same repairs on that database (read from the stage's
lists, not run).

**The flow at the head of main is not signed off.** Three clean rebuilds
after release 1.2 (`runs/rebuilds_c84d1f4.rst`) reached no sign-off.
Rebuild A met a clock gate that the ECO hung 764 um away (answered by
`e03fde7`) and then a stop in the antenna stage's router (DRT-1231, then
DRT-0206); B a clk_core tree 1.4 ns slower than the others; C, of
`c84d1f4`, the clk_fab mux output net at 0.782 ns at ss, which the ECO did
not repair (answered by `42835a6`: the ECO, run again at that commit on
C's routes, ended with the net repaired and every limit it checks met; the
stages after it had not ended when this was written). Rebuilds of the release's own commit can fail in the
same ways, so release 1.2 stands for its own views only.

Synthesis did not repeat: two clean syntheses of one commit on one host gave
netlists 504 and 2,344 diff lines apart, and every rebuild then places and
routes its own layout (placement setup +0.509 ns in the ninth run, +0.642 ns
in a second rebuild on the same host, +0.590 ns in the eighth run). From
`c84d1f4` the design is elaborated in a Yosys process of its own and
synthesis runs under a fixed environment; four syntheses in one shell then
gave one netlist, but two checkouts in other folders, one run from an empty
environment, still gave two. From one netlist the stages repeat with the
thread count pinned: two placements of the ninth run's floorplan wrote the
same database. The RTL last changed at commit `d2ac0b2`. The outline is fixed in
the flow's settings and in the locked limits: die 3,064.08 x 2,042.72 um
(6.259 mm2), core 3,043.82 x 2,020.96 um (6.151 mm2).

## Targets and results

The figures come from the ninth full run's sign-off at `a5636bf`
(`runs/signoff_ninth.rst`, recorded in `runs/signoff.csv`) and its project
checks and hand-off views, unless the row names another run. Figures marked
*estimate* rest on the SRAM macros' typical-only Liberty view: every timing
path through a macro, the macros' power (5 mW each, as the specification
sets for IR analysis) and the IR drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, ss_100C_1v60, 375 ps uncertainty, 5% OCV, func, shift and capture | >= 0 ns at 12.5 ns | +0.837 ns in func (register to register; +0.863 ns at the AHB read data output), +20.194 ns in shift and capture (*estimate* where a path touches a macro) | `make signoff` |
| Hold, every mode at ss, tt and ff | >= 0 ns | +0.013 ns at ff, +0.067 ns at tt, +0.201 ns at ss (*estimate* where a path touches a macro) | `make signoff` |
| Slew, capacitance, fanout | 0.75 ns slew, 0.04 ns at the SRAM address and mask pins | 0 pins over at any corner; worst 0.0392 ns at ss on an SRAM address pin (`u_accumulator_bank0` `addr1[5]`); worst capacitance 16.91 fF of 27.56 fF at an SRAM output (tt) | `make signoff` |
| Port-register skew | 0.5 ns clk_core, 0.6 ns clk_fab (1.5 ns on the 50 ns test clock) | clk_core 0.389 ns, clk_fab 0.078 ns and clk_dig 0.185 ns at ss in func; clk_core 1.251 ns at ss in shift and capture | `make signoff` |
| Clock-pin slew, typical | 150 ps | 137.14 ps, 0 of 11,284 pins over | `make signoff` |
| Clock insertion delay | (report) | mean register arrival at ss: clk_core 4.62 ns, clk_fab 3.67 ns, clk_dig 3.20 ns (2.60, 2.00 and 1.76 ns at tt) | `make signoff` |
| DRC, LVS, antennas, routing | clean | all pass; met1 to met4 for signals, 0 router violations, 0 opens, 503,744 instances compared in LVS | `make signoff` |
| Static IR drop | 3% per rail | 0.037% on VDD, 0.039% on VSS (*estimate*) | `make signoff` |
| Power | (report) | 145.5 mW on the workload at tt, of it 80.6 mW in the macros (*estimate*) | `make signoff` |
| Equivalence and RTL check | pass | pass (rtl: 34 of 34,056 compare points checked on random cycles only, 0 differences in 64 runs of 20,000 cycles) | `make signoff` |
| Clock-domain crossings, structure | pass | pass (822 crossings) | `make signoff` |
| Sustained throughput | 5.0 core cycles per bin set | 5.00 | bench `+test=workload` |
| Bench against the reference model | every run passes | 17 of 17 items pass; gate-level bench 24 of 24 on the final netlist | `make signoff` |
| Coverage, lines and branches | 90% | 99.75% and 99.28%, no exclusion | `make signoff` |
| Mutants | 85%, and 70% in control | 27 of 30 (90%), control 19 of 20 (95%) | `make signoff` |
| IHP reference: same RTL on SG13G2 | synthesizes, bench passes | lock, design, size, bench (17 of 17) and coverage pass (76,866 cells) | `signoff run signoff/correlator_ihp.toml` in `make signoff` |
| IHP and sky130 netlists give equal spectra | bit-identical | 1,072 of 1,072 workload words equal (final sky130 netlist against the IHP synthesis) | `make project-checks` |
| Placed standard cells | about 38,000 | 48,061 (44,267 logic, 1,254 ties, 2,540 antenna diodes), taps and fill not counted; 35,533 synthesized | `make project-checks` |
| Outline | 1.5:1, 46% utilization | 3,064.08 x 2,042.72 um, 46.27% routed | `make project-checks` |
| Keep-out | lower-right square, a quarter of the height | 510.68 um, no cells, rows, grid shapes or signal shapes below met4 | `make project-checks` |
| Pin sides, macro orientation and spacing, signal layers | as specified | all met (closest macro 50.00 um from the core edge) | `make project-checks` |
| Scan | eight chains, balanced within one flip-flop | 8 chains of 1,410 and 1,411 (11,284 flip-flops), every chain returns its pattern on the final netlist | `make project-checks` |
| Four-state reset | no control output unknown after each reset | 44 of 44 | `make project-checks` |
| Hand-off views | built and checked | GDS, LEF abstract, Liberty at ss, tt and ff, netlists, SPEF, SDC per mode, RTL lists, IHP netlist; every view check passes (abstract; 248 port arcs of each model within tolerance, 5 not compared; each SPEF annotates every driver with a load among 51,470 nets) | `make handoff handoff-check` |

## Release 1.2

Release 1.2 is the ninth full run's block: SIGNOFF PASS at `correlator`,
the project checks passing, and the hand-off views built and checked from
its final database (manifest: commit `235b906`, which records this run's row
in `runs/signoff.csv`; its flow is that of `a5636bf`). `signoff run
signoff/correlator.toml --release` on that build, which admits nothing open
and compares the figures with the row in `runs/signoff.csv`, gave **SIGNOFF
PASS at correlator** (30 checks passed, the record check among them with 16
of 16 items; frozen, rebuilt, levels and faults do not apply).

The IHP reference cannot pass a release run: such a run admits no `--only`,
and it fails the checks that need a layout or a final netlist, which the
requirements do not give the reference. In every `make signoff` the
reference's own checks (lock, design, size, bench and coverage) run and
pass, and the project's spectra check compares its netlist with the final
sky130 netlist.

Release 1.2 holds:

- the sky130 GDS and the LEF abstract, with the keep-out left open on met1 to
  met3 for the chip's process monitor and met5 obstructed only on the grid's
  straps;
- Liberty timing models at ss, tt and ff, each written in a session with that
  corner alone and from constraints without the ports' driving cells, the
  routed netlist with and without supplies, SPEF at each corner and the SDC
  of each mode (func, shift, capture);
- the per-kit wrapper layer (`rtl/kit/sky130`, `rtl/kit/ihp`) with the
  shared RTL's file list for each kit, and the IHP reference netlist;
- a manifest of the views with the commit and build they came from.

`make signoff` builds and signs off the block from a clean checkout (158
minutes on 8 threads in the ninth run; four to five hours on the slower host
of earlier runs), `make handoff` then builds the views into
`build/correlator/handoff/` from the final database, and `make handoff-check`
checks each one: the GDS holds every cell's layout, the abstract reads back
with the database's 150 pins, sides and layers, the SPEF annotates every
loaded net, and the models' port arcs stay within 50 ps or 5% of flat
extracted timing. `make test-handoff` shows each check failing on a bad
view. The integration notes are in `doc/integration.rst`.

Release 1.1, the eighth full run's layout of the same RTL (SIGNOFF PASS and
a release run at `8daa276`, its stages run at several commits,
`runs/signoff_eighth.rst`), is superseded by release 1.2, and its row in
`runs/signoff.csv` is replaced by the ninth run's. Release 1.0, the sixth
full run's layout of the RTL of `11d2867` (SIGNOFF PASS and a release run at
`8e6b0ec`, `runs/signoff_sixth.rst`), lacks the three digitizer-reset mends
and the SRAM address chains, and is superseded.

## Open

- The ninth run is one `make signoff` on an empty build folder, but its
  checkout moved from `61aeac7` to `a5636bf` before the slew stage; the
  earlier stages' inputs are the same at both. A second clean rebuild on
  the same host (`4c0cd36`, the flow of `a5636bf`), with a layout of its
  own, failed sign-off on clk_core port registers at ss in func: 0.642 ns
  off the mean against 0.5 ns, after the slew stage had put a clock buffer
  in front of a clock gate at 202.6 ps at tt. With `a7e11f1` the stage,
  run again on that rebuild's antenna-stage database, left the gate alone,
  and sign-off's clocks, slack, electrical and parasitics checks passed
  (0.443 ns; hold +0.007 ns at ff); its full sign-off was not run. Three
  later clean rebuilds reached no sign-off (`runs/rebuilds_c84d1f4.rst`).
- Clean rebuilds of `61aeac7` on other hosts stopped in the slew stage with
  clock-gate pins of the cross multiplier at up to 175.7 ps at tt after its
  single round. From `a7e11f1` the stage holds only register clock pins to
  148 ps, as sign-off counts them; their layouts were not available here,
  so those rebuilds were not rerun. The stage's rounds and clock buffers
  acted on the ninth run's layout (one round, five host-bridge pins at 151.8
  to 153.5 ps), on the second rebuild and on a trial of its 125 ps variant
  (33 pins, two rounds, clock-gate pins still listed there). Its resizing of
  a slow clock driver has not yet acted on a real database. A rebuild that
  still has a pin over after three rounds stops with the pins named.
- Synthesis does not repeat across checkouts: from `c84d1f4` it repeats in
  one shell (four runs), but two checkouts in other folders, one of them
  run from an empty environment, still gave two netlists, so rebuilds on
  other hosts place and route differently and each meets its own cases.
  The first difference seen was which of two equal wires kept its name
  after `opt_clean`; what that choice depends on was not traced.
- Rebuild A of `runs/rebuilds_c84d1f4.rst`: the antenna stage stopped at a
  RESET_B pin without an access point (DRT-1231) and, routing its 25-pin
  net anew, at the router's connectivity check (DRT-0206). Not answered.
- Rebuild B: the tree stage put gated clk_core registers at 6.05 ns at ss
  (4.66 to 4.68 ns in the other rebuilds) and left nine port registers up
  to 1.52 ns late, beyond what the ECO moves. The cause was not found.
- The macro Liberty gives its 0.04 ns transition limit only to the SRAM
  address and mask pins. The chip select, clock and data pins are held to
  the block's 0.75 ns and read up to 0.72 ns at ss at the ninth run's
  placement, far beyond the 0.04 ns input slews that the Liberty's tables
  cover, so every timing figure through those pins is extrapolated.
- The bench cannot see at its ports when a frame starts. The part that
  resets the digitizer just after frame 41 starts therefore sweeps the reset
  over 3 to 10 samples into hop 43 and accepts either outcome that the
  specification allows; frame 41 had started in 4 of the 8 phases with the
  bench's seed.
- Up to `f082cf4` the ECO could hang a clock gate's CLK pin on a tree net
  far from it, since its 300 um reach only weighed the choice: in the
  second rebuild a twiddle gate sat 888 um from its net's driver (202.6 ps
  at tt), and in rebuild A of `runs/rebuilds_c84d1f4.rst` one 764 um away
  put four port registers over 0.5 ns. From `e03fde7` a candidate beyond
  the reach is skipped; this has run on rebuild A's routes only.
- Thin margins in the ninth run: hold at ff has 13 ps left (the scan input
  of `u_window/u_window_multiplier/partial_high_b[12]`), the worst SRAM
  address pin 0.8 ps (0.0392 of 0.04 ns at ss), and the clock-pin slew at tt
  12.9 ps (137.14 of 150 ps; the slew stage repairs a pin only above 148 ps,
  since a clock buffer moves its registers by about 0.1 ns). All pass; a
  rebuild can move them either way.
- The flow times hold for the last time in the ECO, before antenna repair
  and the slew stage route nets again. On the ninth run's worst endpoint the
  ECO's timing read +0.057 ns at ff and sign-off +0.013 ns, and the second
  rebuild's sign-off read +0.008 ns; neither later stage checks hold.
- The slew stage routes only the changed nets again. On the sixth run that
  converged (4 repeaters; 40, 9 and 7 violations in the router's passes, then 0), on the
  eighth (16 cells; 202, 36, 36, then 0) and on the ninth (5 cells; 63, 5,
  3, then 0); on the clean
  rebuild of `9c5baf4` an incremental route of 27 ECO cells kept 204 shorts,
  which is why the ECO routes the whole block anew. The stage stops on any
  router violation.
- The antenna step that gives a net diodes of its own also puts them beside
  diodes already on the net (6 of 13 in the sixth run), where they only add
  capacitance.
- The slew stage's clock-pin check extracts at tt itself and read 154.5 ps
  where sign-off read 154.6 ps on the eighth run; it is the stage's own
  check, not sign-off's, and its agreement has been seen on that one leaf.
- A route try that stops with DRT-1231 leaves the next try to route the
  named net from the guides kept in the database, which can be older than
  the net: in the eighth run the antenna stage's second try left
  `fanout_net_1_6` open with no router violation. The slew stage now finds
  such a net in its extraction and routes it anew from new global routes
  (in the ninth run the antenna stage's second try routed
  `u_cross_multiplier/g_lane[0].u_product/stage1_rows[2][14]` anew, and the
  slew stage found no open net); the antenna stage itself does not check for
  opens.
- Every figure through the SRAM macros is an estimate, since their Liberty is
  typical only, and so are the macros' power and the IR drop.
- The DRC check notes that it checked no density and did not look inside the
  SRAM macros (the kit's layouts).
- Global routing left overflow only in the gcell rows of the SRAM top edges
  in the sixth and seventh runs (71 and 88 gcells), and none in the eighth
  and ninth.
  The flow allows it there and nowhere else, and detailed routing ends with
  no violations.
- Mutant survivors on the current RTL: four that no port stimulus reaches
  (the specification's table under Logic that no port stimulus reaches):
  DONE_COUNT bit 31, a Booth group of the cross multiplier, the window
  buffer's missing-word value and the FFT's fill length. A survivor in the
  window's in-reset spacing counter got a better test (a third commit in the
  digitizer reset) and is caught now.
- Found by reading and not tested: a FIFO overflow that drops a hop's first
  sample lets the next hop's words fill that slot, which then counts as
  complete, and a tick in that window could start an integration on the
  shifted frame (only with clk_dig beyond its specified range). The bench
  demands ERROR for a core access whose address phase starts in the very
  instant the core reset falls, which is stricter than the host side's two
  to three edges of delay.
- Synthesis merges the cross multiplier's operand selects across lanes
  (opt_merge) and keeps a product_sum register whose input is always 1. A
  synthesis step that keeps the FFT's feedback lines under their RTL names
  (35,433 instead of 35,484 cells) has not been applied, so the rtl check
  relies on the `[[retimed]]` list.
- The four-state reset check applies the power-on reset first. A core reset
  released before the digitizer's first reset leaves the frame scheduler
  unknown in simulation only (the specification's reset section explains
  why).
- The Liberty models carry no on-chip variation and one clock-to-output arc
  per output, from its latest path; the integration notes give the earliest
  figures for output hold.

## Building and checking

The test command is `make ci`, which `.ci/run` calls after installing what it
needs (Debian's python3-numpy and python3-pytest). Tools: `signoff` (the
machine's sign-off command, which judges every check), Yosys with read_slang,
OpenROAD, KLayout, Verilator, Icarus Verilog, and the sky130A and IHP SG13G2
kits in `$PDK_ROOT` with OpenROAD-flow-scripts' platform files in
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | model cases and tests, bench, coverage and mutants, flow through placement, floorplan check, early sign-off |
| `make model` | regenerates the bench cases from the reference model, fails if they differ, and runs the model's tests |
| `make bench` | `signoff run signoff/correlator.toml --only lock,design,bench` |
| `make synth floorplan place cts route final` | the implementation flow by stage (`flow/flow.mk`), each stage saving its database; `route` includes the hold ECO on the detailed routes, antenna repair and the slew stage |
| `make synth-ihp` | the IHP SG13G2 reference synthesis |
| `make signoff` | every stage to GDS, ECO included, then `signoff run signoff/correlator.toml` in every mode and corner, the IHP reference's configuration, and `make project-checks`; `SIGNOFF_RECORD=1` records the figures, `SIGNOFF_RELEASE=1` judges by the release bars; it runs for four to five hours and stays out of CI |
| `make project-checks` | floorplan targets on the routed database, scan shift, four-state reset, IHP against sky130 spectra, and two reports (clocks with port-register spread, placed cell count), one summary line each |
| `make handoff`, `make handoff-check` | the hand-off views from the final database into `build/correlator/handoff/`, and the checks of each view; `make test-handoff` shows each check failing on a bad view |
| `make check-floorplan` | the floorplan targets on the placed design; `make test-check-floorplan`, `test-check-floorplan-routed`, `test-scan-check`, `test-reset-xcheck` and `test-ihp-compare` show each check failing on a bad input |
| `make early` | `signoff run --early` on the placed database |

`.ci/run` runs the simulations and the flow through placement side by side
(`make -j3`). A local run of it with an empty HOME on a clean checkout of
`235b906`, beside a flow run on 8 threads, took 7.9 minutes.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, implementation notes, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/kit/sky130` and `rtl/kit/ihp` hold the per-kit wrappers |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the top-level testbench and quiet SRAM models for simulation |
| `tests/` | bench cases, unit benches of the FFT, window, post-FFT and host units, the floorplan check's test |
| `synth/`, `constraints/`, `flow/` | synthesis, constraints by mode, and the OpenROAD flow |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | the table of runs, run records and layout pictures |
