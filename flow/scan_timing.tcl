# Scan enable in layout timing

# Free scan_en and drop the checks that start at it
# The functional SDC holds scan_en low, which also switches off the SI checks.
# Left free, the shift paths from each flop to the next SI pin are timed and
# get hold repair. Paths from the port itself are never timed at sign-off, so
# they are cut here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
