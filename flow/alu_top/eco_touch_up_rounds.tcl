# Top ECO: the touch-up rounds after the main round
# Sourced by eco.tcl. The touch-up rounds' files (eco_touch_up*.tcl) are not
# part of the key of the main round's database (flow/common/stamp.tcl), so a
# change here runs the touch-up rounds again on the main round's result.
# Touch-up rounds: each reads the result of the one before, extracted, and
# they repeat, up to eco_touch_up_rounds, while a round has repaired and
# routed. The first round gives the main round's repeater trees their roots
# and moves the registers that drive them; the second splits the nets that
# the first round's slew repair left over the limit, and repairs the hold
# that its SRAM clock buffers cost, on its extraction (runs/032). A trial
# that timed every changed net on routes and placement, with two rounds,
# ended further from closure (runs/031, files in flow/alu_top/trials/).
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
