First full sign-off run: rebuild of 52cdbaa
===========================================

This is the first ``make signoff`` that reached GDS and ran every check of
``signoff run signoff/correlator.toml`` in func, shift and capture at all three
corners. The build ran from synthesis in an empty build folder with 8 threads
and ``ROUTE_TIMING_GATE=0``, on the flow of 52cdbaa and the testbench and
configuration of 89f286f. It took 1 h 45 min: synthesis 3 min, placement and
trees 11 min, global route with repair 12 min, detailed route 15 min, three
antenna rounds 28 min, and sign-off 30 min, of which DRC took 29.

.. image:: route_52cdbaa.png
   :width: 480
   :alt: Routed layout of 52cdbaa

The outline was sized from the previous rebuild's measured cell growth (see
below): die 3,064.08 x 2,042.72 um, core 3,043.82 x 2,020.96 um.

Verdict
-------

::

    SIGNOFF FAIL correlator (not signed off): 22 passed; failed: rtl, structure, crossings,
      antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
    figures: synth_cells=35474 die_area_um2=6.2591e+06 core_area_um2=6.1514e+06
      cell_area_um2=6.9311e+05 wire_length_um=2.5737e+06 power_mw=144.91 period_ns=12.5
      setup_slack_ns=0.66227 hold_slack_ns=-0.13668

Passed: lock, design, size, equiv, bench (17 items), placement, coverage,
parasitics, gatesim (24), corners, grid, constrained, exceptions, sdc, macros,
mutants, power (144.9 mW), routing, static IR drop, LVS (11 items), DRC (3
items) and the throughput goal. Setup is met at every corner and mode, with
+0.662 ns at ss.

Failures, cause and fix
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Tool's line (shortened)
     - Cause
     - Fix
   * - electrical
     - ``slew/func/ss_100C_1v60: 649 pins over; worst u_fft/stage_pair[1].twiddle.u_twiddle/u_tree_im/_338_/CIN 2.622 ns (at most 0.75)``, the same in every mode and corner
     - Synthesis leaves one tie cell per module. The zero bits of the two
       twiddle multipliers drove 550 full-adder inputs each, and the
       placement's slew buffers split them into trees whose last buf_4 drove
       101 pins (0.6 pF). The resizer skips constant nets.
     - ``repair_tie_fanout`` gives each constant input its own tie cell before
       the timing-driven placement (4a515a5).
   * - slack
     - ``hold/func/tt_025C_1v80: -0.13668 ns, u_accumulator/g_bank[0].sum[32]$_DFF_P_/Q to u_cross_multiplier/g_lane[0].u_product/stage2_rows[0][52]$_DFF_P_/SCD; 19 of 22706 endpoints miss``; ss 1 endpoint at -0.077, ff 30 at -0.072
     - The flow timed ss and ff only. The misses are scan-shift and
       carry-save paths into one gated branch of the cross multiplier, whose
       clock reaches it 0.5 ns late through a slew buffer at the end of a
       long wire.
     - The flow times and repairs a typical corner too (4a515a5). An ECO
       stage puts delay cells in front of the endpoints that extraction still
       shows under 0.05 ns.
   * - clocks
     - ``port_skew/func/ss_100C_1v60/clk_core: 0.89237 ns (at most 0.5), u_accumulator/u_accumulator_bank3/read_pending[1]$_DFF_PN0_/CLK at 5.83, mean 4.937; 8 of 17 port registers over``; clk_fab 0.828 ns (at most 0.6), 16 of 196; ``slew/func/tt_025C_1v80: 160.85 ps (at most 150), u_window/pending_delays[9]$_DFF_P_/CLK; 7 of 11273 pins over``
     - Upper tree nets of 0.3 to 0.5 pF read 0.5 to 0.7 ns of slew at ss,
       and the slew buffers that then go in at their sinks add 0.3 to 0.6 ns
       to some branches. The scan chains' heads and tails and the register
       file's shadow registers sit on such branches.
     - The tree builder buffers its wires every 100 um (4a515a5). On
       placement estimates the port registers of clk_core then spread 0.50 ns
       instead of 1.6 ns with buffers every 200 um.
   * - antenna
     - ``2 nets break an antenna rule: u_cross_multiplier/g_lane[0].u_product/level6[59] on met3 (ratio 588.03, at most 400.00), u_accumulator/net2452 on met3 (ratio 572.10)``
     - Three rounds of diodes (2,608, 560 and 87) left two nets.
     - Up to five rounds (4a515a5).
   * - crossings, structure
     - ``750 crossings with no [[crossing]] entry``; ``17 unread inputs not listed under [[allow]]``
     - The configuration had no entries yet.
     - Entries with their reasons (53c857d). Both checks then pass on this
       netlist in func and capture.
   * - rtl
     - ``1141 of 10771 registers' next states differ from the RTL``; ``660 registers of the RTL have no partner``, ``571 registers of the final netlist have no partner``
     - Synthesis merged or renamed registers, and everything they feed then
       differs. Under study.
     - Open.
   * - record
     - ``runs/signoff.csv has no row for correlator``
     - No run has been recorded with ``--record``.
     - The release run records its figures.

The IHP reference's configuration ran in full after this, and every check
that needs a routed database stopped with ``the configuration has no
files.odb``. ``make signoff`` now runs it with the checks that a synthesized
netlist serves.

Outline from the measured growth
--------------------------------

The rebuild of 080550f grew the cells from 468,690 um2 at synthesis to
688,009 um2 after repair on the global routes (+46.8%), against the 15% that
had sized its outline, so its utilization read 48.67%. This run's outline
was sized with a growth allowance of 47%. Its routed cell area is in the
floorplan check's line below.

Project checks
--------------

``make project-checks`` on this run's final database and netlist::

    PASS check-floorplan-final  All floorplan targets met
    PASS scan-check             9 passed, 0 failed
    PASS reset-xcheck           44 passed, 0 failed
    PASS ihp-compare            3 passed, 0 failed
    PASS clock-report           Worst clock-pin slew 0.251 ns at u_window/pending_delays[9]$_DFF_P_/CLK

    PASS utilization            46.02% routed, target 46% rounded: cells 693108 um2, taps 65435,
                                macros 1957368, over 5901269 um2 (fill and decap 3134132 um2 not counted)
    PASS keepout                510.68 um square: placement blockage present, 0 cells, 0 rows, ...,
                                0 grid shapes below met4, 0 signal shapes below met4, 49123 signal nets routed
    PASS spectra: 1072 of 1072 common words equal, 0 read from one netlist only

The clock report's latency table shows why the port registers spread: at ss
the 11,273 clk_core sinks arrive between 3.93 and 6.25 ns (mean 4.98 ns).

::

    clock    corner   sinks      min     mean      max   spread sram_min sram_max sram_off gate_max
    clk_core slow     11273    3.927    4.980    6.249    2.322    5.409    5.993    0.727    5.096
    clk_core fast     11273    1.453    1.840    2.276    0.823    1.988    2.202    0.261    1.888
