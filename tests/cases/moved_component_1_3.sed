# Bad input for make release-1.3: release 1.3's final DEF with one decap cell moved by one site.
s/^\(    - FILLER_0_1014 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( \)55836 1080 )/\155890 1080 )/
