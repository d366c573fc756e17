# ----------------------------------------------------------------------
# top.def    Placed top that meets every target
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 630720 699840 ) ;
ROW ROW_0 asap7sc7p5t 1080 79110 N DO 11640 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_slice0 pf_slice + FIXED ( 5184 406080 ) N ;
    - u_slice1 pf_slice + FIXED ( 340416 406080 ) FN ;
    - u_slice2 pf_slice + FIXED ( 5184 110160 ) N ;
    - u_slice3 pf_slice + FIXED ( 340416 110160 ) FN ;
    - u_phy d2d_phy + FIXED ( 244944 1080 ) N ;
    - u_agent.u_probe_table.g_sram\[0\].u_sram.u_ram fakeram_256x64 + FIXED ( 200016 1080 ) FN ;
    - u_agent.u_probe_table.g_sram\[1\].u_sram.u_ram fakeram_256x64 + FIXED ( 200016 44280 ) FN ;
    - u_agent.u_remote_table.g_sram\[0\].u_sram.u_ram fakeram_256x64 + FIXED ( 412992 1080 ) N ;
    - u_agent.u_remote_table.g_sram\[1\].u_sram.u_ram fakeram_256x64 + FIXED ( 412992 44280 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 236000 79110 ) N ;
    - u_agent.u_transmit.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 300000 79110 ) N ;
    - u_clock_reset.u_core_sync.meta$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 310000 660000 ) N ;
    - u_clock_reset.u_core_sync.q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 312000 660000 ) N ;
END COMPONENTS
PINS 11 ;
    - mesh0_req_valid + NET mesh0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 250000 699798 ) N ;
    - mesh1_req_valid + NET mesh1_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 380000 699798 ) N ;
    - mesh2_req_valid + NET mesh2_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -42 ) ( 12 42 ) + FIXED ( 260000 699798 ) N ;
    - mesh3_req_valid + NET mesh3_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -42 ) ( 12 42 ) + FIXED ( 370000 699798 ) N ;
    - bank0_cmd_valid + NET bank0_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 548640 ) N ;
    - bank2_cmd_valid + NET bank2_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 252720 ) N ;
    - bank1_cmd_valid + NET bank1_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 630678 548640 ) N ;
    - bank3_cmd_valid + NET bank3_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 630678 252720 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 310000 699798 ) N ;
    - axi_rvalid + NET axi_rvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 320000 699798 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 315360 699798 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER M1 RECT ( 244944 1080 ) ( 384944 70580 ) ;
    - LAYER M2 RECT ( 244944 1080 ) ( 384944 70580 ) ;
    - LAYER M3 RECT ( 244944 1080 ) ( 384944 70580 ) ;
    - LAYER M4 RECT ( 244944 1080 ) ( 384944 70580 ) ;
    - LAYER M5 RECT ( 244944 1080 ) ( 384944 70580 ) ;
    - LAYER M6 RECT ( 244944 1080 ) ( 384944 70580 ) ;
    - LAYER M7 RECT ( 244944 1080 ) ( 384944 70580 ) ;
    - PLACEMENT RECT ( 236944 0 ) ( 392944 79080 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 1080 ) ( 10000 698760 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 5000 ) ( 629640 5000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 5000 ) VIA89
      NEW M7 544 + SHAPE STRIPE ( 1080 90000 ) ( 629640 90000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 12600 1080 ) ( 12600 698760 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 10000 ) ( 629640 10000 )
      NEW M8 0 + SHAPE STRIPE ( 12600 10000 ) VIA89
      NEW M7 544 + SHAPE STRIPE ( 1080 95000 ) ( 629640 95000 ) ;
END SPECIALNETS
NETS 1 ;
    - mesh2_req_valid ( PIN mesh2_req_valid ) ( u_slice2 mesh_req_valid ) + USE SIGNAL
      + ROUTED M7 ( 260000 699798 ) ( 260000 400000 ) VIA67
      NEW M6 ( 260000 400000 ) ( 200000 * ) ;
END NETS
END DESIGN
