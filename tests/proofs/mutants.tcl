# survivor: file, module, then pairs of original and changed text
set mutants [dict create]

dict set mutants sdi_link/30 {link_decoder.v link_decoder {
    {(ln_received >= 11'd1125)}
    {((ln_received ^ 11'd4) >= 11'd1125)}
}}

dict set mutants sdi_link/restart_shift {link_framer.v link_framer {
    {        end else if (restart) begin
}
    {        end else if (restart) begin
            if (~locked & any_found & ~(position_valid & hit))
                shift <= first_shift;
}
}}

# the reset of cr_next is tied off in the proof script, after proc
dict set mutants badajoz/0 {link_decoder.v link_decoder {}}

dict set mutants badajoz/99 {release_unit.v release_unit {
    {                    overflow <= 1'b1;
                    valid <= 1'b0;
}
    {                    overflow <= 1'b1;
                    valid <= 1'b0;
                    if ((link == 0) && buf_mark[link])
                        sum <= (overflow | (lines == 3'd7)) ? 14'd0 : total;
}
}}

dict set mutants badajoz/100 {release_unit.v release_unit {
    {                    overflow <= 1'b1;
                    valid <= 1'b0;
}
    {                    overflow <= 1'b1;
                    valid <= 1'b0;
                    if ((link == 1) && buf_mark[link] && ~overflow && (lines == 3'd7))
                        result <= total;
}
}}
