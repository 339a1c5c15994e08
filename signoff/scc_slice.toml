include = "signoff/scc_slice.limits.toml"
design = "designs/scc_slice.json"

# build moves the layout files to a study folder: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/scc_slice/synth/scc_slice.v"
def = "$build/scc_slice/final.def"
gds = "$build/scc_slice/scc_slice.gds"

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

# the slice's own port budgets: 55% of the period outside for the command and candidate buses, half
# the period for scan, from the top's budget split
# The inputs carry a minimum input delay of 30 ps, which the top's registers guarantee (Specification,
# Timing): 3.2% of the core period, and 0.32% of the shift period below.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [3.2, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "cmd_*", "scan_en", "test_mode", "scan_in*"]
modes = ["shift"]
input_pct = [0.32, 50.0]

[[timing.port]]
name = ["rst_n", "cmd_*"]
modes = ["func"]
input_pct = [3.2, 55.0]

[[timing.port]]
name = ["cand_*", "evt_*"]
modes = ["func"]
output_pct = [0.0, 55.0]

# the slice's committed abstract and timing views (views/base) equal the ones built from this layout
[[rebuilt]]
committed = "views/base/*"
built = "$build/scc_slice/views_committed/*"
