Angaran-CORR integration notes
==============================

The correlator is a hard block for sky130 (sky130hd) that the chip places once
for each optical sub-band. It takes four 8-bit sample streams on the digitizer
clock, computes four autos and six baselines per bin on an 80 MHz core clock,
and is configured and read over an AHB-Lite slave on the fabric clock. These
notes give the chip team what it needs to instantiate, place, route, power and
test it. The block's function and registers are in the specification and the
interface specification. Only the interface is repeated here.

The hand-off views of release 1.2 come from the ninth full run (one
``make signoff`` from a clean checkout of ``61aeac7``, its slew stage and
later stages at ``a5636bf``, run record *Ninth full run*), which gave SIGNOFF
PASS. That layout holds the RTL of ``d2ac0b2``, with the three
digitizer-reset mends and the SRAM address chains (see SRAM views and
estimates), as release 1.1 (the eighth full run) did. Release 1.1 is
superseded by this layout of the same RTL, and release 1.0 (the sixth full
run, RTL of ``11d2867``) lacks the mends. The pins, the grid, the number of
scan chains and the port budgets are the same in all three. Figures in these
notes name the run they come from.


Instantiation
-------------

The top module is ``correlator``. It has one parameter, ``FFT_POINTS``, whose
default of 64 is the only value that is implemented. The RTL is
SystemVerilog with no defines or include files. The package
``rtl/correlator_pkg.sv`` must be read first.

.. list-table::
   :header-rows: 1

   * - Kit
     - Files
     - Kit cells and macros instantiated
   * - sky130 (hand-off)
     - ``rtl/*.sv`` and ``rtl/kit/sky130/*.sv``
     - sky130_fd_sc_hd__sdlclkp_2 (clock gates), sky130_fd_sc_hd__mux2_2 (clock
       muxes), 4 x sky130_sram_1kbyte_1rw1r_8x1024_8, 6 x
       sky130_sram_1kbyte_1rw1r_32x256_8
   * - IHP SG13G2 (reference)
     - ``rtl/*.sv`` and ``rtl/kit/ihp/*.sv``
     - sg13g2_slgcp_1, sg13g2_mux2_2, 4 x RM_IHPSG13_2P_512x16_c2_bm_bist, 6 x
       RM_IHPSG13_2P_256x32_c2_bm_bist

Both kit folders hold the same four wrappers (``clock_gate``, ``clock_mux``,
``sram_bank``, ``sram_delay_line``) with the same ports, and the 28 shared files
are read unchanged for both kits. Kit cells appear nowhere else. The same
lists are in ``designs/correlator.json`` and ``designs/correlator_ihp.json``. For RTL
simulation the kit's Verilog models of the two cells are needed, and for the
sky130 SRAMs the testbench uses the simulation models in ``tb/models``.

An instance in the chip's RTL looks like this:

.. code-block:: systemverilog

   correlator #(
     .FFT_POINTS(64)
   ) u_correlator0 (
     .clk_core(clk_core), .rst_core_n(rst_core_n),
     .clk_dig(clk_dig0), .rst_dig_n(rst_dig0_n),
     .dig_data(dig0_data), .dig_valid(dig0_valid),
     .clk_fab(clk_fab), .ahb_hresetn(fab_hresetn),
     .ahb_hsel(hsel_corr0), .ahb_haddr(haddr[11:0]), .ahb_htrans(htrans),
     .ahb_hwrite(hwrite), .ahb_hsize(hsize), .ahb_hwdata(hwdata), .ahb_hready(hready),
     .ahb_hreadyout(hreadyout_corr0), .ahb_hresp(hresp_corr0), .ahb_hrdata(hrdata_corr0),
     .irq_done(irq_corr0),
     .tick(integration_tick),
     .test_mode(test_mode), .scan_en(scan_en),
     .scan_in(scan_in_corr0), .scan_out(scan_out_corr0)
   );

In the RTL ``scan_out`` is tied to 0. The chains exist only in the routed
netlist (see Scan).


Pins
----

The block is 3,064.08 um wide and 2,042.72 um tall, with its origin at the
lower-left corner. It has 148 signal pins and the two supply pins. Positions
below are pin centres along the edge, read from the final DEF of the ninth
full run. Pins on the west and east edges are met3 shapes
0.80 um deep and 0.30 um wide, and pins on the north edge are met2 shapes
0.14 um wide and 0.485 um deep. The pin placer kept neighbouring pins at
least two routing tracks apart, which gives the closest spacings in the table
(met3 tracks are 0.68 um apart, met2 tracks 0.46 um). Bits of a bus are not in
index order, except for scan_in. The LEF abstract gives the position of every
bit. The south edge has no pins.

.. list-table::
   :header-rows: 1

   * - Side, layer
     - Ports
     - Dir
     - Position along the edge (um)
     - Closest spacing (um)
   * - west, met3
     - clk_dig
     - in
     - y 73.78
     -
   * - west, met3
     - dig_data[31:0], dig_valid[3:0], rst_dig_n
     - in
     - y 75.14 to 124.10, rst_dig_n at 99.62
     - 1.36
   * - west, met3
     - rst_core_n, clk_core
     - in
     - y 1,021.70 and 1,050.26
     -
   * - north, met2
     - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite,
       ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready, ahb_hresetn
     - in
     - x 762.45 to 844.33
     - 0.92
   * - north, met2
     - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0], irq_done
     - out
     - x 765.21 to 841.57, irq_done at 804.77
     - 0.92
   * - north, met2
     - tick, clk_fab
     - in
     - x 779.93 and 842.49
     -
   * - east, met3
     - scan_in[7:0]
     - in
     - y 562.02 to 571.54, bit 0 lowest
     - 1.36
   * - east, met3
     - scan_en, scan_out[7:0], test_mode
     - in, out, in
     - y 1,014.90 to 1,027.14
     - 1.36

All the north pins sit in one group 82 um wide, west of the accumulator banks,
so the chip's AHB and interrupt wiring arrives at one place. Each clock pin
drives a single clkbuf_16 beside the pin. Every other input meets one cell at
the pin (a buf_4, a hold-repair delay cell or a repair buffer, some with an
antenna diode), and every output is driven by a buf_4 at the pin. Two inputs
are not read by the logic
(``ahb_htrans[0]``, which has no load at all, and ``ahb_hwdata[31:16]``, which
end in one buffer each), because NONSEQ and SEQ are treated alike and no
register field is wider than 16 bits.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Logic
   * - clk_core
     - 80 MHz (12.5 ns), and 20 MHz (50 ns) in scan test
     - FIFO read side to the accumulators, integration control, core side of
       the host bridge
   * - clk_dig
     - 16 MHz (62.5 ns), never faster than clk_core/5 plus 1%
     - sample capture, FIFO write side
   * - clk_fab
     - 50 MHz (20 ns)
     - AHB slave, register file, fabric side of the host bridge

The three clocks are asynchronous to each other, and the chip may run them
from unrelated sources. Every crossing goes through two-stage synchronizers,
Gray-coded FIFO pointers or a held bundle taken on a synchronized toggle (see
the specification, section Clock-domain crossings). The constraints bound
the delay of each crossing, mostly to one core period, and check no hold
across clocks. There is one rate limit. The digitizer clock must not run
faster than clk_core/5 plus 1% (16.16 MHz with clk_core at 80 MHz), because
the block transforms a frame in the time that the digitizer delivers one hop.
At the nominal 5:1 ratio no hop is skipped, and with clk_dig 50 ppm fast a hop
is skipped about once in 5,600 frames (6,250 at N = 32) and counted in
SKIP_COUNT.

The block is timed with 375 ps of setup and 50 ps of hold uncertainty on every
clock, 5% early and late derates on cells and wires, and 10% on the SRAM
macros. Take the block's clock insertion delay from the hand-off views of
the release, not from these notes. The Liberty model of each corner times
every port from the block's clock pins, so its arcs already contain the tree,
and ``make clock-report`` prints each clock's mean, earliest and latest
arrival at the registers of the final database, by mode and corner, into
``build/correlator/reports/``. The chip should reach each clock pin that much
earlier than its own registers, so that both sides of a port path see about
the same edge (see Port timing).

Two clock muxes select the tree clocks: ``u_clk_dig_mux/u_cell`` and
``u_clk_fab_mux/u_cell`` (sky130_fd_sc_hd__mux2_2). Input A0 takes clk_dig or
clk_fab, input A1 takes a branch of the clk_core tree, and test_mode drives the
select. With test_mode at 1 the clk_core pin therefore clocks every register
of the block. The muxes are plain mux2 cells with no glitch protection, so
test_mode is a static control and should only change while the clocks are
stopped. The clock gates are sdlclkp cells whose test enable is scan_en.


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion and release
     - Minimum low time
     - Effect of this reset alone
   * - rst_core_n
     - asynchronous, released through a two-stage reset synchronizer in
       clk_core and in each domain that watches it
     - 250 ns (4 clk_dig periods)
     - Clears the clk_core state (delay-line pointers, scheduler, FFT and
       pipeline valids, active configuration, counters, integration state).
       The digitizer side drops samples, and the AHB slave answers every
       access that needs the core with ERROR. The register file keeps its
       values, so software must commit again. SRAM contents are not cleared.
   * - rst_dig_n
     - asynchronous, released through a two-stage reset synchronizer in
       clk_dig and in the FIFO read side
     - 250 ns (4 clk_dig periods)
     - Clears sample capture, the sample index and the FIFO write side. The
       core takes no samples, aborts an integration in progress and restarts
       the fill count, but keeps its configuration and counters.
   * - ahb_hresetn
     - released by the fabric synchronously to clk_fab and used directly by
       the AHB slave and register file, and seen by clk_core through a reset
       synchronizer
     - 80 ns (4 clk_fab periods)
     - Clears the AHB slave and the register file (ENABLE 0, interrupt
       cleared). The core sees ENABLE fall and aborts an integration in
       progress. A commit that the core had already taken still applies.

The minimum lengths hold with all three clocks running. The resets may be
applied in any order and may overlap. No port accepts a transfer while the
logic behind it is in reset. Samples are not captured while either rst_dig_n
or the core is in reset, tick is ignored while the core is in reset, and the
slave holds ahb_hreadyout at 1 with an OKAY response while ahb_hresetn is low.
The first AHB transfer after ahb_hresetn rises is taken normally, even in the
first clk_fab cycle. The full rules are in the
specification (section Clocks, resets and modes) and the interface
specification (section AHB-Lite slave).

For the chip's gate-level simulation, release rst_dig_n no later than
rst_core_n at power-up. A core reset released before the digitizer's first
reset leaves the frame scheduler unknown in simulation until the next core
reset. Silicon is not affected, because any power-up value of the sample
index gives a well-formed stream.

In scan test the reset synchronizers are bypassed, and every reset acts
straight from its port.


Port timing
-----------

The functional constraints give these budgets. Each external delay is counted
from the mean clock arrival at the block's registers, not from the clock pin.
The constraints refer each delay to the register whose clock arrives closest
to that mean. For example, the 10 ns input delay of the AHB inputs means that
they must be settled 10 ns after the clk_fab edge reaches the block's
registers, which is the clk_fab insertion delay after the edge enters the
clk_fab pin. The slack of each group is in the timing reports of the sign-off
run that made the release's views.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, max / min (ns)
   * - dig_data, dig_valid
     - clk_dig
     - input 25.0 / 0
   * - ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
       ahb_hready
     - clk_fab
     - input 10.0 / 0
   * - ahb_hresetn
     - clk_fab
     - input 10.0 / 0
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata, irq_done
     - clk_fab
     - output 9.0 / 0
   * - tick
     - clk_core
     - input 5.6 / 0
   * - scan_in, scan_out (functional mode)
     - clk_core
     - input and output 2.5 / 0
   * - rst_core_n, rst_dig_n
     - none
     - 12.5 ns from the port to the reset synchronizers, no hold check

The budgets assume a sky130_fd_sc_hd__buf_2 driving each input and a 20 fF
load on each output.
In shift and capture the tester drives and samples every port on the test clock
at 20% of its period (10 ns in and out).


Keep-out
--------

A square of 510.68 um, a quarter of the block height, is kept out at the
lower-right corner for the chip's process monitor. It spans x 2,553.40 to
3,064.08 um and y 0 to 510.68 um. Inside it the block has no rows, no cells, no
met1 rails and no signal wiring on any layer. It carries a hard placement
blockage and obstructions on li1, met1, met2 and met3. The floorplan check
of the ninth full run's final database passes on it: 0 cells, 0 rows, and
no grid or signal shapes below met4 in the square.

The chip owns li1 to met3 in the square, where it may place the monitor and
route to it. Above met3 the block's grid crosses the square. 37 met4 straps
(VDD and VSS) run through it, and 18 met5 straps of each net cross it. The
met4 gaps between neighbouring straps (11.97 um) carry no wiring of the block.
The test ports on the east edge start 51.34 um above the square.


Power
-----

The block has one supply domain, VDD and VSS, which also feeds the SRAM macros
(vccd1 and vssd1). The supply pins are the met5 straps of the block grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch per net (um)
     - Placement (read in the eighth full run; the grid's script is unchanged)
   * - met1
     - rails along the standard-cell rows
     - 0.48
     - 5.44 (two rows)
     - one rail on each row boundary, cut around the macros and the keep-out
   * - met4
     - vertical straps
     - 1.6
     - 27.14
     - 112 per net, first VSS at x 22.89 and first VDD at x 36.46, broken over
       the macros
   * - met5
     - horizontal straps, the VDD and VSS pins
     - 1.6
     - 27.2
     - 74 per net from x 10.12 to 3,053.94, lower edges of VSS at
       23.68 + 27.2k um and of VDD at 37.28 + 27.2k um (k = 0 to 73)

The straps are set in ``flow/correlator/setup.tcl`` and built by
``flow/correlator/pdn.tcl``, with vias from met1 to met4 and from met4 to met5.
The SRAM supply rings connect to the met5 straps that cross them. Since met5 is
the top metal, the chip joins the straps on met5, for example at their ends,
which lie 10.12 um inside the west edge and 10.14 um inside the east edge.

The block uses met5 only for these straps, and the rest of met5 over the
block belongs to the chip. That is 12.0 um between neighbouring straps, with
23.68 um below the lowest strap and 18.24 um above the highest. Signals of the
block route on met1 to met4 only (0 nets above met4 in the sign-off routing
check of the ninth full run), so the chip must not route on met4 over
the block outside the keep-out.

IR drop
~~~~~~~

The block is held to a static drop of 3% of the supply on each rail
(``signoff/correlator.limits.toml``), which is its own share. The analysis
holds the met5 pins at the ideal supply, so the chip's drop down to those pins
adds to the block's and has to fit in the chip's budget.

.. list-table::
   :header-rows: 1

   * - Ninth full run, tt, 1.8 V, sustained workload
     - Figure
   * - Power
     - 145.5 mW (estimate), about 81 mA from each rail
   * - Of which in the ten SRAM macros
     - 80.6 mW, 30.6 mW from the macro Liberty and 5 mW per macro added for IR
       analysis
   * - Worst static drop, VDD
     - 0.66 mV (0.037%), at u_corner_turn/u_corner_turn_bank1
   * - Worst static drop, VSS
     - 0.71 mV (0.039%), at u_accumulator/u_accumulator_bank3

The block therefore uses about 1.3% of its 3% share. The power and the
drop are estimates, because the SRAM power rests on the typical-only Liberty
and the assumed 5 mW per macro, and because the activity comes from a
simulation without cell delays, which leaves glitch power out.


Scan
----

Every flip-flop is a mux-D scan flip-flop, stitched into eight chains after
placement. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. In the ninth
full run the chains hold 11,284 flip-flops, 1,410 in chains 0, 2, 4 and 6
and 1,411 in chains 1, 3, 5 and 7. Every chain ends on a flip-flop with a reset, so scan_out is
known after reset in the functional mode, where it follows that flip-flop.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocking
   * - functional
     - 0
     - 0
     - clk_core, clk_dig and clk_fab on their own trees
   * - scan shift
     - 1
     - 1
     - 20 MHz test clock on clk_core, reaching the clk_dig and clk_fab trees
       through the clock muxes, clock gates open
   * - scan capture
     - 1
     - 0
     - the same test clock, clock gates under their functional enables

Because one clock reaches every register in test, the chains need no lockup
latches, and the former crossings are timed in capture as paths of one clock.
In the ninth full run's sign-off the worst setup slack in both test modes
is +20.194 ns at ss, and hold is met in every mode at every corner
(+0.013 ns at ff). The project's scan check shifts a pattern through every
chain of the final netlist in simulation and passes on the ninth full run. No ATPG run
or fault coverage figure comes with the block.


SRAM views and estimates
------------------------

The ten macros come from the kit's sky130_sram_macros library, placed in R0.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
   * - u_delay_line0..3/u_sram/u_macro
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - 455.3 x 446.46
   * - u_corner_turn/u_corner_turn_bank0..1/u_macro,
       u_accumulator/u_accumulator_bank0..3/u_macro
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5

The kit gives these macros a Liberty view at TT 1.8 V 25 C only. The flow
and sign-off use it unchanged at every corner. It limits the transition at
the address and mask pins (addr0, addr1, wmask0) to 0.04 ns, the top of the
input slew range that its tables cover. The control, clock and data pins
carry no limit of their own, so the constraints hold them to the block's
0.75 ns. Each address pin is driven by its own clkinv_16 beside the pin
(see the implementation notes, SRAM address drivers), and the mask pins are
tied. In the ninth full run no address pin was over 0.04 ns at any corner
on the extracted detailed routes (worst 0.0392 ns at ss). Release 1.0 predates the chains: its
address pins were held to 0.75 ns and read up to 0.615 ns at ss. The LEF copy
gives every macro input a gate area, so that antenna repair sees the pins.
The block's GDS contains the kit's macro layouts. DRC and LVS do not look inside the macros, and LVS
checks that each macro's layout equals the kit's GDS.

These figures rest on the typical-only view and are estimates:

- setup and hold on every path that starts or ends at a macro pin. In the
  ninth full run (OpenSTA with the functional constraints on sign-off's
  extracted parasitics) the worst are +1.44 ns setup at ss (read data of
  u_accumulator_bank2 into its read register) and +0.11 ns hold at ff (a
  read address into u_accumulator_bank3).
- the power and the IR drop above.


Hand-off views
--------------

``make handoff`` builds the hand-off views from the final database: the GDS,
the LEF abstract, a Liberty model of the block at ss, tt and ff, the routed
netlist with and without supply connections, SPEF for each corner, an SDC for
each mode (func, shift and capture), the file lists of the wrapper layer for
each kit, the IHP reference netlist and a manifest. ``make handoff-check``
checks them. The IHP reference is the same RTL synthesized with
``rtl/kit/ihp``. It is not placed.

Use the abstract from ``make handoff`` (``handoff/correlator.lef``). It
obstructs li1 to met4 over the block except the keep-out, which stays open on
li1 to met3, and met5 only on the grid's straps. The flow's own
``6_final.lef`` obstructs every layer over the whole outline and is not a
hand-off view.

The Liberty models carry no on-chip variation, so the chip applies its own
derates to them. Each output has one clock-to-output arc, taken from its
latest path, so hold at the outputs must be timed from the earliest
clock-to-output figures that each model's header lists. The port budgets of
the hand-off SDC refer to register clock pins inside the block and serve only
the flat routed netlist.
On the sustained workload its netlist and the final sky130 netlist give the
same 1,072 result words in the ninth full run.


Open items
----------

The ninth full run ends with SIGNOFF PASS and no pending item: every port
register within its limit at ss (clk_core 0.389 ns in func and 1.251 ns in
shift and capture, clk_fab 0.078 ns, clk_dig 0.185 ns), no pin over the
0.75 ns slew limit and no SRAM address pin over 0.04 ns (worst 0.0392 ns at
ss), hold +0.013 ns at ff and setup +0.837 ns at ss. What stays open:

- Hold at ff (13 ps), the worst SRAM address pin (0.0392 of 0.04 ns at ss)
  and the clock-pin slew at tt (137.14 of 150 ps) pass with little margin.
- DRC did not check density, and the router's checker skips some
  LEF58_ENCLOSURE rules of the kit's LEF.
- The SRAM figures listed above stay estimates while the macros have only a
  typical Liberty view. The macro Liberty gives its 0.04 ns limit only to the
  address and mask pins, so the chip select, clock and data pins are held to
  the block's 0.75 ns, far beyond the 0.04 ns input slews that its tables
  cover, and timing through those pins is extrapolated.
- The ninth run is one ``make signoff`` on an empty build folder, whose
  checkout moved from ``61aeac7`` to ``a5636bf`` before the slew stage; the
  earlier stages' inputs are the same at both. Synthesis does not repeat, so
  each rebuild has a layout of its own: a rebuild gives other figures than
  these views, and the flow has passed sign-off on some rebuilds and stopped
  on others.
