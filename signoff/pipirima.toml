include = "signoff/pipirima.limits.toml"
design = "design.json"
patience = 6

[vars]
layout = "build/flow/6_final"  # -D layout=... checks crossings and structure on an earlier database
activity = "workload"          # -D activity=bist judges power and IR in BIST activity
activity_mode = "func"         # with -D activity_mode=bist for that run

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/pipirima/base/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# DECKS
# The kit's extra rules ran for over four hours on this die and had not ended. A release of over 10,000 cells
# leaves them out as well, so every run does.
[decks]
extra_rules = false

# MACROS
# The model wraps the kit's behavioural core, so that a bench run can give one macro a memory fault.
# Without the fault plusargs it behaves as the kit's functional model.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/sram_fault_model.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# SCAN SHIFT PORTS
[[timing.port]]
name = ["smp_data*", "smp_valid", "smp_frame", "spi_cs_n", "spi_mosi", "bist_start"]
modes = ["shift"]
input_ns = [2.0, 10.0]         # tester drive against clk_core at 25 MHz

[[timing.port]]
name = ["sd_data*", "sd_valid", "spi_miso", "irq", "bist_done", "bist_fail"]
modes = ["shift"]
output_ns = [0.0, 10.0]        # tester strobe against clk_core at 25 MHz

# BOARD LOAD ON THE OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_sd_data_*/pad", "u_pad_sd_valid/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "The 10 pF board load is above the max_capacitance of sg13g2_IOPadOut16mA (2.1 pF slow, 4.2 pF typical, 6.5 pF fast), while its delay tables reach 15 pF, so the pad pin is held to its tables."

[[timing.macro_pin]]
name = ["u_core/u_*/u_macro/A_DOUT*"]
reason = "The kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in picofarad units, which no load meets; its delay tables reach 0.064 pF, so the pin is held to its tables."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_rx_fifo.wr_gray", "u_core/u_rx_fifo.wr_count", "u_core/u_rx_fifo.rd_gray",
        "u_core/u_tx_fifo.wr_gray", "u_core/u_tx_fifo.wr_count", "u_core/u_tx_fifo.rd_gray"]
reason = "Gray pointers of both FIFOs into two-flop synchronizers. Synthesis shares the top Gray bit with the top bit of the write count."

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_spi_slave.addr_done", "u_core/u_spi_slave.data_done"]
reason = "The address-complete and data-complete flags are levels that spi_cs_n clears, synchronized into clk_core."

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_csr/rd_ready"]
reason = "The read-ready flag is synchronized by spi_sck during the turnaround byte, and spi_cs_n clears that synchronizer with the rest of the SPI slave."

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_link_rx.overflow_request", "u_core/u_csr/rx_overflow_ack"]
reason = "Receive-overflow request and acknowledge are levels of a four-phase handshake, each behind a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "An asynchronous pin, synchronized into clk_core before its edge starts a BIST pass."

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_clk_rst.fifo_link_hold", "u_core/u_clk_rst.fifo_link_held"]
reason = "The FIFO hold enters the link domain through a two-flop synchronizer and is applied there by a flop on a clk_link edge. The link halves' held state returns to the core through another two-flop synchronizer before the core halves are reset."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n reaches the core and link reset synchronizers, which assert at once and release through their two flops."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
modes = ["func", "bist"]
reason = "spi_cs_n clears every SPI flop through its asynchronous reset and is timed by recovery and removal against spi_sck from its input delay. The host keeps it high for 200 ns between transfers and low for 100 ns after the last spi_sck edge."

[[crossing]]
scheme = "qualified"
from = ["u_core/u_rx_fifo.g_word*", "u_core/u_tx_fifo.g_word*"]
reason = "FIFO words are written before the Gray pointer shows them. The head register is their only reader, and its clock gate opens on the synchronized write pointer."

[[crossing]]
scheme = "qualified"
from = ["u_core/u_spi_slave.addr", "u_core/u_spi_slave.rw", "u_core/u_spi_slave.wdata"]
reason = "Address, direction and write data are held until spi_cs_n rises. The core takes them through clock gates opened by the rising edges of the synchronized address and data flags."

[[crossing]]
scheme = "qualified"
from = ["u_core/u_csr/rd_data"]
reason = "Read data are held from the read until the next one. The SPI slave loads them only when the synchronized read-ready flag is high."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan replacement, stitching and lock-up latches come after synthesis. With scan_en and test_mode low every flop takes its functional input and the clock muxes and reset bypasses follow the RTL."

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "Lock-up latches between clock trees on the scan chains. They are open while the launching clock is low, and their reset is tied high."

# BIST WITH FAULTY MACROS
# design.json already lists twelve runs, the most that a bench may have.
[[extra_bench]]
top = "pipirima_tb"
files = ["tb/pipirima_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault +sram_fault=stuck1 +fault_macro=u_corr1 +fault_address=1A5 +fault_bit=37",
            "+test=bist_fault +sram_fault=transition +fault_macro=u_ring2 +fault_address=1FF +fault_bit=0",
            "+test=bist_fault +sram_fault=coupling +fault_macro=u_dint0 +fault_address=100 +fault_bit=63"]

# POWER
[power]
workload = "test=$activity"
mode = "$activity_mode"
