# Activity for power: the idle stretch of the idle run, for the idle-power target
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
