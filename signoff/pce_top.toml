# Verwood-PCE top level: sign-off configuration
include = ["signoff/pce_top.limits.toml", "signoff/pce_top.bumps.toml"]
design = "designs/pce_top.json"

# build folders of the top's and the slice's flows (-D top_dir=... for another build)
[vars]
top_dir = "build/pce_top"
slice_dir = "build/pce_slice"
slice_views = "build/pce_slice"
power_run = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[files]
synth = "$top_dir/1_synth.v"
odb = "$top_dir/6_final.odb"
gds = "$top_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_top_shift.sdc"]

# hardened rule slice, views written by the slice's flow (-D slice_views=... for other views)

[[macro]]
name = "pce_slice"
lef = "$slice_views/pce_slice.lef"
gds = "$slice_dir/6_final.gds"
lib = { slow = "$slice_views/pce_slice_slow.lib", typical = "$slice_views/pce_slice_typical.lib", fast = "$slice_views/pce_slice_fast.lib" }

# SRAMs inside the slices
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Scan ports lie on the north edge with the register port, whose 4.0 ns budget they share in both
# modes; in func the chains are idle, so the SDC bounds them and then cuts the paths.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled by its domain's two-flop reset synchronizer (u_core_reset_sync, u_reg_reset_sync)"

# register port to core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_reg", "u_reg_port.clear_reg"]
reason = "handshake request and reset-flag clear, each a level into a two-flop synchronizer of the write engine"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.target_slice*", "u_reg_port.target_all*", "u_reg_port.target_memory*", "u_reg_port.first_address*", "u_reg_port.last_word*", "u_reg_port.data_q*"]
reason = "staged write fields, which the register port refuses to change while its request is up; the write engine copies them on the start that follows the synchronized request"

# core to register port
[[crossing]]
scheme = "synchroniser"
from = ["u_write_engine.acknowledge_reg", "u_write_engine.write_busy_reg", "u_write_engine.reset_flag_reg"]
reason = "handshake acknowledge, core busy and core reset flag, each a level into a two-flop synchronizer of the register port"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, its two chains and the inferred clock gates' test enable are added by the flow after synthesis"

# Power on the workload's full-rate window (-D power_run=test=idle with the idle window for the idle
# figure). The slices count with their own run's power.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
