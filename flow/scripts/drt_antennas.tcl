# ANTENNA REPAIR AFTER ROUTING
# Run C's detailed routes left 53 nets over the antenna ratio although global routing had none at a 30%
# margin, so diodes go in here and the router runs again on the nets they join. Run N's routing went
# from 64 nets to 4 and then 1, which two rounds left at a ratio of 300 (runs/run_n.rst), so the repair
# takes up to three rounds. A diode that cannot be legalised ends the repair with a warning instead of
# the stage, and the stage's own check_antennas report then lists what is left.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  utl::info FLW 941 "Antenna round $round: $violations nets over the ratio."
  if {!$violations} break
  if {[catch {repair_antennas -iterations 1} message]} {
    utl::warn FLW 940 "Antenna repair round $round stopped: $message"
    break
  }
  check_placement -verbose
  detailed_route {*}$::all_args
}
