# Top ECO: the touch-up rounds after the main round
# Sourced by eco.tcl. The touch-up rounds' files (eco_touch_up*.tcl) are not
# part of the key of the main round's database (flow/common/stamp.tcl), so a
# change here runs the touch-up rounds again on the main round's result.
# Touch-up rounds: each reads the result of the one before, extracted, and
# they repeat, up to eco_touch_up_rounds, while a round has repaired and
# routed. Each round times the nets that it changes on the global routes of
# the incremental route and every other net on the extraction
# (eco_touch_up.tcl), puts delay cells beside their loads and gives the
# tiles' clock pins buffers of their own (eco_touch_up_mends.tcl); the
# second round mends on the extraction what the first one's estimates
# missed.
set eco_touch_up_rounds 2
proc eco_after_main {} {
  # The touch-up rounds' repairs, their detailed routes, and the report
  foreach file [glob -nocomplain $::reports/5_eco_touch_up_*.txt] {
    file delete -force $file
  }
  set last 5_eco_main
  set rounds 0
  for {set round 1} {$round <= $::eco_touch_up_rounds} {incr round} {
    set status_file $::reports/5_eco_touch_up_$round.txt
    set ::env(ECO_TOUCH_ROUND) $round
    eco_session flow/alu_top/eco_touch_up.tcl
    set status [file_text $status_file]
    set stem 5_eco_touch_$round
    if {[lindex $status 1] eq "routing"} {
      if {[catch {eco_route_session touch_up_$round $stem} figures]} {
        puts "eco: TOUCH-UP ROUND $round FAILED in its detailed route, $last stands: $figures"
        eco_copy_result $last $stem
        set status [list touch_up_$round "failed: [string map {"\n" " "} $figures]" {*}[lrange $status 2 end]]
      } else {
        lassign $figures violations antennas
        set status [list touch_up_$round done {*}[lrange $status 2 end] \
          touch_up_${round}_router_violations $violations touch_up_${round}_antenna_violations $antennas]
      }
      set channel [open $status_file w]
      puts $channel $status
      close $channel
    }
    set rounds $round
    set last $stem
    if {[lindex $status 1] ne "done"} {
      break
    }
  }
  eco_copy_result $last 5_eco
  set ::env(ECO_TOUCH_ROUNDS) $rounds
  eco_session flow/alu_top/eco_report.tcl
}
