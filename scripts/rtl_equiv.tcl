yosys -import

set seq $::env(EQUIV_SEQ)

# both sides
# the sram stays a black box on both sides. equiv_make merges the two
# instances of each macro and checks their input pins, so the shared read data
# is sound only together with those checks.
proc read_rtl {name files} {
  read_verilog -sv -lib $::env(MACRO_MODEL)
  read_slang --top $::env(TOP) --ignore-assertions $::env(ICG_MODEL) {*}$files
  hierarchy -check -top $::env(TOP)
  yosys proc
  flatten
  opt_clean
  yosys rename $::env(TOP) $name
  design -stash $name
}

read_rtl gold $::env(GOLD_FILES)
read_rtl gate $::env(GATE_FILES)
design -copy-from gold -as gold gold
design -copy-from gold -as $::env(MACRO) =$::env(MACRO)
design -copy-from gate -as gate gate

# gated clocks
# clk2fflogic models the clock gate latch and the gated flops exactly, with clk
# as an ordinary input, so one cycle takes two steps.
clk2fflogic gold gate
opt_clean gold gate

# matching
equiv_make gold gate equiv
hierarchy -top equiv
select -assert-none equiv/t:$::env(MACRO) equiv/n:*_gold equiv/n:*_gate %u %i
select -assert-none equiv/t:* equiv/t:$* %d equiv/t:$::env(MACRO) %d

# every copy of a replicated register must equal the frozen register
yosys cd equiv
foreach register $::env(REPLICATED) {
  for {set copy 0} {$copy < $::env(COPIES)} {incr copy} {
    equiv_add ${register}_gold ${register}_gate\[$copy\]
  }
}
yosys cd ..

design -save matched

# induction
equiv_simple -ignore-unknown-cells
equiv_induct -ignore-unknown-cells -seq $seq
equiv_status -assert equiv

# base case
# every register of both sides starts at zero, and every $equiv must hold in
# the first steps, because equiv_induct only proves a step after a matching run.
# the miter is built before any proof, so that it holds every $equiv.
design -load matched
equiv_miter -trigger miter equiv
hierarchy -top miter
sat -verify -seq $seq -set-init-zero -prove trigger 0 -ignore_unknown_cells -show-inputs -dump_vcd $::env(WORK)/base.vcd miter
