# Plainsong-HDM sign-off configuration

include = ["signoff/plainsong_hdm.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/plainsong_hdm.v"
odb = "build/route/final.odb"
gds = "build/route/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Ports in shift, and drivers of ports the limits leave out
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["m2s_*", "s2m_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["mem*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["h*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk_core", "scan_clk", "rst_core_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan and stitched after global placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each is the lockup latch where a scan chain passes from the hclk tree to the clk_core tree, inserted by the scan stitching stage"

# Register handshake between hclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ack_sync.d", "u_regs.request_sync.d"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-stage hdm_sync"

[[crossing]]
scheme = "qualified"
from = ["ahb_wdata", "ahb_word", "ahb_write"]
reason = "address, write flag and write data are held by the hclk side from before req rises until ack is seen, and the core side takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["regs_rdata"]
to = ["hrdata"]
reason = "read data is held by the core side while ack is high, and hclk captures it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["regs_error"]
to = ["u_ahb.failed"]
reason = "the error flag is held with the read data while ack is high, and hclk captures it on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_sync_hclk.stage1", "u_reset_sync_hclk.stage2"]
reason = "asserted asynchronously and released through the two-stage reset synchronizer of hclk"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2", "u_reset_sync_core_to_hclk.stage1", "u_reset_sync_core_to_hclk.stage2"]
reason = "asserted asynchronously and released through the reset synchronizers of clk_core and, for the register port, of hclk"
