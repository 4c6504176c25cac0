# survivor sdi_link 30: the line-number wrap compare changes only predictions that no written line can take
[tasks]
proof
bad

[options]
mode prove
timeout 1800

[engines]
abc pdr

[script]
proof: tcl mutant.tcl sdi_link/30
bad: tcl mutant.tcl sdi_link/30 proofs_bad.tcl
read_verilog -formal link_decoder.v link_crc_step.v link_anc_check.v link_anc_step.v
read_verilog -formal decoder_miter.sv
chparam -set LINE_WHEN_WRITTEN 1 decoder_miter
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
