First synthesis and the BTIC size
=================================

The first synthesis of the whole RTL (RTL of 00:29, ``make synth``, slow corner, 9.09
ns) counted the block at 64 BTIC entries, as the specification's sizing rule asks. The
same RTL was then synthesized once at 48 entries to measure the other end.

============== ============ ========== ========================= ==================
BTIC_ENTRIES   cells        registers  standard-cell area        slack estimate
============== ============ ========== ========================= ==================
64             33,382       5,158      0.528 mm2                 +0.18 ns
48             29,115       4,598      0.460 mm2                 +0.19 ns
============== ============ ========== ========================= ==================

Cells include the 12 SRAMs. The slack estimate is the synthesis tool's layout estimate
(wires, tree and port buffers); its plain report with ideal clocks and wires by fanout
read -1.79 ns at 64 entries, on the path from ``axi_rdata`` through the predecoder.

The rule takes 48 entries when 64 give more than about 29,650 cells, and 33,382 is well
over it. Both ends were measured, and 48 (115 cells from 29,000) is nearer than 64
(4,382) with any step per 16 entries, so 48 was taken. The plan's step of 1,300 cells per
16 entries was low: this pair gives 4,267, and later RTL gave 3,112 (29,878 at 64 and
26,766 at 48). The specification's Size section carries the correction.

After the paths that missed 115 MHz were shortened (AXI beat registered before the
predecoder, BTIC training encoded a cycle later, tag parity checked in stage S), the
48-entry RTL synthesized to 27,362 cells, 4,695 registers and 68 clock gates (synthesis
of 03:06). Its netlist is proved equal to the RTL by the equivalence job of
``make equiv`` (exit 0, 13 s).
