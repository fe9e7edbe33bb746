# Test inputs in functional mode

# Hold the test enables low
# scan_en and scan_mode are low whenever the block runs its function. The
# flow's functional SDC leaves them free, so that the resizer repairs hold
# on the shift paths; sign-off reads this file after it for the func mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
