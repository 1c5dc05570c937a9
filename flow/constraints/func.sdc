# bist_mode is not held: its rising edge starts a BIST run at any time, through a synchroniser.
set test_pins {test_mode 0 scan_en 0}
set bound_options -ignore_clock_latency
source flow/constraints/kariba_bf.sdc
