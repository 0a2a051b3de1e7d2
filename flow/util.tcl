# Helpers shared by the Yosys and OpenROAD scripts

proc read_list {file} {
  if {![file exists $file]} {
    error "list $file is missing: run make kit"
  }
  set handle [open $file]
  set items {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend items $line
    }
  }
  close $handle
  return $items
}

proc require_env {args} {
  foreach name $args {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "environment variable $name is not set"
    }
  }
}
