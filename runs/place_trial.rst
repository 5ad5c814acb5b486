Placement trial
===============

This is the first pass of the correlator RTL as it first synthesized (FFT_POINTS = 64) through synthesis, floorplan, power grid and
placement on sky130hd, with scan flip-flops in and clocks still ideal. It sized the outline and found the
first timing and run-time problems. The flow is ``make synth floorplan place`` with the fragment
``flow/flow.mk``, on 8 threads.

Synthesis
---------

Adders are mapped as Kogge-Stone prefix trees, Yosys's generic ABC pass is skipped (``-noabc``) and the
final mapping uses ABC's delay-oriented script at a 12.5 ns target with the ss_100C_1v60 Liberty. Every
module keeps its hierarchy, flip-flops are named after their RTL registers, and the clock gates are the
258 ``sdlclkp_2`` cells instantiated by the RTL (none are inferred).

==================================  =======  ===================  ===========  ========
Netlist                             Cells    Standard-cell area   Flip-flops   Run time
==================================  =======  ===================  ===========  ========
sky130hd, FFT_POINTS = 64           88,438   620,046 um2          10,747       58 s
sky130hd, FFT_POINTS = 32           81,092   544,420 um2          8,216        55 s
IHP SG13G2 reference, 64 points     75,436   1,123,982 um2        10,777       43 s
==================================  =======  ===================  ===========  ========

Cell counts include the ten macros. The sky130 count is 2.5 times the planned 35,000, mostly because the
delay mapping builds the logic from small NAND2 and inverter cells (31,000 ``nand2_1`` and 7,700
``inv_1``); the window buffers alone take 10,000 cells. The figure stays under the ceiling of 1.5 times
the locked 76,000. The IHP netlist has nothing unmapped but its ten macros. Halving the FFT saves only
12% of the standard-cell area, because the window buffers, the multipliers of the cross-multiplier and
the rotator do not shrink with it.

Outline
-------

The floorplan stage computes the outline from the synthesized netlist. The core less the keep-out must
hold the synthesized cells with 15% for tree, scan and repair, the taps (one 1.25 um2 tap per 28 um of
row, 1.6% of the rows) and the macros at 46% utilization::

    usable = (1.15 x 620,046 + (1 - 0.016) x 1,957,368) / (0.46 - 0.016) = 5,947,778 um2

With a 1.5:1 die, a 10 um margin between die and core, and a keep-out of a quarter of the die height,
this gives a die of 3076.32 x 2050.88 um (core 3055.78 x 2029.12 um) and a keep-out of 512.72 um. The
check reads back 46.0% with the taps actually inserted.

Macros are placed by master and instance name, in R0. The delay lines sit along the bottom from the west
edge, the accumulator banks along the top toward the east edge, and the corner-turn banks at mid-width
halfway between. Channels are 60 um between macros and 50 um to the core edge, and every SRAM top edge
sits 0.8 um above a multiple of 6.9 um (511.40, 1249.70 and 1988.00 um). Soft blockages fill the channels
between macros of a row.

Placement
---------

The first run stopped in the resizer inside timing-driven global placement, still on its first net
after 20 minutes. A backtrace showed it rebuilding the Steiner parasitics of one very large net after
every buffer it inserted. Once the scan flip-flops are in, the scan enable drives 11,000 pins, and
``core_rst_n``, two twiddle-multiplier enables and three window-buffer selects drive 1,000 to 1,600 pins
each. The fix is to place by wire length first, split every signal net of more than 200 sinks over
100 um bins with one ``buf_4`` at the centre of each bin (549 buffers on 7 nets), and then run
timing-driven placement incrementally. Placement, repair and legalization then take 160 s.

The second run met no setup target: all 59 failing endpoints were in lane 0 of the cross-multiplier.
Setup repair after legalization (``repair_timing -setup``) was added to the stage.

=========================  ===================  ==================
Slow corner, ideal clocks  Before setup repair  After setup repair
=========================  ===================  ==================
Worst setup slack          -1.332 ns            -0.043 ns
Total negative slack       -31.1 ns             -0.078 ns
Failing endpoints          59                   2
=========================  ===================  ==================

The remaining paths all start at ``u_cross_multiplier/g_lane[0].first[1]`` and end in the first stage of
``g_lane[0].u_product``::

    g_lane[0].first[1]/Q (sdfrtp_4)                 0.979
    3 x buf_12 on its 50 loads                      1.980
    telescope select (nor2, o21ai_4)                3.804
    9 repeaters toward the product lane             7.344
    partial products to stage1_rows[1][20]/D       11.551   slack -0.043

The telescope select (``first_multiplicand`` in ``cross_multiplier.sv``) feeds the multiplier in the
same cycle as its first stage, and the lane's multiplier is placed about a millimetre from the select
logic. A register on the selected multiplicands would take 3.5 ns of wire and 1.8 ns of select out of
this stage.

=========================================  =====================================
Placed design                              Figure
=========================================  =====================================
Standard cells (taps aside)                92,777, of which 10,747 scan flip-flops
Standard-cell area                         762,555 um2 (23% over synthesis)
Taps                                       52,973
Utilization, cells, taps and macros        46.8% of the core less the keep-out
Worst hold slack, fast corner              -0.231 ns (``ahb_hresetn`` removal)
Shift mode, setup and hold                 +22.6 ns, -0.335 ns
Worst SRAM input slew                      0.748 ns (``addr1`` of a delay line)
=========================================  =====================================

Scan and repair already add 23% to the synthesized area before the clock tree, against the 15% the
outline allows for tree, scan and repair together. Placed utilization is still within 2 points of the
target, but the tree will take it further.

.. image:: place_trial.png
   :width: 800

Cells are shaded by density, macros are blue-grey and the hatched areas are the keep-out and the channel
blockages. The logic gathers in the western two thirds at the placement density of 0.5, and the corner
east of the corner-turn banks stays nearly empty.

Checks
------

``make check-floorplan`` passes every item (utilization, outline, keep-out, pin sides, macro orientation
and spacing, signal layers). ``make test-check-floorplan`` moves ``u_delay_line3`` into the keep-out on a
copy of the database, and the check then fails on the keep-out and on the macro spacing. In both modes
``check_setup`` finds no unconstrained endpoint, and the power grid passes ``check_power_grid``.

``signoff run signoff/correlator.toml --early build/correlator/3_place.odb`` passes lock, constrained,
exceptions and placement, and fails sdc: in shift mode every functional port is timed against the test
clock at 20% of its period, and no port entry of the limits covers those ports in shift.

Not yet judged
--------------

Hold is fixed only after the clock tree, and the hold misses above come from ideal clocks. The SRAM
input slews are within the 0.75 ns design limit but well above what a driver beside the pin gives,
because some address registers sit far from their macro. Routing congestion has not been measured yet.
