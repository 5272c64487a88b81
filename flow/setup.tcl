# ============================================================================
# setup.tcl : kit views, corners and wire estimates
# ============================================================================
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set flow_dir $::env(FLOW_DIR)

set_thread_count $::env(FLOW_THREADS)

# Physical views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Corners
# The SRAMs are characterized at -55 C for the fast corner and the cells at
# -40 C; both are the kit's fast views.
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Stage databases
proc load_stage {name} {
  read_db $::flow_dir/$name.odb
  read_sdc $::env(FLOW_SDC)
  wire_estimates
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
}

# Wire estimates
# Per-micrometre values of the kit's correlated extraction, about twice the
# capacitance that the technology LEF gives. Clock nets take the mean of
# Metal4 and Metal5, where the trunk routes. Metal5 signal wires run between
# the rail straps, so their capacitance is a fit of this layout's extraction
# (0.177 fF/um over 27,164 nets of run signoff-r3, scripts/layer_cap_fit.py),
# about twice the kit's value. With the kit's value the global-route
# estimate of the SRAM inputs' long nets was half the extracted one.
# The global router also runs long segments on Metal1, which the detailed
# router carries on Metal3, so Metal1 takes Metal3's values. At the kit's
# 0.069 fF/um an SRAM output with 245 um of Metal1 in its route read 32 fF
# at global route, and 68 fF extracted (weight0.macro/A_DOUT[23]).
proc wire_estimates {} {
  set_layer_rc -layer Metal1 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.77200E-04
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock  -resistance 6.57738E-04 -capacitance 1.26099E-04
}
