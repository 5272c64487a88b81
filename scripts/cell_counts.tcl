# ============================================================================
# cell_counts.tcl : cell counts of a database by kind
# ============================================================================
# Run as: CHECK_DB=build/flow/final.odb openroad -exit scripts/cell_counts.tcl
# Fill is left out. A clock buffer is a buffer or inverter on a clock net,
# the tree builder's dummy loads included.
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "CELL COUNTS FAIL: no database (set CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)

set counts [dict create logic 0 flops 0 "clock gates" 0 "clock buffers" 0 "delay cells" 0 \
  "antenna diodes" 0 macros 0 fill 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set kind logic
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    set kind fill
  } elseif {[string match sg13g2_antennanp* $name]} {
    set kind "antenna diodes"
  } elseif {[string match sg13g2_dlygate* $name]} {
    set kind "delay cells"
  } elseif {[string match sg13g2_*lgcp_* $name]} {
    set kind "clock gates"
  } elseif {[string match sg13g2_sdfr* $name] || [string match sg13g2_dfr* $name]} {
    set kind flops
  } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set kind "clock buffers"
      }
    }
  }
  dict incr counts $kind
}

set total 0
dict for {kind count} $counts {
  puts [format "%-16s %8d" $kind $count]
  if {$kind ne "fill"} { incr total $count }
}
puts [format "%-16s %8d" "total, no fill" $total]
