# Picture of a metal-only change: a DEF whose only wires are the changed
# nets', drawn on M2 to M4 over the cells of an area

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)

set options {}
foreach control {{Instances/Physical/Fill cell} Layers/M1 Layers/V1 Layers/V4 Layers/M5 Layers/V5 Layers/M6 Layers/V6
                 Layers/M7 Layers/V7 Layers/M8 Layers/V8 Layers/M9 Layers/V9} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -area $::env(AREA) -width $::env(WIDTH) $::env(IMAGE)
