# Synthesis

yosys -import
source flow/common/config.tcl
source flow/$block/setup.tcl

file mkdir $build_dir/reports $build_dir/lib

# Unpack the slow-corner Liberty for ABC
set libs {}
foreach file [liberty_files SS $vt_flavours] {
  set plain $build_dir/lib/[file rootname [file tail $file]].lib
  if {[file extension $file] eq ".gz"} {
    exec gzip -dc $file > $plain
  } else {
    file copy -force $file $plain
  }
  lappend libs $plain
}
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes, then the RTL
foreach lib [concat $libs [dict get $macro_libs SS]] {
  read_liberty -lib -overwrite $lib
}
set slang_args [list -D SYNTHESIS --top $top_module --threads $threads]
dict for {name value} $top_parameters {
  lappend slang_args -G $name=$value
}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top_module

# Map generic logic, without the platform's adder cells
synth -top $top_module -flatten -noabc {*}$synth_args
opt -purge

# Name every flop after its register
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops to the first Vt's scan-twin flops
set seq_lib [lsearch -inline -glob $libs *SEQ_[lindex $vt_flavours 0]_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic for delay at the slow corner with ABC's classic mapper, after
# balancing, then buffer and size against the same target
setundef -zero
set constr $build_dir/lib/abc.constr
set channel [open $constr w]
puts $channel "set_driving_cell [cell_name BUFx2 [lindex $vt_flavours 0]]"
puts $channel "set_load 3.9"
close $channel
set abc_script $build_dir/lib/abc.script
set channel [open $abc_script w]
puts $channel [join [list strash dc2 balance "dch -f" "map -D $abc_delay" topo "buffer -p" \
  "upsize -D $abc_delay" "dnsize -D $abc_delay" "stime -p"] "\n"]
close $channel
abc -D $abc_delay -constr $constr -script $abc_script {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
set primary [lindex $vt_flavours 0]
hilomap -singleton -hicell [cell_name TIEHIx1 $primary] H -locell [cell_name TIELOx1 $primary] L
insbuf -buf [cell_name BUFx2 $primary] A Y

# Report and write
tee -o $build_dir/reports/synth_check.txt check -mapped -assert
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
