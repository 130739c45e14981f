# Bad input for the macro overlap check: bank 4 of the wide layout two sites west of its place, so
# that its back overlaps bank 3's by 0.034 um.
s/^\(    - g_bank\\\[4\\\]\.u_sram\.u_ram fakeram_256x128 + FIXED ( \)116154 30240 )/\1116046 30240 )/
