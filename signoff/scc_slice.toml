include = "signoff/scc_slice.limits.toml"
design = "designs/scc_slice.json"

[files]
synth = "build/scc_slice/synth/scc_slice.v"
def = "build/scc_slice/final.def"
gds = "build/scc_slice/scc_slice.gds"

[[mode]]
name = "func"
sdc = ["flow/scc_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/scc_slice/shift.sdc"]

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
reason = "scan flops and chains are inserted after the floorplan; the RTL declares the ports only"

[[allow]]
what = "constant_output"
names = ["cand_flags[1]"]
reason = "reserved candidate flag, zero in the base revision; the final drop drives it"
