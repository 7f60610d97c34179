# B0 CONSTRAINTS
# C0 keeps B0's margins and budgets in shift mode, read from B0's own file.
source [file join [file dirname [info script]] junedar_zs_b0_shift.sdc]
