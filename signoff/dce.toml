include = "signoff/dce.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/dce/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# scan ports: 40% of their clock's period each way; chain 7 starts in the apb domain
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.478]
output_ns = [0.0, 3.478]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["scan_shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# functional ports keep their functional budgets while shifting
[[timing.port]]
name = "s_axis_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "m_axis_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["scan_shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/dce.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["flow/dce.sdc"]
vars = { SIGNOFF_MODE = "scan_shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop and the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned and the byte offset within a word is ignored"

[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
