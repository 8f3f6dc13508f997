# Power from the idle run's steady traffic
[power]
mode = "func"
workload = "test=idle"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
