source $::env(AFU_SCRIPTS)/arrangement.tcl

# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net before the tree is built, so that the tree balances the flops
# alone. After the tree they get a branch of their own that runs ahead of their interface flops.
dict for {role sram} [afu_srams] {
  set pin [$sram findITerm A_CLK]
  if {[$pin getNet] eq "NULL"} { error "[$sram getName]/A_CLK is not connected" }
  $pin disconnect
}

# TEST CLOCK OF THE FRONT END
# The tree builder balances the clock mux's clk input as a sink of its own, with a string of delay
# buffers that clocks the front end 1.5 ns late in test mode. The input leaves the net here and is
# fed after the tree, level with the mux's reg_clk input.
set clock_mux ""
foreach pin [[[[ord::get_db_block] findBTerm reg_clk] getNet] getITerms] {
  if {[string match sg13g2_mux2* [[[$pin getInst] getMaster] getName]]} { set clock_mux [$pin getInst] }
}
if {$clock_mux eq ""} { error "reg_clk reaches no clock mux" }
[$clock_mux findITerm A1] disconnect
