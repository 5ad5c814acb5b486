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

<img src="runs/place_trial.png" width="480" alt="Placed layout: delay lines along the bottom, corner-turn banks in the middle, accumulator banks at the top right, keep-out at the lower right">

The block is **not signed off**. It is placed and closes timing at the slow
corner with ideal clocks. The first full pass (scan chains, clock trees,
routing) has routed with no router markers but misses setup and hold on the
routed wires, and its first full sign-off run had not finished at this commit
(see Status).

## Targets and results

The figures come from commit `f4b9c2f` (the placement in a clean checkout, as
CI builds it) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, ss_100C_1v60, 375 ps uncertainty, 5% OCV, scan flops | >= 0 ns at 12.5 ns | +0.616 ns after placement, ideal clocks; -2.26 ns on the global routes of the first full pass | CI placement; `runs/route_first.rst` |
| Hold, ff_n40C_1v95, 50 ps uncertainty, func, shift and capture | >= 0 ns | -0.226 ns after placement (ideal clocks, repaired after the tree); +0.100 ns after the tree and -1.48 ns on the global routes of the first full pass | CI placement; `runs/route_first.rst` |
| Sustained throughput | 5.0 core cycles per bin set | 5.00 | bench `+test=workload` |
| Bench against the reference model | every run passes | 12 of 12 runs pass | `signoff --only bench` |
| Coverage, lines and branches | 90% | passed (3 of 3 items) | `signoff --only coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 23 of 30 (open), control passed | `signoff --only mutants`; `signoff/pending` |
| IHP reference: same RTL on SG13G2, bench | synthesizes with nothing unmapped but the macros; bench passes | 76,135 cells; 12 of 12 runs pass, size passes | `signoff run signoff/correlator_ihp.toml --only lock,design,bench,size` |
| IHP and sky130 netlists give equal spectra | bit-identical | 1,072 of 1,072 workload words equal (synthesized netlists) | `make ihp-compare` |
| Cell count | about 38,000 placed | 35,418 synthesized (ten macros included), 39,446 placed besides taps | CI synthesis and placement |
| Outline | 1.5:1, 46% utilization | 2974.32 x 1982.88 um, 45.9% planned, 47.2% placed | `make check-floorplan` |
| Scan | eight chains, balanced within one flip-flop | 8 chains of 1,392 and 1,393, all 11,138 flip-flops, each ending on a resettable flip-flop, none on a synchronizer | `make check-floorplan` |
| Keep-out | lower-right square, a quarter of the height | 495.72 um, no cells or rows, routing blockages li1 to met3 | `make check-floorplan` |
| Pin sides | samples west, AHB and tick north | all ports on their sides | `make check-floorplan` |
| Early sign-off (constraints and taps) | pass | SIGNOFF PARTIAL, every judged check passes | `make early` |
| Static IR drop | 3% per rail | not run yet | |
| DRC, LVS, antennas, routing | clean | not run yet | |

## Status

Closed: the specification and interface, the bit-exact reference model and
its twelve bench cases, the full RTL at 64 points with every unit and all ten
macros, the testbench (written from the specification by someone other than
the RTL's author, all twelve runs passing), coverage, the synthesis for both
kits, the constraints for the func and shift modes, and placement on the
designed floorplan with timing met at the slow corner with ideal clocks.

Open:

- Mutants: 23 of 30 caught. The seven survivors and why no run of bench length
  reaches them are listed in `signoff/pending`.
- The first full pass (`runs/route_first.rst`): eight scan chains of 1,392
  and 1,393 flip-flops, the capture mode, designed clock trees, and a detailed
  route on met1 to met4 that ends with no router markers. On the global
  routes setup is -2.26 ns and hold -1.48 ns (clock trunks detouring under
  the accumulator banks, a window-buffer clock-gate enable, the rotator's
  Booth rows), and global routing leaves overflow in the gcell rows at the SRAM
  edges. No full `signoff run` has finished, so routed timing with extracted
  parasitics, DRC, LVS, power and IR drop are unmeasured.
- `make reset-xcheck` on the first stitched netlist found `scan_out` unknown
  after reset, because seven chains ended on flip-flops without reset. The
  stitching now ends every chain on a resettable flip-flop (commit `f4b9c2f`),
  but reset-xcheck has not been rerun on the new stitched netlist.
- RTL freeze is not declared, so the outline is provisional.
- The project scripts `make scan-check`, `make reset-xcheck` and
  `make ihp-compare` run and fail on their bad inputs. On the synthesized
  netlists of this RTL, reset-xcheck passes 28 items and the IHP and sky130
  netlists read out 1,072 of 1,072 workload words equal. They are not yet part
  of `make signoff`.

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
