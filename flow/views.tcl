# Hand-off view steps

# Put the make target into a written view's first line, in place of the
# writer's own comment line there
proc stamp_view {file comment} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set first [lindex [split $text "\n"] 0]
  if {[string match "/\\**\\*/" [string trim $first]] || [string match "#*" $first]} {
    set text [string range $text [expr {[string length $first] + 1}] end]
  }
  set handle [open $file w]
  puts -nonewline $handle "$comment\n$text"
  close $handle
}
