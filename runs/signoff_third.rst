Third full sign-off run: new clock trees, wire RC from the extractor's tables, hold ECO
=======================================================================================

This run takes the block through the redesigned clock trees, the corrected
wire RC and the new hold ECO stage, on the outline fixed at RTL freeze. Its
figures are recorded in ``runs/signoff.csv``, and the README takes its figures
from it.

.. image:: route_7eadc88.png
   :width: 480
   :alt: Routed layout of the third full run

How it was built
----------------

Synthesis was taken from the rebuild of 51dcd55, since neither the RTL nor
the synthesis script has changed since 11d2867. Floorplan, power grid and
placement ran once (8 threads) on the fixed outline and the new wire RC. The
stages from the clock trees on ran three times, as each try showed a cause
on the global routes:

.. list-table::
   :header-rows: 1

   * - Try
     - What the global routes showed
     - Fix
   * - first
     - 10 slew misses at ss: two clock gates driving their subtree's first
       buffer at 1.03 and 0.93 ns, and one FFT select net at 0.77 ns
     - gates over 0.4 ns take sdlclkp_4, at the tree stage and on the
       global routes; port taps weigh latency over distance
   * - second
     - 56 slew misses at ss, up to 8.1 ns, on hold delay cells that the last
       repair round strung on the digitizer inputs (0.5 pF each), and slew
       buffers at a 1.27 ns input behind leaves to which port registers had
       moved from far away
     - a last electrical repair after the rounds; port taps within 300 um
   * - third
     - hold at -0.253 ns at tt on u_window/delayed_data[7] to
       write_data_held[7]: that repair had resized the path's delay cells to
       buf_2, and the global-route gate stopped the flow
     - hold repaired again after the last electrical repair
   * - fourth (this run)
     - setup +0.022 ns, hold +0.100 ns, 78 gcells of overflow, all in the
       rows of SRAM top edges; 6 slew misses at 0.77 ns on one FFT select net
     - routed on

The detailed route, the hold ECO and antenna repair with fill then ran with
10 threads, the final views, ``make signoff`` (``SIGNOFF_RECORD=1``) and
``make handoff`` from commit 7eadc88, taking the routed database as built
(``make -o 5_route.odb``). A clean rebuild runs every stage once with 8
threads, so its routes will not be identical; the record check holds its
main figures to within 2%.

Clock trees
-----------

The clock report on the tree stage, wires estimated from placement, the same
wire RC on both sides (``scripts/clock_report.tcl``, ns at ss):

.. list-table::
   :header-rows: 1

   * - Clock
     - Tree of 51dcd55: mean, spread
     - This run: mean, spread
     - Port registers of 51dcd55: early, late
     - This run: early, late
   * - clk_core
     - 8.305, 1.759
     - 4.860, 2.526
     - -0.578, +0.150
     - -0.762, +0.340
   * - clk_fab
     - 4.238, 0.868
     - 3.552, 0.763
     - -0.184, +0.684
     - -0.170, +0.593
   * - clk_dig
     - 4.042, 0.916
     - 3.419, 0.900
     - -0.090, +0.049
     - 0.000, +0.156

Insertion delay fell by 3.4 ns on clk_core, mostly from the buffers every
800 um instead of every 100 um. The spread rose from 1.76 to 2.53 ns, since the
split nets and the SRAM pins' own slew buffers add a stage on some branches;
hold repair and the ECO absorb it. Every tree net above the leaves now reads
at most 0.61 ns of slew at ss, against 1.17 ns at the inputs of the slew
buffers before.

On the extracted routes after the hold ECO (clock report on ``5_3_eco.odb``),
clk_core reads a mean of 4.772 ns at ss with port registers within -0.262 and
+0.310 ns of it, after two clock delay cells; clk_fab reads +0.859 ns at
u_register_file/shadow_delays[30], behind a telescope delay gate whose
subtree the tree stage left late, which the ECO does not yet fix.

Wire RC and hold
----------------

With the wire RC of ``runs/rc_correlation.rst``, the extraction of the
detailed routes found hold at +0.064 ns (tt) and +0.043 ns (ff) in func and
-0.002 ns at ff in shift and capture, against -0.106 ns and -0.186 ns on the
routes of 51dcd55. The hold ECO placed six delay cells and two clock delay
cells (u_cross_multiplier/g_lane[2].second[1] and multiply_valid[0], -0.357
and -0.687 ns from the clk_core mean) and ended with hold at least +0.061 ns
in every mode and corner and setup at ss +0.639 ns.

Verdict
-------

::

    SIGNOFF FAIL correlator (not signed off): 27 passed; failed: clocks, electrical;
      not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_cycles_per_bin_set=5 synth_cells=35474 die_area_um2=6.2591e+06
      core_area_um2=6.1514e+06 cell_area_um2=7.0299e+05 wire_length_um=2.5812e+06 power_mw=145.32
      period_ns=12.5 setup_slack_ns=0.62882 hold_slack_ns=0.059835

The tool's lines for what failed::

    fail port_skew/func/ss_100C_1v60/clk_fab: 0.75587 ns (at most 0.6),
      u_register_file/shadow_delays[29]$_DFF_PN0_/CLK at 4.239, mean 3.483; 9 of 196 port registers over
    fail port_skew/shift/ss_100C_1v60/clk_core: 1.579 ns (at most 1.5),
      u_accumulator/u_accumulator_bank3/read_pending[0]$_DFF_PN0_/CLK at 6.448, mean 4.869; 2 of 1400 port registers over
    fail pending/slew/*: nothing fails under the pending row correlator:clocks:slew/*: remove the row
    fail slew/func/ss_100C_1v60: 19 pins over; worst u_register_file/shadow_delays[8]$_DFF_PN0_/D
      0.8773 ns (at most 0.75), ANTENNA_2166/DIODE 0.8772 ns (at most 0.75)

The clock-pin slew row was left in the pending list because the flow's own
reports could not tell the typical corner apart; the run shows 140.9 ps, so
the row was removed after it, and the other two rows were rewritten with
this run's figures.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuild of 51dcd55
     - This run
   * - Setup at ss, worst of all modes
     - +0.761 ns
     - +0.629 ns
   * - Hold, worst of all modes and corners
     - -0.091 ns (tt), 20 endpoints missing
     - +0.060 ns (ff)
   * - clk_core insertion delay at ss, mean
     - 8.16 ns
     - 4.80 ns
   * - Port-register skew at ss
     - clk_core 0.704, clk_fab 0.861 ns
     - clk_core 0.327 (func), 1.579 (shift, capture); clk_fab 0.756 ns
   * - Clock-pin slew at tt
     - 152.96 ps, 7 pins over
     - 140.92 ps, none over
   * - Pins over the slew limit at ss
     - 129 (1.165 ns)
     - 19 (0.877 ns)
   * - Cell area, routed
     - 711,226 um2
     - 702,988 um2
   * - Power on the workload at tt
     - 148.5 mW
     - 145.3 mW
   * - Global-route overflow, all at SRAM edges
     - 88 gcells
     - 78 gcells
   * - DRC, LVS, antennas
     - pass
     - pass

The remaining slew misses sit behind diodes that antenna repair adds after
the hold ECO, whose slew repair therefore cannot see them. The clk_fab skew is
the register file's shadow delay registers, behind two clock-pin slew buffers
in series below each telescope delay gate; the commit after this run resizes
the first buffer instead of stacking a second. The clk_core skew in the test
modes is one accumulator register that the tree left late; the ECO's clock
delay cells only move early registers.

Project checks
--------------

``make project-checks`` on this run's final database and netlist::

    PASS check-floorplan-final  All floorplan targets met
    PASS scan-check             9 passed, 0 failed
    PASS reset-xcheck           44 passed, 0 failed
    PASS ihp-compare            3 passed, 0 failed
    REPORT clock-report           Worst clock-pin slew 0.236 ns at u_accumulator/u_accumulator_bank1/u_write_gate/u_cell/CLK
    REPORT cell-count             Placed standard cells 49059 (logic 44413, tie 1254, antenna diode 3392) and 10 macros,
      against about 38,000; not counted: 52298 taps, 409476 fill, 0 decap

The floorplan check reads 46.19% routed utilization, and the spectra of the
IHP and final sky130 netlists agree on 1,072 of 1,072 workload words. With
the pending list rewritten after the run, ``signoff run --only
clocks,electrical`` on the same build reads both checks as open.

Hand-off views
--------------

``make handoff handoff-check`` on this run's final database built every view
and passed every check::

    PASS abstract       PASS abstract .../handoff/correlator.lef
    PASS spef_slow      PASS spef slow: every driver with a load annotated, of 51612 nets (2020 drivers without load)
    PASS model_slow     PASS model slow: 248 port paths within tolerance, 5 not compared

(and the same at typical and fast). The manifest records the commit as
``7eadc88-dirty``, since the pending list and the run record were being
edited in the checkout while it ran.

Not checked
-----------

The IHP reference ran lock, design, size, bench and coverage only, as it has
no layout. Density was not checked by DRC, and the router's checker skips some
LEF58_ENCLOSURE rules. A clean rebuild from a fresh checkout was not run, so
the figures rest on this build's stage restarts.
