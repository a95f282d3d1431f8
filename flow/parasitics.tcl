# One nominal extraction. The corners' files differ only in their capacitance unit.
proc write_corner_spefs {folder} {
  file mkdir $folder
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $folder/$::level.spef
  set source [open $folder/$::level.spef]
  set text [read $source]
  close $source
  foreach corner {slow typ fast} {
    set file [open $folder/${::level}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
    close $file
  }
  file delete $folder/$::level.spef
  foreach corner $::corners {
    read_spef -corner $corner $folder/${::level}_$corner.spef
  }
}
