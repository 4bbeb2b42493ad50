include = ["signoff/ktp_top.limits.toml", "signoff/ktp_top.toml"]

# Idle window: from the last report (cycle 27924) to the end of the workload
# (cycle 29533). The bench prints cycle C at the clock edge at (C + 0.5) x 8.696 ns.
[power]
from_ns = 242831.452
to_ns = 256823.316
