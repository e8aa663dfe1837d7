# Speed grade of 125 MHz: clk at 8.0 ns
# Read ahead of each mode's constraints. Crossings and reset release are
# bounded by one core period in both modes.
set ::core_period 8.0
set ::core_setup_uncertainty 0.24
set ::core_bound 8.0
