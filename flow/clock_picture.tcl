foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# CLOCK NETS
# Only the clock nets are drawn over the cells, so the trunk, the taps and the branches
# behind the gates stand out. Supplies, signal wires, logic, registers and fill are left
# out, and the clock cells stay.
set view {}
lappend view -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend view -display_option {Instances/StdCells/Combinational false} -display_option {Instances/StdCells/Sequential false}
lappend view -display_option {{Instances/Physical/Fill cell} false} -display_option {Instances/Physical/Welltap false}
save_image -width 2000 {*}$view $::env(IMAGE)
