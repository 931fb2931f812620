# ============================================================================
# check_floorplan_bad.def : hand-written floorplan with known faults
# ============================================================================
# Faults: bank 0 in R0 instead of MY, the east twin of stream_in_iq[1] one
# track lower than its west pin, a buffer in the first SRAM channel, the
# channel without a placement blockage, clk off the north centre, and a
# signal wire on M8. The die is 0.432 x 0.540 um larger than the frozen
# outline.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sorrel_bpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 188136 236790 ) ;
COMPONENTS 4 ;
    - u_core.u_store.bank\[0\].u_sram.u_ram fakeram_256x128 + FIXED ( 1080 2160 ) N ;
    - u_core.u_store.bank\[1\].u_sram.u_ram fakeram_256x128 + FIXED ( 24872 2160 ) N ;
    - u_core.u_store.bank\[2\].u_sram.u_ram fakeram_256x128 + FIXED ( 170336 2160 ) N ;
    - stray_buffer BUFx4_ASAP7_75t_L + PLACED ( 20000 40000 ) N ;
END COMPONENTS
PINS 5 ;
    - stream_in_iq[0] + NET stream_in_iq[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + PLACED ( 192 200012 ) N ;
    - stream_out_iq[0] + NET stream_out_iq[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + PLACED ( 187944 200012 ) N ;
    - stream_in_iq[1] + NET stream_in_iq[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -192 -16 ) ( 192 16 )
        + PLACED ( 192 200016 ) N ;
    - stream_out_iq[1] + NET stream_out_iq[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -192 -16 ) ( 192 16 )
        + PLACED ( 187944 199952 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -16 -192 ) ( 16 192 )
        + PLACED ( 40016 236598 ) N ;
END PINS
NETS 2 ;
    - stream_in_iq[0] ( PIN stream_in_iq[0] ) ( stray_buffer A ) + USE SIGNAL
      + ROUTED M8 ( 192 200012 ) ( 20000 * ) ;
    - stream_out_iq[0] ( PIN stream_out_iq[0] ) ( stray_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
