include = "signoff/dce.limits.toml"
design = "design.json"
patience = 4

# the hand-off layout is the ECO on the routed base
[vars]
results = "build/flow/results/ihp-sg13g2/dce"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/eco/6_final.odb"
gds = "$results/eco/6_final.gds"

[frozen]
start = "$results/base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the ECO only buffers and resizes against the extracted wires, and leaves the ports and the outline; the clock tree is left out because registers over 300 um from their clock buffer get a buffer of their own, and the clock trim adds delay buffers at early leaf drivers, removes delay buffers from the chains of late registers and sizes up drivers of registers whose clock slew is high"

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

[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch where chain 7 passes from the apb_clk registers to the core_clk registers, transparent while apb_clk is low; its reset is tied inactive"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage2", "u_core_reset.stage2"]
reason = "each domain's synchronized reset is sampled as a level by a two-stage synchronizer in the other domain, so that no handshake starts while the peer is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request", "u_config_crossing.acknowledge", "u_config_crossing.dst_loaded", "u_status_crossing.request", "u_status_crossing.acknowledge", "u_status_crossing.dst_loaded"]
reason = "four-phase handshake control of the configuration and status transfers, one level each way through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.src_held", "u_status_crossing.src_held"]
to = ["u_config_crossing.dst_data", "u_status_crossing.dst_data"]
reason = "held data, loaded only while the handshake is idle and captured through a clock gate enabled by the synchronized request, so it is stable for two destination cycles before capture"

# release 1.1: core_clk skew on the hand-off layout at most 0.40 ns. Sign-off's figure is the widest corner's,
# the slow one; the fast corner's 0.25 ns is read from the clock-report step.
[[goal]]
figure = "clock_skew_ns"
max = 0.40

# the project's own checks, each shown failing on a planted fault
[[fault]]
name = "latency_extra_stages"
patch = "tests/faults/latency_extra_stages.patch"
command = "python3 scripts/latency.py"
says = "LATENCY FAIL"
