# Netlist, block connections and, if asked, parasitics of one level's database
read_db $::env(FLAT_ODB)
set block [ord::get_db_block]

# Taps, fillers and decaps have supply pins only
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

# Pins of every hardened-block instance, with the net on each
set file [open $::env(FLAT_CONNECTIONS) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    set direction [string tolower [$mterm getIoType]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set direction supply
    }
    puts $file "[$inst getName] [$master getName] [$mterm getName] $direction $net_name"
  }
}
close $file

# Parasitics estimated from placement, for a run on placed databases
if {[info exists ::env(FLAT_ESTIMATE_SPEF)]} {
  suppress_message STA 1212
  foreach library $::env(FLAT_LIBRARIES) {
    read_liberty $library
  }
  source $::env(FLAT_SET_RC)
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
}

# Extraction, only where the flow left no SPEF
if {[info exists ::env(FLAT_EXTRACT_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
  write_spef $::env(FLAT_EXTRACT_SPEF)
}
puts "flat export: done"
