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

<img src="runs/route_51dcd55.png" width="480" alt="Routed layout of 51dcd55: delay lines along the bottom, corner-turn banks in the middle, accumulator banks at the top right, keep-out at the lower right">

The block is **not signed off**. It is routed and streamed to GDS at full
size, and the complete `signoff run` of the rebuild of `51dcd55`
(`runs/signoff_second.rst`) passes 26 checks, DRC, LVS, antennas, the
equivalence and RTL checks, crossings and static IR drop among them, with
setup met by +0.761 ns at ss. Three checks fail and stand in
`signoff/pending` with their figures: hold at tt and ff (by up to 0.091 ns),
the port-register skew and a few clock-pin slews, and the slew at the input of
some clock slew buffers and scan-enable branches.

**RTL freeze** is declared at commit `11d2867`, the last change to `rtl/`,
whose RTL every run of this pass has used. Later RTL changes each need a
reason from a report, a review finding or a failing test, recorded in the
commit message. The outline is fixed from this pass at a 1.5:1 rectangle:
die 3,064.08 x 2,042.72 um (6.259 mm2), core 3,043.82 x 2,020.96 um
(6.151 mm2), measured utilization 46.33% routed.

## Targets and results

The figures come from the rebuild of `51dcd55` (`runs/signoff_second.rst`,
recorded in `runs/signoff.csv`) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, ss_100C_1v60, 375 ps uncertainty, 5% OCV, func, shift and capture | >= 0 ns at 12.5 ns | +0.761 ns | `make signoff` |
| Hold, all corners and modes | >= 0 ns | -0.091 ns at tt (7 endpoints), -0.068 ns at ff (13), met at ss (open) | `make signoff`; `signoff/pending` |
| Slew, capacitance, fanout | 0.75 ns slew | 129 pins over at ss, worst 1.165 ns (open); capacitance and fanout met | `make signoff` |
| Port-register skew | 0.5 ns clk_core, 0.6 ns clk_fab | 0.704 and 0.861 ns at ss (open) | `make signoff` |
| Clock-pin slew, typical | 150 ps | 152.96 ps, 7 of 11,273 pins over (open) | `make signoff` |
| DRC, LVS, antennas, routing | clean | all pass; met1 to met4 for signals | `make signoff` |
| Static IR drop | 3% per rail | passes | `make signoff` |
| Power | estimate | 148.5 mW | `make signoff` |
| Equivalence and RTL check | pass | pass (rtl: 31 of 34,023 points on random cycles) | `make signoff` |
| Clock-domain crossings, structure | pass | pass in func and capture | `make signoff` |
| Sustained throughput | 5.0 core cycles per bin set | 5.00 | bench `+test=workload` |
| Bench against the reference model | every run passes | 12 of 12 runs pass | `signoff --only bench` |
| Coverage, lines and branches | 90% | 99.74% and 99.26%, no exclusion | `signoff --only coverage` (commit `89f286f`) |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, control 18 of 20 | `signoff --only mutants` |
| IHP reference: same RTL on SG13G2 | synthesizes, bench passes | lock, design, size, bench and coverage pass | `signoff run signoff/correlator_ihp.toml` in `make signoff` |
| IHP and sky130 netlists give equal spectra | bit-identical | 1,072 of 1,072 workload words equal (final sky130 netlist) | `make project-checks` |
| Cell count | about 38,000 placed | 35,474 synthesized (ten macros included), 1,254 tie cells added in placement | `make signoff` |
| Outline | 1.5:1, 46% utilization | 3,064.08 x 2,042.72 um, 46.33% routed | `make project-checks` |
| Keep-out | lower-right square, a quarter of the height | 510.68 um, no cells, rows, grid shapes or signal shapes below met4 | `make project-checks` |
| Pin sides, macro orientation and spacing, signal layers | as specified | all met | `make project-checks` |
| Scan | eight chains, balanced within one flip-flop | 8 chains of 1,409 and 1,410, every chain returns its pattern on the final netlist | `make project-checks` |
| Four-state reset | no control output unknown after each reset | 44 of 44 | `make project-checks` |

## Status

Closed: the specification and interface, the bit-exact reference model and
its twelve bench cases, the full RTL at 64 points with all ten macros (frozen
at `11d2867`), the testbench (written from the specification by someone other
than the RTL's author), coverage and mutants in CI, the synthesis for both
kits, the constraints for the func, shift and capture modes, the floorplan
and outline, scan chains, clock trees, routing with antenna repair, fill, GDS
and the LEF abstract, `make signoff` with the project's checks, and the first
two full sign-off runs (`runs/signoff_first.rst`, `runs/signoff_second.rst`).

Open:

- Hold misses at tt and ff after extraction (7 and 13 endpoints, up to
  0.091 ns). The global routes read +0.091 ns, so extraction takes about
  0.18 ns from these paths. A delay-cell ECO on the routed database was
  written but could not be routed (the router stopped with DRT-1010 on wires
  that a global route on the routed database had changed), so it is not in
  the flow, and the last violations are not yet fixed by ECO.
- Port-register skew on clk_core and clk_fab, and 7 clock pins over 150 ps at
  tt. The clock-pin slew buffers sit at their sinks, where they sharpen the
  edge but add 0.3 to 0.6 ns on some branches. The register file's shadow
  registers are the clk_fab outliers.
- Slew at the inputs of those slew buffers (1.165 ns at worst) and on the
  scan-enable branches of the delay-line wrappers (0.80 ns).
- Global routing leaves overflow only in the gcell rows of the SRAM top edges
  (88 gcells). The flow allows it there and nowhere else, and detailed
  routing ends with no violations.
- Mutant survivors: the FIFO's hop-number bit 15 (needs 2^20 samples after a
  digitizer reset), a Booth group of the cross multiplier that real inputs
  never reach, the window buffer's missing-word value and the FFT's fill
  constant (both reach only frames that are never accumulated), and in
  control DONE_COUNT bit 31 and the scheduler's first_length.
- Synthesis merges the cross multiplier's operand selects across lanes
  (opt_merge), although the RTL keeps one per lane for local fanout, and it
  keeps a product_sum register whose input is always 1. A synthesis step that
  maps the FFT's feedback lines to word-wide registers before memory_share
  would keep their RTL names (35,433 instead of 35,484 cells); it has not been
  applied, so the rtl check relies on the `[[retimed]]` list.
- The four-state reset check applies the power-on reset first. A core reset
  released before the digitizer's first reset leaves the frame scheduler
  unknown in simulation only (the specification's reset section explains
  why).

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
| `make synth floorplan place cts route final` | the implementation flow by stage (`flow/flow.mk`), each stage saving its database |
| `make synth-ihp` | the IHP SG13G2 reference synthesis |
| `make signoff` | every stage to GDS, then `signoff run signoff/correlator.toml` in every mode and corner, the IHP reference's configuration, and `make project-checks`; `SIGNOFF_RECORD=1` records the figures; it runs for about two hours and stays out of CI |
| `make project-checks` | floorplan targets on the routed database, scan shift, four-state reset, IHP against sky130 spectra and the clock report, one summary line each |
| `make check-floorplan` | the floorplan targets on the placed design; `make test-check-floorplan`, `test-check-floorplan-routed`, `test-scan-check`, `test-reset-xcheck` and `test-ihp-compare` show each check failing on a bad input |
| `make early` | `signoff run --early` on the placed database |

CI takes about 13 minutes on 15 cores.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, implementation notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/kit/sky130` and `rtl/kit/ihp` hold the per-kit wrappers |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the top-level testbench and quiet SRAM models for simulation |
| `tests/` | bench cases, unit benches of the FFT, window, post-FFT and host units, the floorplan check's test |
| `synth/`, `constraints/`, `flow/` | synthesis, constraints by mode, and the OpenROAD flow |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | the table of runs, run records and layout pictures |
