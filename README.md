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

<img src="runs/route_01c9eaa.png" width="480" alt="Routed layout of the sixth full run: delay lines along the bottom, corner-turn banks in the middle, accumulator banks along the top, keep-out at the lower right">

**The block as it stands in this commit is not signed off.** Release 1.0 is
the sixth full run's layout of the RTL of `11d2867`, which gave **SIGNOFF
PASS at correlator** (`runs/signoff_sixth.rst`). Since then the RTL has
changed to mend three defects around the digitizer reset, and the SRAM
address pins are held to the macro's own 0.04 ns transition limit instead of
the block's 0.75 ns:

- a digitizer reset just after a frame started could let the restarted
  stream overwrite a hop slot that the frame still read, so its integration
  completed with wrong words (`d2ac0b2`);
- with the digitizer held in reset, a write behind two commits held the AHB
  bus until the digitizer ran again (`9076503`);
- an integration whose last frame started before a digitizer stop completed
  only once the digitizer ran again (`8740366`);
- every SRAM address pin is driven by a buf_8, inv_16 and clkinv_16 chain
  beside the pin, and sign-off reads the macro Liberty with its limit
  (`c29d838`); the taps are kept out of the gcell row at the SRAM tops
  (`00e6f5a`).

The bench has a part for each of the three defects, which fails on the RTL
of release 1.0 and passes now. The eighth full run, a clean checkout of
`bdd8a13` built with `make final` and then `make signoff FLOW_THREADS=8
SIGNOFF_RECORD=1`, is the layout of this RTL and flow
(`runs/signoff_eighth.rst`). Its global route left no overflow and its
detailed route no violation. Its first ECO stopped after three rounds on one
net that the ECO's own repeaters had taken from 0.673 to 0.867 ns, so the ECO
now leaves such a net (`9cd83ba`). The ECO's second start passed after two
rounds, with setup +0.613 ns at ss, hold +0.059 ns at ff, every port register
within its limit and no pin over 0.75 ns on the extracted routes, and antenna
repair was running at this commit. The end of antenna repair, the slew
stage, sign-off, the project checks and the hand-off views of this run have
not run yet, so no figure below comes from it unless the row says so. Release
1.0's views do not contain the three mends.

The sixth run was not a single `make signoff` from a clean checkout of one
commit: its later stages ran at later commits on the earlier stages'
databases. The seventh full run, a clean rebuild of `79e59eb`, stopped in its
ECO on a detoured clk_dig root net (`runs/signoff_seventh.rst`). The eighth
run's global route, with the taps moved, left no overflow at all.

The RTL last changed at commit `d2ac0b2`. The outline is fixed in the flow's
settings and in the locked limits: die 3,064.08 x 2,042.72 um (6.259 mm2),
core 3,043.82 x 2,020.96 um (6.151 mm2).

## Targets and results

The figures come from the sixth full run's sign-off at `8e6b0ec`
(`runs/signoff_sixth.rst`, recorded in `runs/signoff.csv`), unless the row
names another run. Figures marked *estimate* rest on the SRAM macros'
typical-only Liberty view: every timing path through a macro, the macros'
power (5 mW each, as the specification sets for IR analysis) and the IR
drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, ss_100C_1v60, 375 ps uncertainty, 5% OCV, func, shift and capture | >= 0 ns at 12.5 ns | +0.748 ns (*estimate* where a path touches a macro) | `make signoff` |
| Hold, every mode at ss, tt and ff | >= 0 ns | +0.019 ns at ff (shift and capture; +0.030 ns in func), +0.070 ns at tt, +0.216 ns at ss (*estimate* where a path touches a macro) | `make signoff` |
| Slew, capacitance, fanout | 0.75 ns slew, 0.04 ns at the SRAM address and mask pins | sixth run: 0 pins over 0.75 ns; worst 0.615 ns at ss on an SRAM address pin, then waived to 0.75 ns. Eighth run: no SRAM address or mask pin over 0.04 ns at any corner on the extracted detailed routes (own OpenSTA check, not sign-off) | `make signoff`; eighth run |
| Port-register skew | 0.5 ns clk_core, 0.6 ns clk_fab (1.5 ns on the 50 ns test clock) | clk_core 0.490 ns, clk_fab 0.101 ns and clk_dig 0.142 ns at ss in func; clk_core 1.028 ns at ss in shift and capture | `make signoff` |
| Clock-pin slew, typical | 150 ps | 138.7 ps, 0 of 11,273 pins over | `make signoff` |
| Clock insertion delay | (report) | mean register arrival at ss: clk_core 4.76 ns, clk_fab 3.58 ns, clk_dig 3.42 ns (2.68, 1.96 and 1.89 ns at tt) | `make signoff` |
| DRC, LVS, antennas, routing | clean | all pass; met1 to met4 for signals, 0 router violations, 510,399 instances compared in LVS | `make signoff` |
| Static IR drop | 3% per rail | 0.037% on VDD, 0.039% on VSS (*estimate*) | `make signoff` |
| Power | (report) | 145.3 mW on the workload at tt, of it 80.6 mW in the macros (*estimate*) | `make signoff` |
| Equivalence and RTL check | pass | pass (rtl: 33 of 34,023 compare points checked on random cycles only, 0 differences in 64 runs of 20,000 cycles) | `make signoff` |
| Clock-domain crossings, structure | pass | pass (750 crossings) | `make signoff` |
| Sustained throughput | 5.0 core cycles per bin set | 5.00 | bench `+test=workload` |
| Bench against the reference model | every run passes | bench check: 17 of 17 items pass; on the current RTL and bench also 17 of 17 | `make signoff`; `make function` at `40114d2` |
| Coverage, lines and branches | 90% | 99.74% and 99.26%, no exclusion; current RTL 99.75% and 99.28% | `make signoff`; `make function` at `40114d2` |
| Mutants | 85%, and 70% in control | 27 of 30 (90%), control 18 of 20 (90%); current RTL 27 of 30, control 19 of 20 (95%) | `make signoff`; `make function` at `40114d2` |
| IHP reference: same RTL on SG13G2 | synthesizes, bench passes | lock, design, size, bench and coverage pass (76,868 cells); on the current RTL also (76,866 cells) | `signoff run signoff/correlator_ihp.toml` in `make signoff`; current RTL at `40114d2` |
| IHP and sky130 netlists give equal spectra | bit-identical | 1,072 of 1,072 workload words equal (final sky130 netlist against the IHP synthesis) | `make project-checks` |
| Placed standard cells | about 38,000 | 48,382 (43,996 logic, 1,254 ties, 3,132 antenna diodes), taps and fill not counted; 35,474 synthesized | `make project-checks` |
| Outline | 1.5:1, 46% utilization | 3,064.08 x 2,042.72 um, 46.14% routed | `make project-checks` |
| Keep-out | lower-right square, a quarter of the height | 510.68 um, no cells, rows, grid shapes or signal shapes below met4 | `make project-checks` |
| Pin sides, macro orientation and spacing, signal layers | as specified | all met | `make project-checks` |
| Scan | eight chains, balanced within one flip-flop | 8 chains of 1,409 and 1,410, every chain returns its pattern on the final netlist | `make project-checks` |
| Four-state reset | no control output unknown after each reset | 44 of 44 | `make project-checks` |
| Hand-off views | built and checked | GDS, LEF abstract, Liberty at ss, tt and ff, netlists, SPEF, SDC per mode, RTL lists, IHP netlist; every view check passes (abstract; 248 port arcs of each model within tolerance, 5 not compared; each SPEF annotates every driver with a load among 51,195 nets) | `make handoff handoff-check` |

## Release 1.0

Release 1.0 is the sixth full run's block: SIGNOFF PASS at `correlator`, the
project checks passing, and the hand-off views built and checked from its
final database (manifest: commit `8e6b0ec`). `signoff run signoff/correlator.toml --release`
on that build, which admits nothing open and compares the figures with the
row in `runs/signoff.csv`, gave **SIGNOFF PASS at correlator** (30 checks
passed, the record check among them; frozen, rebuilt, levels and faults do
not apply).

The IHP reference cannot pass a release run: such a run admits no `--only`,
and it fails the checks that need a layout or a final netlist, which the
requirements do not give the reference (on the fifth run's IHP synthesis it
passed six checks, lock, design, size, bench, coverage and mutants, and
failed 23, among them the record row that only a recorded run writes). In
every `make signoff` the reference's own checks (lock, design, size, bench
and coverage) run and pass, and the project's spectra check compares its
netlist with the final sky130 netlist.

Release 1.0 holds:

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
four hours on 8 threads), `make handoff` then builds the views into
`build/correlator/handoff/` from the final database, and `make handoff-check`
checks each one: the GDS holds every cell's layout, the abstract reads back
with the database's 150 pins, sides and layers, the SPEF annotates every
loaded net, and the models' port arcs stay within 50 ps or 5% of flat
extracted timing. `make test-handoff` shows each check failing on a bad
view. The integration notes are in `doc/integration.rst`.

**What release 1.0 does not have**: the three digitizer-reset mends and the
SRAM address chains, which the eighth full run lays out, and a `make signoff`
and hand-off run from one clean checkout of the released commit that passes
sign-off (see Open).

## Open

- **The current RTL is not signed off.** The eighth full run (clean checkout
  of `bdd8a13`, `runs/signoff_eighth.rst`) is its first layout, and it was
  in antenna repair at this commit. The ECO now leaves nets of one or two loads
  whose weak driver is as slow at its own pin as at the loads (0.56 to
  0.67 ns in the eighth run's first round). The antenna diodes can still
  take such a net over the limit, and the slew stage's repeater chains would
  meet the same weak drivers; no run has shown either yet.
  No clean rebuild has yet passed sign-off: the seventh full run (clean
  checkout of `79e59eb`, `runs/signoff_seventh.rst`) stopped in its ECO on a
  clk_dig root net that global routing had detoured around the overflowed
  gcell row at the delay-line SRAM tops, and the ECO neither resizes a clock
  driver nor repeats a clock net above the sink leaves. With the taps kept
  out of that row the eighth run's global route left no overflow. Two clean
  syntheses of one commit give netlists 700 to 1,000 lines apart (ABC's pin
  order), so rebuilds place and route differently.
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
- Thin margins in the sixth run: the clk_core port registers at ss in func
  have 10 ps left (0.490 of 0.5 ns, `u_window/slope_write_generation[1]`),
  hold at ff 19 ps, and the clock-pin slew at tt 11 ps (138.7 of 150 ps).
  All pass; a rebuild can move them either way.
- The slew stage routes only the changed nets again. On the sixth run that
  converged (4 repeaters; 40, 9 and 7 violations in the router's passes, then 0); on the clean
  rebuild of `9c5baf4` an incremental route of 27 ECO cells kept 204 shorts,
  which is why the ECO routes the whole block anew. The stage stops on any
  router violation.
- The antenna step that gives a net diodes of its own also puts them beside
  diodes already on the net (6 of 13 in the sixth run), where they only add
  capacitance.
- The ECO's slew stop has not yet been seen to act on a real database; the
  seventh run's ECO stopped on hold first.
- `antenna_fill.tcl` still routes again in the same session after
  DRT-1231, which started from the failed route's partial state when tried
  in the ECO stage; no full run has met DRT-1231 there.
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
| `make signoff` | every stage to GDS, ECO included, then `signoff run signoff/correlator.toml` in every mode and corner, the IHP reference's configuration, and `make project-checks`; `SIGNOFF_RECORD=1` records the figures, `SIGNOFF_RELEASE=1` judges by the release bars; it runs for three to four hours and stays out of CI |
| `make project-checks` | floorplan targets on the routed database, scan shift, four-state reset, IHP against sky130 spectra, and two reports (clocks with port-register spread, placed cell count), one summary line each |
| `make handoff`, `make handoff-check` | the hand-off views from the final database into `build/correlator/handoff/`, and the checks of each view; `make test-handoff` shows each check failing on a bad view |
| `make check-floorplan` | the floorplan targets on the placed design; `make test-check-floorplan`, `test-check-floorplan-routed`, `test-scan-check`, `test-reset-xcheck` and `test-ihp-compare` show each check failing on a bad input |
| `make early` | `signoff run --early` on the placed database |

`.ci/run` runs the simulations and the flow through placement side by side
(`make -j3`). A local run of it on a clean checkout of `1fda929`, beside a
flow run on 8 threads, took 10 minutes.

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
