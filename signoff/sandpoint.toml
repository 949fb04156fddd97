include = ["signoff/sandpoint.limits.toml", "signoff/sandpoint.power.toml"]
design = "design.json"

[files]
synth = "build/flow/sandpoint/results/1_2_yosys.v"
odb = "build/flow/sandpoint/results/6_final.odb"
gds = "build/flow/sandpoint/results/6_final.gds"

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
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL declares the scan ports and ties scan_out low"
