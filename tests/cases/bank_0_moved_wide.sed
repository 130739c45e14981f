# Bad input for make stage-compare OUTLINE=wide: the wide floorplan DEF with bank 0 moved east by one site.
s/^\(    - g_bank\\\[0\\\]\.u_sram\.u_ram fakeram_256x128 + FIXED ( \)21114 30240 )/\121168 30240 )/
