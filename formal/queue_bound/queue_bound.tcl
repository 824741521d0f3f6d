yosys -import

lassign $argv bank limit

# SLICE AND MODELS
# The slice sources are read as they stand, for simulation, so the queue's own overflow
# assertion in every bank is proved along with the bound, which shortened the proof of bank 1
# in a trial. The clock gate and the register file are the models in this folder.
read_slang -D QUEUE_BANK=$bank -D QUEUE_LIMIT=$limit \
  --top vdi_queue_bound_top --compat vcs --ignore-timing \
  vdi_slice_count_adder.sv vdi_slice_merge_queue.sv vdi_slice_bank.sv vdi_slice_arbiter.sv vdi_slice.sv \
  vdi_clock_gate.sv vdi_regfile_128x64.sv vdi_queue_bound.sv vdi_queue_bound_top.sv
hierarchy -top vdi_queue_bound_top
procs
opt_clean

# GATED FLOPS
# Every flop not clocked by clk sits behind a clock gate, whose model drives the gate's load
# enable onto that net. The net moves to the enable pin and the clock pin goes to clk.
select -set gated t:*dff* w:clk {%co:+[CLK]} %d
select -assert-min 1 @gated
select -assert-none @gated t:\$dff %d
techmap -map ungate_map.v @gated
foreach flop [split [string trim [tee -q -s result.string select -list @gated]] "\n"] {
  connect -port [lindex [split $flop /] 1] CLK clk
}
opt_clean
select -assert-none t:*dff* w:clk {%co:+[CLK]} %d
