include = ["signoff/ktp_engine.limits.toml", "signoff/ktp_engine.toml"]

# Frame window: from the first header taken (cycle 4753) to the last report
# (cycle 27924). The bench prints cycle C at the clock edge at (C + 0.5) x 8.696 ns.
[power]
from_ns = 41336.436
to_ns = 242831.452
