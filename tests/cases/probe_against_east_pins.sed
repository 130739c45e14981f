# Bad input for the east pin check: the wide layout's probe SRAM in the south-east corner, flush
# with the core's east edge, where the tall layout keeps it and the lowest engine pins face it.
s/^\(    - u_probe_table\.u_ram fakeram7_128x64 + FIXED ( \)[0-9]* [0-9]* )/\1208440 2160 )/
