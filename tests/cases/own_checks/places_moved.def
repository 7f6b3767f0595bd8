VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wadmal_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1026 1890 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1026 2160 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1026 2430 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1026 2700 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1026 2970 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1026 3240 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1026 3510 FS DO 147 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - rd_data_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2052 1350 ) N ;
    - rd_data_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3132 1350 ) N ;
    - rd_data_q\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4212 1350 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - dsp_tap_load + NET dsp_tap_load + DIRECTION OUTPUT + USE SIGNAL ;
    - dsp_valid + NET dsp_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( rd_data_q\[2\]$_DFF_P_ CLK ) ( rd_data_q\[1\]$_DFF_P_ CLK ) ( rd_data_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - dsp_tap_load ( PIN dsp_tap_load ) ( rd_data_q\[2\]$_DFF_P_ QN ) + USE SIGNAL ;
    - dsp_valid ( PIN dsp_valid ) ( rd_data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - rd_data_q\[0\] ( rd_data_q\[1\]$_DFF_P_ D ) ( rd_data_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - rd_data_q\[1\] ( rd_data_q\[2\]$_DFF_P_ D ) ( rd_data_q\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
