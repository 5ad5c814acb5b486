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

<img src="runs/route_7eadc88.png" width="480" alt="Routed layout: delay lines along the bottom, corner-turn banks in the middle, accumulator banks along the top, keep-out at the lower right">

The block is **not signed off**. The last complete sign-off run is still the
third full run (built and checked at commit `7eadc88`,
`runs/signoff_third.rst`): routed and streamed to GDS at full size, with 27
checks of `signoff run` passing, DRC, LVS, antennas, setup and hold in every
mode and corner, equivalence, crossings and static IR drop among them, and
two failing, with their rows in `signoff/pending`: the port-register skew of
clk_fab in func (0.756 ns against 0.6) and of clk_core in shift and capture
(1.579 ns against 1.5), and 19 pins over the 0.75 ns slew limit at ss behind
antenna diodes.

A fourth full run, a clean rebuild of `9c5baf4` (`runs/signoff_fourth.rst`),
carries the fixes since: a trimmed delay chain on the ungated clk_core tree,
timer lookups that no longer skip the gated subtrees, and an ECO stage that
also corrects port registers in every mode and slews by repeaters. It reached
the detailed routes with no violation, setup +0.674 ns at ss and no overflow
away from the SRAM edges. The ECO stage's incremental detailed route then
kept 204 to 318 shorts around the new cells, so the stage now routes the
whole block anew from its guides after each round. With that the stage
completed: setup +0.630 ns at ss and hold +0.059 ns at ff in every mode,
port registers within their limits except clk_fab's (0.922 ns), and four
pins over the slew limit (0.819 ns), all on the telescope delay gates'
clock subtrees. The run had not reached sign-off when this README was
written, so none of its figures stand in the table below.

**RTL freeze** is at commit `11d2867`, the last change to `rtl/`. The outline
is fixed in the flow's settings and in the locked limits: die 3,064.08 x
2,042.72 um (6.259 mm2), core 3,043.82 x 2,020.96 um (6.151 mm2).

## Targets and results

The figures come from the third full run, built and checked at commit
`7eadc88` (`runs/signoff_third.rst`, recorded in `runs/signoff.csv`), unless the
row names another run. Figures marked *estimate* rest on the SRAM macros'
typical-only Liberty view: every timing path through a macro, the macros'
power (5 mW each, as the specification sets for IR analysis) and the IR drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, ss_100C_1v60, 375 ps uncertainty, 5% OCV, func, shift and capture | >= 0 ns at 12.5 ns | +0.629 ns (*estimate* where a path touches a macro) | `make signoff` |
| Hold, every mode at ss, tt and ff | >= 0 ns | +0.060 ns at ff, +0.124 ns at tt (*estimate* where a path touches a macro) | `make signoff` |
| Slew, capacitance, fanout | 0.75 ns slew | 19 pins over at ss, worst 0.877 ns behind an antenna diode (open); met at tt and ff; capacitance and fanout met | `make signoff` |
| Port-register skew | 0.5 ns clk_core, 0.6 ns clk_fab (1.5 ns on the 50 ns test clock) | clk_core 0.327 ns in func; clk_fab 0.756 ns at ss in func (open); clk_core 1.579 ns at ss in shift and capture (open) | `make signoff` |
| Clock-pin slew, typical | 150 ps | 140.9 ps, 0 of 11,273 pins over | `make signoff` |
| Clock insertion delay | (report) | clk_core mean 4.80 ns at ss, 2.70 ns at tt; 8.16 ns at ss in the rebuild of `51dcd55` | `make signoff` |
| DRC, LVS, antennas, routing | clean | all pass; met1 to met4 for signals, 0 router violations | `make signoff` |
| Static IR drop | 3% per rail | 0.037% on VDD, 0.039% on VSS (*estimate*) | `make signoff` |
| Power | (report) | 145.3 mW on the workload at tt, of it 80.6 mW in the macros (*estimate*) | `make signoff` |
| Equivalence and RTL check | pass | pass (rtl: 32 of 34,023 points on random cycles) | `make signoff` |
| Clock-domain crossings, structure | pass | pass | `make signoff` |
| Sustained throughput | 5.0 core cycles per bin set | 5.00 | bench `+test=workload` |
| Bench against the reference model | every run passes | 12 of 12 runs pass | `make signoff` |
| Coverage, lines and branches | 90% | 99.74% and 99.26%, no exclusion | `make signoff` |
| Mutants | 85%, and 70% in control | 27 of 30 (90%), control 18 of 20 (90%) | `make signoff` |
| IHP reference: same RTL on SG13G2 | synthesizes, bench passes | lock, design, size, bench and coverage pass (76,868 cells) | `signoff run signoff/correlator_ihp.toml` in `make signoff` |
| IHP and sky130 netlists give equal spectra | bit-identical | 1,072 of 1,072 workload words equal (final sky130 netlist) | `make project-checks` |
| Placed standard cells | about 38,000 | 49,059 (44,413 logic, 1,254 ties, 3,392 antenna diodes), taps and fill not counted; 35,474 synthesized | `make project-checks` |
| Outline | 1.5:1, 46% utilization | 3,064.08 x 2,042.72 um, 46.19% routed | `make project-checks` |
| Keep-out | lower-right square, a quarter of the height | 510.68 um, no cells, rows, grid shapes or signal shapes below met4 | `make project-checks` |
| Pin sides, macro orientation and spacing, signal layers | as specified | all met | `make project-checks` |
| Scan | eight chains, balanced within one flip-flop | 8 chains of 1,409 and 1,410, every chain returns its pattern on the final netlist | `make project-checks` |
| Four-state reset | no control output unknown after each reset | 44 of 44 | `make project-checks` |
| Hand-off views | built and checked | GDS, LEF abstract, Liberty at ss, tt and ff, netlists, SPEF, SDC per mode, RTL lists, IHP netlist; every view check passes | `make handoff handoff-check` |

## Release 1.0

Release 1.0 is **not declared**: `signoff run --release` admits nothing
open, and two checks are open. The IHP reference cannot pass a release run
either: such a run admits no `--only`, and it fails the 23 checks that need
a layout or a final netlist, which the requirements do not give the
reference (run on the third run's IHP synthesis; six checks pass). What a release will hold is in place and was
built from the third full run:

- the sky130 GDS and the LEF abstract, with the keep-out left open on met1 to
  met3 for the chip's process monitor and met5 obstructed only on the grid's
  straps;
- Liberty timing models at ss, tt and ff, the routed netlist with and without
  supplies, SPEF at each corner and the SDC of each mode (func, shift,
  capture);
- the per-kit wrapper layer (`rtl/kit/sky130`, `rtl/kit/ihp`) with the
  shared RTL's file list for each kit, and the IHP reference netlist;
- a manifest of the views with the commit and build they came from.

`make handoff` builds them into `build/correlator/handoff/` from the final
database, and `make handoff-check` checks each one: the GDS holds every cell's
layout, the abstract reads back with the database's 150 pins, sides and
layers, the SPEF annotates every loaded net, and the models' port arcs stay
within 50 ps or 5% of flat extracted timing. `make test-handoff` shows each
check failing on a bad view. On the third full run all views built and every
check passed. The integration notes are in `doc/integration.rst`.

Passed in the third full run: every check of `signoff run` except clocks
and electrical, and every project check listed above.

## Open

- Port-register skew (third full run: clk_fab 0.756 ns in func, clk_core
  1.579 ns in shift and capture). The register file's shadow delay registers
  sit at the bottom edge beside the delay lines and their four telescope
  delay gates at mid-die, about 640 um away, so each gated subtree runs on
  leaf nets that read up to 0.79 ns of slew at ss when extracted; on the
  fourth run's detailed routes the registers read +0.925 ns at ss. The
  ECO now moves port registers in every mode (on the third run's routes it
  took clk_fab to 0.581 ns and shift to 1.345 ns), but on the fourth run's
  routes it found no earlier leaf below those gates or for their clock
  inputs within 300 um. Three attempts have missed it (port taps at the tree
  stage, slew buffers resized rather than stacked, the ECO's moves); the next
  is to place each telescope delay gate beside its shadow registers, or to
  buffer those long gated leaf nets at the tree stage.
- Slew at ss (third full run: 19 pins up to 0.877 ns behind antenna diodes).
  The ECO repairs from 0.65 ns at ss with same-width drivers and repeaters,
  but the diodes still come after it: antenna repair before the ECO stopped
  in the router on the fourth run's routes (DRT-1231 at RESET_B pins, then
  DRT-0206), and no full run has checked the new order.
- The ECO's routing. Routing only the changed nets kept 318 and then 204
  shorts through 40 iterations on the fourth run; the stage now routes the
  whole block anew from its guides after each round, which took the fourth
  run's two rounds to 0 violations (setup +0.630 ns at ss, hold +0.059 ns
  at ff after the second), but no full run has reached sign-off with it.
- Slew on clock nets. On the fourth run's routes after the ECO, 7 pins
  read over 0.65 ns at ss and 4 over the 0.75 ns limit, up to 0.819 ns, all
  on the telescope delay gates' long clock subtrees (see the port skew
  above); the ECO's slew repair handles signal nets only. `antenna_fill.tcl` still routes again in the same session after
  DRT-1231, which started from the failed route's partial state when tried
  in the ECO stage.
- Two clean syntheses of one commit give netlists about 1,000 lines apart
  (ABC's pin order), so rebuilds place and route differently.
- Every figure through the SRAM macros is an estimate, since their Liberty is
  typical only, and so are the macros' power and the IR drop.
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
