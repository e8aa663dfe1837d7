# Layout settings of ECO 2, read after the release's own (LAYOUT_SETTINGS)

# Timing of the final layout, in ECO 2's modes
set timing_modes {func constraints/eco2_func.sdc shift constraints/eco2_shift.sdc}

# Fill
# Fill keeps clock_fill_margin more from clock wires than from other metal, as
# in the release. The nets of every setup path under fill_slack_guard at slow,
# in either mode, get the same spacing on their own layer and on the routing
# layers next to it.
set clock_fill_margin 0.5
# Largest setup loss to grounded fill on release 2.1 (0.46 ns, APB read path
# into u_regs.read_data[15], both modes), plus 0.2 ns for the new wires that
# the patch drives from drive-1 spare cells, whose loss was never measured.
set fill_slack_guard 0.66
