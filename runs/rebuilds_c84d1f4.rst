Rebuilds of f082cf4 and c84d1f4: no sign-off reached
=====================================================

Three clean rebuilds of the flow after release 1.2 ran on this host, each a
``make signoff`` on an empty build folder from a clean checkout. None reached
sign-off. Each stopped, or was stopped, on a case of its own layout, and each
case is listed below with the change that answers it, where one was made.

.. list-table::
   :header-rows: 1

   * - Rebuild
     - Checkout, threads
     - Cells after synthesis
     - Placement setup / hold (ns)
     - Global route setup / hold (ns)
     - Where it ended
   * - A
     - ``f082cf4``, 8
     - 35,543
     - +0.565 / -0.224
     - +0.101 / +0.100
     - ECO left four clk_core port registers over 0.5 ns; stopped in the
       antenna stage, then run again from the ECO at ``e03fde7``: the
       antenna stage failed (DRT-0206)
   * - B
     - ``f082cf4``, 6
     - 35,543
     - +0.670 / -0.232
     - +0.003 / +0.100
     - stopped during the ECO; nine clk_core port registers up to 1.517 ns
       late before it
   * - C
     - ``c84d1f4``, 8
     - 35,472
     - +0.637 / -0.270
     - +0.077 / +0.100
     - ECO failed: clk_fab mux output 0.782 ns at ss after three rounds

A and B synthesized the same commit in one shell and wrote netlists 2,344
diff lines apart (the same cell count). Global routes had no overflow on any
layer in all three; C's detailed route ended with 0 violations and
2,560,696 um of wire.

Rebuild A: a clock gate hung far away by the ECO
------------------------------------------------

Before the ECO, the worst clk_core port register in func read +0.482 ns off
the mean at ss (limit 0.5), ``saved_carry_im[29]`` of the second twiddle
stage. The ECO wanted it 0.094 ns earlier and moved its clock gate's clock
input to a clkbuf_8 net in delay line 3 that read 0.102 ns earlier at its
driver, 764 um from the gate. After the ECO the register read +0.626 ns and
four registers were over 0.5 ns. The ECO's ``nearest_net`` had only weighed
candidates beyond its 300 um reach. From ``e03fde7`` it skips them: run again
from the same detailed routes, the ECO left the gate where it was, and the
worst port register read +0.481 ns after it, with none over.

The antenna stage then stopped in its first try with DRT-1231 (the RESET_B
pin of ``u_window/u_frame_scheduler/frame_first_hop[15]`` had no access
point) and in its second, which routed that pin's net (``net2690``, 25
pins) anew, with DRT-0206 at the router's connectivity check after its last
pass (3 violations left). A trial that gave the net new global routes before
the second try ended the same way and was not kept. No change answers this
case yet.

Rebuild B: a slow clk_core tree
-------------------------------

The tree stage put the gated clk_core registers at a mean of 6.052 ns at ss
and chained the 383 ungated ones to 6.160 ns (eight delay buffers), where A
and C had 4.663 and 4.677 ns. With wires estimated from placement, the
latency at clock-gate clock pins reached 7.076 ns at ss (4.786 ns in C).
Before the ECO nine clk_core port registers were over 0.5 ns in func, the
worst ``u_delay_line3/u_sram/read_address_pin[6]`` at +1.517 ns, and 30
clk_fab port registers over 0.6 ns (worst +0.716 ns). After the ECO's first
round five and 30 were still over (+1.593 and +0.707 ns). The run was stopped
there, since sign-off would fail. Why this tree came out 1.4 ns slower was
not found.

Rebuild C: the clk_fab mux output
---------------------------------

C synthesized with ``c84d1f4``. Its port registers were within their limits
before the ECO (clk_core +0.340 ns in func). The clk_fab clock mux, a mux2_2
at (861, 1013) um, drove the clk_fab root buffer 305 um away and the delay
chain's first buffer, and read 0.782 ns at ss at the root buffer's input.
The ECO's slew repair takes on a clock net only where it is a sink leaf, so
the net stood at 0.782, 0.777, 0.777 and 0.782 ns through its rounds, and
the ECO stopped on the limit of 0.75 ns. In the rebuild of ``4c0cd36`` the
same net read 0.675 ns.

Commit ``42835a6`` gives a clock mux's output net a clock buffer
as its repeater, as a sink leaf gets one. The ECO, run again at that commit
from C's detailed routes, put a clkbuf_16 at (871, 977) um in its first
round; the net was off the list of pins over 0.65 ns at ss in the second
round's timing. Every clk_fab register moves later by the buffer alike: the
clk_fab port registers read -0.099 ns off their mean in func before and
after, and the clk_core ones in shift and capture +1.219 and +1.226 ns
(limit 1.5). Hold at ff stood at +0.016 ns (``u_host_bridge/config_delays[12]``)
after that round, for the ECO's next round to repair.

The ECO ended after its second round (42 cells added in the two rounds: 29
buf_8 repeaters, 12 hold delay cells and the clkbuf_16), with setup
+0.719 ns at ss in func, hold +0.332, +0.123 and +0.064 ns at ss, tt and ff
in func (+0.064 ns at ff in shift and capture), no pin over the 0.75 ns
limit at ss (92 over the ECO's own threshold of 0.65 ns, the worst 0.690 ns),
and every port register within its limit: clk_core +0.334 ns in func and
+1.218 ns in shift and capture, clk_fab -0.100 ns. The same ``make
signoff`` then went on into the antenna stage; its result is not part of
this record.

.. image:: route_c84d1f4.png
   :width: 480
   :alt: Detailed routes of rebuild C before the ECO

*Rebuild C after detailed routing, before the ECO (5_2_droute.odb).*
