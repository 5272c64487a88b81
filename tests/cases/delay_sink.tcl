# ============================================================================
# delay_sink.tcl : clock tree copy with one register clocked late
# ============================================================================
# Run as: CHECK_DB=tree.odb FAULT_DB=copy.odb openroad -exit delay_sink.tcl
# Six delay cells go between the clock net and the CLK pin of one register
# in the delay line, about 1.5 ns at the fast corner and more at the slow one.
read_db $::env(CHECK_DB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set inst   [$block findInst {u_warp_line.tap_state_369_$_DFF_PN0_}]
if {$inst eq "NULL" || $master eq "NULL"} { error "delay_sink: register or delay cell not found" }

set clock_pin [$inst findITerm CLK]
set previous  [$clock_pin getNet]
lassign [$inst getLocation] x y
for {set stage 1} {$stage <= 6} {incr stage} {
  set delay [odb::dbInst_create $block $master delay_sink_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $previous
  set previous [odb::dbNet_create $block delay_sink_net_$stage]
  $previous setSigType CLOCK
  [$delay findITerm X] connect $previous
}
$clock_pin disconnect
$clock_pin connect $previous
puts "[$inst getName] clocked through six delay cells"
write_db $::env(FAULT_DB)
