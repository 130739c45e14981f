# Clock wire estimate
# Clock nets route on M4 to M7 with a non-default rule at the root; M5's resistance (19 ohm/um)
# stands for them, where the kit's average (51 ohm/um) would overstate every trunk.
set_wire_rc -clock -layer M5
