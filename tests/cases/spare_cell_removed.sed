# Bad input for the spares check: the XOR2 of cluster spare_05 is deleted from the components,
# as the scan ordering step would delete an unloaded cell
/^COMPONENTS/,/^END COMPONENTS/ { /^ *- spare_05_xor2 /d }
