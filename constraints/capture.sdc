# Lenana-TXF test capture mode, in ps and fF

# Capture runs on the shift clocks and budgets with scan_en low, so every scan flop takes D and the
# configuration domain, clocked from core_clk through the test clock mux, meets the core domain on one clock.
# The sign-off command judges the functional and shift modes only, so this mode is timed by our own report.
source [file join [file dirname [file normalize [info script]]] shift.sdc]
set_case_analysis 0 [get_ports scan_en]
