# A clear also drops the event of its own cycle, so the counter reads 0. The bench must fail on that event.
s/counter\[i\] <= \{15'd0, count_event\[i\]\};$/counter[i] <= '0;/
