# Ifrane-NMC bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                      # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 0.4                  # bank share of 2.4% (3% at 1.25 times peak power)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0                 # crossings between clk and ring_clk, asynchronous resets

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Outline at 54% utilization, added at RTL freeze: the frozen RTL's routed
# cells and SRAMs take 10,780 um2, which 54% spreads over 19,960 um2
# (about 111.7 x 178.7 um at 1.6:1). The band is 55% to 53%.
[[goal]]
figure = "die_area_um2"
min = 19560
max = 20360
