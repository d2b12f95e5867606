# Aurochs-DBF slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 60000

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Static drop: 1.0% here and 2.0% at the top make the 3% per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# Outline at RTL freeze: 150.39 um square, the routed slice at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 22620
