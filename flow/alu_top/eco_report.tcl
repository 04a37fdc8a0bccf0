# Top ECO: the stage's report, in a session of its own
# Reads the stage's result (5_eco.odb and its extraction, a copy of the last
# round's) at the repair corners, reports slack and the clock arrivals, and
# writes reports/5_eco.txt from the figures of the main round and of each
# touch-up round that ran (ECO_TOUCH_ROUNDS; 5_eco_main.txt,
# 5_eco_touch_up_k.txt).

source flow/common/config.tcl
source flow/$block/setup.tcl
source flow/common/corners.tcl
set_thread_count $threads
set reports $build_dir/reports

read_corners $repair_corners
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
set early_spef $build_dir/5_eco.spef
source flow/$block/parasitics.tcl
read_sdc $sdc_file
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_eco.spef
}
source flow/alu_top/eco_common.tcl
report_corner_slack $repair_corners $reports/5_eco_slack.txt
report_clock_arrivals $repair_corners $reports/5_eco_clock_tree.txt

set channel [open $reports/5_eco.txt w]
puts $channel [file_text $reports/5_eco_main.txt]
puts $channel "touch_up_rounds $::env(ECO_TOUCH_ROUNDS)"
for {set round 1} {$round <= $::env(ECO_TOUCH_ROUNDS)} {incr round} {
  foreach {key value} [file_text $reports/5_eco_touch_up_$round.txt] {
    puts $channel "$key $value"
  }
}
close $channel
foreach file {5_eco_slack 5_eco_clock_tree 5_eco} {
  puts "eco: [string trim [exec cat $reports/$file.txt]]"
}
