proc read_list {name} {
  set file [open $::env(FLOW_DIR)/tech/$name.txt]
  set lines {}
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend lines $line
  }
  close $file
  return $lines
}

proc first_vt_tag {} {
  return [lindex [read_list vt_groups] 0 1]
}

# liberty files of every vt group at one corner (SS, TT or FF), first group first
# The releases are the ones that the platform's own configuration names.
proc vt_libraries {corner {families {AO INVBUF OA SIMPLE SEQ}}} {
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  set files {}
  foreach group [read_list vt_groups] {
    set vt [lindex $group 0]
    foreach family $families {
      set file $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_[dict get $releases $family]
      if {![file exists $file]} {
        error "missing library $file"
      }
      lappend files $file
    }
  }
  return $files
}
