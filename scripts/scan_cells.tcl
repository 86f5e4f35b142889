# The kit's models name RVT cells only and define their primitives in every file. The netlist
# also holds LVT and SLVT cells of the same function, so each model is written once a flavor
# and the primitives once.
lassign $argv model_dir output

set primitives {}
set modules {}
foreach path [lsort [glob $model_dir/asap7sc7p5t_*_RVT_*.v]] {
  set stream [open $path]
  set text [read $stream]
  close $stream
  foreach primitive [regexp -all -inline -lineanchor {^primitive\s.*?^endprimitive} $text] {
    regexp {^primitive\s+(\w+)} $primitive -> name
    dict set primitives $name $primitive
  }
  regsub -all -lineanchor {^primitive\s.*?^endprimitive\n?} $text {} text
  append modules $text \n
}

set stream [open $output w]
puts $stream [join [dict values $primitives] \n]
foreach flavor {R L SL} {
  puts $stream [regsub -all {_ASAP7_75t_R\M} $modules _ASAP7_75t_$flavor]
}
close $stream
