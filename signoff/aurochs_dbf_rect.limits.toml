# Aurochs-DBF derivative in a rectangular outline: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Carrier stream, adjacent neighbor
[[timing.port]]
name = "cin_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AHB-Lite fabric
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Static drop: 2.0% here and 1.0% inside each slice make the 3% per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_64x28 = 1.5
macro_mw.element_phy = 35.0

# 125 MS/s on each of 32 elements
[[goal]]
figure = "bench_element_msps"
min = 125

# Outline of the derivative: two columns and two rows of 150.39 um slices
# above the south band, 15% under the bounding box of the L
[[goal]]
figure = "die_area_um2"
max = 125000
