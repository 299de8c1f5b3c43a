# Netlist of a placed or routed database, without the physical-only cells
read_db $::env(SCAN_ODB)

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

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# Pins of the macros and hardened blocks that the netlist instantiates
set blocks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    dict set blocks [$master getName] $master
  }
}
set file [open $::env(SCAN_BLOCKS) w]
dict for {name master} $blocks {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      puts $file "$name [$mterm getName] [string tolower [$mterm getIoType]]"
    }
  }
}
close $file
