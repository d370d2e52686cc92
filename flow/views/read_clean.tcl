# Read a view and stop at the first warning or error that the reader prints, because a view
# that reads with a warning has lost constraints, parasitics or pins on the way.
proc read_clean {args} {
  set failed [catch {with_output_to_variable text [list {*}$args]} message]
  if {[info exists text]} {
    puts -nonewline $text
  }
  if {$failed} {
    error "[lindex $args end] can't be read: $message"
  }
  if {[regexp -line {^\[(WARNING|ERROR) .*$} $text line]} {
    error "[lindex $args end] reads with a warning: $line"
  }
}

proc view_size {path} {
  format "%.1f MB" [expr {[file size $path] / 1e6}]
}
