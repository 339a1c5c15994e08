set utilization_max 0.55
