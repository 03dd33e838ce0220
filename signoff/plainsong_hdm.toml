# Plainsong-HDM sign-off configuration

include = ["signoff/plainsong_hdm.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/plainsong_hdm.v"
odb = "build/route/final_metal.odb"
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
reason = "read data is set with ack and held by the core side until it takes the next request, through a core reset too, so it is stable while the synchronized acknowledge is high, and hclk captures it then"

[[crossing]]
scheme = "qualified"
from = ["regs_error"]
to = ["u_ahb.failed"]
reason = "the error flag is set and held with the read data, through a core reset too, and hclk captures it on the synchronized acknowledge"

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

# Output bits that the interface holds at 0
[[allow]]
what = "constant_output"
names = [
    "s2m_ndr[3]", "s2m_bisnp[0]", "s2m_bisnp[1]", "s2m_bisnp[2]", "s2m_bisnp[3]"
]
reason = "opcode bits that are 0 for every message the block sends: NDR opcodes are 0 to 4 and the only BISnp is BISnpInv (0)"

[[allow]]
what = "constant_output"
names = [
    "s2m_bisnp[9]", "s2m_bisnp[10]", "s2m_bisnp[11]", "s2m_bisnp[12]",
    "s2m_bisnp[13]", "s2m_bisnp[14]", "s2m_bisnp[15]", "mem0_req[61]",
    "mem1_req[61]", "mem2_req[61]", "mem3_req[61]", "mem_wd_id[7]"
]
reason = "upper bits of bi_tag and of the write tag, which stay below MT_DEPTH (32), so they are 0 at this depth and are used at MT_DEPTH above 32"

[[allow]]
what = "constant_output"
names = [
    "s2m_ndr[26]", "s2m_ndr[27]", "s2m_ndr[28]", "s2m_ndr[29]", "s2m_ndr[30]",
    "s2m_ndr[31]", "s2m_ndr[32]", "s2m_ndr[33]", "s2m_ndr[34]", "s2m_ndr[35]",
    "s2m_ndr[36]", "s2m_ndr[37]", "s2m_ndr[38]", "s2m_ndr[39]", "s2m_ndr[40]",
    "s2m_ndr[41]", "s2m_ndr[42]", "s2m_ndr[43]", "s2m_ndr[44]", "s2m_ndr[45]",
    "s2m_ndr[46]", "s2m_ndr[47]", "s2m_bisnp[66]", "s2m_bisnp[67]",
    "s2m_bisnp[68]", "s2m_bisnp[69]", "s2m_bisnp[70]", "s2m_bisnp[71]",
    "s2m_bisnp[72]", "s2m_bisnp[73]", "s2m_bisnp[74]", "s2m_bisnp[75]",
    "s2m_bisnp[76]", "s2m_bisnp[77]", "s2m_bisnp[78]", "s2m_bisnp[79]",
    "s2m_bisnp[80]", "s2m_bisnp[81]", "s2m_bisnp[82]", "s2m_bisnp[83]",
    "s2m_bisnp[84]", "s2m_bisnp[85]", "s2m_bisnp[86]", "s2m_bisnp[87]",
    "s2m_bisnp[88]", "s2m_bisnp[89]", "s2m_bisnp[90]", "s2m_bisnp[91]",
    "s2m_bisnp[92]", "s2m_bisnp[93]", "s2m_bisnp[94]", "s2m_bisnp[95]",
    "mem0_req[64]", "mem0_req[65]", "mem0_req[66]", "mem0_req[67]",
    "mem0_req[68]", "mem0_req[69]", "mem0_req[70]", "mem0_req[71]",
    "mem1_req[64]", "mem1_req[65]", "mem1_req[66]", "mem1_req[67]",
    "mem1_req[68]", "mem1_req[69]", "mem1_req[70]", "mem1_req[71]",
    "mem2_req[64]", "mem2_req[65]", "mem2_req[66]", "mem2_req[67]",
    "mem2_req[68]", "mem2_req[69]", "mem2_req[70]", "mem2_req[71]",
    "mem3_req[64]", "mem3_req[65]", "mem3_req[66]", "mem3_req[67]",
    "mem3_req[68]", "mem3_req[69]", "mem3_req[70]", "mem3_req[71]"
]
reason = "reserved bits of the S2M NDR, S2M BISnp and subchannel request formats, which the block drives to 0"

# Input bits that the block ignores
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "every AHB-Lite transfer is taken as a single word access, so the burst type, protection and the SEQ/NONSEQ distinction do not change the outcome"

[[allow]]
what = "unread_input"
names = [
    "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]",
    "hwdata[29]", "hwdata[30]", "hwdata[31]"
]
reason = "no register has a writable bit above bit 23, and a write to DECODE_MISS_COUNT, STRAY_CPL_COUNT or BIRSP_ERROR_COUNT clears it whatever the data"

[[allow]]
what = "unread_input"
names = [
    "m2s_req_hdr[72]", "m2s_req_hdr[73]", "m2s_req_hdr[74]", "m2s_req_hdr[75]",
    "m2s_req_hdr[76]", "m2s_req_hdr[77]", "m2s_req_hdr[78]", "m2s_req_hdr[79]",
    "m2s_req_hdr[80]", "m2s_req_hdr[81]", "m2s_req_hdr[82]", "m2s_req_hdr[83]",
    "m2s_req_hdr[84]", "m2s_req_hdr[85]", "m2s_req_hdr[86]", "m2s_req_hdr[87]",
    "m2s_req_hdr[88]", "m2s_req_hdr[89]", "m2s_req_hdr[90]", "m2s_req_hdr[91]",
    "m2s_req_hdr[92]", "m2s_req_hdr[93]", "m2s_req_hdr[94]", "m2s_req_hdr[95]",
    "m2s_req_hdr[96]", "m2s_req_hdr[97]", "m2s_req_hdr[98]", "m2s_req_hdr[99]",
    "m2s_rwd_hdr[73]", "m2s_rwd_hdr[74]", "m2s_rwd_hdr[75]", "m2s_rwd_hdr[76]",
    "m2s_rwd_hdr[77]", "m2s_rwd_hdr[78]", "m2s_rwd_hdr[79]", "m2s_rwd_hdr[80]",
    "m2s_rwd_hdr[81]", "m2s_rwd_hdr[82]", "m2s_rwd_hdr[83]", "m2s_rwd_hdr[84]",
    "m2s_rwd_hdr[85]", "m2s_rwd_hdr[86]", "m2s_rwd_hdr[87]", "m2s_rwd_hdr[88]",
    "m2s_rwd_hdr[89]", "m2s_rwd_hdr[90]", "m2s_rwd_hdr[91]", "m2s_rwd_hdr[92]",
    "m2s_rwd_hdr[93]", "m2s_rwd_hdr[94]", "m2s_rwd_hdr[95]", "m2s_rwd_hdr[96]",
    "m2s_rwd_hdr[97]", "m2s_rwd_hdr[98]", "m2s_rwd_hdr[99]", "m2s_birsp[20]",
    "m2s_birsp[21]", "m2s_birsp[22]", "m2s_birsp[23]", "m2s_birsp[24]",
    "m2s_birsp[25]", "m2s_birsp[26]", "m2s_birsp[27]", "m2s_birsp[28]",
    "m2s_birsp[29]", "m2s_birsp[30]", "m2s_birsp[31]", "mem0_cpl[9]",
    "mem0_cpl[10]", "mem0_cpl[11]", "mem0_cpl[12]", "mem0_cpl[13]",
    "mem0_cpl[14]", "mem0_cpl[15]", "mem0_cpl[16]", "mem0_cpl[17]",
    "mem0_cpl[18]", "mem0_cpl[19]", "mem0_cpl[20]", "mem0_cpl[21]",
    "mem0_cpl[22]", "mem0_cpl[23]", "mem1_cpl[9]", "mem1_cpl[10]",
    "mem1_cpl[11]", "mem1_cpl[12]", "mem1_cpl[13]", "mem1_cpl[14]",
    "mem1_cpl[15]", "mem1_cpl[16]", "mem1_cpl[17]", "mem1_cpl[18]",
    "mem1_cpl[19]", "mem1_cpl[20]", "mem1_cpl[21]", "mem1_cpl[22]",
    "mem1_cpl[23]", "mem2_cpl[9]", "mem2_cpl[10]", "mem2_cpl[11]",
    "mem2_cpl[12]", "mem2_cpl[13]", "mem2_cpl[14]", "mem2_cpl[15]",
    "mem2_cpl[16]", "mem2_cpl[17]", "mem2_cpl[18]", "mem2_cpl[19]",
    "mem2_cpl[20]", "mem2_cpl[21]", "mem2_cpl[22]", "mem2_cpl[23]",
    "mem3_cpl[9]", "mem3_cpl[10]", "mem3_cpl[11]", "mem3_cpl[12]",
    "mem3_cpl[13]", "mem3_cpl[14]", "mem3_cpl[15]", "mem3_cpl[16]",
    "mem3_cpl[17]", "mem3_cpl[18]", "mem3_cpl[19]", "mem3_cpl[20]",
    "mem3_cpl[21]", "mem3_cpl[22]", "mem3_cpl[23]"
]
reason = "reserved bits of the M2S Req, M2S RwD, M2S BIRsp and subchannel completion formats, which the block ignores"
