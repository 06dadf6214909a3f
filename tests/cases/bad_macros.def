#------------------------------------------------------------------------------
# bad_macros.def
# Bad case with one macro moved, one flipped
#------------------------------------------------------------------------------
# The fourteen macro placements are copied from the routed layout
# (build/flow/6_final.def), with two changes that check-macros must report:
# u_bitmap.g_bank[1].g_half[0] is moved right by 1080 (47520 to 48600), and
# u_payload_fifo.g_slice[3] is flipped from N to FN.
COMPONENTS 14 ;
    - u_bitmap.g_bank\[0\].g_half\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 19980 0 ) FN ;
    - u_bitmap.g_bank\[0\].g_half\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 119772 0 ) FN ;
    - u_bitmap.g_bank\[1\].g_half\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 48600 0 ) N ;
    - u_bitmap.g_bank\[1\].g_half\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 147312 0 ) N ;
    - u_classifier.g_bank\[0\].u_context.u_macro fakeram_256x128 + FIXED ( 64476 0 ) FN ;
    - u_classifier.g_bank\[1\].u_context.u_macro fakeram_256x128 + FIXED ( 102816 0 ) N ;
    - u_payload_fifo.g_slice\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 33588 103680 ) FN ;
    - u_payload_fifo.g_slice\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 50598 103680 ) N ;
    - u_payload_fifo.g_slice\[2\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 69768 103680 ) FN ;
    - u_payload_fifo.g_slice\[3\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 86778 103680 ) FN ;
    - u_payload_fifo.g_slice\[4\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 105948 103680 ) FN ;
    - u_payload_fifo.g_slice\[5\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 122958 103680 ) N ;
    - u_payload_fifo.g_slice\[6\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 142128 103680 ) FN ;
    - u_payload_fifo.g_slice\[7\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 159138 103680 ) N ;
END COMPONENTS
