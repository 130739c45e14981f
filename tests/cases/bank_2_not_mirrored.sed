# Bad input for the floorplan check: bank 2, the west bank of pair 1, is placed without its
# mirror.
/g_bank\\\[2\\\]\.u_sram\.u_ram fakeram_256x128 / s/ FN ;$/ N ;/
