# Synthesis of one level at the slow corner

set design $::env(DESIGN)
set out $::env(OUT)
file mkdir $out
set_thread_count 8

# libraries, slow corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {SIMPLE AO OA INVBUF} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {SIMPLE AO OA INVBUF} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib.gz]
}
foreach lib [split [string trim [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]]] {
  if {$lib ne ""} { read_liberty $lib }
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Cells barred by the platform, and every flop but DFFHQNx1, whose scan
# twin SDFHx1 replaces it after the floorplan. Sequential cells come from
# the LVT library alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_dont_use {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# For the cell count of each unit, every module is kept. The logic is still
# optimized across their borders and only then grouped into the modules,
# so the cells are those of the flat run.
if {[info exists ::env(KEEP_UNITS)] && $::env(KEEP_UNITS)} {
  set_keep_hierarchy -all -across
}

# sources
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set rtl_options {}
foreach box $blackboxes { lappend rtl_options -blackbox $box }
# Values that the RTL leaves open (reads past the end of an array) are
# fixed when the design is read, and synthesis leaves out the rewrites that
# the equivalence check cannot follow.
read_rtl -top $design -undefined fixed {*}$rtl_options {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC)

# instantiated clock gates stay, also those that are always open
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# share by which the leakiest Vt twin of a cell counts as larger
if {[info exists ::env(LEAK_PRICE)]} {
  set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]
}

synthesize -provable -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist $out/$design.v
