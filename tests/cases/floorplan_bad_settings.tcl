# Settings that break the floorplan targets: the partition routed up to M7 and started too dense
set max_layer M7
set utilization 66
