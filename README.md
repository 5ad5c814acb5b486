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

<img src="runs/route_8daa276.png" width="480" alt="Final layout of the eighth full run: delay lines along the bottom, corner-turn banks in the middle, accumulator banks along the top, keep-out at the lower right">

**The block is signed off at this RTL.** The eighth full run
(`runs/signoff_eighth.rst`) lays out the RTL of `d2ac0b2` and gave
**SIGNOFF PASS at correlator** in `make signoff FLOW_THREADS=8
SIGNOFF_RECORD=1` at `8daa276`, with no pending item. The release run on the same build
(`signoff run signoff/correlator.toml --release`) gave **SIGNOFF PASS at
correlator** as well, and these views are release 1.1.

The RTL changed since release 1.0 (the sixth full run, RTL of `11d2867`) to
mend three defects around the digitizer reset, and the SRAM address pins are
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
  (`c29d838`); the worst address pin of the eighth run reads 0.0394 ns at
  ss.

The bench has a part for each of the three defects, which fails on the RTL
of release 1.0 and passes now. The flow changed with the run: the taps are
kept out of the gcell row at the SRAM tops (`00e6f5a`, no global-route
overflow left), the ECO leaves a weak driver of one or two loads to the
limit check (`9cd83ba`), each try of the antenna and slew stages is a
session of its own (`0e65d14`), and the slew stage resizes such weak
drivers, routes open nets anew and repairs pins over their capacitance
limit and register clock pins over 148 ps at tt (`b67914c`, `04f89bb`,
`2acaa0a`, `8daa276`).

The eighth run is not a single `make signoff` from a clean checkout of one
commit: it started from a clean checkout of `bdd8a13`, and its ECO, antenna
and slew stages ran at the later commits that the run record names, each
with the same scripts as at `8daa276`. A clean rebuild of `8daa276` has not
been run. The RTL last changed at commit `d2ac0b2`. The outline is fixed in
the flow's settings and in the locked limits: die 3,064.08 x 2,042.72 um
(6.259 mm2), core 3,043.82 x 2,020.96 um (6.151 mm2).

## Targets and results

The figures come from the eighth full run's sign-off at `8daa276`
(`runs/signoff_eighth.rst`, recorded in `runs/signoff.csv`) and its project
checks and hand-off views, unless the row names another run. Figures marked
*estimate* rest on the SRAM macros' typical-only Liberty view: every timing
path through a macro, the macros' power (5 mW each, as the specification
sets for IR analysis) and the IR drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, ss_100C_1v60, 375 ps uncertainty, 5% OCV, func, shift and capture | >= 0 ns at 12.5 ns | +0.599 ns in func (AHB read data output; +0.665 ns register to register), +20.801 ns in shift and capture (*estimate* where a path touches a macro) | `make signoff` |
| Hold, every mode at ss, tt and ff | >= 0 ns | +0.051 ns at ff, +0.099 ns at tt, +0.276 ns at ss (*estimate* where a path touches a macro) | `make signoff` |
| Slew, capacitance, fanout | 0.75 ns slew, 0.04 ns at the SRAM address and mask pins | 0 pins over at any corner; worst 0.0394 ns at ss on an SRAM address pin (`u_corner_turn_bank0` `addr1[5]`); worst capacitance 26.61 fF of 27.56 fF at an SRAM output | `make signoff` |
| Port-register skew | 0.5 ns clk_core, 0.6 ns clk_fab (1.5 ns on the 50 ns test clock) | clk_core 0.317 ns, clk_fab 0.094 ns and clk_dig 0.229 ns at ss in func; clk_core 1.119 ns at ss in shift and capture | `make signoff` |
| Clock-pin slew, typical | 150 ps | 146.85 ps, 0 of 11,284 pins over | `make signoff` |
| Clock insertion delay | (report) | mean register arrival at ss: clk_core 4.76 ns, clk_fab 3.82 ns, clk_dig 3.00 ns (2.68, 2.08 and 1.65 ns at tt) | `make signoff` |
| DRC, LVS, antennas, routing | clean | all pass; met1 to met4 for signals, 0 router violations, 0 opens, 503,894 instances compared in LVS | `make signoff` |
| Static IR drop | 3% per rail | 0.037% on VDD, 0.039% on VSS (*estimate*) | `make signoff` |
| Power | (report) | 146.4 mW on the workload at tt, of it 80.6 mW in the macros (*estimate*) | `make signoff` |
| Equivalence and RTL check | pass | pass (rtl: 31 of 34,056 compare points checked on random cycles only, 0 differences in 64 runs of 20,000 cycles) | `make signoff` |
| Clock-domain crossings, structure | pass | pass (822 crossings) | `make signoff` |
| Sustained throughput | 5.0 core cycles per bin set | 5.00 | bench `+test=workload` |
| Bench against the reference model | every run passes | 17 of 17 items pass; gate-level bench 24 of 24 on the final netlist | `make signoff` |
| Coverage, lines and branches | 90% | 99.75% and 99.28%, no exclusion | `make signoff` |
| Mutants | 85%, and 70% in control | 27 of 30 (90%), control 19 of 20 (95%) | `make signoff` |
| IHP reference: same RTL on SG13G2 | synthesizes, bench passes | lock, design, size, bench (17 of 17) and coverage pass (76,866 cells) | `signoff run signoff/correlator_ihp.toml` in `make signoff` |
| IHP and sky130 netlists give equal spectra | bit-identical | 1,072 of 1,072 workload words equal (final sky130 netlist against the IHP synthesis) | `make project-checks` |
| Placed standard cells | about 38,000 | 48,817 (44,812 logic, 1,254 ties, 2,751 antenna diodes), taps and fill not counted; 35,533 synthesized | `make project-checks` |
| Outline | 1.5:1, 46% utilization | 3,064.08 x 2,042.72 um, 46.38% routed | `make project-checks` |
| Keep-out | lower-right square, a quarter of the height | 510.68 um, no cells, rows, grid shapes or signal shapes below met4 | `make project-checks` |
| Pin sides, macro orientation and spacing, signal layers | as specified | all met (closest macro 50.00 um from the core edge) | `make project-checks` |
| Scan | eight chains, balanced within one flip-flop | 8 chains of 1,410 and 1,411 (11,284 flip-flops), every chain returns its pattern on the final netlist | `make project-checks` |
| Four-state reset | no control output unknown after each reset | 44 of 44 | `make project-checks` |
| Hand-off views | built and checked | GDS, LEF abstract, Liberty at ss, tt and ff, netlists, SPEF, SDC per mode, RTL lists, IHP netlist; every view check passes (abstract; 248 port arcs of each model within tolerance, 5 not compared; each SPEF annotates every driver with a load among 52,015 nets) | `make handoff handoff-check` |

## Release 1.1

Release 1.1 is the eighth full run's block: SIGNOFF PASS at `correlator`,
the project checks passing, and the hand-off views built and checked from
its final database (manifest: the commit that records this run's row in
`runs/signoff.csv`, whose flow is that of `8daa276`). `signoff run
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

Release 1.1 holds:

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

`make signoff` builds and signs off the block from a clean checkout (about
four to five hours on 8 threads), `make handoff` then builds the views into
`build/correlator/handoff/` from the final database, and `make handoff-check`
checks each one: the GDS holds every cell's layout, the abstract reads back
with the database's 150 pins, sides and layers, the SPEF annotates every
loaded net, and the models' port arcs stay within 50 ps or 5% of flat
extracted timing. `make test-handoff` shows each check failing on a bad
view. The integration notes are in `doc/integration.rst`.

Release 1.0, the sixth full run's layout of the RTL of `11d2867` (SIGNOFF
PASS and a release run at `8e6b0ec`, `runs/signoff_sixth.rst`), lacks the
three digitizer-reset mends and the SRAM address chains, and is superseded.

## Open

- No clean rebuild of one commit has yet passed sign-off. The eighth run
  (`runs/signoff_eighth.rst`) reached SIGNOFF PASS with its later stages run
  at later commits: its ECO, antenna stage and slew stage each stopped once,
  and a first sign-off failed on three items, each on a cause that the flow
  now handles. The seventh full run (clean
  checkout of `79e59eb`, `runs/signoff_seventh.rst`) stopped in its ECO on a
  detoured clk_dig root net. Two clean syntheses of one commit give netlists
  700 to 1,000 lines apart (ABC's pin order), so rebuilds place and route
  differently.
- The macro Liberty gives its 0.04 ns transition limit only to the SRAM
  address and mask pins. The chip select, clock and data pins are held to
  the block's 0.75 ns and read up to 0.72 ns at ss at the eighth run's
  placement, far beyond the 0.04 ns input slews that the Liberty's tables
  cover, so every timing figure through those pins is extrapolated.
- The bench cannot see at its ports when a frame starts. The part that
  resets the digitizer just after frame 41 starts therefore sweeps the reset
  over 3 to 10 samples into hop 43 and accepts either outcome that the
  specification allows; frame 41 had started in 4 of the 8 phases with the
  bench's seed.
- Thin margins in the eighth run: the clock-pin slew at tt has 3 ps left
  (146.85 of 150 ps; the slew stage repairs a leaf only above 148 ps, since
  a clock buffer moves its registers by about 0.1 ns), the worst SRAM
  address pin 0.6 ps (0.0394 of 0.04 ns at ss), and hold at ff 51 ps. All
  pass; a rebuild can move them either way.
- The slew stage routes only the changed nets again. On the sixth run that
  converged (4 repeaters; 40, 9 and 7 violations in the router's passes, then 0), and on the
  eighth (16 cells; 202, 36, 36, then 0); on the clean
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
  such a net in its extraction and routes it anew from new global routes;
  the antenna stage itself does not check for opens.
- Every figure through the SRAM macros is an estimate, since their Liberty is
  typical only, and so are the macros' power and the IR drop.
- The DRC check notes that it checked no density and did not look inside the
  SRAM macros (the kit's layouts).
- Global routing left overflow only in the gcell rows of the SRAM top edges
  in the sixth and seventh runs (71 and 88 gcells), and none in the eighth.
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
(`make -j3`). A local run of it on a clean checkout of `8daa276`, beside a
flow run on 8 threads, took 10.5 minutes.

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
