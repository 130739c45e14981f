# Core clock of the 1.0625 GHz grade, the statement's (ps). constraints/func.sdc is read after it.
set ::core_period 941.176
