include = "signoff/scc_slice.limits.toml"
design = "designs/scc_slice.json"
name = "scc_slice-drop"

# Run from the drop's patched copy, with build set to the drop's folder and base to the folder of
# the base revision, whose final database the frozen table reads.
[vars]
build = "build/drop"
base = "build"

[files]
synth = "$build/scc_slice/synth/scc_slice.v"
def = "$build/scc_slice/final.def"
gds = "$build/scc_slice/scc_slice.gds"

[frozen]
start = "$base/scc_slice/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final drop keeps the base slice's outline and pins, so the top's floorplan and wiring to the slices stay as they are"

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

# port budgets as in the base slice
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

# The drop adds no register stage, so the latency stays at the base's 14 cycles.
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# the base slice's 19,985 synthesized cells and the 1,700 that the requirements estimate for the drop
[[goal]]
figure = "synth_cells"
max = 21685

# the drop slice's committed abstract and timing views (views/drop) equal the ones built from its layout
[[rebuilt]]
committed = "views/drop/*"
built = "$build/scc_slice/views_committed/*"
