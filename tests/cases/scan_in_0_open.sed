# Bad input for the chain check: scan_in[0] loses its first load, so chain 0 is cut at its start
s/^\(    - scan_in\[0\] ( PIN scan_in\[0\] )\) ( [^)]* )/\1/
