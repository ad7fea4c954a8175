kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at 1.0 GHz: the 850 MHz estimates of 4.0 and 2.5 mW scaled with
# the clock frequency. The 256x256 is estimated by a fixed part and a part per
# bit of word width fitted to those two, 1.0 mW and 23.4 uW a bit, so 7.0 mW
# at 850 MHz. Power, and the drop with it, is taken over the sustained phase
# of the workload run at 0.998 ns, less a microsecond at each end.
[power]
macro_mw = { fakeram7_256x256 = 8.235, fakeram_256x128 = 4.706, fakeram_256x64 = 2.942 }
from_ns = 9700
to_ns = 17700

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORTS
# The north and south budgets keep the share of the period that they have at
# 850 MHz (470 and 530 ps of 1.176 ns), rounded up.
[[timing.port]]
name = ["work_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
against = "mean"

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]
against = "mean"

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_cycles_per_read_beat"
max = 1.0

[[goal]]
figure = "bench_cycles_per_work_item"
max = 2.0

[[goal]]
figure = "bench_max_unblock_latency_cycles"
max = 15

# OUTLINE OF THE SLOT, KEPT
# The derivative drops into the slot of releases 1.1 to 2.2.1: die 399.44 x
# 99.63 um, core 395.118 x 95.31 um.
[[goal]]
figure = "die_area_um2"
min = 39790
max = 39800

[[goal]]
figure = "die_width_um"
min = 399.43
max = 399.45

[[goal]]
figure = "die_height_um"
min = 99.62
max = 99.64

[[goal]]
figure = "core_width_um"
min = 395.11
max = 395.13

[[goal]]
figure = "core_height_um"
min = 95.30
max = 95.32

# CLOCK ARRIVAL MATCHED TO THE SPINE
# The spine matched to release 1.1 (299.7 ps mean arrival at SS) still fits
# within 15 ps.
[[goal]]
figure = "clock_latency_ns"
min = 0.285
max = 0.315

# POWER
# Each SRAM counts once, at its estimate: 3 x 8.235 + 3 x 2.942 mW, or
# 33.531 mW, against 48.244 mW for the 14 macros of release 2.2.1. The
# sign-off books the switching of the read-data nets that a macro drives to
# the macro as well (0.20 mW on release 2.1 over the window), so the bound
# allows 0.5 mW for those nets. Six views that still carried the kit's power
# would add at least their leakage, 0.77 mW.
[[goal]]
figure = "macro_power_mw"
max = 34.05

# Standard-cell power over the window, held at the bound of release 2.2.1
# (75% of release 2.0's 17.35 mW) on the same window and bench.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 13.0
