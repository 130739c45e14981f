# Bad input for the spares check: the first spare clock gate whose enable is on its tie-low gets the
# enable net moved to its tie-high, with no used flop behind it
0,/( spare_clock_gate_[0-9]*_tielo L )/ s/( \(spare_clock_gate_[0-9]*\)_tielo L )/( \1_tiehi H )/
