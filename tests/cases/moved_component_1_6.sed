# Bad input for make stage-table: release 1.6's final DEF with one decap cell moved by one site.
s/^\(    - FILLER_0_2405 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( \)130950 1080 )/\1131004 1080 )/
