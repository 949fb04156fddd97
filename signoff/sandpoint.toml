include = ["signoff/sandpoint.limits.toml", "signoff/sandpoint.$feed.toml"]
design = "design.json"

[vars]
feed = "power"                 # -D feed=power_swapped or power_shifted: the bump grid at the other phases (make ir-phases)

[files]
synth = "build/flow/sandpoint/results/1_2_yosys.v"
odb = "build/flow/sandpoint_eco2/results/6_final.odb"
gds = "build/flow/sandpoint_eco2/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sandpoint.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sandpoint.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "sandpoint_link"
lef = "build/flow/sandpoint_link/results/sandpoint_link.lef"
gds = "build/flow/sandpoint_link/results/6_final.gds"
lib = { slow = "build/flow/sandpoint_link/results/sandpoint_link_slow.lib", typical = "build/flow/sandpoint_link/results/sandpoint_link_typ.lib", fast = "build/flow/sandpoint_link/results/sandpoint_link_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_link*/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the top's chains are threaded through the partitions' scan_in pins; the RTL declares the scan ports and ties scan_out low. In functional mode the partitions' scan inputs reach only scan flip-flops with scan_en at 0, so they are held like scan_en, and make scan-shift-top tests the chains"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to the next; they are transparent only in shift"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "asynchronous reset pin into the top's core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "tx_rst_n", "rx_rst_n*"]
to = ["u_link*.core_rst_n", "u_link*.tx_rst_n", "u_link*.rx_rst_n"]
reason = "raw reset pins into the partitions, where each reaches only its own reset synchronizer (the partition's crossings check passes on this)"

[[crossing]]
scheme = "other"
from = ["scan_lockup*", "u_link*.scan_out"]
to = ["u_link*.scan_in", "scan_out"]
reason = "scan chain hand-offs; they carry data only in shift, where every register runs on scan_clk"

[[fault]]
patch = "tests/faults/restart_before_amendment.patch"
fails = "bench:run/test=restart"
