# functional workload: full search on high-motion frames
[power]
mode = "func"
corner = "SS"
workload = "test=workload"
