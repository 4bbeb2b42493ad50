include = ["signoff/ktp_top_130.limits.toml", "signoff/ktp_top_130.toml"]

# Frame window: from the first header taken (cycle 5370) to the last report
# (cycle 28541). The bench prints cycle C at the clock edge at (C + 0.5) x 7.692 ns.
[power]
from_ns = 41309.886
to_ns = 219541.218
