# survivor sdi_link 20: a reference is never seen in the cycle a lock ends inside a line, the only case in which 'tail & locked' and 'tail' give different decoder outputs
[tasks]
proof
bad

[options]
mode prove
timeout 1800
proof: depth 8
bad: depth 20

[engines]
smtbmc yices

[script]
proof: read_verilog -formal link_decoder.v
bad: tcl mutant.tcl sdi_link/20 proofs_bad.tcl
bad: rename link_decoder_mutant link_decoder
read_verilog -formal link_framer.v link_crc_step.v link_anc_check.v link_anc_step.v
proc
expose link_framer/w:position link_framer/w:shift link_framer/w:position_valid
expose link_decoder/w:tail link_decoder/w:line_write link_decoder/w:line_open
read_verilog -formal front_check.sv
prep -top front_check
flatten
# the part select reads x past the window, which is left free
techmap t:$shiftx
setundef -anyseq

[files]
tests/proofs/mutant.tcl
tests/proofs/front_check.sv
tests/cases/proofs_bad.tcl
rtl/link_framer.v
rtl/link_decoder.v
rtl/link_crc_step.v
rtl/link_anc_check.v
rtl/link_anc_step.v
