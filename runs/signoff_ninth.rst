Ninth full run: clean checkout of 61aeac7, slew stage at a5636bf, SIGNOFF PASS
==============================================================================

This run builds the block with one ``make signoff FLOW_THREADS=8
SIGNOFF_RECORD=1`` from a clean checkout of commit ``61aeac7`` (release 1.1's
flow), on an empty build folder. Before the slew stage started, the clone took
commit ``a5636bf``, which changes only the slew stage's script
(``flow/correlator/slew_eco.tcl``): the slew stage, the final views, sign-off
and the project checks ran at ``a5636bf``, and every earlier stage's inputs
are the same at ``a5636bf`` as at ``61aeac7``. No stage was started twice. The
command ended with status 0 after 158 minutes.

Clean rebuilds of ``61aeac7`` on other hosts stopped in the slew stage: after
its one round of repair, clock-gate pins of the cross multiplier
(``u_cross_multiplier/g_lane[3].u_product/u_stage1_gate/u_cell/CLK`` among
them) read up to 175.7 ps at tt against the stage's 148 ps. ``a5636bf`` gives
the stage up to three rounds, each judged by its own check sessions, and
moves the clock pins over behind a clkbuf_8 beside them instead of putting one
clkbuf_16 halfway to all of a net's loads.

Rebuilds
--------

Synthesis does not repeat. A second clean rebuild on the same host (a clean
checkout of ``4c0cd36``, started while this run was in sign-off) wrote a
synthesized netlist 504 lines apart from this run's (the same cell count,
other instance numbers and pin order), and its placement read setup
+0.642 ns and hold -0.248 ns, where this run's read +0.509 and -0.245 ns and
the eighth run's +0.590 and -0.246 ns. Each rebuild therefore has a layout
of its own and can meet cases that another rebuild did not. From one netlist the
stages repeat with the thread count pinned: a second placement from this
run's floorplan database wrote a ``3_place.odb`` with the same MD5 sum. The
layouts of the rebuilds that stopped were not available here, so their
slew-stage case was not rerun; this run's own case and a trial with a
stricter threshold (below) ran the new stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 35,543 cells
   * - placement
     - setup +0.509 ns, hold -0.245 ns (estimated wires)
   * - clock trees and repair
     - 24 long clock nets split, 2 clock gates resized, 307 clock-pin
       buffers; setup +0.154 ns, hold +0.098 ns
   * - global route
     - overflow 0 on every layer; 3,568,369 um; setup +0.112 ns and hold
       +0.100 ns after repair
   * - detailed route
     - 2,578,253 um, 0 violations
   * - ECO
     - two rounds; after them setup +0.840 ns at ss, hold +0.299, +0.132 and
       +0.057 ns at ss, tt and ff; clk_core port registers +0.347 ns in func
       (limit 0.5), +1.225 ns in shift and capture (limit 1.5)
   * - antenna repair
     - try 1 stopped with DRT-1231 at
       ``u_cross_multiplier/g_lane[0].u_product/_1673_/A``; try 2 routed that
       net anew and placed 2,038, 377, 97 and 28 diodes on 358, 24, 8 and 2
       nets, then no net over the rule (2,540 diodes); 3 tie cells moved
       clear of diodes
   * - slew stage
     - see below
   * - sign-off
     - SIGNOFF PASS at correlator (29 checks)

Slew stage
----------

.. list-table::
   :header-rows: 1

   * - Slew stage
     - Figures
   * - before repair
     - 6 pins over 0.70 ns at ss, none over 0.75 ns (worst 0.704 ns, the
       register file's ``shadow_delays`` write-data net ``net4115`` and its
       diodes); 5 register clock pins of
       ``clknet_4_5__leaf_u_host_bridge/bundle_clk`` over 148 ps at tt
       (151.8 to 153.5 ps, ``config_delays``); 0 open nets; 0 pins over their
       capacitance limit
   * - round 1
     - 3 buf_8 repeaters on ``net4115``; 2 clkbuf_8 on the host-bridge leaf,
       beside 2 and 3 of the pins over; route ended with 0 violations, no
       antenna round needed
   * - after round 1
     - 0 pins over 0.70 ns at ss, 0 register clock pins over 148 ps at tt,
       0 open nets, 0 pins over their capacitance limit; worst setup at ss
       +0.837 ns before and after

A trial of the new stage on the same routed database, with a copy of the
script whose clock threshold was lowered from 148 to 125 ps and 4 threads
(its result was not used), found 33 register and clock-gate clock pins over
125 ps at tt. Round 1 put 17 clkbuf_8 on 11 clock nets, beside clock gates of
the corner turn, SRAM read-clock leaves and register leaves; 6 register
clock pins of two delay-line leaves, under 125 ps before, then read 128.4 to
129.7 ps, since a new buffer's input sits on their net. Round 2 put one more
clkbuf_8 on each of those leaves, and then no clock pin was over 125 ps. The
clock-driver resizing path of the stage found no driver to resize in either
run, so it has not acted on a real database.

.. image:: route_a5636bf.png
   :width: 480
   :alt: Final layout of the ninth run: delay lines along the bottom, corner-turn banks in the middle, accumulator banks along the top, keep-out at the lower right

Sign-off
--------

``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=1`` gave **SIGNOFF PASS at
correlator**: 29 checks passed; frozen, rebuilt, levels, faults and record do
not apply (the record check wrote 14 figures to ``runs/signoff.csv`` and
compared none). Figures from ``build/signoff/full/report.json``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup, ss
     - +0.837 ns (func, register to register, a twiddle multiplier's
       ``cosine_booth[21]`` to ``saved_carry_im[15]``; +0.863 ns to
       ``ahb_hrdata[1]``); +20.194 ns in shift and capture
   * - hold
     - +0.013 ns at ff (every mode, the scan input of
       ``u_window/u_window_multiplier/partial_high_b[12]`` from an FFT delay
       line register), +0.067 ns at tt, +0.201 ns at ss
   * - port registers
     - clk_core 0.389 ns at ss in func (limit 0.5), 1.251 ns at ss in shift
       and capture (limit 1.5); clk_fab 0.078 ns (0.6); clk_dig 0.185 ns
       (1.875)
   * - clock-pin slew, tt
     - 137.14 ps (limit 150), ``u_window/pending_delays[6]``; 0 of 11,284
       pins over
   * - mean register arrival, func
     - clk_core 4.621, 2.599 and 1.709 ns at ss, tt and ff; clk_fab 3.672,
       2.003 and 1.319 ns; clk_dig 3.196, 1.761 and 1.158 ns
   * - slew, capacitance, fanout
     - 0 pins over; worst slew 0.0392 ns at ss at ``u_accumulator_bank0``
       ``addr1[5]`` against the macro's 0.04 ns; worst SRAM output
       capacitance 16.91 fF at tt (``u_delay_line2`` ``dout1[6]``) against
       27.56 fF
   * - DRC, LVS, antennas, routing
     - all pass; 0 router violations, 0 opens, 0 shorts; LVS compared
       503,744 instances, 52,724 nets and 150 ports
   * - IR drop, power
     - 0.037% on VDD, 0.039% on VSS; 145.5 mW on the workload at tt, of it
       80.6 mW in the macros (estimates, typical-only macro view)
   * - equivalence, rtl
     - pass; rtl: 34 of 34,056 compare points checked on random cycles only,
       0 differences in 64 runs of 20,000 cycles
   * - bench, coverage, mutants, gate-level bench
     - 17 of 17; lines 99.75%, branches 99.28%; mutants 90%, control 95%;
       24 of 24
   * - size
     - 35,533 synthesized cells (35,356 logic), 48,061 placed (44,267
       logic, 1,254 ties, 2,540 antenna diodes; taps and fill not counted),
       cell area 708,309 um2; 2,573,952 um of wire

The hold figure at ff is 44 ps below what the ECO's own timing gave for the
same endpoint after its last round (+0.057 ns); the antenna rounds routed
nets again after the ECO. It passes with 13 ps left.

Project checks
--------------

``make project-checks``, run by ``make signoff`` on the final database:
floorplan (46.27% routed, 510.68 um keep-out clear, every pin side, macro
orientation and spacing, signal layers up to met4, 8 scan chains of 1,410
and 1,411), scan (every chain returns its pattern on the final netlist),
four-state reset (44 of 44), and the IHP comparison (1,072 of 1,072 workload
words equal between the final sky130 netlist and the IHP synthesis) pass.
The IHP reference's own checks (lock, design, size, bench 17 of 17,
coverage) pass.

Hand-off views and release run
------------------------------

The clone then took commit ``235b906``, which records this run's row in
``runs/signoff.csv`` and changes no input of the flow. ``make handoff`` built
the views from the final database (manifest: commit ``235b906``, no local
change), and ``make handoff-check`` passed every view check: the GDS, the
abstract, the SPEF at each corner (every driver with a load annotated, of
51,470 nets) and the Liberty model at each corner (248 port paths within
tolerance, 5 not compared). ``signoff run signoff/correlator.toml --release
--out build/signoff/release`` on the same build gave **SIGNOFF PASS at
correlator**: 30 checks passed, the record check among them with 16 of 16
items; frozen, rebuilt, levels and faults do not apply. It took 26 minutes.

SRAM path estimates
-------------------

The integration notes' estimates for paths through the macros come from
OpenSTA on the final database with sign-off's extracted parasitics
(``build/signoff/full/parasitics/ss_100C_1v60.spef`` and
``ff_n40C_1v95.spef``) and the functional constraints, one corner a session:
worst setup +1.44 ns at ss (``u_accumulator_bank2`` ``dout1[10]`` into its
read register) and worst hold +0.11 ns at ff (``u_accumulator_bank3``
``addr1[1]``). The session ran this script from the build's checkout, with
``BUILD_DIR=build/correlator`` and EST_CORNER, EST_KIND and EST_SPEF set
(slow, max and the ss SPEF; fast, min and the ff SPEF)::

    # Own estimate: worst setup at ss and hold at ff on paths through the SRAM macro pins, on sign-off's SPEF
    source flow/common.tcl
    source flow/correlator/setup.tcl
    set corner $::env(EST_CORNER)
    set spef $::env(EST_SPEF)
    read_db build/correlator/6_final.odb
    define_corners $corner
    read_liberty -corner $corner $corner_lib($corner)
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
    read_spef -corner $corner $spef
    set ::clock_tree_built 1
    read_constraints func
    set macro_pins [get_pins -hierarchical */u_macro/*]
    puts "macro pins [llength $macro_pins]"
    if {$::env(EST_KIND) eq "max"} {
      report_checks -path_delay max -through $macro_pins -format end -group_path_count 3
      report_checks -path_delay max -to $macro_pins -format end -group_path_count 3
    } else {
      report_checks -path_delay min -through $macro_pins -format end -group_path_count 3
      report_checks -path_delay min -to $macro_pins -format end -group_path_count 3
    }

Second rebuild: clean checkout of 4c0cd36
-----------------------------------------

A second ``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=1``, from a clean
checkout of ``4c0cd36`` (the flow of ``a5636bf``; the commit after it changes
only documents) on the same host, ran beside the ninth run's sign-off. Its
synthesis differs from the ninth run's (above), so it is a layout of its own.
Its row in ``runs/signoff.csv`` was not kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - setup +0.642 ns, hold -0.248 ns (estimated wires)
   * - clock trees and repair
     - setup +0.206 ns, hold +0.100 ns
   * - global route
     - overflow 0; setup -0.001 ns and hold +0.101 ns after repair
   * - detailed route
     - 2,578,627 um, 0 violations
   * - ECO
     - setup +0.287 ns at ss, hold +0.060 ns at ff; clk_core port registers
       +0.492 ns in func at ss (limit 0.5), the stage-pair 1 twiddle
       ``address[0]``, whose clock gate the ECO had hung on
       ``delaynet_17_clk_core``, 888 um from that net's driver
   * - antenna repair
     - one try; 2,061, 417, 56, 27 and 27 diodes in five rounds, then no net
       over the rule (2,588 diodes); 6 tie cells moved
   * - slew stage (``a5636bf``)
     - before: 22 pins over 0.70 ns at ss, 12 of them over 0.75 ns (worst
       0.818 ns, a cross-multiplier operand net with ten diodes); 3 clock pins
       over 148 ps at tt: the twiddle clock gate's CLK at 202.6 ps, the
       delay line 0 read gate's at 149.0 ps and one delay-line register at
       151.6 ps; one SRAM output over its capacitance limit. Try 1 stopped
       with DRT-1231 at a register-file RESET_B; try 2 put 2 buf_8
       repeaters, a buf_8 beside the SRAM output and 3 clkbuf_8 (one in front
       of each of the two clock gates and one beside the register) and then
       found nothing over
   * - sign-off
     - **SIGNOFF FAIL**: clocks, port registers of clk_core at ss in func
       0.642 ns off the mean against 0.5 ns (3 of 17 over, the worst the
       twiddle ``address[0]``). Every other check passed: setup +0.568 ns,
       hold +0.008 ns at ff, clock-pin slew 139.96 ps at tt (0 of 11,284
       register clock pins over)

The clkbuf_8 in front of the twiddle clock gate delayed every register below
the gate, its port register among them, by about 0.15 ns at ss. Sign-off's
clock-pin check counts the 11,284 register clock pins and not the 262
clock-gate pins, which the 0.75 ns limit holds (0.31 ns at ss here); the
stage's tt check had read every CLK pin. From ``a7e11f1`` it lists register
clock pins only.

The slew stage of ``a7e11f1`` then ran again on the same antenna-stage
database (``make final FLOW_THREADS=8`` after the clone took ``a7e11f1``):
1 register clock pin over 148 ps at tt (the delay-line register) and the same
22 pins at ss and one capacitance pin. Try 1 stopped with DRT-1231 at the same
RESET_B, and try 2 put 2 buf_8 repeaters, the buf_8 beside the SRAM output
and one clkbuf_8 beside the register; after round 1 nothing was over, worst
setup at ss +0.568 ns. ``signoff run signoff/correlator.toml -D build=build/correlator --only
clocks,slack,electrical,parasitics`` on the new final views gave 4 of 4
checks passed (SIGNOFF PARTIAL, the rest not run): clk_core port registers
0.443 ns at ss in func (limit 0.5), clock-pin slew 139.96 ps at tt, setup
+0.568 ns, hold +0.007 ns at ff, no pin over a slew, capacitance or fanout
limit. DRC, LVS, the project checks and the other sign-off checks were not
run on this database, so it is not signed off.
