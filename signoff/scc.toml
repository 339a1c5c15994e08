include = "signoff/scc.limits.toml"
design = "designs/scc.json"
patience = 8

# build moves the layout files to a study folder: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/scc/synth/scc.v"
def = "$build/scc/final.def"
gds = "$build/scc/scc.gds"

[[mode]]
name = "func"
sdc = ["flow/scc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/scc/shift.sdc"]

[[macro]]
name = "scc_slice"
lef = "$build/scc_slice/views/scc_slice.lef"
gds = "$build/scc_slice/scc_slice.gds"
lib = { slow = "$build/scc_slice/views/scc_slice_slow.lib", fast = "$build/scc_slice/views/scc_slice_fast.lib", typical = "$build/scc_slice/views/scc_slice_typical.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are inserted after the floorplan; the RTL declares the ports and the pipeline registers around the slices' chains"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot"]
reason = "the APB response is registered in the setup cycle, so the enable is not needed, and protection is accepted and ignored"
