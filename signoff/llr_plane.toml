include = "signoff/llr_plane.limits.toml"
design = "designs/llr_plane.json"

[files]
synth = "build/llr_plane/1_synth.v"
odb = "build/llr_plane/6_final.odb"
gds = "build/llr_plane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_plane.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/llr_plane.scan.sdc"]

[[macro]]
name = "fakeram_256x64"

# The plane is tested where it stands, inside the top, whose reorder memory this is.
[[macro]]
name = "fakeram_256x128"

# Two blocks linked plane to plane, around the plane the rest of the top's RTL. The plane's rule for a data
# frame that arrives one frame before this end is up shows only between two ends that differ.
[[extra_bench]]
top = "tb_llr_pair"
files = ["rtl/common/llr_sram_256x128.sv", "rtl/top/llr_apb_regs.sv", "rtl/top/llr_config_sync.sv", "rtl/top/llr_credit.sv", "rtl/top/llr_drain_buffer.sv", "rtl/top/llr_lap_guard.sv", "rtl/top/llr_merge.sv", "rtl/top/llr_out_stage.sv", "rtl/top/llr_reorder.sv", "rtl/top/llr_rx_buffer.sv", "rtl/top/llr_stripe.sv", "rtl/top/llr_top.sv", "rtl/top/llr_tx_host.sv", "rtl/top/llr_txq.sv", "tb/tb_llr_pkg.sv", "tb/tb_pair_reset.sv", "tb/tb_pair_apb.sv", "tb/tb_pair_host_tx.sv", "tb/tb_pair_host_rx.sv", "tb/tb_pair_link.sv", "tb/tb_llr_pair.sv"]
plusargs = ["+test=pair_traffic +seed=1", "+test=pair_handshake +seed=2", "+test=pair_restart +seed=3", "+test=pair_timeout +seed=4"]

# More runs of the top bench for the plane, past the twelve that the design's bench may hold: limits lowered
# under a running count and marker words in the payload.
[[extra_bench]]
top = "tb_llr_top"
files = ["rtl/common/llr_sram_256x128.sv", "rtl/top/llr_apb_regs.sv", "rtl/top/llr_config_sync.sv", "rtl/top/llr_credit.sv", "rtl/top/llr_drain_buffer.sv", "rtl/top/llr_lap_guard.sv", "rtl/top/llr_merge.sv", "rtl/top/llr_out_stage.sv", "rtl/top/llr_reorder.sv", "rtl/top/llr_rx_buffer.sv", "rtl/top/llr_stripe.sv", "rtl/top/llr_top.sv", "rtl/top/llr_tx_host.sv", "rtl/top/llr_txq.sv", "tb/tb_llr_pkg.sv", "tb/tb_apb_driver.sv", "tb/tb_host_driver.sv", "tb/tb_host_scoreboard.sv", "tb/tb_lane_channel.sv", "tb/tb_llr_top.sv", "tb/tb_plane_clocks.sv"]
plusargs = ["+test=limits +seed=15", "+test=markers +seed=17"]

# PLANE PORT BUDGETS
# Lane pins as the specification states them, against the lane clock at the pin.
[[timing.port]]
name = "rx0_data"
modes = ["func"]
input_ns = [0.06, 0.52]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx1_data"
modes = ["func"]
input_ns = [0.06, 0.52]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx0_data"
modes = ["func"]
output_ns = [-0.04, 0.48]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx1_data"
modes = ["func"]
output_ns = [-0.04, 0.48]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Core-side pins are registered on both sides: 60% of the core period outside the plane.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5647]
output_ns = [0.0, 0.5647]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_lane0.u_eb.u_wr_gray_sync.d", "u_rx.u_lane1.u_eb.u_wr_gray_sync.d", "u_rx.u_lane0.u_eb.rd_gray", "u_rx.u_lane1.u_eb.rd_gray", "u_tx_eb.rd_gray", "u_tx_eb.u_wr_gray_sync.d"]
reason = "Gray-coded pointers of the elastic buffers, one bit changing at a time, into two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_lane0.request", "u_rx.u_lane1.request", "u_rx.u_lane0.acknowledge", "u_rx.u_lane1.acknowledge"]
reason = "overrun request and acknowledge levels of each receive lane, a four-phase handshake whose levels change only after the other side has answered, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx.u_lane0.u_eb.g_row[*].word", "u_rx.u_lane1.u_eb.g_row[*].word", "u_tx_eb.g_row[*].word"]
reason = "elastic buffer words, read only at addresses behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx0_rst_n", "rx1_rst_n", "tx_rst_n"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of every domain it reaches. The synchronizer's output is the synchronous reset of the registers that the reset clears, and no register that it does not clear reads it, except the stages of its copies retimed by two more stages of the same clock. Every register that the reset does not clear but that reads a register it clears has its reason in the plane's reset path list, which make reset-cones-llr_plane checks against the netlist"
