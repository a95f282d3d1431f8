source flow/settings.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set committed constraints/$level.$mode.sdc
set final build/$level/final
if {[info exists ::env(LEVEL_DIR)]} {
  set final $::env(LEVEL_DIR)
}

# ROUTED LEVEL AT ONE CORNER
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
if {$level eq "pnc_top"} {
  read_liberty build/pnc_part/views/pnc_part_$corner.lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
  read_lef $lef
}
if {$level eq "pnc_top"} {
  read_lef build/pnc_part/views/pnc_part.lef
}
read_def $final/final.def

# COMMITTED CONSTRAINTS
# Read as the sign-off reads them, in a session of this kind for each mode and corner, with the parasitics loaded
# first so that the mean arrival is taken on the extracted tree. The parasitics are read once more after the
# constraints, whose set_load would otherwise be timed on stale wires. Their worst slack is the reference for the
# hand-off copy.
set spef $final/${level}_$corner.spef
read_spef $spef
set ::clock_tree_built 1
puts "SDC BEGIN $committed"
read_sdc $committed
puts "SDC END"
set_propagated_clock [all_clocks]
read_spef $spef
set file [open $::env(TIMING) w]
puts $file [format "setup\t%.4f" [worst_slack -max]]
puts $file [format "hold\t%.4f" [worst_slack -min]]
close $file

# PORT BUDGETS
# Every call of the sign-off command's at_mean_arrival is evaluated again, so that the copy counts from the
# register that the sign-off picks at this corner. Each corner gets a copy of its own: two registers of the same
# arrival on different branches share a different part of the tree with the capturing flops, and in the top's
# shift mode that moved the worst slack by 0.2 ns. A call in any other form stops the script, because its copy
# would not read without the sign-off command's procedures.
set source [open $committed]
set text [read $source]
close $source
set resolved {}
set notes {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+)\]} $text] {
  if {[dict exists $resolved $call]} continue
  lassign [at_mean_arrival $clock] -> name -> pin
  if {$pin eq ""} {
    error "$clock has no built tree in $final/final.def"
  }
  set label [string map {[ \\[ ] \\]} [get_full_name $pin]]
  if {[llength [get_pins -quiet $label]] != 1} {
    error "$label does not name exactly one pin"
  }
  dict set resolved $call "\[list -clock $name -reference_pin \[get_pins {$label}\]\]"
  lappend notes [format "# %s: reference pin %s; mean register arrival %.3f ns" $name $label \
    [mean_clock_arrival $name]]
}
set lines {}
foreach line [split $text \n] {
  if {[regexp {^\s*source\s+\S*signoff/sdc\.tcl} $line]} continue
  lappend lines [string map $resolved $line]
}
set copy [join $lines \n]
if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|signoff} $copy word]} {
  error "$committed still needs the sign-off command's procedures ($word) after resolution"
}

# HAND-OFF COPY
file mkdir [file dirname $::env(OUT)]
set file [open $::env(OUT) w]
puts $file "# Written by make handoff from $committed on $final/final.def at the $corner corner,"
puts $file "# with its parasitics. The mean clock arrival of the built tree is replaced by the register nearest to it."
puts $file [join $notes \n]
puts $file ""
puts $file [string trimright $copy]
puts $file ""
puts $file "# PROPAGATED CLOCKS"
puts $file "# The reference pins above stand for the built tree, so its clocks are timed as propagated."
puts $file "set_propagated_clock \[all_clocks\]"
close $file
puts "WROTE $::env(OUT)"
