#==============================================================================
# macros_moved.def    Bad input: release macros, one moved a row up
#==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macros_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 143100 ) ( 137268 143100 ) ( 137268 78570 ) ( 228798 78570 ) ( 228798 0 ) ;
COMPONENTS 15 ;
    - u_act_buffer.g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 46332 99360 ) FN ;
    - u_act_buffer.g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 75060 99360 ) N ;
    - u_kv_writer.g_half\[0\].u_staging.u_macro fakeram7_128x64 + FIXED ( 178200 2160 ) N ;
    - u_kv_writer.g_half\[1\].u_staging.u_macro fakeram7_128x64 + FIXED ( 178200 25920 ) N ;
    - u_kv_writer.u_page.u_macro fakeram7_256x32 + FIXED ( 157788 2430 ) FN ;
    - u_query_out.g_half\[0\].u_query.u_macro fakeram_256x64 + FIXED ( 69174 2160 ) FN ;
    - u_query_out.g_half\[1\].u_query.u_macro fakeram_256x64 + FIXED ( 97902 2160 ) N ;
    - u_rope_tables.u_scale_0.u_macro fakeram7_64x21 + FIXED ( 118638 2160 ) FN ;
    - u_rope_tables.u_scale_1.u_macro fakeram7_64x21 + FIXED ( 118638 17280 ) FN ;
    - u_rope_tables.u_state_cos.u_macro fakeram7_64x21 + FIXED ( 118638 32400 ) FN ;
    - u_rope_tables.u_state_sin.u_macro fakeram7_64x21 + FIXED ( 148230 2160 ) N ;
    - u_rope_tables.u_step_cos.u_macro fakeram7_64x21 + FIXED ( 148230 17280 ) N ;
    - u_rope_tables.u_step_sin.u_macro fakeram7_64x21 + FIXED ( 148230 32400 ) N ;
    - u_weight_intake.g_fifo\[0\].u_sram.u_macro fakeram7_64x256 + FIXED ( 1080 2160 ) FN ;
    - u_weight_intake.g_fifo\[1\].u_sram.u_macro fakeram7_64x256 + FIXED ( 1080 51840 ) FN ;
END COMPONENTS
END DESIGN
