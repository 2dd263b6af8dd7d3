include = "signoff/llr_top.limits.toml"
design = "designs/llr_top.json"

[files]
synth = "build/llr_top/1_synth.v"
odb = "build/llr_top/6_final.odb"
gds = "build/llr_top/final.gds"

[power]
# Bumps on a 40 um grid, VDD and VSS interleaved; each feeds the M9 strap of its net where it crosses an M8 strap.
sources.VDD = [["M9", 39.2, 39.2], ["M9", 39.2, 79.2], ["M9", 39.2, 119.2], ["M9", 39.2, 159.2], ["M9", 39.2, 199.2], ["M9", 39.2, 239.2], ["M9", 39.2, 279.2], ["M9", 39.2, 319.2], ["M9", 79.2, 39.2], ["M9", 79.2, 79.2], ["M9", 79.2, 119.2], ["M9", 79.2, 159.2], ["M9", 79.2, 199.2], ["M9", 79.2, 239.2], ["M9", 79.2, 279.2], ["M9", 79.2, 319.2], ["M9", 119.2, 39.2], ["M9", 119.2, 79.2], ["M9", 119.2, 119.2], ["M9", 119.2, 159.2], ["M9", 119.2, 199.2], ["M9", 119.2, 239.2], ["M9", 119.2, 279.2], ["M9", 119.2, 319.2], ["M9", 159.2, 39.2], ["M9", 159.2, 79.2], ["M9", 159.2, 119.2], ["M9", 159.2, 159.2], ["M9", 159.2, 199.2], ["M9", 159.2, 239.2], ["M9", 159.2, 279.2], ["M9", 159.2, 319.2], ["M9", 199.2, 39.2], ["M9", 199.2, 79.2], ["M9", 199.2, 119.2], ["M9", 199.2, 159.2], ["M9", 199.2, 199.2], ["M9", 199.2, 239.2], ["M9", 199.2, 279.2], ["M9", 199.2, 319.2], ["M9", 239.2, 39.2], ["M9", 239.2, 79.2], ["M9", 239.2, 119.2], ["M9", 239.2, 159.2], ["M9", 239.2, 199.2], ["M9", 279.2, 39.2], ["M9", 279.2, 79.2], ["M9", 279.2, 119.2], ["M9", 279.2, 159.2], ["M9", 279.2, 199.2]]
sources.VSS = [["M9", 19.2, 19.2], ["M9", 19.2, 59.2], ["M9", 19.2, 99.2], ["M9", 19.2, 139.2], ["M9", 19.2, 179.2], ["M9", 19.2, 219.2], ["M9", 19.2, 259.2], ["M9", 19.2, 299.2], ["M9", 19.2, 339.2], ["M9", 59.2, 19.2], ["M9", 59.2, 59.2], ["M9", 59.2, 99.2], ["M9", 59.2, 139.2], ["M9", 59.2, 179.2], ["M9", 59.2, 219.2], ["M9", 59.2, 259.2], ["M9", 59.2, 299.2], ["M9", 59.2, 339.2], ["M9", 99.2, 19.2], ["M9", 99.2, 59.2], ["M9", 99.2, 99.2], ["M9", 99.2, 139.2], ["M9", 99.2, 179.2], ["M9", 99.2, 219.2], ["M9", 99.2, 259.2], ["M9", 99.2, 299.2], ["M9", 99.2, 339.2], ["M9", 139.2, 19.2], ["M9", 139.2, 59.2], ["M9", 139.2, 99.2], ["M9", 139.2, 139.2], ["M9", 139.2, 179.2], ["M9", 139.2, 219.2], ["M9", 139.2, 259.2], ["M9", 139.2, 299.2], ["M9", 139.2, 339.2], ["M9", 179.2, 19.2], ["M9", 179.2, 59.2], ["M9", 179.2, 99.2], ["M9", 179.2, 139.2], ["M9", 179.2, 179.2], ["M9", 179.2, 219.2], ["M9", 179.2, 259.2], ["M9", 179.2, 299.2], ["M9", 179.2, 339.2], ["M9", 219.2, 19.2], ["M9", 219.2, 59.2], ["M9", 219.2, 99.2], ["M9", 219.2, 139.2], ["M9", 219.2, 179.2], ["M9", 259.2, 19.2], ["M9", 259.2, 59.2], ["M9", 259.2, 99.2], ["M9", 259.2, 139.2], ["M9", 259.2, 179.2]]

[[mode]]
name = "func"
sdc = ["constraints/llr_top.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/llr_top.scan.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "llr_plane"
lef = "build/llr_plane/llr_plane.lef"
gds = "build/llr_plane/final.gds"
lib = { slow = "build/llr_plane/llr_plane_SS.lib", typical = "build/llr_plane/llr_plane_TT.lib", fast = "build/llr_plane/llr_plane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement"

# PORTS THAT CARRY NOTHING
# From the interface document, section Registers, and the specification's frame format.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are decoded on whole words, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 15"

[[allow]]
what = "unread_input"
names = ["host_tx_data[32]", "host_tx_data[33]", "host_tx_data[34]", "host_tx_data[35]", "host_tx_data[36]", "host_tx_data[37]", "host_tx_data[38]", "host_tx_data[39]", "host_tx_data[40]", "host_tx_data[41]", "host_tx_data[42]", "host_tx_data[43]", "host_tx_data[44]", "host_tx_data[45]", "host_tx_data[46]", "host_tx_data[47]"]
reason = "frame bits [47:32] are the global tag, which the top inserts in place of the host's bits"

# TOP PORT BUDGETS
# In functional mode the scan ports carry no data; they keep a bound against their shift clock
# so that the paths through them stay timed (300 ps outside, 40% of the cycle left in a plane).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Two blocks linked plane to plane, for the cases between two ends that a loopback cannot show.
[[extra_bench]]
top = "tb_llr_pair"
files = ["tb/tb_llr_pkg.sv", "tb/tb_pair_reset.sv", "tb/tb_pair_apb.sv", "tb/tb_pair_host_tx.sv", "tb/tb_pair_host_rx.sv", "tb/tb_pair_link.sv", "tb/tb_llr_pair.sv"]
plusargs = ["+test=pair_traffic +seed=1", "+test=pair_handshake +seed=2", "+test=pair_restart +seed=3", "+test=pair_timeout +seed=4"]

# More runs of the top bench, past the twelve that the design's bench may hold: limits lowered under a
# running count, CONTROL and PLANE_STATUS through core resets, and marker words in the payload.
[[extra_bench]]
top = "tb_llr_top"
files = ["tb/tb_llr_pkg.sv", "tb/tb_apb_driver.sv", "tb/tb_host_driver.sv", "tb/tb_host_scoreboard.sv", "tb/tb_lane_channel.sv", "tb/tb_llr_top.sv", "tb/tb_plane_clocks.sv"]
plusargs = ["+test=limits +seed=15", "+test=corereset +seed=16", "+test=markers +seed=17"]

# CROSSINGS
# The planes' own crossings are listed in their configuration; here they are macros.
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "request"]
reason = "the configuration handshake's request and acknowledge toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["command", "snapshot"]
reason = "configuration words and status snapshots, held while the handshake that qualifies them is in flight"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "apb_rst_n"]
to = ["core_rst_sync_n", "u_core_reset.stage", "apb_rst_sync_n", "u_apb_reset.stage"]
reason = "asserted asynchronously and released through the reset synchronizer of its domain. Registers that a reset does not clear read its synchronizer's output only through copies registered once, and every one that reads a register the reset clears has its reason in the top's reset path list, which make reset-cones-llr_top checks against the netlist"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "lane*_rx_rst_n", "plane*_tx_rst_n"]
to = ["u_plane*.core_rst_n", "u_plane*.rx*_rst_n", "u_plane*.tx_rst_n"]
reason = "raw resets passed to the plane pins, where the plane's own reset synchronizers take them (see the plane's crossings)"
