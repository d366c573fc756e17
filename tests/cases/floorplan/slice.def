# ----------------------------------------------------------------------
# slice.def    Placed slice that meets every target
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 285174 285120 ) ;
ROW ROW_0 asap7sc7p5t 1080 86400 N DO 5241 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 86670 FS DO 5241 BY 1 STEP 54 0 ;
COMPONENTS 39 ;
    - g_bank\[0\].u_bank.u_dir_chk_0.u_ram fakeram_256x64 + FIXED ( 82242 242016 ) FN ;
    - g_bank\[0\].u_bank.u_dir_chk_1.u_ram fakeram_256x64 + FIXED ( 82242 200016 ) FN ;
    - g_bank\[0\].u_bank.u_dir_ram_0_0.u_ram fakeram_256x128 + FIXED ( 105948 200016 ) N ;
    - g_bank\[0\].u_bank.u_dir_ram_0_1.u_ram fakeram_256x128 + FIXED ( 122796 200016 ) FN ;
    - g_bank\[0\].u_bank.u_dir_ram_0_2.u_ram fakeram_256x128 + FIXED ( 146502 200016 ) N ;
    - g_bank\[0\].u_bank.u_dir_ram_0_3.u_ram fakeram_256x128 + FIXED ( 163350 200016 ) FN ;
    - g_bank\[0\].u_bank.u_dir_ram_1_0.u_ram fakeram_256x128 + FIXED ( 187110 200016 ) N ;
    - g_bank\[0\].u_bank.u_dir_ram_1_1.u_ram fakeram_256x128 + FIXED ( 203904 200016 ) FN ;
    - g_bank\[0\].u_bank.u_dir_ram_1_2.u_ram fakeram_256x128 + FIXED ( 227664 200016 ) N ;
    - g_bank\[0\].u_bank.u_dir_ram_1_3.u_ram fakeram_256x128 + FIXED ( 244512 200016 ) FN ;
    - g_bank\[0\].u_bank.u_tag_ram_0.u_ram fakeram_256x128 + FIXED ( 1080 200016 ) FN ;
    - g_bank\[0\].u_bank.u_tag_ram_1.u_ram fakeram_256x128 + FIXED ( 24840 200016 ) N ;
    - g_bank\[0\].u_bank.u_tag_ram_2.u_ram fakeram_256x128 + FIXED ( 41634 200016 ) FN ;
    - g_bank\[0\].u_bank.u_tag_ram_3.u_ram fakeram_256x128 + FIXED ( 65394 200016 ) N ;
    - g_bank\[1\].u_bank.u_dir_chk_0.u_ram fakeram_256x64 + FIXED ( 82242 1104 ) FN ;
    - g_bank\[1\].u_bank.u_dir_chk_1.u_ram fakeram_256x64 + FIXED ( 82242 43104 ) FN ;
    - g_bank\[1\].u_bank.u_dir_ram_0_0.u_ram fakeram_256x128 + FIXED ( 105948 1104 ) N ;
    - g_bank\[1\].u_bank.u_dir_ram_0_1.u_ram fakeram_256x128 + FIXED ( 122796 1104 ) FN ;
    - g_bank\[1\].u_bank.u_dir_ram_0_2.u_ram fakeram_256x128 + FIXED ( 146502 1104 ) N ;
    - g_bank\[1\].u_bank.u_dir_ram_0_3.u_ram fakeram_256x128 + FIXED ( 163350 1104 ) FN ;
    - g_bank\[1\].u_bank.u_dir_ram_1_0.u_ram fakeram_256x128 + FIXED ( 187110 1104 ) N ;
    - g_bank\[1\].u_bank.u_dir_ram_1_1.u_ram fakeram_256x128 + FIXED ( 203904 1104 ) FN ;
    - g_bank\[1\].u_bank.u_dir_ram_1_2.u_ram fakeram_256x128 + FIXED ( 227664 1104 ) N ;
    - g_bank\[1\].u_bank.u_dir_ram_1_3.u_ram fakeram_256x128 + FIXED ( 244512 1104 ) FN ;
    - g_bank\[1\].u_bank.u_tag_ram_0.u_ram fakeram_256x128 + FIXED ( 1080 1104 ) FN ;
    - g_bank\[1\].u_bank.u_tag_ram_1.u_ram fakeram_256x128 + FIXED ( 24840 1104 ) N ;
    - g_bank\[1\].u_bank.u_tag_ram_2.u_ram fakeram_256x128 + FIXED ( 41634 1104 ) FN ;
    - g_bank\[1\].u_bank.u_tag_ram_3.u_ram fakeram_256x128 + FIXED ( 65394 1104 ) N ;
    - u_logic_0 STANDIN_ASAP7_75t_R + PLACED ( 30000 90000 ) N ;
    - u_logic_1 STANDIN_ASAP7_75t_R + PLACED ( 90000 90000 ) N ;
    - u_logic_2 STANDIN_ASAP7_75t_R + PLACED ( 150000 90000 ) N ;
    - u_logic_3 STANDIN_ASAP7_75t_R + PLACED ( 30000 120000 ) N ;
    - u_logic_4 STANDIN_ASAP7_75t_R + PLACED ( 90000 120000 ) N ;
    - u_logic_5 STANDIN_ASAP7_75t_R + PLACED ( 150000 120000 ) N ;
    - u_logic_6 STANDIN_ASAP7_75t_R + PLACED ( 30000 150000 ) N ;
    - u_logic_7 STANDIN_ASAP7_75t_R + PLACED ( 90000 150000 ) N ;
    - u_logic_8 STANDIN_ASAP7_75t_R + PLACED ( 150000 150000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 86400 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 86670 ) FS ;
END COMPONENTS
PINS 14 ;
    - mesh_req_valid + NET mesh_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 250000 285078 ) N ;
    - mesh_probe_valid + NET mesh_probe_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 260000 285078 ) N ;
    - d2d_req_valid + NET d2d_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 285132 100000 ) N ;
    - d2d_probe_valid + NET d2d_probe_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 285132 60000 ) N ;
    - bank_cmd_valid + NET bank_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 142560 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 285132 142560 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 285132 150000 ) N ;
    - config_broadcast + NET config_broadcast + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 285132 152000 ) N ;
    - status_ready + NET status_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 285132 154000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 285132 156000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 285132 158000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 285132 160000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -141507 -144 ) ( 141507 144 ) + FIXED ( 142587 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -141507 -144 ) ( 141507 144 ) + FIXED ( 142587 15400 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 10000 ) ( 284094 10000 )
      NEW M5 120 + SHAPE STRIPE ( 262000 1080 ) ( 262000 284040 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 15400 ) ( 284094 15400 )
      NEW M5 120 + SHAPE STRIPE ( 262192 1080 ) ( 262192 284040 ) ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) + USE CLOCK
      + ROUTED M4 ( 285132 142560 ) ( 262000 * ) VIA45
      NEW M5 ( 262000 142560 ) ( 262000 150000 ) ;
END NETS
END DESIGN
