# Layout picture of a level

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)

# Signal wires and fill cells hide the floorplan at this size, so the
# picture shows the cells, the clock and supply wires and the macros. It
# is kept narrow, since dense layout compresses poorly.
set options {}
foreach control {Nets/Signal {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width $::env(WIDTH) $::env(IMAGE)
