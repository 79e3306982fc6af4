# Top, compact outline

[vars]
flow_work = "build/compact/flow"

# Die area
# The compact outline's own goal, beside the locked one that both outlines
# meet.
[[goal]]
figure = "die_area_um2"
max = 8300000
