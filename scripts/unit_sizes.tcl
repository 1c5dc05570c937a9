# LIBRARIES
set pdk_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty_files [list \
  $pdk_libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $pdk_libs/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $pdk_libs/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $pdk_libs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use_args -dont_use $cell
}
yosys read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty_files

# RTL
# Packages go first, kariba_pkg ahead of the others, as the flow reads them.
set rtl $::env(KARIBA_ROOT)/rtl
set packages [concat $rtl/kariba_pkg.sv [lsearch -all -inline -not [lsort [glob $rtl/*_pkg.sv]] $rtl/kariba_pkg.sv]]
set sources [lsearch -all -inline -not -glob [lsort [glob $rtl/*.sv]] *_pkg.sv]
yosys read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top kariba_bf \
  {*}$packages {*}$sources
yosys setattr -unset init
yosys hierarchy -check -top kariba_bf

# KEPT UNITS
yosys setattr -set keep 1 */t:sg13g2_IOPad*
foreach module $::env(UNIT_MODULES) {
  yosys setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# SYNTHESIS
# The steps and options follow the flow's synthesis with ABC_AREA = 1, except that the units keep
# their boundaries, which costs some optimisation across them.
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys synth -flatten -run :fine -extra-map $extra_map
yosys synth -top kariba_bf -run fine: -extra-map $extra_map
yosys chformal -remove
yosys delete t:\$print
yosys opt -purge
yosys techmap -map $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v
yosys dfflibmap {*}$liberty_args {*}$dont_use_args
yosys opt
yosys setundef -zero

set constraints $::env(UNIT_SIZES_WORK)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $handle
yosys abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D 8510
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys insbuf -buf sg13g2_buf_1 A X

# REPORT
yosys check -assert -mapped
yosys tee -q -o $::env(UNIT_SIZES_WORK)/stat.json stat -json {*}$liberty_args
yosys tee -o $::env(UNIT_SIZES_WORK)/stat.txt stat {*}$liberty_args
