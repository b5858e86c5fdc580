kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 2.5

# signals on Metal1 to Metal5, ring and core grid on TopMetal1 and TopMetal2;
# the bond pads' pins must sit on TopMetal2 and the top-layer rule counts
# ports, so the signal rule is held as zero signal wire on the two top metals
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 8.333

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rx_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tx_clk"
modes = ["func", "bist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "rx_data*"
modes = ["func", "bist"]
input_ns = [3.0, 7.0]
both_edges = true
against = "pin"

[[timing.port]]
name = "rx_valid"
modes = ["func", "bist"]
input_ns = [3.0, 7.0]
both_edges = true
against = "pin"

[[timing.port]]
name = "tx_data*"
modes = ["func", "bist"]
output_ns = [-1.5, 3.5]
against = "pin"

[[timing.port]]
name = "tx_valid"
modes = ["func", "bist"]
output_ns = [-1.5, 3.5]
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [15.0, 85.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [15.0, 85.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "frame_ready"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# three lanes keep up with the link: 50 M clusters/s at six clusters per track
[[goal]]
figure = "bench_tracks_per_us"
min = 8.3

# outline from 52% starting utilization over standard cells, SRAMs and three
# lane abstracts at about 2.5:1: about 4.33 x 2.17 mm at a top 4% above two
# lanes'; the bound allows a top up to about 12% larger
[[goal]]
figure = "die_area_um2"
max = 9700000

[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0
