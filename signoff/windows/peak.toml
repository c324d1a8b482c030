[power]
workload = "test=workload,seed=1,period_ns=0.8333"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
