Eighth full run: clean rebuild of bdd8a13, in progress
======================================================

This run builds the block from a clean checkout of commit ``bdd8a13`` with
the flow of that commit, through ``make final`` and then ``make signoff
FLOW_THREADS=8 SIGNOFF_RECORD=1``, the hand-off views and a release run. It
is the first layout of the RTL with the three digitizer-reset mends
(``9076503``, ``8740366``, ``d2ac0b2``), of the SRAM address chains
(``c29d838``) and of the taps kept out of the gcell row at the SRAM tops
(``00e6f5a``). The clone later took the bench and document commits up to
``1fda929``, which change no input of the flow.

A first start from ``d2ac0b2`` stopped at the end of global routing: the
router left no overflow, so it wrote no congestion report, and the stage
failed to open the file. The stage now takes the total overflow from the
router's final congestion table and reads the report only when overflow is
left (``bdd8a13``). The run went on from the saved clock-tree database.

Stages
------

.. image:: route_bdd8a13.png
   :width: 480
   :alt: Detailed routes of the eighth run before the ECO


.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 35,543 cells (35,484 in the seventh run)
   * - placement
     - setup +0.590 ns, hold -0.246 ns (estimated wires); 176 SRAM address
       pins driven by chains, 28 mask pins tied; worst address pin slew
       0.040 ns at ss (``u_accumulator_bank3`` ``addr1[4]``)
   * - clock trees and repair
     - setup +0.199 ns, hold +0.100 ns
   * - global route
     - overflow 0 on every layer (88 gcells at the SRAM edges in the seventh
       run); 3,619,484 um; setup +0.013 ns and hold +0.100 ns after repair
   * - detailed route
     - 2,624,656 um, 0 violations
   * - ECO, before
     - setup +0.644 ns at ss; hold +0.006 ns at tt in shift and capture,
       +0.054 ns at ff; clk_core port registers in func 1 over 0.5 ns
       (-0.554 ns, ``u_cross_multiplier/g_lane[1].second[0]``), 0 over
       1.5 ns in shift and capture (+1.111 ns); 199 pins over the stage's
       slew thresholds, the worst 1.021 ns on a twiddle-ROM net of stage
       pair 1
   * - ECO, round 1
     - setup +0.622 ns; hold +0.053 ns at ff; every port register within its
       limit; 58 pins over the thresholds, none over 0.75 ns
   * - ECO, round 2
     - setup +0.596 ns; hold +0.065 ns at ff; 81 pins over the thresholds,
       one net over 0.75 ns (``u_host_bridge/_369_/Y``, 0.791 ns)
   * - ECO, round 3
     - setup +0.576 ns; hold +0.068 ns at ff; every port register within
       its limit; 18 pins over the thresholds; the stage stopped with
       ``FLOW FAILED: slew of 0.8666 ns at ss on u_host_bridge/_369_/Y after
       3 rounds, over the limit of 0.75 ns``

The one net that stopped the ECO is driven by an a222oi_1 (one of the host
bridge's read multiplexers) and has a single nand2_1 load 15 um away. It read
0.673 ns at ss before the ECO, under the limit but over the stage's 0.65 ns
threshold, so round 1 put a buf_8 in front of the load. A buf_8's input is
far larger than the nand2_1's, and the weak driver then read 0.791 ns, and
0.867 ns after round 3 added a second buf_8. The ECO now leaves a net of one
or two loads whose driver is already as slow at its own pin as at the loads
(``9cd83ba``), since no repeater can help there, and the limit check judges
it. The clone took that commit and the ECO started again from the detailed
routes.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - Seventh run, after 3 rounds
     - Eighth run, first ECO, after 3 rounds
   * - setup at ss
     - +0.384 ns
     - +0.576 ns
   * - hold (worst corner)
     - -0.168 ns at tt (shift)
     - +0.068 ns at ff
   * - clk_core port registers in shift and capture
     - 54 over 1.5 ns
     - 0 over (+1.111 ns)
   * - worst slew at ss
     - 1.271 ns
     - 0.867 ns (the net above)

The ECO's second start, at ``9cd83ba``, gave after its first round setup
+0.585 ns at ss, hold +0.062 ns at ff in every mode, every port register
within its limit (clk_core +1.120 ns in shift and capture) and 80 pins over
the stage's thresholds, none over 0.75 ns (the worst 0.664 ns, the same
a222oi_1 net, now left). Ten nets were left as driver-limited, between 0.56
and 0.67 ns at their drivers. After its second round the ECO ended and
wrote ``5_3_eco.odb`` at 22:30, about an hour after it started:

.. list-table::
   :header-rows: 1

   * - Figure, extracted, after the ECO
     - Value
   * - setup at ss (func; shift and capture)
     - +0.613 ns; +20.981 ns
   * - hold at ss, tt and ff
     - +0.271, +0.124 and +0.059 ns (shift and capture at ss; every mode
       at tt and ff)
   * - port registers at ss
     - clk_core -0.271 ns in func, +1.108 ns in shift and capture;
       clk_fab +0.081 ns; clk_dig -0.231 ns; none over its limit
   * - worst slew at ss
     - 0.675 ns at the clk_fab tree's root (``u_clk_fab_mux/u_cell/X``);
       84 pins over the stage's thresholds, none over 0.75 ns

Antenna repair started from this database and was running when this record
was written.

SRAM address pins
-----------------

At placement the chains gave 0.038 to 0.040 ns at ss on the worst pin of
each group. On the detailed routes, extracted at every corner, OpenSTA found
no address or mask pin over the macro's 0.04 ns (``report_check_types
-max_slew -violators`` on ``5_2_droute.odb`` with the ECO's parasitics, a
check of our own beside sign-off). The chip select and data pins read up to
0.72 ns at ss at placement, which the Liberty does not limit.

Not yet run
-----------

The end of antenna repair, the slew stage, the final views, sign-off, the IHP
reference's checks on this build, the project checks, the hand-off views and
the release run. The run's databases up to the ECO are kept
outside the repository, and ``make final`` goes on from the last saved
stage.

Checks of the same RTL beside the run: the bench, coverage and mutants pass
(``make function`` content at ``40114d2``: 17 of 17 runs, lines 99.75% and
branches 99.28%, mutants 27 of 30 and control 19 of 20); every bench run
passes on this run's synthesized netlist (``--only gatesim``, which then
stops on the missing final database); the IHP reference synthesizes (76,866
cells) and passes lock, design, size, bench and coverage.
