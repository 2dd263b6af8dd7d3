# The error and overrun counters wrap at 0xFFFF instead of holding it. The bench must fail at saturation.
s/else if \(count_event\[i\] & \(counter\[i\] != 16'hFFFF\)\) begin$/else if (count_event[i]) begin/
