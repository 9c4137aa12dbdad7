include = "signoff/tile.toml"

# all links up and idle, over the window that the idle run marks
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
