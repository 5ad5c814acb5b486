Third full sign-off run: new clock trees, wire RC from the extractor's tables, hold ECO
=======================================================================================

This run takes the block through the redesigned clock trees, the corrected
wire RC and the new hold ECO stage, on the outline fixed at RTL freeze. Its
figures are recorded in ``runs/signoff.csv``, and the README takes its figures
from it.

.. image:: route_RUNCOMMIT.png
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
``make handoff`` from commit RUNCOMMIT, taking the routed database as built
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

SIGNOFFSECTION
