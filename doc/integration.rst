=================
Integration notes
=================

The ``icache`` block is a hard macro of 3,680 x 920 um. The MCU places one copy
per core, with the core's pipeline to the south and the flash controller and bus
matrix to the north. These notes list what the chip must provide and respect. The
ports and registers are specified in *Instruction cache interface*, and the design in
*Instruction cache specification*.

Resets
======

The AXI slave port of the bus matrix that serves this master must be reset together with
``rst_n``. The block forgets an open burst when ``rst_n`` falls, and after release it
would take the remaining beats of the old burst as data of its next line, with good
parity. Resetting the port with the master is the only way to keep such beats out.

=========== ============================ =================================================
reset       minimum low time             reason
=========== ============================ =================================================
``rst_n``   8 ``clk`` cycles (73 ns at   the APB side must see the core reset, through its
            110 MHz)                     synchronizer, within 3 ``pclk`` cycles (60 ns)
``presetn`` 4 ``pclk`` cycles (80 ns)    the core side must see the APB reset within 3
                                         ``clk`` cycles, which holds for ``clk`` down to
                                         37.5 MHz
=========== ============================ =================================================

If the core clock can run slower than 37.5 MHz while ``presetn`` is asserted,
``presetn`` must be held for at least 3 ``clk`` cycles instead.
Both resets are asserted asynchronously and released through synchronizers inside the
block, so their release needs no timing against either clock.

The two resets are independent. Either may be asserted alone at any time, in mid-traffic
included, or both together, in any order. A reset of the APB domain alone leaves
fetching running and the registers unchanged. After ``rst_n`` every register is at its
reset value, with the cache and the BTIC disabled, so the first fetches are served
uncached from the fill buffer until software sets CTRL.

APB transfers are refused with ``apb_pslverr`` while the core domain is in reset and for
a few cycles after its release (at most 2 ``clk`` and 3 ``pclk`` edges). A boot routine
that sets CTRL right after reset must either wait that long or retry a refused write. A
transfer that starts in the first two ``pclk`` cycles after ``rst_n`` falls can take one
or two wait states before it is refused, as *Instruction cache interface*, section
Resets, gives in full.

Core duties
===========

The core must follow these rules.

* It holds a redirect until ``fetch_ready`` is high, and gives the boot address by a
  redirect after every ``rst_n``, since the block fetches nothing until then.
* It takes every valid slot when it drives ``instr_ready`` high, slot 0 first.
* It compares the PC of the next instruction delivered after every instruction with
  ``instr_taken`` set with that instruction's resolved next PC, and redirects on a
  difference, even when the direction was right. The resolved next PC is the target of
  a taken branch or jump, and the PC plus the length otherwise.
* It treats ``instr_fault`` as an instruction access fault and redirects, because
  nothing is delivered after a faulted instruction until the next redirect.
* After the APB write of INVALIDATE has completed, it redirects to the next
  instruction (``fence.i``), because instructions read before the invalidate may still
  be in the queue.

Software that changes code must write INVALIDATE before it runs the new code, even where
the old code was never executed. The fetch runs ahead past conditional branches, so
lines on paths that were never taken can be in the cache.

Training
--------

The core reports every resolved conditional branch and every direct jump (``jal``,
``c.j``, ``c.jal``) once, on ``redir_branch_*``, with the PC of its first halfword,
``redir_branch_compressed`` and the resolved direction. On a misprediction it raises
``redir_valid`` in the same cycle:

================================================== =================================
case                                               redirect in the training cycle
================================================== =================================
taken, predicted not taken                         to the target, so that an entry
                                                   is allocated
taken, predicted taken, wrong target               to the target, so that the entry
                                                   is replaced
not taken, predicted taken                         to PC plus length
predicted correctly                                none
================================================== =================================

Direct jumps (``jal``, ``c.j``, ``c.jal``) always arrive with ``instr_taken`` set, so
only the target check can call for a redirect after one. Training without a redirect
only moves the counters. An indirect jump (``jalr``) may be reported as well. Its entry
then holds the last target, which the target check above corrects when it changes. A
return whose target changes with every caller gains little from an entry and takes one
away from other branches.

Clocks
======

================ ====================== ============ =========================================
clock            functional             scan shift   pin
================ ====================== ============ =========================================
``clk``          110 MHz (9.09 ns), 115 25 MHz       south edge, at the centre
                 MHz (8.696 ns) for the
                 ECO revision
``pclk``         50 MHz (20 ns)         25 MHz       west edge
================ ====================== ============ =========================================

The two clocks are asynchronous and need no phase or frequency relation. The only
crossing is the APB handshake inside the block, which has its own synchronizers. The
clock tree inside the block is built with skew within 0.6 ns along the strip and every
port-path register within 0.4 ns of the mean. Its insertion delay is in the hand-off
timing views, and the chip's tree must balance the ``clk`` pin against the core's
pipeline registers on that basis.

The port budgets that the block was closed against are the external part of each path,
counted from the mean arrival of the clock at the block's registers. The chip must keep
its part of each path within them, in ns, at both clock rates.

============================================== ================================
ports                                          external budget
============================================== ================================
``fetch_*``, ``redir_*``, ``instr_ready`` in   3.9 ns
``instr_*``, ``fetch_ready`` out               3.5 ns
``axi_*``, in and out                          4.3 ns, 40 fF load
``apb_*``, in and out, against ``pclk``        9.0 ns
============================================== ================================

Scan
====

The block has nine scan chains. Chains 0 to 7 are on ``clk`` and chain 8 on ``pclk``,
with ``scan_in[i]`` and ``scan_out[i]`` at their ends. No chain crosses clocks. The
chain lengths come from the scan insertion run and are given in the hand-off.

================ ============ ============ ===========
signal           functional   shift        capture
================ ============ ============ ===========
``scan_en``      0            1            0
``test_mode``    0            1            1
``clk``,         as above     25 MHz       tester
``pclk``
================ ============ ============ ===========

``test_mode`` connects both resets to their flops directly, bypassing the reset
synchronizers, so it must be 0 in functional operation. While ``scan_en`` is high every
SRAM is disabled and every clock gate is open. The SRAMs are not tested by scan, and
their BIST ports are tied off inside the block.

AXI constant outputs
====================

Several AR fields never change. They are driven as constants so that the interconnect
can tie or drop them.

================ ========= ==============================================================
port             value     reason
================ ========= ==============================================================
``axi_arlen``    7         a line of 64 bytes is 8 beats
``axi_arsize``   3         8 bytes per beat, the full 64-bit bus
``axi_arburst``  2'b10     WRAP, so the missed group comes first and the burst stays in
                           its line
``axi_arcache``  4'b0010   normal, non-cacheable, modifiable: the block caches the line
                           itself, and the interconnect may merge or split the access
``axi_arprot``   3'b100    instruction, secure, unprivileged: the block does not see the
                           core's privilege or security state, so every fetch carries one
                           value
================ ========= ==============================================================

A chip that needs another protection value must change the RTL constant. There are no ID
signals. The block has one burst outstanding, so the interconnect may give it any fixed
ID.

Pins
====

Pins sit on three edges, next to the logic that uses them, and the east edge has none.
The north and south pins are spread over the windows between the SRAM rows, about
1,227 um at the centre of each edge. The west pins are split over the strip between the
rows, half above and half below the tag SRAMs that sit at the west end.

======= =============================================================== ======= ========
edge    ports                                                           signals layer
======= =============================================================== ======= ========
south   ``fetch_*``, ``redir_*``, ``instr_*``, ``clk`` at the centre    202     Metal2
north   ``axi_*``                                                       123     Metal2
west    ``apb_*``, ``pclk``, ``rst_n``, ``presetn``, ``scan_*``,         104     Metal3
        ``test_mode``
======= =============================================================== ======= ========

Power
=====

The block's supply pins are its TopMetal1 stripes, ``VDD`` and ``VSS``, 4 um wide, one
pair every 75.6 um, running north to south over the whole block. The chip connects to
them from TopMetal2, which runs east to west. The block has no ring and draws nothing on
TopMetal2, so the chip can use TopMetal2 over the block for its grid and its routing.
Where the chip's TopMetal2 straps are wider than 5 um and run side by side for over 50
um, they need 5 um between them.

The static IR drop limit of 3% per rail (36 mV at 1.2 V) covers the whole path from the
chip's supply to the cells, so the chip and the block share it. The block's grid is
sized for under 0.5% (6 mV) from its TopMetal1 pins to its cells, assuming the chip
feeds every stripe at both ends, and its measured drop comes from the block's sign-off
run at each clock. The chip's grid may take the rest, 3% less the block's measured
figure, down to those pins. A stripe fed from one end only adds about 3 mV.
