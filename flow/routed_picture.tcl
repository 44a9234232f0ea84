foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# LAYOUT
# Supply straps cover the signal wires at this scale and are left out, as are fill cells.
set layout {}
lappend layout -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend layout -display_option {{Instances/Physical/Fill cell} false} -display_option {Instances/Physical/Welltap false}
save_image -width 1000 {*}$layout $::env(IMAGE)
