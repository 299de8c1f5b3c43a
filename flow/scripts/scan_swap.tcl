# Scan flops in place of plain ones, synchronizers left out

set block [ord::get_db_block]
set db [ord::get_db]

set synchronizers {}
set file [open $::env(RESULTS_DIR)/synchronizers.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    lappend synchronizers "$line."
  }
}
close $file

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: scan_en drives nothing"
}

# DFFHQN and SDFH give D at QN alike, so the swap keeps every net as it is.
# odb can't swap masters with different pins, so each flop is rebuilt
# under its own name. This runs ahead of the grid, in a step that writes no
# SDC: the exceptions on the old instances would be written out empty, while
# the floorplan's SDC names the new ones alike.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      error "scan swap: no scan twin for [$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  set synchronizer 0
  foreach prefix $synchronizers {
    if {[string first $prefix $plain] == 0} {
      set synchronizer 1
      break
    }
  }
  if {$synchronizer} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept synchronizer flops kept."
