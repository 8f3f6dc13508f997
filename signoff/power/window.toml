# Power from the window run's steady traffic
[power]
mode = "func"
workload = "test=window"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
