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
# The north ports face the top's registers and SRAM wrappers. The input hold
# budget comes from the top's launch registers as built and measured (at
# -8.8 ps or later at FF) and the derates across the boundary, with 4 ps for
# the partition's timing inside the top; the output budgets from a top sink
# within 60 ps of the mean (Gurnard-DLC timing constraints, section Partition
# budgets). The top's flat timing checks that the levels agree.
[[timing.port]]
name = ["req_valid", "req_cmd*", "req_wdata*", "req_lost", "replay_rdata*", "rsp_hold", "ctl_*"]
input_ns = [-0.014, 0.3]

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
output_ns = [-0.105, 0.655]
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

# COVERAGE
[[coverage.exclude]]
module = "dlc_tx_gearbox"
text = ["end else if (waited != 3'd4) begin"]
reason = "a head write outside a run that has waited four cycles makes need true and starts in that cycle, which clears waited, so waited never holds at 4 and the else arm cannot be reached"

# CROSSINGS
# clk_mc, pclk and rclk are asynchronous. Every signal that crosses enters a
# two-flop dlc_sync, and FIFO storage is read only behind a synchronized Gray
# write pointer.
[[crossing]]
scheme = "synchroniser"
from = ["phy_train_done"]
to = ["u_train_done.meta"]
reason = "the PHY's retraining answer, a level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_stop_sync.q", "u_capture.write_gray", "u_retry_ctrl.train_req", "u_retry_ctrl.tx_flush", "u_tx_fifo.done_p", "u_tx_fifo.read_gray", "u_tx_fifo.write_gray"]
reason = "Gray FIFO pointers and levels of the capture-stop, flush and retraining handshakes, each held until its answer returns"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_mc.meta"]
reason = "clk_mc reset through dlc_sync, a two-flop chain without a clear whose output the domain uses as a synchronous reset, so assertion waits for two clock edges too and the clock must run while the reset is low"

[[crossing]]
scheme = "reset"
from = ["prst_n"]
to = ["u_reset_p.meta"]
reason = "pclk reset through dlc_sync, a two-flop chain without a clear whose output the domain uses as a synchronous reset, so assertion waits for two clock edges too and the clock must run while the reset is low"

[[crossing]]
scheme = "reset"
from = ["rrst_n"]
to = ["u_reset_r.meta"]
reason = "rclk reset through dlc_sync, a two-flop chain without a clear whose output the domain uses as a synchronous reset, so assertion waits for two clock edges too and the clock must run while the reset is low"

[[crossing]]
scheme = "reset"
from = ["rst_far", "u_capture.u_mc_reset_r.q", "u_capture.u_r_reset_mc.q", "u_reset_p.q", "u_reset_r.q", "u_tx_fifo.u_mc_reset_p.q", "u_tx_fifo.u_p_reset_mc.q"]
reason = "each domain's synchronized reset, carried into the FIFOs' other domain through dlc_sync, so that both sides of a FIFO leave reset together"

[[crossing]]
scheme = "qualified"
from = ["u_capture.entry"]
to = ["u_capture.out_ack_err", "u_capture.out_ack_valid", "u_capture.out_first", "u_capture.out_word", "u_capture.out_word_valid"]
reason = "capture FIFO entries, written in rclk and read in clk_mc only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_entry[*].data"]
reason = "transmit FIFO entries, written in clk_mc and read in pclk only behind the synchronized Gray write pointer"

# RELEASE 1.1 GOALS
# Release 1.0.1 (run S3) less half of the hold buffers' measured share, since
# the clock tree plan and the budgets derived from it address every group of
# them: 276.61 um2 and 0.606 mW (Gurnard-DLC power and supply drop, section
# Hold buffers).
[[goal]]
figure = "cell_area_um2"
max = 11732.9

[[goal]]
figure = "power_mw"
max = 31.46
