# The bridge miter as an and-inverter graph with one bad-state output
read_slang clock_gate_open.sv gate_hold.sv core_bridge.sv changed.sv bridge_miter.sv \
  --top bridge_miter -Werror=port-width-expand -Werror=port-width-trunc
prep -top bridge_miter
flatten

# The graph has one clock, so every flop must sit on clk's rising edge.
select -assert-none r:CLK_POLARITY %x:+[CLK] w:* %i w:clk %d
select -assert-none r:CLK_POLARITY=0
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr

chformal -lower
async2sync
setundef -init -zero
setundef -undriven -anyseq
opt -fast
dffunmap
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -B -map miter.aim miter.aig
