set test_pins {test_mode 0 scan_en 0 bist_mode 0}
set bound_options -ignore_clock_latency
source flow/constraints/kariba_bf.sdc
