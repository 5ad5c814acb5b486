First full pass: scan chains, capture mode, clock trees and routing
=====================================================================

This records the first pass of the correlator beyond placement, on the RTL of the placement
trial with the clock-gate change reverted, in ``build/route2`` (8 threads) and in the clean
rebuild of ``make signoff`` in ``build/correlator`` (4 threads). The flow is ``flow/flow.mk``:
placement now stitches the scan chains, ``cts`` builds the trees and repairs timing mode by mode,
and ``route`` and ``final`` lead to the GDS. The two builds agree to within a few tens of
picoseconds, and the figures below are from ``build/correlator`` unless marked.

Scan chains
-----------

The 11,138 scan flip-flops are stitched after the first global placement into eight chains of
1,392 and 1,393 flip-flops (``3_place_scan_chains.rpt``). ``make check-floorplan`` traces every
chain from its scan input through buffers to its scan output and passes; on the placement of
``build/route1``, which has no chains, it fails with ``8 chains of {0 0 0 0 0 0 0 0}``.

The first stitching walked each band row by row, because the strip height was compared with
database units. Consecutive flip-flops then lay about 200 um apart, and ``repair_design`` added
12,115 buffers (+10% area) against 3,109 without chains, and placed utilization rose to 50.6%.
With 40 um strips it adds 3,196 buffers (+2.4%) and placement ends at 47.2%.

Clock trees
-----------

The stock tree builder, on the placement without chains, put the clock gates, the SRAM clock
pins and the clock muxes' test inputs on one "macro" tree and delayed the ungated registers to
match it. clk_core reached its registers at 6.9 ns at ss with a spread of 1.6 ns, the unbuffered
port drove 0.39 pF at a 2.9 ns slew, and in the test modes 32 delay buffers stood ahead of the
clk_fab mux, so the fabric registers were clocked 8 ns after the core (shift hold -9.1 ns).

The tree is now built as the specification's Clock trees section describes: root buffers at the
clock pins, the SRAM clock pins and the mux test inputs off the net while the tree is built and
joined afterwards at chosen latencies (``4_1_cts_clock_taps.rpt``). In ``build/route2`` the mux
inputs were tapped at 2.97 ns (clk_dig) and 2.20 ns (clk_fab) for targets of 2.71 and 2.14 ns,
and capture hold was +0.098 ns before any capture repair.

==========================  ===========  ===========  ============  ==============
Placement estimate          Tree alone   Tree repair  Shift repair  Final (4_cts)
==========================  ===========  ===========  ============  ==============
func setup, ss (ns)         -0.284       +0.087       -             +0.153
func hold, ff (ns)          -1.230       +0.099       -             +0.100
shift hold, ff (ns)         -            -1.729       +0.100        +0.100
capture hold, ff (ns)       -            -            +0.100        +0.100
hold buffers                -            1,755        160           -
==========================  ===========  ===========  ============  ==============

``make clock-report`` on ``build/route2/4_cts.odb`` (placement estimate, func)::

    clock    corner   sinks      min     mean      max   spread sram_min sram_max sram_off
    clk_core slow     10422    3.909    4.764    5.961    2.052    4.883    5.522    0.505
    clk_core fast     10422    1.182    1.445    1.769    0.588    1.505    1.627    0.128
    clk_fab  slow       199    3.137    3.421    3.536    0.399        -        -        -
    clk_dig  slow       517    2.701    2.762    2.856    0.155        -        -        -
    Worst clock-pin slew 0.961 ns at u_delay_line1/u_sram/write_select_n$_DFF_PN1_/CLK

The clk_core spread and the slew are the tree's open faults. Only 329 clk_core registers are
ungated, and they are spread over the whole die. The builder clusters them poorly, so some hang
straight off level-3 nets: ``clkbuf_3_0_0_clk_core_regs`` drives 14 leaf buffers and four
registers over 650 x 1,000 um (from the bottom channel at y = 46 um to y = 1,022 um) at a 0.95 ns
slew at ss. Two tries made it worse and were dropped: a 0.3 ns clock-path transition limit with
buffers every 100 um (mean latency 8.6 ns), and ``repair_clock_nets -max_wire_length 250`` after
the tree (spread 4.5 ns). The SRAMs sit 0.5 ns after the register mean at ss, because each leaf
was chosen by its latency before the SRAM pins and their wires were added to it.

Global route
------------

Layer adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to met4 leave 21.5% usage. The router ends
with overflow in two kinds of place::

    met1   385012   91840   23.85%   1 / 1 / 10
    met2   524242  136357   26.01%   1 / 3 / 166
    met3   569220  128482   22.57%   2 / 1 / 163
    met4   402204   47692   11.86%   1 / 2 / 64
    Global route overflow: 197 at SRAM edges, 12 elsewhere

Almost all of it lies in the gcell rows that hold an SRAM edge (y = 510.6, 1,214.4 and
1,918.2 um for the top edges), where the router gives the row no capacity across the macro and
counts every wire from an edge pin as overflow, with capacity 0 and usage 1. The rest is over
``u_delay_line0``, where clock nets of the sample FIFO cross from the bottom channel. Neither
went away in 80 iterations or with adjustments of 0.35, 0.3, 0.15 and 0.1, and
``-grid_origin {0 800}``, which should have moved the rows onto the SRAM edges, changed nothing.
For this pass the flow accepts overflow at SRAM edges and up to 50 gcells elsewhere, and stops
beyond that.

Antenna repair found 928 violations at a 30% ratio margin, placed 253 jumpers on 227 nets and
2,905 diodes. Each repair reroutes through every congestion iteration, because the overflow at the
SRAM edges never ends the loop early, and the first reroute of ``build/route2`` ran past 25
minutes before it was stopped; the reroutes now get two iterations.

Timing on the global routes
---------------------------

With the global routes extracted, setup fell from +0.153 to -2.259 ns (TNS -155.6 ns) and hold
at the fast corner from +0.100 to -1.479 ns, which the flow's gate (-0.2 and -0.1 ns) refuses.
The worst setup endpoint is the enable of a window-buffer clock gate (``g_slot[0].g_word[3]``,
-2.26 ns), then the phase rotator's Booth rows behind ``timing[8]`` (-1.66 ns), the path that the
placement trial already named. The hold misses come from the clock tree: two clk_core trunk nets
under the accumulator banks were estimated at 0.143 pF on placement and carry 0.83 and 1.0 pF on
their global routes::

    4    0.831    1.236    1.100    4.114 ^ clkbuf_3_6_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
    6    1.006    1.494    1.682    5.796 ^ delaybuf_10_clk_core/X (sky130_fd_sc_hd__clkbuf_16)

``clkbuf_3_6_0_clk_core`` sits at (2015, 1515) um, in the gcell row that holds the south edge of
``u_accumulator_bank2``, and its four loads span 700 um of the upper logic tier, the most
congested area of the block. Its route detours about five times the Steiner length, and clock
routing on met2 to met4 instead of met3 and met4 changed nothing (0.84 pF). The next pass keeps
clock buffers out of the rows along the SRAM edges and repairs timing on the global routes.

To see every sign-off check on this pass, ``make signoff`` was run with ``ROUTE_TIMING_GATE=0``,
which lets the flow go past the gate. Antenna repair moved to the detailed routes, because a
repair on the global routes reroutes until no overflow is left, which the SRAM edges never
allow.

Detailed route
--------------

The detailed router (8 threads, met1 to met4) went from 20,855 violations after the first
iteration to none after the ninth, in about 15 minutes, with 2.78 m of wire and 402,686 vias:

=========  ======  =====  =====  ===  ==  ==  ==  ==  =
Iteration  0       1      2      3    4   5   6   7   8
=========  ======  =====  =====  ===  ==  ==  ==  ==  =
Markers    20,855  5,402  4,573  463  60  18  14  14  0
=========  ======  =====  =====  ===  ==  ==  ==  ==  =

``check_antennas`` on the routes then found 565 nets (687 pins) over the antenna rules, most of
them into SRAM inputs, whose run-time LEF gives each input 0.06 um2 of gate. Each repair
round places diodes and routes again; every round ended with no router markers:

=====  ===================  ===============  =========================
Round  Antenna nets before  Diodes placed    Router markers, first/last
=====  ===================  ===============  =========================
1      565 (687 pins)       3,186            16,516 / 0
2      65 (70 pins)         762              8,189 / running
=====  ===================  ===============  =========================

Still running, and not yet judged
---------------------------------

The antenna rounds, fill, the GDS and ``signoff run`` had not finished when this record was
written. ``make signoff`` writes to ``build/signoff/full``. Known misses that the sign-off run
will show: timing on the routed wires (see the global route above), the clock-pin slew, the
5.7 ns slews in the FFT twiddle multipliers that the resizer leaves (its drivers are not
levelized, so ``repair_design`` skips them; ``repair_stray_slews`` now follows it in placement,
which took the slew violations of that placement from 1,455 pins to 33 in a trial on
``build/route2``), and the overflow allowance above.
