# Activity for power: the sustained workload, whole run
[power]
workload = "test=workload"
