# Power from the workload run's steady traffic
[power]
mode = "func"
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
