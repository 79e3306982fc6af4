# Partition, compact outline

[vars]
flow_work = "build/compact/flow"
