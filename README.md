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

<img src="runs/route_b8ce0e3.png" width="480" alt="Routed layout: delay lines along the bottom, corner-turn banks in the middle, accumulator banks along the top, keep-out at the lower right">

The block is **signed off**: the fifth full run gave **SIGNOFF PASS at
correlator**, with every check of `signoff run` that applies passing and no
row in `signoff/pending` (`runs/signoff_fifth.rst`). It was a clean rebuild
of commit `b8ce0e3` by `make signoff SIGNOFF_RECORD=1`, restarted twice at
the ECO stage: synthesis through the detailed routes ran at `b8ce0e3`, the
ECO stage was stopped twice and completed with the ECO of `dfbfb50`, and antenna repair, fill, the
final views and sign-off ran at `7492c75`. The flow files of the commits up to `01c9eaa` are
those of `dfbfb50`. The project checks and the
IHP reference's checks passed on the same build. A second clean rebuild of
the same flow, whose synthesis came out differently, failed sign-off on 8 pins
over the slew limit and one antenna net, so the flow does not yet reproduce
the sign-off on every rebuild. The ECO and antenna repair have been changed
for it since (`b4a11a5` to `7cd51fe`). A sixth full run, a clean rebuild
with those changes, closed timing, port skew and slew at its ECO but stopped
in antenna repair on one clock-leaf net (`runs/signoff_sixth.rst`; see
Open).

Two fixes closed the last two classes. Placement now moves each clock gate
that clocks port registers to its registers (the four telescope delay gates
had sat 1.3 mm above their shadow registers), which took clk_fab's port skew
from 0.844 ns in the fourth run to 0.140 ns (limit 0.6). The ECO now repairs
slew from 0.5 ns at ss on nets that break the antenna rule, since antenna
repair routes them again after the ECO, and clock sink leaves take repeaters:
no pin is over the 0.75 ns limit at ss (worst 0.593 ns).

**RTL freeze** is at commit `11d2867`, the last change to `rtl/`. The outline
is fixed in the flow's settings and in the locked limits: die 3,064.08 x
2,042.72 um (6.259 mm2), core 3,043.82 x 2,020.96 um (6.151 mm2).

## Targets and results

The figures come from the fifth full run (`runs/signoff_fifth.rst`,
recorded in `runs/signoff.csv`; clean checkout of `b8ce0e3`, ECO of
`dfbfb50`, sign-off at `7492c75`), unless the row names another run. Figures
marked *estimate* rest on the SRAM macros' typical-only Liberty view: every
timing path through a macro, the macros' power (5 mW each, as the
specification sets for IR analysis) and the IR drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, ss_100C_1v60, 375 ps uncertainty, 5% OCV, func, shift and capture | >= 0 ns at 12.5 ns | +0.632 ns (*estimate* where a path touches a macro) | `make signoff` |
| Hold, every mode at ss, tt and ff | >= 0 ns | +0.030 ns at ff, +0.056 ns at tt, +0.181 ns at ss (*estimate* where a path touches a macro) | `make signoff` |
| Slew, capacitance, fanout | 0.75 ns slew | 0 pins over; worst 0.593 ns at ss (an SRAM address pin); capacitance and fanout met | `make signoff` |
| Port-register skew | 0.5 ns clk_core, 0.6 ns clk_fab (1.5 ns on the 50 ns test clock) | clk_core 0.335 ns and clk_fab 0.140 ns at ss in func; clk_core 1.228 ns at ss in shift and capture | `make signoff` |
| Clock-pin slew, typical | 150 ps | 147.0 ps, 0 of 11,273 pins over | `make signoff` |
| Clock insertion delay | (report) | mean register arrival at ss: clk_core 4.58 ns, clk_fab 3.61 ns, clk_dig 3.19 ns (2.57, 1.98 and 1.76 ns at tt); 8.16 ns on clk_core at ss in the rebuild of `51dcd55` | `make signoff` |
| DRC, LVS, antennas, routing | clean | all pass; met1 to met4 for signals, 0 router violations, 510,037 instances compared in LVS | `make signoff` |
| Static IR drop | 3% per rail | 0.037% on VDD, 0.039% on VSS (*estimate*) | `make signoff` |
| Power | (report) | 145.2 mW on the workload at tt, of it 80.6 mW in the macros (*estimate*) | `make signoff` |
| Equivalence and RTL check | pass | pass (rtl: 32 of 11,178 registers checked on random cycles only, 0 differences in 64 runs of 20,000 cycles) | `make signoff` |
| Clock-domain crossings, structure | pass | pass (750 crossings) | `make signoff` |
| Sustained throughput | 5.0 core cycles per bin set | 5.00 | bench `+test=workload` |
| Bench against the reference model | every run passes | 12 of 12 runs pass | `make signoff` |
| Coverage, lines and branches | 90% | 99.74% and 99.26%, no exclusion | `make signoff` |
| Mutants | 85%, and 70% in control | 27 of 30 (90%), control 18 of 20 (90%) | `make signoff` |
| IHP reference: same RTL on SG13G2 | synthesizes, bench passes | lock, design, size, bench and coverage pass (76,868 cells) | `signoff run signoff/correlator_ihp.toml` in `make signoff` |
| IHP and sky130 netlists give equal spectra | bit-identical | 1,072 of 1,072 workload words equal (final sky130 netlist against the IHP synthesis) | `make project-checks` |
| Placed standard cells | about 38,000 | 47,931 (43,622 logic, 1,254 ties, 3,055 antenna diodes), taps and fill not counted; 35,474 synthesized | `make project-checks` |
| Outline | 1.5:1, 46% utilization | 3,064.08 x 2,042.72 um, 46.08% routed | `make project-checks` |
| Keep-out | lower-right square, a quarter of the height | 510.68 um, no cells, rows, grid shapes or signal shapes below met4 | `make project-checks` |
| Pin sides, macro orientation and spacing, signal layers | as specified | all met | `make project-checks` |
| Scan | eight chains, balanced within one flip-flop | 8 chains of 1,409 and 1,410, every chain returns its pattern on the final netlist | `make project-checks` |
| Four-state reset | no control output unknown after each reset | 44 of 44 | `make project-checks` |
| Hand-off views | built and checked | GDS, LEF abstract, Liberty at ss, tt and ff, netlists, SPEF, SDC per mode, RTL lists, IHP netlist; every view check passes (abstract 150 pins; 248 port arcs of each model within tolerance) | `make handoff handoff-check` |

## Release 1.0

Release 1.0 is the fifth full run's block: SIGNOFF PASS at `correlator`, the
project checks passing, and the hand-off views built and checked from its
final database. `signoff run signoff/correlator.toml --release` on that
build, which admits nothing open and compares the figures with the row in
`runs/signoff.csv`, gave **SIGNOFF PASS at correlator** (30 checks passed,
the record check among them; frozen, rebuilt, levels and faults do not
apply). The fifth run's flow is that of `dfbfb50`; the ECO and antenna
repair have changed since (`b4a11a5` to `7cd51fe`), so this commit's flow is
not the one that built the release's views, and a clean rebuild of it has not
yet completed sign-off (see Open).

The IHP reference cannot pass a release run: such a run admits no `--only`,
and it fails the checks that need a layout or a final netlist, which the
requirements do not give the reference (on the fifth run's IHP synthesis it
passed six checks, lock, design, size, bench, coverage and mutants, and
failed 23, among them the record row that only a recorded run writes). In every `make signoff` the reference's own
checks (lock, design, size, bench and coverage) run and pass, and the
project's spectra check compares its netlist with the final sky130 netlist.

Release 1.0 holds:

- the sky130 GDS and the LEF abstract, with the keep-out left open on met1 to
  met3 for the chip's process monitor and met5 obstructed only on the grid's
  straps;
- Liberty timing models at ss, tt and ff, each written in a session with that
  corner alone, the routed netlist with and without supplies, SPEF at each
  corner and the SDC of each mode (func, shift, capture);
- the per-kit wrapper layer (`rtl/kit/sky130`, `rtl/kit/ihp`) with the
  shared RTL's file list for each kit, and the IHP reference netlist;
- a manifest of the views with the commit and build they came from.

`make signoff` builds and signs off the block from a clean checkout (about
three hours on 8 threads), `make handoff` then builds the views into
`build/correlator/handoff/` from the final database, and `make handoff-check`
checks each one: the GDS holds every cell's layout, the abstract reads back
with the database's 150 pins, sides and layers, the SPEF annotates every
loaded net, and the models' port arcs stay within 50 ps or 5% of flat
extracted timing. `make test-handoff` shows each check failing on a bad
view. The integration notes are in `doc/integration.rst`.

## Open

- Thin margins in the fifth run: hold at ff has 30 ps left and the
  clock-pin slew at tt 3 ps (147.0 of 150 ps). Both pass; a rebuild can move
  them either way.
- **The flow has not yet signed off a clean rebuild of the release's own
  flow.** Two clean syntheses of one commit give netlists 700 to 1,000
  lines apart (ABC's pin order), so rebuilds place and route differently.
  The clean rebuild of `bd9d4a0` (`runs/signoff_fifth.rst`) failed sign-off
  on 8 pins over the slew limit (0.959 ns; one ECO repeater at the centre of
  a write-data net's loads at both ends) and one net into an SRAM address
  pin over the antenna ratio (13,239 against 12,189), which
  `antenna_fill.tcl` left after five rounds without failing. Since then
  (`b4a11a5` to `7cd51fe`, `doc/implementation.rst`): the ECO's slew repair
  takes a net's loads in groups around the farthest pin over the threshold,
  each with a chain of repeaters; a late clock gate takes an earlier tree
  net, or a clock buffer fed from one (the step had never moved a gate,
  since it did not find a gate's clock); a pin over the slew limit after the
  rounds stops the ECO; and antenna repair puts a buffer beside a macro input
  whose route the diodes leave over the rule, and stops if any net is left.
  The sixth full run (clean checkout of `01c9eaa` through the detailed
  routes, ECO of `1c6869f`, `runs/signoff_sixth.rst`) met every port-register
  limit, setup (+0.748 ns) and hold (+0.057 ns at ff) after its ECO, with
  the worst slew at 0.740 ns at ss, 10 ps under the limit before antenna
  repair. Its first antenna stage stopped at its own guard (the check by
  net was called wrongly, fixed in `6e5294f`); run again, the stage left one
  net over the antenna rule after five diode rounds, a clock sink leaf of
  the corner turn's bank 0 write clock with no macro input for the buffer
  step, and stopped there. The run thus ended without sign-off, project
  checks or hand-off views. On the ECO's database that net breaks no rule
  (met2 side area 302.7 against 400), and the repair warns that it cannot
  add to a net that already has diodes (GRT-0243), so the miss came with a
  later round's route; the stage now keeps its database on such a stop
  (`e0972ab`), and such a net now takes a diode of the flow's own beside
  each of its input pins, a step that has not yet run on the block.
  The ECO's slew stop has not yet been seen to act.
- The fifth run's ECO stage ran three times on the same detailed routes
  (`runs/signoff_fifth.rst`): the first try placed clock repeaters from the
  antenna threshold and was stopped. A later change (repeater chains on
  long nets, clock repeaters at any level) was tried on those routes, left
  hold at -0.012 ns after one round, and was reverted.
- `antenna_fill.tcl` still routes again in the same session after
  DRT-1231, which started from the failed route's partial state when tried
  in the ECO stage; no full run has met DRT-1231 there.
- Every figure through the SRAM macros is an estimate, since their Liberty is
  typical only, and so are the macros' power and the IR drop.
- The DRC check notes that it checked no density and did not look inside the
  SRAM macros (the kit's layouts).
- Global routing leaves overflow only in the gcell rows of the SRAM top edges
  (78 gcells). The flow allows it there and nowhere else, and detailed
  routing ends with no violations.
- Mutant survivors: five that no port stimulus reaches (the specification's
  table under Logic that no port stimulus reaches): DONE_COUNT bit 31, a
  Booth group of the cross multiplier, the window buffer's missing-word
  value, the scheduler's kept hop lengths and the FFT's fill length.
- Found by reading and not tested: a FIFO overflow that drops a hop's first
  sample lets the next hop's words fill that slot, which then counts as
  complete, and a tick in that window could start an integration on the
  shifted frame (only with clk_dig beyond its specified range). A tick in the
  first clk_core cycles after a core reset looks likely to be ignored while
  the ENABLE synchronizer restarts; the specification does not say when ticks
  are taken again. The bench demands ERROR for a core access whose address
  phase starts in the very instant the core reset falls, which is stricter
  than the host side's two to three edges of delay.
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
| `make synth floorplan place cts route final` | the implementation flow by stage (`flow/flow.mk`), each stage saving its database; `route` includes the hold ECO on the detailed routes |
| `make synth-ihp` | the IHP SG13G2 reference synthesis |
| `make signoff` | every stage to GDS, ECO included, then `signoff run signoff/correlator.toml` in every mode and corner, the IHP reference's configuration, and `make project-checks`; `SIGNOFF_RECORD=1` records the figures, `SIGNOFF_RELEASE=1` judges by the release bars; it runs for about three hours and stays out of CI |
| `make project-checks` | floorplan targets on the routed database, scan shift, four-state reset, IHP against sky130 spectra, and two reports (clocks with port-register spread, placed cell count), one summary line each |
| `make handoff`, `make handoff-check` | the hand-off views from the final database into `build/correlator/handoff/`, and the checks of each view; `make test-handoff` shows each check failing on a bad view |
| `make check-floorplan` | the floorplan targets on the placed design; `make test-check-floorplan`, `test-check-floorplan-routed`, `test-scan-check`, `test-reset-xcheck` and `test-ihp-compare` show each check failing on a bad input |
| `make early` | `signoff run --early` on the placed database |

CI takes about 13 minutes on 15 cores.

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
