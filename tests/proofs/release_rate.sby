# survivors badajoz 99 and 100: a rate sum or result taken in a run-start cycle is cleared or replaced before the rate flags read it, and nothing else reads it
[tasks]
sum
result
bad

[options]
mode prove
timeout 1800
sum: depth 4
result: depth 4
bad: depth 16

[engines]
smtbmc yices

[script]
sum: tcl mutant.tcl badajoz/99
result: tcl mutant.tcl badajoz/100
bad: tcl mutant.tcl badajoz/99 proofs_bad.tcl
read_verilog -formal release_unit.v
proc

# the rate blocks read only these inputs, and only the rate flags read them
select -assert-none release_unit/w:g_rate* %ci* release_unit/i:* %i release_unit/i:clk release_unit/i:rst_n %u release_unit/i:run_start %u release_unit/i:buf_mark %u %d
select -assert-none release_unit_mutant/w:g_rate* %ci* release_unit_mutant/i:* %i release_unit_mutant/i:clk release_unit_mutant/i:rst_n %u release_unit_mutant/i:run_start %u release_unit_mutant/i:buf_mark %u %d
select -assert-none release_unit/o:* release_unit/o:rel_rate %d %ci* release_unit/w:g_rate* %i
select -assert-none release_unit_mutant/o:* release_unit_mutant/o:rel_rate %d %ci* release_unit_mutant/w:g_rate* %i

expose release_unit/w:g_rate*.interval release_unit/w:g_rate*.overflow release_unit/w:g_rate*.lines release_unit/w:g_rate*.sum release_unit/w:g_rate*.result release_unit/w:g_rate*.valid release_unit/w:apart
expose release_unit_mutant/w:g_rate*.interval release_unit_mutant/w:g_rate*.overflow release_unit_mutant/w:g_rate*.lines release_unit_mutant/w:g_rate*.sum release_unit_mutant/w:g_rate*.result release_unit_mutant/w:g_rate*.valid release_unit_mutant/w:apart
read_verilog -formal rate_miter.sv
sum: chparam -set LINK 0 rate_miter
result: chparam -set LINK 1 rate_miter
prep -top rate_miter

[files]
tests/proofs/mutant.tcl
tests/proofs/mutants.tcl
tests/proofs/rate_miter.sv
tests/cases/proofs_bad.tcl
rtl/release_unit.v
