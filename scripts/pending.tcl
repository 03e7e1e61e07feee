# Pending list reader

# Return the reason that signoff/pending gives for a key, or "" when the key
# is not listed. A row key may hold * to cover several items.
proc pending_reason {key {path signoff/pending}} {
  if {![file exists $path]} {
    return ""
  }
  set channel [open $path]
  set rows [split [read $channel] \n]
  close $channel
  foreach row $rows {
    set row [string trim $row]
    if {$row eq "" || [string index $row 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s*(.*)$} $row -> pattern reason]} {
      continue
    }
    if {[string match $pattern $key]} {
      return [expr {$reason eq "" ? "listed without a reason" : $reason}]
    }
  }
  return ""
}

# Look a key up from the shell: prints the reason and exits 0 when listed
if {[info exists ::argv0] && [file tail $::argv0] eq "pending.tcl"} {
  if {[llength $::argv] != 1} {
    puts stderr "usage: tclsh scripts/pending.tcl KEY"
    exit 2
  }
  set reason [pending_reason [lindex $::argv 0]]
  if {$reason eq ""} {
    exit 1
  }
  puts $reason
  exit 0
}
