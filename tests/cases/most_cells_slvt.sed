# Bad input for the SLVT share check: every LVT cell among the DEF's components becomes its
# SLVT twin.
/^COMPONENTS/,/^END COMPONENTS/ s/^\( *- [^ ]* [^ ]*_ASAP7_75t_\)L /\1SL /
