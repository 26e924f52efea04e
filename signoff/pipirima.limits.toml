kind = "block"
kit = "ihp-sg13g2"
cells = 96000                  # planned logic cells, corrected at the first synthesis with two solver lanes

[limits]
ir_drop_pct = 3                # static drop on each supply rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # grid on TopMetal1 and TopMetal2

[decks]
density = true                 # sealed and filled GDS

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_link"]
modes = ["func", "bist"]
period_ns = 20.0               # 50 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "bist"]
period_ns = 100.0              # 10 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# SAMPLE LINK, SYSTEM-SYNCHRONOUS
[[timing.port]]
name = ["smp_data*", "smp_valid", "smp_frame"]
modes = ["func", "bist"]
input_ns = [2.0, 10.0]
against = "pin"

[[timing.port]]
name = ["sd_data*", "sd_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]         # 12 ns clock-to-out at the pins
against = "pin"

# SPI
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 40.0]
against = "pin"

# BOARD LOAD
[[timing.port]]
name = ["*"]
load_ff = 10000.0              # 10 pF on every output

# THROUGHPUT AND TEST TIME
[[goal]]
figure = "probe_round_cycles"  # every channel's probe update within half of a 287,500-cycle frame
value = "bench_update_cycles * bench_channels"
max = 144000

[[goal]]
figure = "bench_symbol_cycles"
max = 48

[[goal]]
figure = "bench_bist_cycles"
max = 16000

[[goal]]
figure = "die_area_um2"        # 3356.64 um square die around a 2630.88 um core at 52% utilization
max = 11267100
