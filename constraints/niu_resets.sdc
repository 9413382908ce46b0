# Reset and test-mode inputs in functional and memory-test modes
#
# The three resets are asynchronous at the pins. Each reaches its own
# synchronizer and the test-mode bypass behind it, so each is bounded like a
# crossing by its own clock's period and has no hold check. The tck
# synchronizer's clear also drops the memory-test request on its way into the
# clk request synchronizer, which is a crossing, and nothing else in clk.

# rst_n into the clk reset synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# No hold check on an asynchronous reset input (rst_n).
set_false_path -hold -from [get_ports rst_n]

# presetn into the pclk reset synchronizer
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
# No hold check on an asynchronous reset input (presetn).
set_false_path -hold -from [get_ports presetn]

# trst_n into the tck reset synchronizer
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tck_period
# No hold check on an asynchronous reset input (trst_n).
set_false_path -hold -from [get_ports trst_n]
