include = ["signoff/scc.limits.toml", "signoff/scc_power.toml"]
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

# clock-domain crossings between the APB and core domains (Interface, Table writes and Counters)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_control.acknowledge"]
reason = "four-phase request and acknowledge of a table operation, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_apb_sync.first", "u_core_reset_sync.first"]
reason = "the core reset is asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_core_sync.first", "u_apb_reset_sync.first"]
reason = "the APB reset is asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.g_stage[*].stage_word", "u_apb.cmd_target", "u_apb.cmd_slice", "u_apb.raw", "u_apb.op", "u_apb.cmd_addr"]
reason = "staging words and command fields, held by the APB domain while the request is open and captured by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.corrected_copy", "u_counters.enables_copy", "u_counters.errcap_addr_copy", "u_counters.errcap_slice_copy", "u_counters.errcap_table_copy", "u_counters.errcap_valid_copy", "u_counters.headers_copy", "u_counters.hits_copy", "u_counters.uncorrectable_copy", "u_counters.words_copy"]
to = ["u_apb.apb_prdata"]
reason = "snapshot copies, which change only in a snapshot and in the first clk cycle after a core reset; a snapshot loads them before the acknowledge rises and they hold until the next operation, which the APB domain cannot start before the synchronized acknowledge has fallen; the clear after a core reset comes at most 4 clk cycles (3.8 ns) after rst_n rises, while the APB domain reads the copies as zero under its own synchronized core reset, which a reset of at least 40 ns holds from at most 30 ns after rst_n falls until at least 10 ns after it rises"
