VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cid_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1022400 1000000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2098 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 7680 986580 FS DO 2098 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_buffer.u_low RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 7680 237610 ) N ;
    - u_buffer.u_high RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 7680 537380 ) N ;
    - u_read.sof_q sg13g2_sdfrbpq_1 + PLACED ( 900000 500000 ) N ;
    - u_read.valid_q sg13g2_dfrbpq_1 + PLACED ( 700000 500000 ) N ;
END COMPONENTS
PINS 4 ;
    - cclk + NET cclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -110 -110 ) ( 110 110 )
        + PLACED ( 950000 1000000 ) N ;
    - map_data[0] + NET map_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -110 -110 ) ( 110 110 )
        + PLACED ( 800000 0 ) N ;
    - aln_sof + NET aln_sof + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -110 -110 ) ( 110 110 )
        + PLACED ( 960000 1000000 ) N ;
    - csr_valid + NET csr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -110 -110 ) ( 110 110 )
        + PLACED ( 980000 0 ) N ;
END PINS
NETS 4 ;
    - cclk ( PIN cclk ) ( u_read.sof_q CLK ) ( u_read.valid_q CLK ) ;
    - map_data[0] ( PIN map_data[0] ) ;
    - aln_sof ( PIN aln_sof ) ( u_read.sof_q Q ) ;
    - csr_valid ( PIN csr_valid ) ( u_read.sof_q D ) ;
END NETS
END DESIGN
