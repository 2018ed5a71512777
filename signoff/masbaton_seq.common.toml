# Masbaton-SEQ sign-off settings of both steppings

# SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after the first global placement, and the RTL ties scan_out low until then"

# AHB inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave serves every transfer as a single one, so the burst type, the protection bits and the SEQ/NONSEQ distinction change nothing"

# Resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "link_rst_n", "hresetn"]
reason = "test_mode takes every reset pin past its synchronizer to the clear pins, and the tester holds the resets inactive through shift"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "link_rst_n"]
reason = "asserted at once and released through each domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["hresetn"]
reason = "the fabric releases hresetn synchronously to hclk, so the AHB flops take it without a synchronizer; the constraints give it the AHB input budget against hclk, so that recovery and removal are timed on the built tree"

# Frame rings
[[crossing]]
scheme = "synchroniser"
from = ["*.u_write_publisher.gray", "*.u_read_publisher.gray"]
reason = "Gray ring pointers, published one count per source clock"

[[crossing]]
scheme = "synchroniser"
from = ["*.u_handshake.core_alive", "*.u_handshake.core_ready", "*.u_handshake.link_alive", "*.u_handshake.link_ready"]
reason = "reset handshake of each frame buffer, each side's flops seen by the other side"

# AHB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_request", "u_ctrl.bridge_acknowledge"]
reason = "four-phase request and acknowledge between hclk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_write", "u_ahb.bridge_address", "u_ahb.bridge_write_data", "u_ctrl.bridge_error", "u_ctrl.bridge_read_data"]
reason = "held while the synchronized request or acknowledge that qualifies them is up"

# Power from the workload's steady window, fed at the chip's TopMetal2 crossings
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# The main rules run in full; the extra rules are left out above 10,000 cells, as at a release
[decks]
extra_rules = false
