foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# LAYOUT
# Standard cells are under a pixel at this scale, so the picture shows their density
# around the macros and pins. Supply nets would hide it and are left out.
set layout {}
lappend layout -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend layout -display_option {Instances/Physical/Welltap false}
save_image -width 1000 {*}$layout -display_option {"Heat Maps/Placement Density" true} $::env(IMAGE)

# CONGESTION
# The wire-density estimate needs no routing, so it can be drawn from a placed DEF.
save_image -width 1000 {*}$layout -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} \
  [file rootname $::env(IMAGE)]-congestion.png
