# Seeded fault for the scan shift simulation: the scan enable of the vec_valid flop is tied
# low, so that flop loads its functional input and its chain loses the pattern.
/\\u_transpose_reader\.vec_valid\$_[A-Z0-9_]*_ /,/\.SE(/ s/\.SE([^)]*)/.SE(1'b0)/
