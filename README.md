# Angaran-CORR correlator, sky130hd

Angaran-CORR is the back end of one optical sub-band of a four-telescope
intensity interferometer. It takes four 8-bit photocurrent streams at 16 MS/s,
delays each telescope by up to 1,023 samples in its own SRAM line, cuts
64-sample Hann-windowed frames at 50% overlap, transforms two telescopes at a
time in one streaming radix-2^2 FFT, turns the result into per-bin sets of all
four telescopes, removes the residual delay with a per-telescope phase slope,
and accumulates four autos and six baselines per bin in 32-bit accumulators
that the host reads over AHB-Lite. The block shipped on IHP SG13G2 and is
implemented here on sky130 (sky130hd) at 80 MHz with ten SRAM macros. The
same RTL is synthesized for IHP SG13G2 as the reference.

![Placed layout](runs/place_trial.png)

## Targets and results

Figures come from commit `FIGURES_COMMIT` and the runs named in each row.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at ss_100C_1v60 | 12.5 ns, 375 ps uncertainty, 5% OCV | TBD | TBD |
| Sustained throughput | 5.0 cycles per bin set | TBD | bench `workload` |
| Cell count | about 38,000 placed | TBD | TBD |
| Utilization | 46% | TBD | TBD |

## Status

TBD

## Building and checking

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. Tools: `signoff` (the machine's sign-off command, which judges every
check), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, and Python 3
with NumPy and pytest.

| Command | What it does |
|---|---|
| `make ci` | model cases and tests, bench and mutants, flow through placement, floorplan check, early sign-off |
| `make model` | regenerates the bench cases from the reference model and fails if they differ |
| `make bench` | `signoff run signoff/correlator.toml --only lock,design,bench` |
| `make synth floorplan place` | the implementation flow through placement (`flow/flow.mk`) |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make early` | `signoff run --early` on the placed database |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, implementation notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/kit/sky130` and `rtl/kit/ihp` hold the per-kit wrappers |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the top-level testbench and quiet SRAM models for simulation |
| `tests/` | bench cases, unit benches of the FFT, window, post-FFT and host units, floorplan check test |
| `synth/`, `constraints/`, `flow/` | synthesis, constraints by mode, and the OpenROAD flow |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | run records and layout pictures |
