# laypnr's own settings, read by every layout stage once the database is open

# Repair would also buffer resets, SRAM inputs and wires over the macros against crosstalk, which no limit asks for.
set_signoff_parts -noise_cures 0

# The tree builder takes latencies set on clock pins as skew to build, and removes them, only with this option.
set ::clock_tree_tool_options {-latency_as_skew}
