# changes that reach the outputs, one for each proof in tests/proofs
set mutants [dict create]

dict set mutants sdi_link/20 {link_decoder.v link_decoder {
    {assign tail = head_seen & (word0 == 10'h000) & (word1 == 10'h000);}
    {assign tail = (word0 == 10'h000) & (word1 == 10'h000);}
}}

dict set mutants sdi_link/21 {link_ebuf.v link_ebuf {
    {release_pointer_l <= 9'd0;}
    {release_pointer_l <= 9'd256;}
}}

dict set mutants sdi_link/30 {link_decoder.v link_decoder {
    {(ln_received >= 11'd1125)}
    {(ln_received >= 11'd1025)}
}}

dict set mutants sdi_link/restart_shift {link_framer.v link_framer {
    {lock_lost <= 1'b1;}
    {lock_lost <= 1'b0;}
}}

dict set mutants badajoz/0 {link_decoder.v link_decoder {
    {line_crc_c <= crc_c_bad;}
    {line_crc_c <= ~crc_c_bad;}
}}

dict set mutants badajoz/99 {release_unit.v release_unit {
    {                    overflow <= 1'b1;
                    valid <= 1'b0;
}
    {                    overflow <= 1'b1;
}
}}
