# Bad input for the spares check: every cell of cluster spare_05 is moved 300 um north-east of the
# die, far from any functional cell
/^COMPONENTS/,/^END COMPONENTS/ s/^\( *- spare_05_[a-z0-9_]* [^ ]* .*+ \(PLACED\|FIXED\) \)( [-0-9]* [-0-9]* )/\1( 450000 520000 )/
