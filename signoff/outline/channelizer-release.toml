# Top, released outline

[vars]
flow_work = "build/flow"
