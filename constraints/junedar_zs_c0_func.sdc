# B0 CONSTRAINTS
# C0 keeps B0's margins, budgets and exceptions, read from B0's own file so that the steppings keep
# one source.
source [file join [file dirname [info script]] junedar_zs_b0_func.sdc]
