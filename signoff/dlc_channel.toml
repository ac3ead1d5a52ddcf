include = "signoff/dlc_channel.limits.toml"
design = "designs/dlc_channel.json"

[files]
synth = "build/dlc_channel/synth/dlc_channel.v"
def = "build/dlc_channel/final.def"
gds = "build/dlc_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dlc_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dlc_channel_shift.sdc"]

# The partition's bench is the top's, whose SRAM wrappers hold this macro.
[[macro]]
name = "fakeram_256x128"

# PORT BUDGETS
# The north ports face the top's registers and SRAM wrappers, with every
# clk_mc sink held within 60 ps of the partitions' mean arrival.
[[timing.port]]
name = ["req_valid", "req_cmd*", "req_wdata*", "replay_rdata*", "rsp_hold", "ctl_*"]
input_ns = [-0.02, 0.3]

[[timing.port]]
name = ["req_ready", "replay_wr_addr*", "replay_rd_*", "rsp_valid", "rsp_rdata*", "rsp_err", "rsp_tag*"]
output_ns = [-0.05, 0.3]

[[timing.port]]
name = ["sts_*"]
output_ns = [-0.05, 0.32]

[[timing.port]]
name = ["phy_rx_*"]
input_ns = [0.08, 0.67]
against = "pin"

[[timing.port]]
name = ["phy_tx_*"]
output_ns = [-0.12, 0.67]
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties the outputs low"
