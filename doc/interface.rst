Angaran-CORR interface
======================

This is what the correlator shows at its ports and registers. It is complete
enough to verify the block from. The data path behind it is described in the
specification (``doc/specification.rst``).


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - core clock, 80 MHz; the 20 MHz test clock in test mode
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - clk_dig
     - in
     - 1
     -
     - digitizer clock, 16 MHz and never faster than clk_core/5 plus 1%, one
       sample per telescope per cycle
   * - rst_dig_n
     - in
     - 1
     - async
     - digitizer reset, active low
   * - dig_data
     - in
     - 32
     - clk_dig
     - telescope t in bits 8t+7:8t, unsigned
   * - dig_valid
     - in
     - 4
     - clk_dig
     - bit t qualifies telescope t's sample
   * - clk_fab
     - in
     - 1
     -
     - fabric clock, 50 MHz
   * - ahb_hresetn
     - in
     - 1
     - clk_fab
     - AHB reset, active low, released synchronously to clk_fab
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - clk_fab
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - out
     -
     - clk_fab
     - AHB-Lite slave outputs
   * - irq_done
     - out
     - 1
     - clk_fab
     - level interrupt: IRQ_STATUS.DONE and IRQ_ENABLE.DONE
   * - tick
     - in
     - 1
     - clk_core
     - integration tick from the timing unit; a rising edge is one event
   * - test_mode
     - in
     - 1
     - static
     - 1 in scan test: clk_core drives every tree, reset synchronizers bypassed
   * - scan_en
     - in
     - 1
     - clk_core
     - scan shift enable, also the clock gates' test enable
   * - scan_in
     - in
     - 8
     - clk_core
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - clk_core
     - scan chain outputs (0 in the RTL, driven once the chains are stitched)

The core clock also clocks the tick input. In functional mode test_mode and
scan_en must be 0.


AHB-Lite slave
--------------

The slave takes a transfer in an address phase with ahb_hsel, ahb_hready and
ahb_htrans NONSEQ or SEQ. IDLE and BUSY transfers get a zero-wait OKAY.
Only word transfers (ahb_hsize = 2, address bits 1:0 = 0) are supported.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - word read or write of a register in the fabric domain
     - OKAY with no wait state
   * - read of a core register (0x040 to 0x07C) or of the result window
     - wait states while the request crosses to clk_core and back, then OKAY
       with the data (6 to 9 wait states for a core register, a few more for
       a result word, which waits for a free read slot of its bank)
   * - write of DELAY, SLOPE, INT_LENGTH or COMMIT while a commit is pending
     - wait states until the commit has been taken by the core, then as usual
   * - any size other than a word, or an unaligned address
     - two-cycle ERROR, no effect
   * - write to the result window or to a core register
     - two-cycle ERROR, no effect
   * - access to an undefined address below 0x800, including the unused
       words between 0x040 and 0x07C
     - OKAY with no wait state (also while the core is in reset), reads 0,
       writes ignored
   * - access that needs the core (core register read, result read, COMMIT
       write) while the core is in reset, or when the core enters reset during
       the wait states
     - two-cycle ERROR, no effect

The ERROR response follows AMBA AHB-Lite: ahb_hresp is 1 for two cycles, with
ahb_hreadyout low in the first and high in the second. ahb_hrdata is 0 except
in the data phase of a successful read. Outside its own data phases the slave
drives ahb_hreadyout 1 and ahb_hresp OKAY. While ahb_hresetn is low, ahb_hreadyout
is 1 and ahb_hresp is 0, and the first transfer after its release is taken
normally, including one whose address phase is in the first clk_fab cycle
after the release.


Registers
---------

Fabric-domain registers answer at once. Core registers are read through the
host bridge. All offsets are byte addresses of 32-bit words. Bits not listed
read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - CONTROL
     - RW
     - 0
     - [0] ENABLE: integrations may start
   * - 0x004
     - INT_LENGTH
     - RW
     - 1
     - [15:0] frames per integration, shadow (0 counts as 1)
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 0
     - [0] DONE enable for irq_done
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, [1] OVERRUN; write 1 to clear
   * - 0x010 to 0x01C
     - DELAY0 to DELAY3
     - RW
     - 0
     - [9:0] delay of telescope t in samples, shadow
   * - 0x020 to 0x02C
     - SLOPE0 to SLOPE3
     - RW
     - 0
     - [15:0] phase slope of telescope t, 2^-16 turn per bin, shadow
   * - 0x030
     - COMMIT
     - W, R
     - 0
     - write: [0] commit the shadow registers, [1] clear the core's counters
       and sticky bits; read: [0] a commit or clear is on its way to the core
   * - 0x034
     - ID
     - R
     - 0x434F5252
     - block identifier ("CORR")
   * - 0x040
     - STATUS
     - R (core)
     - 0x8
     - [0] ENABLE as seen by the core, [1] FILLED (the last frame started was
       filled), [2] INTEGRATING (1 from the first frame of an integration until
       ENABLE falls, a digitizer reset or a FIFO overflow, also between
       back-to-back integrations; 0 while only armed, and 0 after such a stop
       even while the last integration still completes), [3] HALF (the completed half that the result
       window shows), [8] SATURATED, [9] ABORTED, [10] FIFO_OVERFLOW (sticky
       bits 8 to 10, cleared by COMMIT[1])
   * - 0x044
     - DONE_COUNT
     - R (core)
     - 0
     - [31:0] integrations completed
   * - 0x048
     - INT_FIRST_HOP
     - R (core)
     - 0
     - [15:0] hop number of the first frame of the last completed integration
   * - 0x04C
     - SKIP_COUNT
     - R (core)
     - 0
     - [15:0] frames skipped by the scheduler (saturating)
   * - 0x050
     - DISCARD_COUNT
     - R (core)
     - 0
     - [15:0] frames left out of an integration as not clean (saturating)
   * - 0x054
     - FRAME_COUNT
     - R (core)
     - 0
     - [31:0] frames started by the scheduler
   * - 0x060 to 0x06C
     - BLANK_COUNT0 to 3
     - R (core)
     - 0
     - [31:0] blanked samples of telescope t taken by the core (saturating)
   * - 0x800 to 0xFFC
     - RESULT
     - R (core)
     -
     - result word ``16*bin + word`` of the completed half

DONE_COUNT, SKIP_COUNT, DISCARD_COUNT, FRAME_COUNT and the BLANK_COUNTs are
cleared by COMMIT[1] and by a core reset. The saturating counters stop at all
ones. The result window holds, at byte offset ``0x800 + 4*(16*bin + word)``,
word ``word`` (0 to 15, as listed under Cross-multiplication and
accumulation in the specification) of bin ``bin`` (0 to 31), as a 32-bit two's
complement value. Its contents are undefined until DONE_COUNT is at least 1.
At N = 32 (bins 0 to 15), reads of 0xC00 to 0xFFC return the words of 0x800
to 0xBFC.

Commit
~~~~~~

A write of COMMIT with bit 0 sends DELAY0 to 3, SLOPE0 to 3 and INT_LENGTH to
the core as one bundle. Bit 1 asks the core to clear its counters and sticky
bits when it takes the bundle; the configuration is then sent too but only
applies if bit 0 is also set. COMMIT reads 1 until the core has taken the
bundle into its pending slot, which happens as soon as the slot is free. The
bundle then applies at the first hop start that is at least two hops after the
previous generation change (at most about two hops later, 4 us at 16 MHz).
While the digitizer side is in reset it applies once two hop times (5N
clk_core cycles) have passed since that change. Because the shadow
registers are the bundle's source, a write to any of them while COMMIT reads 1
waits (ahb_hreadyout low) until the core has taken the bundle, and then takes
effect. A write with bit 1 alone needs no pending slot: the core takes it, and
clears, as soon as it arrives, also while a commit waits in the slot. A commit
that the core did not take before a core reset is lost, and COMMIT reads 0
from then on.


When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write to a shadow register while a commit is pending
     - the write waits for the core to take the commit, so the committed bundle
       holds the old value and the new value goes into the next commit
   * - two commits in a row
     - the second write of COMMIT waits while the first is pending; each
       becomes its own generation, at least two hops apart
   * - a result read at the moment an integration completes
     - the read is served in one clk_core cycle and sees entirely either the
       old or the new completed half, whichever is in force in that cycle;
       software reads DONE_COUNT before and after a block of reads to know
       which
   * - a done event in the same clk_fab cycle as a write of 1 to
       IRQ_STATUS.DONE
     - the clear takes effect first, so DONE is set again and OVERRUN is not
   * - readout slower than an integration
     - the next completion replaces the completed half, sets OVERRUN if DONE
       was still set, and the half being read is reused by the integration
       after that
   * - a tick in the same cycle as a frame start
     - the integration starts with the next clean frame
   * - a tick during a core reset, or while an integration runs
     - ignored
   * - a tick while ENABLE is 0 or while an aborted integration's frames are
       still in flight
     - ignored
   * - ENABLE cleared during an integration
     - the integration is aborted (ABORTED), unless its last frame has
       already started, in which case it completes
   * - FIFO full
     - the sample is dropped, FIFO_OVERFLOW is set, the integration in
       progress is aborted and the fill restarts
   * - a digitizer reset during an integration
     - the integration is aborted and the fill restarts, unless its last frame
       has already started, in which case it completes with its usual latency
       also while the digitizer stays in reset
   * - an access that needs the core during a core reset
     - ERROR (see the AHB table)
   * - a register access during a digitizer reset
     - served normally
   * - a core register or result read while the fabric is in reset
     - none can be issued; a read in flight when ahb_hresetn falls is dropped
       by both sides
   * - an unsupported size or an unaligned address
     - ERROR, no effect
