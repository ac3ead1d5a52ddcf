include = "signoff/dlc_top.limits.toml"
design = "design.json"

# The timing audit traces every port of the top alone, about 0.5 to 1 s a
# port with 4,900 ports, twice in each mode: run A1 on layout L2 took about
# 45 minutes for one pass of the func mode on a loaded machine, so the
# whole audit needs well over the default hour.
patience = 4

# clk_cfg is clk_mc divided by two outside the block, rising edges aligned,
# and the constraints time paths between the two.
related_clocks = [["clk_mc", "clk_cfg"]]

[files]
synth = "build/dlc_top/synth/dlc_top.v"
def = "build/dlc_top/final.def"
gds = "build/dlc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dlc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dlc_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "dlc_channel"
lef = "build/dlc_channel/views/dlc_channel.lef"
gds = "build/dlc_channel/final.gds"
lib = { slow = "build/dlc_channel/views/dlc_channel_slow.lib", typical = "build/dlc_channel/views/dlc_channel_typical.lib", fast = "build/dlc_channel/views/dlc_channel_fast.lib" }

# PORT BUDGETS
# The locked budgets hold in func. In shift the same ports keep them, and the
# scan ports take a quarter of the test clock's period.
[[timing.port]]
name = ["phy*_rx_*"]
modes = ["shift"]
input_ns = [0.1, 0.65]

[[timing.port]]
name = ["phy*_tx_*"]
modes = ["shift"]
output_ns = [-0.1, 0.65]

[[timing.port]]
name = ["sch*"]
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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
# The partitions synchronize their own inputs, which their own sign-off
# checks. The top's own registers take resets through dlc_sync.
[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_regs.u_reset_sync.meta"]
reason = "clk_cfg reset through dlc_sync, a two-flop chain without a clear whose output the domain uses as a synchronous reset, so assertion waits for two clock edges too and the clock must run while the reset is low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_port*.u_reset_sync.meta"]
reason = "clk_mc reset of each scheduler port through dlc_sync, a two-flop chain without a clear whose output the domain uses as a synchronous reset, so assertion waits for two clock edges too and the clock must run while the reset is low"

[[crossing]]
scheme = "other"
from = ["rst_n", "prst_n", "rrst_n"]
to = ["u_channel*.rst_n", "u_channel*.prst_n", "u_channel*.rrst_n"]
reason = "each reset enters a dlc_sync of its own domain inside the partition, whose crossings entries cover it"

[[crossing]]
scheme = "other"
from = ["phy*_train_done"]
to = ["u_channel*.phy_train_done"]
reason = "the PHY's retraining answer enters a two-flop dlc_sync inside the partition, whose crossings entries cover it"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cfg_bresp", "cfg_rresp"]
reason = "every access to the register block completes with OKAY, as the interface gives"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "cfg_wstrb", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "accesses are whole 32-bit words without byte strobes, and no register is wider than 20 bits, as the interface gives"

# FAULTS
# The mutant runs leave bound checkers out, and the early flush_done of the
# transmit FIFO shows nowhere else, so the project's bench, which binds the
# FIFO's checker, must catch that mutant.
[[fault]]
name = "flush_done_compare"
patch = "tests/faults/flush_done_compare.patch"
command = "make bench"
says = "flush_done high before the read side has taken or dropped every entry"

# RELEASE 1.1 GOALS
# Release 1.0.1 (run S3) less half of the hold buffers' measured share: the
# top's own 856.49 um2 for the cell area, which counts the top's cells only,
# and its 3.510 mW with four partitions' 0.606 mW each for the power, which
# counts the partitions too (Gurnard-DLC power and supply drop, section Hold
# buffers).
[[goal]]
figure = "cell_area_um2"
max = 15053.7

[[goal]]
figure = "power_mw"
max = 243.35
