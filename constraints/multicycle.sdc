# Two-cycle reads of the 512-word memories, read after a mode's constraints

# The 512-word macros give their read data more than 6.4 ns after the clock
# at slow, so each of their reads is taken two edges after the access. A macro
# has one clock-to-A_DOUT arc for every access, so these exceptions hold only
# while the schedule leaves the edge between read and capture free of any
# access to that macro. Every A_DOUT bit ends at its unit's read data
# registers and nowhere else, so the exceptions are given through the pins.

# Correlator delay memories
set correlator_data [get_pins {u_freq_loop.u_cor_sram0.u_macro/A_DOUT* u_freq_loop.u_cor_sram1.u_macro/A_DOUT*}]

# Read at the end of slot 1 and taken into delayed0 and delayed1 at the end
# of slot 3, with the write. Slot 2 makes no access.
set_multicycle_path 2 -setup -through $correlator_data

# Hold stays at the read edge, as for a one-cycle path, because the registers
# must not take data launched by the read at that same edge.
set_multicycle_path 1 -hold -through $correlator_data

# Capture memories
set capture_data [get_pins {u_capture.u_cap_sram0.u_macro/A_DOUT* u_capture.u_cap_sram1.u_macro/A_DOUT*}]

# A host read is taken into captured0 or captured1 at the second edge after
# its access. While capture runs, host reads keep out of slots 0 and 1, so a
# capture write is never between the two.
set_multicycle_path 2 -setup -through $capture_data

# Hold stays at the read edge, as for the correlator.
set_multicycle_path 1 -hold -through $capture_data
