# Functional mode of the wide derivative: the 1.125 GHz grade's clocks,
# budgets and exceptions, unchanged.
source [file join [file dirname [info script]] gpm_refine_func.sdc]
