kind = "block"
kit = "ihp-sg13g2"

# planned size at REORDER_DEPTH 10, corrected after the first synthesis from the first
# estimate of about 32,000 cells
cells = 48000

# the kit's corners, slow at 1.08 V and 125 C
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

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# periods by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.51

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 25.0

[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0

# uncertainty, hold then setup, in every mode
[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
uncertainty_ns = [0.05, 0.75]

# test ports in every mode, at the 25 MHz shift clock
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# functional port budgets
[[timing.port]]
name = ["tdc_valid", "tdc_code", "epoch"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["tag_valid", "tag_time", "tag_channel", "tag_flag"]
modes = ["func"]
output_ns = [0.0, 4.25]

[[timing.port]]
name = ["tag_ready"]
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 11.0]

# functional ports while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# sustained hit rate and merge rate of the workload run
[[goal]]
figure = "bench_sustained_mhits_per_s"
min = 100.0

[[goal]]
figure = "bench_merge_mtags_per_s"
min = 117.5

# outline of the single-port lookup derivative: the cost-reduced variant's area, 2:1
[[goal]]
figure = "die_area_um2"
max = 2200000.0
