# ============================================================================
# routed_netlist.tcl : logic netlist of the routed database
# ============================================================================
foreach name {CHECK_DB NETLIST} {
  if {![info exists ::env($name)]} {
    puts "ROUTED NETLIST FAIL: $name not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts "ROUTED NETLIST FAIL: no database $::env(CHECK_DB)"
  exit 1
}

read_db $::env(CHECK_DB)

# Physical-only masters
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[lsearch -exact $physical_types [$master getType]] >= 0} {
      lappend physical_masters [$master getName]
    }
  }
}

# Instance counts
set kept 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $physical_masters [[$inst getMaster] getName]] >= 0} {
    incr removed
  } else {
    incr kept
  }
}

write_verilog -remove_cells $physical_masters $::env(NETLIST)
puts "left out: [lsort $physical_masters]"
puts "netlist of $kept instances written to $::env(NETLIST), $removed physical-only instances left out"
