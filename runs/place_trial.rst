Placement trial
===============

This records the correlator RTL (FFT_POINTS = 64) through synthesis, floorplan, power grid and
placement on sky130hd, with scan flip-flops in and clocks still ideal. The first pass sized the outline
and found the first timing and run-time problems. The second pass brought the netlist to the planned
size and closed placed timing at the slow corner. The flow is ``make synth floorplan place`` with the
fragment ``flow/flow.mk``, on 8 threads.

First synthesis
---------------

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

First placement
---------------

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

Second synthesis
----------------

Most of the first netlist was small gates from ABC's delay mapping, and the adders and multiplier trees
were the bulk of it. For sky130 we now run ``extract_fa`` and map the extracted full and half adders to
the kit's ``fa_1`` and ``ha_1`` cells before the flip-flops are mapped, and the rest goes through ABC's
default script at the same 12.5 ns target. The flip-flop naming steps are unchanged. SG13G2 has no full-
or half-adder cell in its Liberty, so the IHP reference keeps the first recipe.

==================================  =======  ===================  ===========  ========
Netlist                             Cells    Standard-cell area   Flip-flops   Run time
==================================  =======  ===================  ===========  ========
sky130hd, adder cells, default ABC  35,418   466,251 um2          11,138       37 s
IHP SG13G2 reference, 64 points     76,145   1,145,033 um2        11,168       42 s
==================================  =======  ===================  ===========  ========

The sky130 count includes the ten macros and now contains 3,311 ``fa_1`` and 2,079 ``ha_1`` in place of
31,000 ``nand2_1``. The 391 flip-flops added since the first netlist are the pipeline stages below.

A full adder at ss is slow (``fa_1`` takes 1.2 ns from input to SUM), and ABC maps the remaining
carry logic as ripple chains. The first placement of this netlist, on the first RTL, had a worst setup
slack of -2.52 ns and a total of -61.9 ns after repair, all in three places.

Pipelining
----------

Every fix keeps the arithmetic bit-exact. The unit testbenches of the window and of the post-FFT path
pass after it.

The accumulator added the product, saturated the sum and ORed the four overflow flags into
``status_saturated`` in one cycle. The 32-bit add alone is a 6.5 ns ripple chain, and the product comes
from the cross-multiplier's lanes below the banks::

    u_cross_multiplier/g_lane[0].u_product/sum[0]/Q     0.660
    ha_4, fa_2, 21 x a21oi/o21bai carry chain           6.966
    6 x a21o, then overflow and saturation select       9.999
    or4_4 and nand4b_4 of the four overflow flags      12.958
    u_accumulator/status_saturated/D                   13.967   slack -2.524

We now register the 33-bit sum, and saturate it and set ``status_saturated`` in the next cycle. The
write moves from five to six cycles after the read. An address is revisited only once a frame, so the
extra cycle costs nothing, and ``frame_landed`` still follows the last write because it is taken from the
same stage chain. Products are expected one cycle later (sixteen cycles after the header), so the
commands move one cycle later too.

The window multiplier formed the 8x12 product in one stage (five full-adder levels and a 20-bit carry
chain, -1.65 ns). It now registers the two products with the 6-bit halves of the coefficient, and the
second stage adds them with the rounding constant, ``(high << 6) + low + 128``, whose bits 19 to 8 are
the result. The latency stays two cycles, so the FFT input timing is unchanged.

In the cross-multiplier, the telescope select of each lane fed the lane's first multiplier stage in the
same cycle, and the shared hold registers are about a millimetre from the lanes. Each lane now
registers its selected multiplicands, multipliers and negate flag, and the products come out one cycle
later, in step with the accumulator's later commands.

Second placement
----------------

With the pipelined RTL the worst setup slack after placement was -0.476 ns over 16 endpoints, and setup
repair took it to +0.012 ns. Because the clock tree and the routed wires will take some of this, setup
repair now works to a margin of 0.6 ns, which cost 7 buffers and 47 upsized cells. Two electrical fixes
came from reading ``3_place_electrical.rpt``. The resizer skips nets that case analysis holds constant,
so in both runs so far the trunk of ``scan_en`` to its 231 bin buffers stood at a 44 ns slew, with
12,000 pins over the limit. The scan controls are now freed while ``repair_design`` runs. A second
``repair_design`` after setup repair clears the slews that repair and legalization leave behind
(46 nets, 10 buffers).

=================================  ================  ================  ================
Slow corner, ideal clocks          First netlist     Adder cells,      Adder cells,
                                   (88,438 cells)    first RTL         pipelined RTL
=================================  ================  ================  ================
Synthesized cells                  88,438            34,820            35,418
Worst setup slack before repair    -1.332 ns         not recorded      -0.476 ns
Worst setup slack                  -0.043 ns         -2.524 ns         +0.594 ns
Total negative slack               -0.078 ns         -61.9 ns          0
Worst hold slack, fast corner      -0.231 ns         -0.220 ns         +0.039 ns
=================================  ================  ================  ================

The closest paths now are in the phase rotator, where a select derived from ``timing[6]`` drives about
70 loads through six ``buf_4`` before the Booth rows and four full adders of ``stage1_rows``. This is
the pattern that the cross-multiplier had, and a register on the selected operands would remove it::

    u_phase_rotator/u_imaginary/stage1_rows[0][16]/D   11.61   11.02    0.59 (MET)
    u_phase_rotator/u_real/stage1_rows[0][15]/D        11.58   10.96    0.62 (MET)

The AHB read data follows at +0.84 ns. Of the stages changed above, the accumulator sum is at +0.84 ns,
the window multiplier at +1.06 ns and the cross-multiplier lanes at +1.70 ns.

=========================================  =====================================
Placed design                              Figure
=========================================  =====================================
Outline                                    2974.32 x 1982.88 um, keep-out 495.72 um
Standard cells (taps aside)                39,237, of which 11,138 scan flip-flops
Standard-cell area                         603,206 um2 (29% over synthesis)
Taps                                       47,635
Utilization, cells, taps and macros        47.1% of the core less the keep-out
Shift mode, setup and hold                 +23.3 ns, -0.303 ns
Worst SRAM input slew                      0.737 ns (``addr0`` of a corner-turn bank)
Placement run time                         2 min 10 s
=========================================  =====================================

.. image:: place_trial.png
   :width: 800

Cells are shaded by density, macros are blue-grey and the hatched areas are the keep-out and the channel
blockages. The logic forms two bands, the window and FFT above the delay lines and the post-FFT path
under the accumulator banks, and the area east of the corner-turn banks stays nearly empty.

Congestion
----------

``make congestion`` runs a global route on the placed database (8 threads, 6 s) and keeps only its
report. Overflow per layer:

=======  ==========  ========  =========  ========
Layer    Resource    Demand    Usage      Overflow
=======  ==========  ========  =========  ========
met1     1,091,743   135,875   12.5%      0
met2     983,162     108,981   11.1%      12
met3     728,490     47,640    6.5%       0
met4     520,180     3,862     0.7%       0
=======  ==========  ========  =========  ========

The channels between macros are wide enough: on the congestion map they are among the lightest areas.
The densest areas are the band under the south edges of the accumulator banks and the lower logic tier.
All 12 overflowing gcells lie in the one gcell row from y = 510.6 to 517.5 um over ``u_delay_line0``
(x from 90 to 497 um). The delay lines' top edge at 511.40 um takes the lower 0.8 um of that row, so the
router gives it no vertical capacity, while sample FIFO and capture cells are placed right above it.
The detailed router sees the 6 um of free space above the edge, so this is expected to route, but it has
not been tried.

SRAM antenna views
------------------

The kit's SRAM LEFs carry no antenna values, so ``flow/sram_antenna_lef.tcl`` writes run-time copies
into ``views/`` of the build folder with ``ANTENNAGATEAREA 0.06`` on every input pin (34 on the delay
line, 57 on the bank), and the flow reads these copies. The script fails on a LEF whose pins already
carry a value or that has no input pins.

Checks
------

``make check-floorplan`` passes every item (utilization, outline, keep-out, pin sides, macro orientation
and spacing, signal layers). ``make test-check-floorplan`` moves ``u_delay_line3`` into the keep-out on a
copy of the database, and the check then fails on the keep-out and on the macro spacing. In both modes
``check_setup`` finds no unconstrained endpoint, and the power grid passes ``check_power_grid``.

On the first netlist, ``signoff run signoff/correlator.toml --early build/correlator/3_place.odb`` passed
lock, constrained, exceptions and placement, and failed sdc: in shift mode every functional port is timed
against the test clock at 20% of its period, and no port entry of the limits covers those ports in
shift. It has not been rerun on the second pass.

Not yet judged
--------------

Hold is fixed only after the clock tree, and the hold misses in shift mode come from ideal clocks. About
1,400 pins in the FFT twiddle multipliers stay over the slew limit (up to 6.8 ns, for example the
``nor2b_1`` on ``sine_booth[7:6]`` of stage pair 1 that drives 32 loads): the timer reports no path
through them, and ``repair_design`` leaves them. Another 21 pins are over by at most 0.02 ns. The
congestion overflow above the delay lines has not been through detailed routing.
