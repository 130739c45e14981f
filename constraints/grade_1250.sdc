# Core clock of the 1.25 GHz grade (ps). constraints/func.sdc is read after it.
set ::core_period 800.0
