# The miter as an and-inverter graph, one bad-state output for the conjunction of its properties.
# The copies' own assertions are left out. Every register starts at zero, which changes nothing: the reset
# holds the copies in the first cycle and the banks take their start from inputs then.
read_slang correlator_dump.sv changed.sv dump_miter.sv --top dump_miter
chformal -remove t:$check a:src=correlator_dump.sv* %i t:$check a:src=changed.sv* %i %u
prep -top dump_miter
flatten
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
