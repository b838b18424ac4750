# ===========================================================================
# pending.tcl   Project check misses listed in signoff/pending
# ===========================================================================

# Rows of the pending list under one check, each as {key item reason}. A
# row keyed by the check alone covers every item of the check. A key
# CHECK/ITEM covers that item and the items below it, and ITEM may hold *.
# Keys with a colon belong to the signoff command and are never read here.
proc pending_rows {file check} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle

  set rows {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    regexp {^(\S+)\s*(.*)$} $line -> key reason
    if {$key eq $check} {
      set item *
    } elseif {[string first $check/ $key] == 0} {
      set item [string range $key [string length $check/] end]
    } else {
      continue
    }
    if {$reason eq ""} {
      error "$file: row $key gives no figure or cause"
    }
    lappend rows [list $key $item $reason]
  }
  return $rows
}

# Index of the first row that covers an item, or -1
proc pending_cover {rows item} {
  set index 0
  foreach row $rows {
    set pattern [lindex $row 1]
    if {[string match $pattern $item] || [string match $pattern/* $item]} {
      return $index
    }
    incr index
  }
  return -1
}

# Rows that covered no failing item, by the indices that did
proc pending_stale {rows used} {
  set stale {}
  set index 0
  foreach row $rows {
    if {$index ni $used} {
      lappend stale $row
    }
    incr index
  }
  return $stale
}
