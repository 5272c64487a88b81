# ============================================================================
# synth.tcl : Yosys synthesis of meersburg_se to sg13g2 cells
# ============================================================================
yosys -import

set top       $::env(DESIGN_TOP)
set out_dir   $::env(FLOW_DIR)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set period_ps [expr {int($::env(CORE_PERIOD_NS) * 1000)}]

# Cells and macros as black boxes
read_liberty -lib $cell_lib
foreach macro {512x64 256x32 256x16} {
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}

# Elaboration
read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Arrays and case tables
# Memories are mapped to flops before generic synthesis, without widened
# ports and without folding registers into read ports. Every ring entry and
# every register in front of a case table then keeps its RTL name, which the
# proof against the RTL needs.
yosys proc
flatten
memory -nordff -nowiden

# Generic synthesis
# Multipliers get Booth encoding and adders a Kogge-Stone carry tree. The
# default ripple carry left 60 gate levels in the output filter's products.
# The generic quick ABC pass is skipped, since the delay mapping below
# covers it and it took minutes on the Booth trees.
# State machines keep their RTL encoding. A one-hot recoding keeps the
# register names but not their meaning, so the proof fails on them.
synth -flatten -top $top -booth -nofsm -nordff -run :fine
opt -purge
synth -top $top -noabc -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove

# Register names survive mapping only when the nets are split and the
# flops renamed after their output wires before dfflibmap.
splitnets -format __
yosys rename -wire t:*DFF*
opt_clean -purge

# Flops and latches
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2
opt

# Logic, mapped for delay
setundef -zero
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
  -liberty $cell_lib \
  -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 \
  -D $period_ps
splitnets
opt_clean -purge

# Constants
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Reports and netlist
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat -liberty $cell_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
