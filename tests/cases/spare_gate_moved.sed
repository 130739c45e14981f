# Deliberate bad input: release 1.5's final DEF with the spare NAND2 of the strobe rise one site to the east
/^    - spare_05_nand2_0 /s/( 81540 18630 )/( 81594 18630 )/
