read_slang rvd_reorder_pkg.sv rvd_demosaic_pkg.sv rvd_demosaic_core.sv --top rvd_demosaic_core
rename rvd_demosaic_core gold
design -stash gold

read_slang rvd_reorder_pkg.sv rvd_demosaic_pkg.sv rvd_demosaic_core_mutant.sv --top rvd_demosaic_core_mutant
rename rvd_demosaic_core_mutant gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc
opt_clean

# every register and port outside the reach of write5
equiv_make -blacklist write_cone.txt gold gate equiv
hierarchy -top equiv

# the unit's other outputs, and the registers that the miter takes as equal
select -assert-min 1 w:push %ci1 t:$equiv %i
select -assert-min 1 w:push_data %ci1 t:$equiv %i
select -assert-min 1 w:push_last %ci1 t:$equiv %i
select -assert-min 1 w:push_user %ci1 t:$equiv %i
select -assert-min 1 w:delay %ci1 t:$equiv %i
select -assert-min 1 w:write_bottom5 %ci1 t:$equiv %i
select -assert-min 1 w:write_column5 %ci1 t:$equiv %i
select -assert-min 1 w:write_segment5 %ci1 t:$equiv %i
select -assert-min 1 w:next_even %ci1 t:$equiv %i
select -assert-min 1 w:next_odd %ci1 t:$equiv %i

equiv_simple -seq 2
equiv_induct -seq 1
equiv_status -assert
