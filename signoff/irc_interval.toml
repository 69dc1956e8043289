# ============================================================================
# irc_interval.toml
# Power windows of the interval run
# ============================================================================

# The full sign-off with the power check on the interval testbench run, in
# one window of it: -D window=burst (a steady-state burst), idle (the idle
# stretch after it) or idle_short (an earlier, shorter idle stretch). The
# configuration's own power run stays the full-rate workload of irc.toml,
# at whose power the static IR drop is judged.

include = ["signoff/irc.toml"]
name    = "irc"

[vars]
window = "burst"

[power]
workload = "test=interval"
from_ns  = "${window}_start_ns"
to_ns    = "${window}_end_ns"
