# ============================================================================
# check_floorplan_b4_bad.def : derivative floorplan with known faults
# ============================================================================
# Faults: the die is 0.540 um higher than the frozen outline, the SRAM row
# starts 13.196 um west of its centred place, so the west column is 7 um
# and the east column 34.39 um, the last channel is 6 um, bank 4 is mirrored,
# no channel has a placement blockage, a buffer stands in the first channel,
# the west pins all lie above the row,
# the east twin of stream_in_iq[1] is on M4 where its west pin is on M6, clk
# is off the north centre, and a signal wire runs on M8. The buffer in the
# west column beside the row is legal.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sorrel_bpe_b4 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 147150 186300 ) ;
COMPONENTS 7 ;
    - u_core.u_store.bank\[0\].u_sram.u_ram fakeram_256x128 + FIXED ( 8080 2160 ) FN ;
    - u_core.u_store.bank\[1\].u_sram.u_ram fakeram_256x128 + FIXED ( 31800 2160 ) N ;
    - u_core.u_store.bank\[2\].u_sram.u_ram fakeram_256x128 + FIXED ( 48520 2160 ) FN ;
    - u_core.u_store.bank\[3\].u_sram.u_ram fakeram_256x128 + FIXED ( 72240 2160 ) N ;
    - u_core.u_store.bank\[4\].u_sram.u_ram fakeram_256x128 + FIXED ( 94960 2160 ) FN ;
    - channel_buffer BUFx4_ASAP7_75t_L + PLACED ( 26000 40000 ) N ;
    - column_buffer BUFx4_ASAP7_75t_L + PLACED ( 2000 40000 ) N ;
END COMPONENTS
PINS 5 ;
    - stream_in_iq[0] + NET stream_in_iq[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + PLACED ( 192 150012 ) N ;
    - stream_out_iq[0] + NET stream_out_iq[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + PLACED ( 146958 150012 ) N ;
    - stream_in_iq[1] + NET stream_in_iq[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -192 -16 ) ( 192 16 )
        + PLACED ( 192 150016 ) N ;
    - stream_out_iq[1] + NET stream_out_iq[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + PLACED ( 146958 150012 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -16 -192 ) ( 16 192 )
        + PLACED ( 40016 186108 ) N ;
END PINS
NETS 2 ;
    - stream_in_iq[0] ( PIN stream_in_iq[0] ) ( channel_buffer A ) + USE SIGNAL
      + ROUTED M8 ( 192 150012 ) ( 26000 * ) ;
    - stream_out_iq[0] ( PIN stream_out_iq[0] ) ( channel_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
