# =============================================================================
# chain.sdc : one clock for the chain and balanced cases
# =============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay  -clock clk 100 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
