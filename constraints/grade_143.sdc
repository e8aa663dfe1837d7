# Speed grade of 142.9 MHz: clk at 7.0 ns
# Read ahead of each mode's constraints. Crossings and reset release are
# bounded by one core period in both modes.
set ::core_period 7.0
set ::core_setup_uncertainty 0.21
set ::core_bound 7.0
