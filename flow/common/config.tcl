# Platform and common settings

# Block, build folder and threads
set block $::env(BLOCK)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# ASAP7 platform as installed
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270

# Vt flavours by their tag in file and cell names
set vt_tags [dict create LVT L RVT R SLVT SL]

# Read a setting from the environment, else take the default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend ::settings_read $name $::env($name)
    return $::env($name)
  }
  return $default
}

# Liberty files of one corner (SS, TT or FF) for the Vt flavours named
proc liberty_files {corner vts} {
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Cell LEFs of the Vt flavours named
proc cell_lefs {vts} {
  set files {}
  foreach vt $vts {
    lappend files $::platform_dir/lef/asap7sc7p5t_28_[dict get $::vt_tags $vt]_1x_220121a.lef
  }
  return $files
}

# Cell name of a flavour: cell_name BUFx4 LVT gives BUFx4_ASAP7_75t_L
proc cell_name {base vt} {
  return ${base}_ASAP7_75t_[dict get $::vt_tags $vt]
}

# Technology, cell and macro LEFs (OpenROAD)
proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef [cell_lefs $::vt_flavours] {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# Liberty of one corner for cells and macros (OpenROAD)
proc read_libraries {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [liberty_files $corner $::vt_flavours] {
    read_liberty $lib
  }
  foreach lib [dict get $::macro_libs $corner] {
    read_liberty $lib
  }
}
