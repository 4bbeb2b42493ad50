include = ["signoff/ktp_top_130.limits.toml", "signoff/ktp_top_130.toml"]

# Idle window: from the last report (cycle 28541) to the end of the workload
# (cycle 30154). The bench prints cycle C at the clock edge at (C + 0.5) x 7.692 ns.
[power]
from_ns = 219541.218
to_ns = 231948.414
