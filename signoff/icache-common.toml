# Settings that every revision of the block shares

# The kit's extra DRC rule sets run flat on one core each. On this 3.4 mm2 die the extra
# front-end set (NW, pSD, Cnt and more) and the latch-up set (LU.c, LU.c1) had not
# finished after 180 minutes in run record 004, while the other four extra sets took 8 to
# 25 minutes each and found no marker; run record 006 has the times of every set in a
# drc-only run. With them the sign-off of both revisions would not end within five
# hours, so they are left out, as the sign-off command's release bar does for blocks of
# over 10,000 cells. The main deck runs in full.
[decks]
extra_rules = false

# Kit SRAMs: data, predecode, and tag and BTIC words
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches nine chains after placement, while the RTL leaves scan_in unread and ties scan_out to 0"

# Resets: each is released through its own synchronizer and enters the other domain
# through a two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through icache_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes the reset synchronizers out, so the tester drives every register's reset from the pins and holds both released through shift"

# APB handshake: toggle request and acknowledge through two-flop synchronizers, and
# each domain's reset, once synchronized, into the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_regs.acknowledge_toggle", "u_reset_sync.second_stage", "u_apb.u_reset_sync.second_stage"]
reason = "toggle request and acknowledge of the register handshake, and the released reset of each domain seen in the other"

# Fields held stable from before the toggle until after its acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_index", "u_apb.request_write", "u_apb.request_write_data", "u_regs.read_data"]
reason = "held by the side that sends the toggle, and read only once the synchronized toggle has arrived"

# AXI fields that never change
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every fill is one eight-beat wrapping burst of 64-bit beats (arlen 7, arsize 3, arburst WRAP), a normal non-cacheable modifiable instruction fetch (arcache 0010, arprot 100)"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "a fill starts at the critical 8-byte group, so the byte offset within the beat is always 0"

# Inputs that the function has no use for
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave takes a transfer in its setup phase and holds pready low until the handshake ends, so the access phase needs no test of penable"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 3"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "SLVERR and DECERR both have bit 1 set, and bit 0 only tells them apart, so a fault is marked on bit 1 alone"

# Scan bypass of the reset synchronizer
[[coverage.exclude]]
module = "icache_reset_sync"
text = ["test_mode ? async_rst_n"]
reason = "test_mode selects the reset pin directly only in scan test, which the functional bench never enters; the scan shift simulation runs that mode"
