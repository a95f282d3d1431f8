# Loads one level at one corner for the checks: LEVEL and CORNER from the environment, and DEF and SPEF to
# override the database. Without a routed database the clock-tree DEF is read with placement estimates.
source flow/settings.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)

# DATABASE
set folder build/$level/final
if {$level eq "pnc_top" && [info exists ::env(CHECK_TOP_FINAL)]} {
  set folder $::env(CHECK_TOP_FINAL)
}
set final $folder/final.def
if {[info exists ::env(DEF)]} {
  set def $::env(DEF)
} elseif {[file exists $final]} {
  set def $final
} else {
  set def build/$level/layout/cts.def
}
set spef ""
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
} elseif {$def eq $final} {
  set spef $folder/${level}_$corner.spef
}
foreach file [concat $def $spef] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
  read_lef $lef
}
if {$level eq "pnc_top"} {
  read_lef build/pnc_part/views/pnc_part.lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
if {$level eq "pnc_top"} {
  read_liberty build/pnc_part/views/pnc_part_$corner.lib
}
read_def $def

# CONSTRAINTS
# The tree is built, so port budgets count from the mean arrival of its registers
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# PARASITICS
source $rc_script
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set source "$def, $corner corner, $parasitics"
puts "LOADED $source"
