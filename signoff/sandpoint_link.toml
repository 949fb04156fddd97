include = "signoff/sandpoint_link.limits.toml"
design = "designs/sandpoint_link.json"

[files]
synth = "build/flow/sandpoint_link/results/1_2_yosys.v"
odb = "build/flow/sandpoint_link/results/6_final.odb"
gds = "build/flow/sandpoint_link/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sandpoint_link.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sandpoint_link.sdc"]

[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.15, 1.0]
against = "pin"

[[timing.port]]
name = ["tx_data*"]
modes = ["func"]
output_ns = [0.0, 1.45]
against = "pin"

[[timing.port]]
name = ["rxc_*", "txc_*", "link_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to the next; they are transparent only in shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL declares the scan ports and ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_crc_gen.probe_flag_sent", "u_deskew.far_locked", "u_deskew.locked", "u_monitor.flush_request", "u_monitor.heard", "u_monitor.link_up", "u_monitor.mark_locked", "u_monitor.relock", "u_monitor.search", "u_monitor.send_probe", "u_rx_buffer.flush_ack", "u_rx_buffer.read_gray", "u_rx_buffer.write_gray", "u_rx_buffer.reset_pending", "u_tx_buffer.flush_ack", "u_tx_buffer.read_gray", "u_tx_buffer.reset_pending", "u_tx_buffer.write_gray"]
reason = "single-bit status, handshake and reset-pending flags and the Gray-coded buffer pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
reason = "asynchronous reset pin into its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset.stage1"]
reason = "asynchronous reset pin into its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset.stage1"]
reason = "asynchronous reset pin into its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rx_reset.rst", "u_tx_reset.rst"]
reason = "a link-side reset flushes the buffer's core side through a reset synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_rx_buffer.g_entry[*].value"]
to = ["u_rx_buffer.read_error", "u_rx_buffer.rxc_valid", "u_rx_buffer.rxc_word"]
reason = "RX buffer words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_buffer.g_entry[*].value"]
to = ["u_crc_gen.body"]
reason = "TX buffer words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_deskew.lane_offsets"]
to = ["u_monitor.lane_offsets"]
reason = "the deskew offsets stay steady while locked and are taken on the synchronized rise of the lock"

[[crossing]]
scheme = "other"
from = ["scan_lockup*"]
to = ["scan_out"]
reason = "scan chain ends; scan_out carries data only in shift, where every register runs on scan_clk"
