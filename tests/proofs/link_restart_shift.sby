# a survivor of an earlier draw: a framer shift taken during a run start changes aligned only in cycles whose group the decoder does not read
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
proof: tcl mutant.tcl sdi_link/restart_shift
bad: tcl mutant.tcl sdi_link/restart_shift proofs_bad.tcl
read_verilog -formal link_framer.v
proc
expose link_framer/w:history1 link_framer/w:history2 link_framer/w:found link_framer/w:position link_framer/w:shift link_framer/w:position_valid link_framer/w:misses link_framer/w:quiet
expose link_framer_mutant/w:history1 link_framer_mutant/w:history2 link_framer_mutant/w:found link_framer_mutant/w:position link_framer_mutant/w:shift link_framer_mutant/w:position_valid link_framer_mutant/w:misses link_framer_mutant/w:quiet
read_verilog -formal framer_miter.sv
prep -top framer_miter
flatten
# the part select reads x past the window, which is left free
techmap t:$shiftx
setundef -anyseq

[files]
tests/proofs/mutant.tcl
tests/proofs/mutants.tcl
tests/proofs/framer_miter.sv
tests/cases/proofs_bad.tcl
rtl/link_framer.v
