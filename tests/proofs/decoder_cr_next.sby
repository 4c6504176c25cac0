# survivor badajoz 0: cr_next without its reset gives the same decoder outputs
[tasks]
proof
bad

[options]
mode prove
timeout 1800

[engines]
abc pdr

[script]
proof: tcl mutant.tcl badajoz/0
bad: tcl mutant.tcl badajoz/0 proofs_bad.tcl
read_verilog -formal link_decoder.v link_crc_step.v link_anc_check.v link_anc_step.v
read_verilog -formal decoder_miter.sv
proc
cd link_decoder_mutant
rename -wire t:$adff
select -assert-count 1 cr_next$adff r:ARST_POLARITY=0 %i
connect -port cr_next$adff ARST 1'1
cd ..
prep -top decoder_miter

[files]
tests/proofs/mutant.tcl
tests/proofs/mutants.tcl
tests/proofs/decoder_miter.sv
tests/cases/proofs_bad.tcl
rtl/link_decoder.v
rtl/link_crc_step.v
rtl/link_anc_check.v
rtl/link_anc_step.v
