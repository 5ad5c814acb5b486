Second full sign-off run: rebuild of 51dcd55
============================================

This run carries the fixes that the first full run (``signoff_first.rst``)
called for: a tie cell for each constant input, buffers every 100 um along
the clock trees' wires, hold repair at a typical corner as well, up to five
antenna rounds, and the sign-off entries for crossings, unread inputs and
registers that synthesis merged. It is the run that the README's figures come
from, and its figures are recorded in ``runs/signoff.csv``.

.. image:: route_51dcd55.png
   :width: 480
   :alt: Routed layout of 51dcd55

How it was built
----------------

The build ran from synthesis in an empty build folder on the flow of 4a515a5,
with 6 threads through the clock trees and 10 for routing. Its first antenna
stage stopped with DPL-0033 (three tie cells with a diode on the site their
padding keeps free), so the stage was rerun with 12 threads on the change of
51dcd55, which legalizes the tie cells alone before fill and routes their nets
again (3 ties moved). The final views, GDS and ``make signoff`` then ran from
51dcd55 with ``SIGNOFF_RECORD=1``, taking the routed database as built
(``make -o 5_route.odb``). No other flow input differs between 4a515a5 and
51dcd55. A clean rebuild uses 8 threads throughout, so its routes will not be
identical; the record check holds its main figures to within 2%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 1,254 tie cells (45 from synthesis); setup +0.673 ns, hold +0.043 ns
   * - clock trees and mode repair
     - setup +0.212 ns, hold +0.100 ns
   * - global route, before and after repair
     - setup -0.960 / -0.049 ns, hold -0.554 / +0.091 ns; overflow 88 gcells,
       all in the rows of SRAM top edges
   * - detailed route
     - 0 violations
   * - antenna rounds
     - 436, 34, 9 and 0 nets, with 2,571, 663 and 92 diodes
   * - sign-off
     - 26 checks passed, 3 failed (about 35 min, DRC 31 min)

The tree's wire buffers were chosen from two builds to the clock trees. On
placement estimates, the port registers of clk_core spread 0.50 ns with
buffers every 100 um and 1.61 ns every 200 um (clk_fab 0.66 and 0.70 ns).

Verdict
-------

::

    SIGNOFF FAIL correlator (not signed off): 26 passed; failed: slack, clocks, electrical;
      not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_cycles_per_bin_set=5 synth_cells=35474 die_area_um2=6.2591e+06
      core_area_um2=6.1514e+06 cell_area_um2=7.1123e+05 wire_length_um=2.5984e+06 power_mw=148.5
      period_ns=12.5 setup_slack_ns=0.76069 hold_slack_ns=-0.091231

Passed, among others: structure, equiv, rtl (7 of 7, with 31 of 34,023 points
on random cycles), crossings (14 of 14), bench, coverage, mutants, gatesim,
antenna, placement, grid, routing, power, static IR drop, LVS (11 of 11) and
DRC (3 of 3). Setup is met in every mode and corner, +0.761 ns at ss.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - This run
   * - slew, ss
     - 649 pins, worst 2.622 ns
     - 129 pins, worst 1.165 ns
   * - hold, tt / ff / ss
     - -0.137 (19) / -0.072 (30) / -0.077 ns (1)
     - -0.091 (7) / -0.068 (13) ns / met
   * - port skew, clk_core / clk_fab
     - 0.892 / 0.828 ns
     - 0.704 / 0.861 ns
   * - clock-pin slew, tt
     - 160.85 ps, 7 pins
     - 152.96 ps, 7 pins
   * - antenna
     - 2 nets
     - passed
   * - crossings, structure, rtl
     - failed
     - passed

Remaining failures and next fixes
---------------------------------

- electrical: ``slew/func/ss_100C_1v60: 129 pins over; worst
  u_delay_line0/u_sram/clock_slew_cts_384383/A 1.165 ns (at most 0.75)``. The
  clock-pin slew buffers sit at their sinks, at the end of long tree wires,
  and their inputs see the slow edge. The scan-enable branches into the
  delay-line wrappers read 0.80 ns. Next: put the slew buffers at the driver
  end of the long wire, and repair the scan-enable tree after routing.
- slack: ``hold/func/tt_025C_1v80: -0.091231 ns, u_window/delayed_data[7]$_DFF_P_/Q to
  u_window/u_window_buffer/write_data_held[7]$_DFF_P_/D; 7 of 22730 endpoints
  miss``, and 13 at ff (-0.068 ns). The global routes read +0.091 ns with a
  margin of 0.1 ns, so extraction takes about 0.18 ns from these paths.
- clocks: ``port_skew/func/ss_100C_1v60/clk_fab: 0.86061 ns (at most 0.6),
  u_register_file/shadow_delays[29]$_DFF_PN0_/CLK at 5, mean 4.139; 21 of 196
  port registers over``, and clk_core 0.704 ns (3 of 17). The shadow registers
  hang behind the telescope delay gates and slew buffers. Next: tie port
  registers to tree leaves near the mean latency, as the flow already does
  for the SRAM clock pins.

A delay-cell ECO on the routed database of the first run could not be
routed. It gave the 140 endpoints under 0.05 ns on extracted parasitics a
delay cell each, legalized with every other cell locked, but after any global route on
the routed database, the detailed router stopped with ``DRT-1010 Unsupported
non-orthogonal wire`` on 107 nets that the ECO had not touched. The stage is
not in the flow.

Project checks
--------------

``make project-checks`` on this run's final database and netlist::

    PASS check-floorplan-final  All floorplan targets met
    PASS scan-check             9 passed, 0 failed
    PASS reset-xcheck           44 passed, 0 failed
    PASS ihp-compare            3 passed, 0 failed
    PASS clock-report           Worst clock-pin slew 0.241 ns at u_host_bridge/config_delays[9]$_DFF_P_/CLK

    PASS utilization            46.33% routed, target 46% rounded: cells 711226 um2, taps 65435,
                                macros 1957368, over 5901269 um2 (fill and decap 3116015 um2 not counted)

The IHP reference's configuration passed lock, design, size, bench and
coverage. The buffers along the tree wires raised the clk_core insertion
delay at ss from 4.98 to 8.16 ns on average, while the spread over all
registers fell only from 2.32 to 2.13 ns, so the port registers still miss::

    clock    corner   sinks      min     mean      max   spread sram_min sram_max sram_off gate_max
    clk_core slow     10557    7.237    8.156    9.362    2.125    7.891    8.935    0.150    8.453
    clk_core typical  10557    4.045    4.560    5.227    1.182    4.419    4.999    0.090    4.724
    clk_fab  slow       199    3.901    4.138    4.999    1.098        -        -        -    3.314
