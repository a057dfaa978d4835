# Damaged RTL copies

# Write a copy of file, taken from root, into folder with old replaced by new
proc write_damaged_copy {root file old new folder note} {
  set handle [open [file join $root $file] r]
  set text [read $handle]
  close $handle
  if {[string first $old $text] < 0} {
    error "damage: $file no longer holds the text to change"
  }
  file mkdir $folder
  set handle [open [file join $folder [file tail $file]] w]
  puts -nonewline $handle [string map [list $old $new] $text]
  close $handle
  puts "damage: $note, in a copy of $file"
}
