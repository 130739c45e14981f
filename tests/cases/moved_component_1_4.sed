# Bad input for make release-1.4 and release-1.5: their final DEFs with one decap cell moved by one site.
s/^\(    - FILLER_0_1356 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( \)74304 1080 )/\174358 1080 )/
