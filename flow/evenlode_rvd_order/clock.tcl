# Release 1.5: the tree and repair settings of release 1.4.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd_recovery clock.tcl]

# Threshold recovery on the routed database as well. R32 kept 10,671 SLVT cells, twice 1.4's,
# because the recovery on global routes gave back its first band, and its leakage ended 0.010 mW
# over the goal. The floor is 20 ps by the router's extraction, which read the worst setup path
# 8.7 ps below sign-off on R32. Each band may lower the worst setup slack, which lies under the
# floor, by 0.5 ps, since any swap near that path moves it by a fraction of a picosecond and would
# otherwise give the band back.
dict set recovery_floors 6_final 20.0
set recovery_tolerances {6_final 0.5}
