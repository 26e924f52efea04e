# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_link -period 20.0 [get_ports clk_link]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional operation and BIST run with the test pins low. The clock muxes then pass clk_link and spi_sck.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# SCAN DATA
# Setup at SCD is not checked between flops of one clock, because scan_en holds every SCE low in this mode and
# SCD is never captured. A chain's step between clocks, through its lock-up latch, keeps the crossing bound below.
# Hold stays checked, so the shift paths get their hold buffers from the functional repair. The synthesized
# netlist has no scan flops yet, so the list can be empty.
set scan_data [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data] > 0} {
  foreach clock {clk_core clk_link spi_sck} {
    set_false_path -setup -from [get_clocks $clock] -through $scan_data -to [get_clocks $clock]
  }
}

set scan_inputs [get_ports {smp_data[*]}]
set chain_heads {}
foreach pin [get_fanout -from $scan_inputs -endpoints_only] {
  if {[string match */SCD [get_full_name $pin]]} {
    lappend chain_heads $pin
  }
}
# The scan inputs are link inputs, timed against clk_link. A chain whose first flop is a clk_core or spi_sck flop
# therefore starts with a crossing from the pad, which the crossing bounds below would hold to 8 ns from the
# clk_link edge, 2 ns less than the input delay. These paths are never captured in this mode, but they stay
# bounded: the input delay of 10 ns plus the 8 ns of the crossing bounds, which keeps the wire from the pad to the
# chain head as short as any crossing. A chain that starts on a clk_link flop falls under the scan-data exception
# above, as a step within one clock. These paths exist only once the chains are stitched, so the bound is made only when they are found.
if {[llength $chain_heads] > 0} {
  set_max_delay 18.0 -ignore_clock_latency -from $scan_inputs -through $chain_heads \
    -to [get_clocks {clk_core spi_sck}]
}

# BOARD
# Every input enters through a pad, so the board's edge is given at the pad pin.
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]
set_max_fanout 8 [current_design]

# SAMPLE LINK
set link_inputs [get_ports {smp_data[*] smp_valid smp_frame}]
set_input_delay -clock clk_link -max 10.0 $link_inputs
set_input_delay -clock clk_link -min 2.0 $link_inputs

# SOFT DECISIONS
set link_outputs [get_ports {sd_data[*] sd_valid}]
set_output_delay -clock clk_link -max 8.0 $link_outputs
set_output_delay -clock clk_link -min 0.0 $link_outputs

# SPI
# spi_cs_n also clears the SPI flops, so its input delay times their recovery and removal against spi_sck.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -max 40.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# ASYNCHRONOUS INPUTS
# rst_n and bist_start only reach synchronizers. The bound keeps their wires short and the hold check has no meaning.
set async_inputs [get_ports {rst_n bist_start}]
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# STATUS OUTPUTS
# irq, bist_done and bist_fail are levels that the host polls with no clock of ours. The bound keeps them prompt.
set status_outputs [get_ports {irq bist_done bist_fail}]
set_max_delay 12.0 -ignore_clock_latency -to $status_outputs
set_false_path -hold -to $status_outputs

# LINK CROSSINGS
# Gray pointers, FIFO words, the overflow handshake and the link reset holds are bounded below one core period,
# so the bits of a pointer reach their synchronizers within one code of each other.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

# SPI CROSSINGS
# The request flags, the held address and data, the read-ready flag and the read data are bounded below one
# core period, so a held word settles before the synchronized flag that qualifies it.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]
