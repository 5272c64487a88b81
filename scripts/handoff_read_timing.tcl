# ============================================================================
# handoff_read_timing.tcl : netlist, SPEF and SDC read back in OpenSTA
# ============================================================================
set top     $::env(DESIGN_TOP)
set views   $::env(HANDOFF_DIR)
set mode    $::env(HANDOFF_MODE)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set corners {slow fast}

proc result {view verdict text} {
  puts [format "%-14s %s  %s" $view $verdict $text]
}

define_corners {*}$corners
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# ============================================================================
# Netlist
# ============================================================================
if {[catch { read_verilog $views/$top.v; link_design $top } message]} {
  result "netlist" FAIL "$top.v: $message"
  exit 1
}
set cells [llength [get_cells *]]
if {$mode eq "func"} {
  result "netlist" PASS "$top.v: $cells instances, [llength [get_ports *]] ports, linked against the kit's views"
}

# ============================================================================
# Parasitics
# ============================================================================
foreach corner $corners {
  set spef $views/${top}_$corner.spef
  if {![file exists $spef]} {
    set problem "no file ${top}_$corner.spef"
  } elseif {[catch { read_spef -corner $corner $spef } message]} {
    set problem "read_spef: $message"
  } else {
    set problem ""
  }
  if {$mode ne "func"} continue
  if {$problem ne ""} {
    result "spef $corner" FAIL $problem
  } else {
    result "spef $corner" PASS "${top}_$corner.spef read at corner $corner"
  }
}

# ============================================================================
# Constraints
# ============================================================================
set sdc $views/${top}_$mode.sdc
if {![file exists $sdc]} {
  result "sdc $mode" FAIL "no file ${top}_$mode.sdc"
  exit 1
}
if {[catch { read_sdc $sdc } message]} {
  result "sdc $mode" FAIL "read_sdc: $message"
  exit 1
}
set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
result "sdc $mode" PASS [format "%s: clocks %s, worst setup %.3f ns (slow), worst hold %.3f ns (fast)" \
  ${top}_$mode.sdc [join $clocks {, }] $setup $hold]
