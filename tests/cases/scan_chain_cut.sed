# Seeded fault for the scan chain trace: the scan input of the vec_valid flop is tied low,
# which cuts its chain.
/\\u_transpose_reader\.vec_valid\$_[A-Z0-9_]*_ /,/\.SI(/ s/\.SI([^)]*)/.SI(1'b0)/
