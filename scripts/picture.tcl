# Layout picture of a level

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)

# Signal wires, fill cells and the top's M7 to M9 straps hide the
# floorplan at this size, so the picture shows the cells, the clock and the
# lower supply wires and the macros. It is kept narrow, since dense layout
# compresses poorly.
set options {}
foreach control {Nets/Signal {Instances/Physical/Fill cell} Layers/M7 Layers/V7 Layers/M8 Layers/V8 Layers/M9 Layers/V9} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width $::env(WIDTH) $::env(IMAGE)
