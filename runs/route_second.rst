Second pass: rebuilds of e107a15, 2fa05d8 and 080550f
=====================================================

This records the session's rebuilds toward the first complete sign-off run. The last one met timing on its
global routes and was in detailed routing when this record was written, so no sign-off run has
finished yet. Each
rebuild ran from synthesis in a clean build folder with 8 threads and ``ROUTE_TIMING_GATE=0``.

Rebuild of e107a15: overflow beside u_delay_line0
-------------------------------------------------

The full rebuild of the previous pass's last commit stopped at global route::

    Global route overflow: 211 at SRAM edges, 68 elsewhere
    FLOW FAILED: global route overflow of 68 away from the SRAM edges, at y 496.8000 489.9000 ...

The 68 gcells lay at x below 200 um and y from 462 to 504 um, in the 50 um channel between the
core edge and ``u_delay_line0``. The digitizer pins were spread over the whole height of the
delay-line row, and their wires ran down that channel to the capture logic in the bottom channel.
The pins now stay within 60 um above the row's bottom edge, and with that change the next rebuild
had no overflow away from the SRAM edges (96 gcells, all in the rows of SRAM top edges).

A trial on the previous pass's ``4_cts.odb`` raised all ten macros by 0.5 um, so that their top
edges sit 1.3 um instead of 0.8 um above the 6.9 um gcell grid. The overflow in the rows of the
top edges stayed (96, 88 and 75 gcells at y = 510.6, 1,918.2 and 1,214.4 um after five
iterations), so the macro positions were kept. Bottom edges show no overflow.

RTL for the routed paths (11d2867)
----------------------------------

The previous pass's global routes missed setup by 2.38 ns at the window-buffer word clock gates
and by 1.70 ns at the phase rotator's first multiplier stage. The window buffer now registers its
write request, and the rotator decodes its operand select a cycle ahead and registers six
carry-save rows after its first stage. Both are cycle-exact: the window and post-FFT unit benches
and all twelve bench runs pass. On the global routes of the next rebuild, before repair, setup
was -1.162 ns instead of -2.377 ns.

Rebuild of 2fa05d8: repair on the global routes
-----------------------------------------------

=============================  ==========  ==========
                               Setup (ns)  Hold (ns)
=============================  ==========  ==========
After the tree (4_cts)         +0.211      +0.100
Global routes, before repair   -1.162      -0.825
=============================  ==========  ==========

The repair on the global routes stopped inside ``repair_design`` with ``GRT-0232 Routing
congestion too high``, since it ran inside ``global_route -start_incremental`` and the overflow
at the SRAM edges fails every incremental reroute. A trial on this rebuild's ``4_cts.odb``
repaired first and rerouted the changed nets afterwards, with 10 congestion iterations:

==================================  ==========  ==========
Trial on 2fa05d8's 4_cts.odb        Setup (ns)  Hold (ns)
==================================  ==========  ==========
Global routes, before repair        -1.16       -0.20
After repair (estimated new nets)   +0.102      +0.018
After rerouting the changed nets    -0.39       +0.02
==================================  ==========  ==========

The reroute gave back half a nanosecond, so the flow now runs two rounds of repair and reroute.

Clock-pin slew
--------------

Sign-off allows 150 ps of slew on every clock pin at the typical corner. Read at typical on
placement estimates, the tree of the e107a15 rebuild left 124 clock pins above it, at worst
0.585 ns on registers hanging straight off ``clkbuf_3_0_0_clk_core_regs``, with gated branches of
the register file, sample FIFO and window behind. The flow now moves each clock pin over 0.25 ns
at the slow corner behind a clkbuf_8 at the centroid of such pins in its 80 um bin, twice after
the tree and once on the global routes. On the 4_cts database of 2fa05d8 this took 487 buffers,
and every clock pin then read 112 ps or less at typical, while setup went from +0.22 to +0.21 ns
and hold from +0.10 to -0.11 ns before the repair that follows.

Rebuild of 080550f: timing met on the global routes
----------------------------------------------------

With the slew buffers (308 and 179 after the tree, 32 on the global routes), the tree stage ends
at +0.211 ns setup and +0.100 ns hold on placement estimates. The two rounds of repair and
reroute then close timing on the global routes, in func at the slow (setup) and fast (hold)
corners::

    setup worst slack 0.068 ns, total negative slack 0.000 ns
    hold worst slack 0.077 ns, total negative slack 0.000 ns
    Global route overflow: 157 at SRAM edges, 0 elsewhere

=============================  ==========  ==========
080550f                        Setup (ns)  Hold (ns)
=============================  ==========  ==========
After the tree (4_cts)         +0.211      +0.100
Global routes, before repair   -1.337      -1.217
Global routes, two rounds      +0.068      +0.077
=============================  ==========  ==========

The detailed router (8 threads, met1 to met4) went from 26,382 violations after the first
iteration to 8,514 after the second, about as fast as the previous pass's route, which ended with
none. Its later iterations, antenna repair, the GDS and ``signoff run`` had not finished when this
record was written. ``place_080550f.png`` is its placement.

Not yet run or checked
----------------------

No routed database of this pass exists, so the clock slew after routing, the routed timing in
shift and capture, antennas, DRC, LVS, IR drop and the hand-off views are all still unchecked.
