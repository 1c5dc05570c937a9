# PLACED DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(KARIBA_ROOT)/flow/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SLOW CORNER TIMING
# Only the slow Liberty is read, so every figure below is the slow corner's.
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach clock {clk_core clk_io spi_sck} {
  report_checks -path_delay max -to [all_registers -clock $clock -data_pins] -format full_clock_expanded \
    -fields {slew cap input fanout} -digits 3 >> $report
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report

# AREA AND UTILISATION
report_design_area >> $report
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isSequential]} {
    incr flops
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set out [open $report a]
puts $out [format "core %.2f x %.2f um, die %.2f x %.2f um" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $out [format "standard cells %d, area %.0f um2, sequential %d" $cells $cell_area $flops]
close $out
puts [exec tail -3 $report]

# LAYOUT PICTURE
set shapes [open $::env(REPORTS_DIR)/3_place_shapes.txt w]
proc box_line {kind box} {
  return [format "%s %.2f %.2f %.2f %.2f" $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $shapes [box_line die $die]
puts $shapes [box_line core $core]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $shapes [box_line macro [$inst getBBox]]
  } elseif {[$master isPad] || [string match sg13g2_IOPad* [$master getName]]} {
    puts $shapes [box_line pad [$inst getBBox]]
  } elseif {[$master isCore]} {
    puts $shapes [box_line [expr {[$master isSequential] ? "flop" : "cell"}] [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  puts $shapes [box_line keepout [$blockage getBBox]]
}
close $shapes
exec $::env(PYTHON_EXE) $::env(KARIBA_ROOT)/flow/scripts/layout_image.py \
  $::env(REPORTS_DIR)/3_place_shapes.txt $::env(REPORTS_DIR)/3_place.png >@stdout 2>@stderr
