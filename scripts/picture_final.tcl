source [file join [file dirname [file normalize [info script]]] .. flow util.tcl]

read_lef $::env(TECH_LEF)
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $results/6_final.def

# routed layout without fill and supply nets, small enough for the documents
set quiet [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false}]
save_image -width 1200 {*}$quiet $results/final.png
