# Bad input for make release-1.0: release 1.0's final DEF with one filler cell moved by one site.
s/^\(    - FILLER_0_1006 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( \)55404 1080 )/\155512 1080 )/
