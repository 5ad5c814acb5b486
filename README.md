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

<img src="runs/place_080550f.png" width="480" alt="Placed layout of 080550f: delay lines along the bottom, corner-turn banks in the middle, accumulator banks at the top right, keep-out at the lower right">

The block is **not signed off**. It is placed and closes timing after the
clock tree on placement estimates. No full sign-off run has finished yet: the
rebuilds of this pass (`runs/route_second.rst`) fixed the overflow beside the
delay lines, the clock-pin slew and two routed setup paths in the RTL, and the
latest rebuild met timing on its global routes and was still in detailed
routing at this commit.

## Targets and results

The figures come from commit `5af1a71` (the placement in a clean checkout, as
CI builds it) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, ss_100C_1v60, 375 ps uncertainty, 5% OCV, scan flops | >= 0 ns at 12.5 ns | +0.395 ns after placement, ideal clocks; +0.211 ns after the tree and +0.068 ns on the global routes after repair (rebuild of `080550f`) | CI placement; `runs/route_second.rst` |
| Hold, ff_n40C_1v95, 50 ps uncertainty, func, shift and capture | >= 0 ns | -0.266 ns after placement (ideal clocks, repaired after the tree); +0.100 ns after the tree and +0.077 ns on the global routes after repair (rebuild of `080550f`, func) | CI placement; `runs/route_second.rst` |
| Sustained throughput | 5.0 core cycles per bin set | 5.00 | bench `+test=workload` |
| Bench against the reference model | every run passes | 12 of 12 runs pass | `signoff --only bench` |
| Coverage, lines and branches | 90% | passed (3 of 3 items) | `signoff --only coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30 (open), control passed | `signoff --only mutants`; `signoff/pending` |
| IHP reference: same RTL on SG13G2, bench | synthesizes with nothing unmapped but the macros; bench passes | 76,135 cells; 12 of 12 runs pass, size passes (at `e107a15`) | `signoff run signoff/correlator_ihp.toml --only lock,design,bench,size` |
| IHP and sky130 netlists give equal spectra | bit-identical | 1,072 of 1,072 workload words equal (synthesized netlists of `e107a15`, before the RTL change of `11d2867`) | `make ihp-compare` |
| Cell count | about 38,000 placed | 35,484 synthesized (ten macros included) | CI synthesis |
| Outline | 1.5:1, 46% utilization | 2974.32 x 1982.88 um, 46.0% planned, 47.2% placed | `make check-floorplan` |
| Scan | eight chains, balanced within one flip-flop | 8 chains of 1,409 and 1,410, all 11,273 flip-flops, each ending on a resettable flip-flop, none on a synchronizer | `make check-floorplan` |
| Keep-out | lower-right square, a quarter of the height | 495.72 um, no cells or rows, routing blockages li1 to met3 | `make check-floorplan` |
| Pin sides | samples west, AHB and tick north | all ports on their sides | `make check-floorplan` |
| Early sign-off (constraints and taps) | pass | SIGNOFF PARTIAL, every judged check passes | `make early` |
| Clock-pin slew, typical | 150 ps | 112 ps at worst on placement estimates (4_cts of `2fa05d8` with the slew buffers) | `runs/route_second.rst` |
| Static IR drop | 3% per rail | not run yet | |
| DRC, LVS, antennas, routing | clean | not run yet | |

## Status

Closed: the specification and interface, the bit-exact reference model and
its twelve bench cases, the full RTL at 64 points with every unit and all ten
macros, the testbench (written from the specification by someone other than
the RTL's author, all twelve runs passing), coverage, the synthesis for both
kits, the constraints for the func, shift and capture modes, and placement and
clock trees on the designed floorplan with timing met on placement estimates.

Open:

- No full `signoff run` has finished, so routed timing with extracted
  parasitics, DRC, LVS, antennas, power and IR drop are unmeasured. The
  rebuild of `080550f` was in detailed routing at this commit; its global
  routes met timing in func after two rounds of repair and reroute (+0.068 ns
  setup, +0.077 ns hold, from -1.337 and -1.217 ns before repair;
  `runs/route_second.rst`). Shift and capture were not repaired or read on
  the global routes.
- Global routing leaves overflow in the gcell rows of the SRAM top edges
  (157 gcells in `080550f`, none elsewhere), where the router counts every wire from a north
  edge pin as overflow. The flow allows it there and nowhere else; raising the
  macros by 0.5 um did not remove it. The previous pass's detailed route of
  such global routes ended with no router markers.
- Clock-pin slew: the tree now gets slew buffers, and every clock pin read
  112 ps or less at typical on placement estimates. It has not been measured
  on routed wires.
- Mutants: 24 of 30 caught. The six survivors and their reasons are listed in
  `signoff/pending`; two of them (the window buffer's missing-word value and
  the read-request synchronizer's reset) are open for better tests.
- The project scripts `make scan-check`, `make reset-xcheck` and
  `make ihp-compare` run and fail on their bad inputs, but are not yet part of
  `make signoff`, and reset-xcheck has not been rerun on a netlist stitched
  since commit `f4b9c2f`. The floorplan check does not yet read routed wires.
- RTL freeze is not declared, so the outline is provisional. The RTL changed in
  `11d2867` for two routed setup paths (the reason is in its message).

## Building and checking

The test command is `make ci`, which `.ci/run` calls after installing what it
needs (Debian's python3-numpy and python3-pytest). Tools: `signoff` (the
machine's sign-off command, which judges every check), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, and the sky130A and IHP SG13G2 kits in
`$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | model cases and tests, bench, coverage and mutants, flow through placement, floorplan check, early sign-off |
| `make model` | regenerates the bench cases from the reference model, fails if they differ, and runs the model's tests |
| `make bench` | `signoff run signoff/correlator.toml --only lock,design,bench` |
| `make synth floorplan place` | the implementation flow through placement (`flow/flow.mk`) |
| `make synth-ihp` | the IHP SG13G2 reference synthesis |
| `make check-floorplan` | holds the placed design to the floorplan targets, and `make test-check-floorplan` shows it failing on a macro moved into the keep-out |
| `make early` | `signoff run --early` on the placed database |

CI takes about ten minutes on 15 cores.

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
