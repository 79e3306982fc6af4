# Clock alone: every port is left unconstrained (deliberate test fault)
create_clock -name core_clk -period 8.5106 [get_ports clk]
