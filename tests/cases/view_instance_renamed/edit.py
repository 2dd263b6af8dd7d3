# The transmit register that the hand-off SDC takes as tx_clk's reference pin is renamed in
# the plane's netlist. The view check must fail on the unmatched pin in the SDC.
import sys

netlist = f"{sys.argv[1]}/llr_plane/llr_plane.v"
old = "\\tx1_data[6]$_SDFF_PP0_ "
new = "\\tx1_data[6]$_SDFF_PP0_renamed "
with open(netlist) as handle:
    text = handle.read()
if text.count(old) != 1:
    sys.exit(f"{old} occurs {text.count(old)} times in {netlist}")
with open(netlist, "w") as handle:
    handle.write(text.replace(old, new))
print(f"renamed {old.strip()} in {netlist}")
