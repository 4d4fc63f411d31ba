// Read ahead of the testbench for a netlist with stitched scan chains, whose scan_out
// is the last flop of each chain and holds data without a reset
`define SCAN_STITCHED
