# The parasitics of the first lane's Gray pointer bit 0, ahead of its synchronizer, are cut
# from the plane's SPEF. The view check must fail on the unannotated net.
import re
import sys

spef = f"{sys.argv[1]}/llr_plane/llr_plane.spef"
net = r"u_rx\.u_lane0\.u_eb\.u_wr_gray_sync\.d\[0\]"
with open(spef) as handle:
    lines = handle.readlines()
index = next(line.split()[0] for line in lines if line.startswith("*") and line.split()[1:2] == [net])
start = next(number for number, line in enumerate(lines) if line.split()[:2] == ["*D_NET", index])
end = next(number for number in range(start, len(lines)) if lines[number].startswith("*END"))
with open(spef, "w") as handle:
    handle.writelines(lines[:start] + lines[end + 1:])
print(f"removed lines {start + 1} to {end + 1} of {spef}, the D_NET of {net}")
