# RESULTS
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok: $message"
}
proc finish {step} {
  if {$::failures} {
    puts "FAILED $step: $::failures"
    exit 1
  }
  puts "PASSED $step"
  exit 0
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}
proc readable {path} {
  if {![file readable $path]} {
    puts "FAIL: $path can't be read"
    exit 1
  }
  return $path
}

set design [setting VIEWS_DESIGN]
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref

# CORNERS
# Each corner names its standard-cell, I/O and SRAM views, as sign-off's corners do. The kit's SRAMs
# have no view at -40 C, so the fast corner takes their -55 C one.
set corner_views {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
proc read_corner {corner} {
  global kit
  if {![dict exists $::corner_views $corner]} {
    puts "FAIL: no Liberty views for the corner $corner"
    exit 1
  }
  lassign [dict get $::corner_views $corner] cells pads memories
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
  foreach macro [setting VIEWS_MACROS] {
    lappend files $kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
  foreach file $files {
    read_liberty [readable $file]
  }
}
