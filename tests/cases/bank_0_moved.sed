# Bad input for make stage-compare: the floorplan DEF with bank 0 moved east by one site.
s/^\(    - g_bank\\\[0\\\]\.u_sram\.u_ram fakeram_256x128 + FIXED ( \)27540 30240 )/\127594 30240 )/
