# The stage's registers take the synchronizer output itself, as before the one-register reset.
s/if \(reset_held\) begin/if (reset) begin/
