# Synchronizer list for scan, and plain instances of the hardened blocks

# slang names each kept module after its first instance (csvp_sync$TOP.PATH),
# so the parent module gives the path of a synchronizer cell.
set top $::env(DESIGN_NAME)
set paths {}
foreach cell [split [string trim [tee -q -s result.string select -list t:csvp_sync*]] "\n"] {
  if {$cell eq ""} {
    continue
  }
  regexp {^(.*)/([^/]+)$} $cell -> parent name
  if {$parent eq $top} {
    lappend paths $name
  } elseif {[regexp "^\[^\$\]+\\\$$top\\.(.+)\$" $parent -> parent_path]} {
    lappend paths $parent_path.$name
  } else {
    error "synchronizer $cell: no instance path in module name $parent"
  }
}
set out [open $::env(RESULTS_DIR)/synchronizers.txt w]
puts $out [join [lsort $paths] "\n"]
close $out
puts "Synchronizers: [llength $paths]"

# A black box keeps every parameter of its RTL, local ones too, on each
# instance. The netlist reader takes no parameters on a cell, and the blocks'
# views have none, so they are dropped.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    set dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
      setparam -unset $name t:$module
    }
  }
}
