# survivor sdi_link 21: with independent link and core resets of the specified length, taken through link_clocks, the buffer is never full while it skips after a write-side reset, so '~skip_now' cannot change a truncation
[tasks]
proof
bad

[options]
mode prove
timeout 1800
multiclock on
proof: depth 6
bad: depth 12

[engines]
smtbmc yices

[script]
proof: read_verilog -formal link_ebuf.v
bad: tcl mutant.tcl sdi_link/21 proofs_bad.tcl
bad: rename link_ebuf_mutant link_ebuf
read_verilog -formal link_prefetch.v link_gray_decode.v sync_2ff.v
read_verilog -formal link_clocks.v reset_cross.v reset_sync.v clock_gate.v sg13g2_slgcp_1.v
hierarchy
proc
flatten link_ebuf link_clocks
expose link_ebuf/w:skipping link_ebuf/w:full link_ebuf/w:write_pointer link_ebuf/w:write_gray link_ebuf/w:release_pointer_l
expose link_ebuf/w:u_release_sync.stage* link_ebuf/w:u_write_sync.stage* link_ebuf/w:write_pointer_c link_ebuf/w:read_pointer
expose link_ebuf/w:release_pointer link_ebuf/w:release_gray link_ebuf/w:read_enable link_ebuf/w:fetching link_ebuf/w:read_valid
expose link_clocks/w:u_write_rst.stage* link_clocks/w:u_read_rst.stage*
read_verilog -formal ebuf_check.sv
prep -top ebuf_check

[files]
tests/proofs/mutant.tcl
tests/proofs/ebuf_check.sv
tests/cases/proofs_bad.tcl
tests/scan/sg13g2_slgcp_1.v
rtl/link_ebuf.v
rtl/link_prefetch.v
rtl/link_gray_decode.v
rtl/sync_2ff.v
rtl/link_clocks.v
rtl/reset_cross.v
rtl/reset_sync.v
rtl/clock_gate.v
