Fourth full run: clean rebuild of 9c5baf4, through the ECO stage
================================================================

This run rebuilt the block from a clean checkout of commit 9c5baf4 with one
``make signoff SIGNOFF_RECORD=1 FLOW_THREADS=8``. It reached the detailed
routes with no router violation and good timing; the ECO stage was then
changed and restarted five times on the same detailed routes before it
completed. Its sign-off run (section below) left clocks and electrical open.

.. image:: route_9c5baf4.png
   :width: 480
   :alt: Detailed routes of the fourth full run, before the ECO

Runs that led to it
-------------------

Three clean rebuilds stopped before this one, and one ECO trial ran on the
third full run's routed database. Each showed a cause that a commit then
fixed:

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
     - Fix
   * - clean rebuild of 7a2e4eb
     - the tree stage stopped (cts.tcl: empty operand) where a port
       register's leaf had no latency
     - ed3b144 updated the timer first; not the cause
   * - clean rebuild of ed3b144
     - the same stop at the leaf ``clknet_1_1__leaf_u_register_file\/g_telescope\[0\].delay_clk``:
       its driver is not found once the escapes are stripped from its name,
       and on the third full run's database that lookup missed 6,330 pins,
       all on tree buffers below clock gates
     - a87ad23: ``sta_pin`` looks a pin up by its database name first; the
       split of slow tree nets, the gate resize and the port-register moves
       had skipped every gated subtree without a word
   * - ECO trial on the third full run's routed database (5_route.odb, fill
       removed)
     - one round: pins over 0.70 ns at ss from 32 to 0 (a buf_8 repeater on
       the 1.15 mm net, one mux4 upsized), clk_fab port skew 0.756 to
       0.581 ns, clk_core in shift and capture 1.579 to 1.345 ns, hold
       +0.063 ns at ff, setup +0.629 ns unchanged. A first try moved an
       accumulator register 1.9 ns earlier, to its clock's mean, and missed
       hold at its SRAM's chip select by 1.3 ns at ss
     - 65eaad0: antennas before the ECO's timing, port registers of every
       mode by the smallest shift, slews by driver size or repeater
   * - clean rebuild of a87ad23
     - the global-route gate stopped the flow at setup -0.487 ns: a frame
       scheduler counter path launched on the ungated clk_core tree behind
       six delay buffers of the latency balancer (6.685 ns at ss) and
       captured below its gate at 3.956 ns
     - 9c5baf4: the chain loses as many delay buffers as the difference of
       the ungated and gated registers' mean latency holds; on the same
       placement, setup before repair -1.620 to -0.933 ns, hold -1.654 to
       -1.021 ns
   * - clean rebuild of 9c5baf4, first ECO try (this run)
     - the ECO stage's antenna repair stopped with DRT-1231 at
       u_window/blank_count0[21]/RESET_B; routing again in the same session
       got past it, then stopped at u_sample_capture/capture_data[24]/RESET_B;
       after a third route in the same session 6,805 violations stood through
       40 iterations
     - 101f22b and 88e7d4a: each antenna-repair try is a session of its own
       on the routed database, and the nets of pins without an access point
       named by earlier tries are routed anew from their guides (placement
       padding for the diodes, tried in 101f22b, changed nothing: no diode
       abuts blank_count0[21])
   * - clean rebuild of 9c5baf4, second and third ECO tries (this run)
     - with each antenna-repair try in a session of its own, try 1 stopped at
       blank_count0[21], try 2 (net2736 routed anew) at capture_data[24], and
       try 3 (net2736 and dig_rst_n routed anew) reached 30 violations and
       then stopped at the router's connectivity check (DRT-0206)
     - c066b86: antennas are repaired after the ECO again, in
       ``antenna_fill.tcl`` as in the third full run, and the ECO's slew
       repair acts from 0.65 ns at ss to leave the diodes room

How it was built
----------------

``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=1`` in a fresh clone ran
synthesis, floorplan, placement, the tree stage and both routing stages at
9c5baf4. The commits after it change only the ECO and antenna stages, the
pending list and the notes, and ``make`` restarted at the ECO stage after
each ECO fix. Two clean syntheses of the same commit gave different
netlists (about 1,000 lines apart, in ABC's pin order), so a rebuild places
differently: the clean rebuild of a87ad23 read +0.684 ns at placement, this
one +0.606 ns.

Stages up to the detailed routes
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (setup at ss, hold at ff unless named)
   * - placement (ideal clocks)
     - setup +0.606 ns, hold -0.241 ns before the tree
   * - tree stage, delay-chain trim
     - clk_core: 372 ungated registers at 5.614 ns, 10,185 gated at 4.846 ns;
       two of the chain's five delay buffers removed (1.703 ns in all);
       none on clk_fab (37 at 3.467, 162 at 3.272) or clk_dig
   * - tree stage, before and after repair
     - setup -0.619 ns, hold -0.926 ns (total -188 ns) before; +0.189 and
       +0.097 ns after
   * - global route and its repair
     - setup +0.095 ns, hold +0.100 ns; overflow 92 gcells, all in the rows
       of the SRAM top edges, none elsewhere
   * - detailed route
     - 0 violations after the last iteration, 2,614,611 um of wire
   * - extracted detailed routes (the ECO's first timing)
     - setup +0.674 ns; hold +0.007 ns at ff and +0.074 ns at tt, six
       endpoints under the ECO's 0.06 ns margin; port registers: clk_core
       3 of 17 over 0.5 ns in func (+0.545 ns), clk_fab 4 of 187 over
       0.6 ns (+0.925 ns at u_register_file/shadow_delays[10]), clk_core
       within 1.5 ns in shift and capture (+1.180 ns), clk_dig within its
       limit; 76 pins over 0.65 ns of slew at ss, worst 1.127 ns at the
       inputs of eight slew buffers behind one twiddle-ROM select driver

Against the clean rebuild of a87ad23 on the same flow before the delay-chain
trim, the global routes went from -0.487 to +0.095 ns of setup, and the
overflow away from the SRAM edges from 6 gcells to none.

The ECO stage on these routes
-----------------------------

.. list-table::
   :header-rows: 1

   * - Try
     - What it did
     - Result
   * - antennas first (a2871fe, then 88e7d4a)
     - antenna repair on the detailed routes before the ECO's timing
     - stopped in the router, as listed above; antenna repair moved back
       after the ECO (c066b86)
   * - 1 (c066b86)
     - 6 clock delay cells and 2 moves for port registers, 6 hold cells,
       and for slew stronger (wider) drivers and repeaters; the try's cell
       report was overwritten by the next try, so their count is not kept
     - the incremental route kept 318 violations (260 shorts) through 40
       iterations, most on nets of the window buffer and the sine ROM
       beside the resized drivers
   * - 2 (7ecbf1a)
     - the same, with stronger drivers only of the same width (one) and
       15 buf_8 repeaters
     - 204 violations (164 shorts) through 40 iterations, largely between
       the repeaters' nets and nets beside them whose wires the router had
       kept, and some between nets that the ECO had not touched
   * - 3 (de2eb30)
     - the same edits, then every signal and clock wire destroyed, so that
       the block is routed anew from its guides
     - the whole-block route reached 0 violations in 8 iterations (about
       20 minutes). Timing on the new routes: setup +0.634 ns at ss, hold
       +0.004 ns at ff (four endpoints under the 0.06 ns margin), clk_core
       port registers in func 0.384 ns (was 0.545), clk_fab 0.921 ns
       (4 over, the shadow registers), shift and capture 1.178 ns; 13 pins
       over 0.65 ns of slew at ss, all on the telescope delay gates' clock
       subtrees (0.820 ns at two slew buffers' inputs), which the ECO's slew
       repair, made for signal nets, leaves alone. The second round placed
       4 hold cells and 3 repeaters, routed the block anew to 0
       violations, and the stage wrote ``5_3_eco.odb`` with setup +0.630 ns
       at ss, hold +0.059 ns at ff (+0.102 ns at tt), every mode at or
       above zero; clk_core port registers 0.395 ns in func and 1.179 ns in
       shift and capture, clk_fab 0.922 ns (4 of 187 over 0.6 ns); 7 pins
       over 0.65 ns of slew, 4 of them over 0.75 ns (0.819 ns), all on the
       telescope gates' clock subtrees

The ECO found no earlier sink leaf, upper net or clock-input leaf for the
register file's shadow delay registers below the four telescope delay gates
(needs of 0.25 to 0.48 ns), so clk_fab's port skew would stay over its
limit on this build even with a clean ECO route; in the ECO trial on the
third run's database the same registers had found earlier leaves. Read on
the extracted detailed routes at ss: the gates sit at mid-die (y about
690 um) on one clk_fab leaf at 2.02 ns, their outputs at 2.34 to 2.37 ns;
each gate's first tree buffer reaches 2.71 to 2.78 ns, and its two leaf
nets run down towards the registers at the bottom edge (y about 50 um) with
up to 0.79 ns of slew, so that the registers' slew buffers end at about
4.1 ns, against a clk_fab mean of 3.5 ns.

Not run or not checked
----------------------

Sign-off of the fourth run
--------------------------

The build went on from the ECO's database through antenna repair, fill and
the final views; the session that ran it ended during the antenna repair's
detailed route, and the stage was started again on the same ``5_3_eco.odb``
after the clone had taken the restored pending list of 57fb0c5 (the ECO
script's only change since de2eb30 is a comment, and its date was set back
so that the stage was not redone). Antenna repair took 4 rounds and placed
3,107 diodes. The tool's verdict::

    SIGNOFF OPEN correlator (not signed off): 26 passed; open: clocks, electrical;
      not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=6.9783e+05 wire_length_um=2.6018e+06 power_mw=145.32
      period_ns=12.5 setup_slack_ns=0.61383 hold_slack_ns=0.059074

    fail port_skew/func/ss_100C_1v60/clk_fab: 0.84406 ns (at most 0.6),
      u_register_file/shadow_delays[10]$_DFF_PN0_/CLK at 4.096, mean 3.252; 4 of 196 port registers over
    fail slew/func/ss_100C_1v60: 11 pins over; worst u_register_file/shadow_delays[2]$_DFF_PN0_/D
      0.7985 ns (at most 0.75), ANTENNA_2131/DIODE 0.7985 ns (at most 0.75)
    pass port_skew/shift/ss_100C_1v60/clk_core: 1.0856 ns (at most 1.5)
    pass port_skew/func/ss_100C_1v60/clk_core: 0.32917 ns (at most 0.5)
    pass slew/func/tt_025C_1v80 (clock pins): 143.3 ps (at most 150), 0 of 11273 pins over

The lock check did not apply in this clone, which had no locked limits
beside it to compare with; ``signoff lock`` in the project's checkout
passes. The IHP reference's checks (lock, design, size,
bench, coverage) passed. The project checks: the floorplan targets, scan
(9 of 9), four-state reset (44 of 44) and the IHP-against-sky130 spectra
(3 of 3) pass; the clock report gives 0.230 ns at an SRAM clock pin at ss,
and 48,081 placed standard cells (43,720 logic, 1,254 ties, 3,107 antenna
diodes). The hand-off views were not built from this run.

Causes read from it:

- clk_fab port skew: the same four shadow registers as before the ECO
  (see above).
- Slew: the net ``net4164`` runs 1.3 mm from a buf_16 at y = 1,334 um to
  four shadow registers' D pins at the bottom edge. On the ECO's database
  with the ECO's own extraction it read 0.611 ns at ss (wire 0.322 pF, 23
  resistors), under the ECO's threshold of 0.65 ns; antenna repair then
  hung three diodes on it and routed it again (41 resistors, 0.303 pF), and
  sign-off read 0.799 ns. The diodes add 0.003 pF, so the rise is the new
  route's resistance.

The fifth run (``runs/signoff_fifth.rst``) carries a fix for each at its cause.

The IHP reference's
own sign-off configuration was run with ``--release`` on the third run's
synthesis, since a release run admits no ``--only``: it passes six checks
and fails the 23 that need a layout or a final netlist, which the reference
does not have, or a recorded row (``record``).
