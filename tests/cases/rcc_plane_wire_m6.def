VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcc_plane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8100 8100 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 N DO 130 BY 1 STEP 54 0 ;
COMPONENTS 49 ;
- u_fifo.u_read_sync.stage1_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- u_fifo.u_read_sync.stage2_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 1944 540 ) N ;
- u_chain1_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) N ;
- u_chain1_1 SDFHx1_ASAP7_75t_R + PLACED ( 1944 810 ) N ;
- u_chain2_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
- u_chain2_1 SDFHx1_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
- u_chain3_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 1350 ) N ;
- u_chain3_1 SDFHx1_ASAP7_75t_R + PLACED ( 1944 1350 ) N ;
- u_chain4_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
- u_chain4_1 SDFHx1_ASAP7_75t_R + PLACED ( 1944 1620 ) N ;
- u_chain5_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 1890 ) N ;
- u_chain5_1 SDFHx1_ASAP7_75t_R + PLACED ( 1944 1890 ) N ;
- u_chain6_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
- u_chain6_1 SDFHx1_ASAP7_75t_R + PLACED ( 1944 2160 ) N ;
- u_chain7_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 2430 ) N ;
- u_chain7_1 SDFHx1_ASAP7_75t_R + PLACED ( 1944 2430 ) N ;
- u_logic_0 ICGx8DC_ASAP7_75t_R + PLACED ( 540 2700 ) N ;
- u_logic_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 2700 ) N ;
- u_logic_2 ICGx8DC_ASAP7_75t_R + PLACED ( 540 2970 ) N ;
- u_logic_3 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 2970 ) N ;
- u_logic_4 ICGx8DC_ASAP7_75t_R + PLACED ( 540 3240 ) N ;
- u_logic_5 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 3240 ) N ;
- u_logic_6 ICGx8DC_ASAP7_75t_R + PLACED ( 540 3510 ) N ;
- u_logic_7 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 3510 ) N ;
- u_logic_8 ICGx8DC_ASAP7_75t_R + PLACED ( 540 3780 ) N ;
- u_logic_9 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 3780 ) N ;
- u_logic_10 ICGx8DC_ASAP7_75t_R + PLACED ( 540 4050 ) N ;
- u_logic_11 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 4050 ) N ;
- u_logic_12 ICGx8DC_ASAP7_75t_R + PLACED ( 540 4320 ) N ;
- u_logic_13 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 4320 ) N ;
- u_logic_14 ICGx8DC_ASAP7_75t_R + PLACED ( 540 4590 ) N ;
- u_logic_15 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 4590 ) N ;
- u_logic_16 ICGx8DC_ASAP7_75t_R + PLACED ( 540 4860 ) N ;
- u_logic_17 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 4860 ) N ;
- u_logic_18 ICGx8DC_ASAP7_75t_R + PLACED ( 540 5130 ) N ;
- u_logic_19 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 5130 ) N ;
- u_logic_20 ICGx8DC_ASAP7_75t_R + PLACED ( 540 5400 ) N ;
- u_logic_21 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 5400 ) N ;
- u_logic_22 ICGx8DC_ASAP7_75t_R + PLACED ( 540 5670 ) N ;
- u_logic_23 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 5670 ) N ;
- u_logic_24 ICGx8DC_ASAP7_75t_R + PLACED ( 540 5940 ) N ;
- u_logic_25 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 5940 ) N ;
- u_logic_26 ICGx8DC_ASAP7_75t_R + PLACED ( 540 6210 ) N ;
- u_logic_27 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 6210 ) N ;
- u_logic_28 ICGx8DC_ASAP7_75t_R + PLACED ( 540 6480 ) N ;
- u_logic_29 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 6480 ) N ;
- u_logic_30 ICGx8DC_ASAP7_75t_R + PLACED ( 540 6750 ) N ;
- u_logic_31 ICGx8DC_ASAP7_75t_R + PLACED ( 3132 6750 ) N ;
- u_logic_32 ICGx8DC_ASAP7_75t_R + PLACED ( 540 7020 ) N ;
END COMPONENTS
PINS 30 ;
- plane_clk + NET plane_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 0 600 ) N ;
- plane_rst_n + NET plane_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 0 1500 ) N ;
- plane_valid + NET plane_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 0 2400 ) N ;
- plane_data[0] + NET plane_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 0 3300 ) N ;
- plane_data[1] + NET plane_data[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 0 4200 ) N ;
- plane_credit + NET plane_credit + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 0 5100 ) N ;
- plane_link_up + NET plane_link_up + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 0 6000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 600 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 900 ) N ;
- ring_valid + NET ring_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 1200 ) N ;
- ring_ready + NET ring_ready + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 1500 ) N ;
- stat_link_up + NET stat_link_up + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 1800 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 2100 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 2400 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 2700 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 3000 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 3300 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 3600 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 3900 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 4200 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 4500 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 4800 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 5100 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 5400 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 5700 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 6000 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 6300 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 6600 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 6900 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -36 ) ( 144 36 ) + PLACED ( 7956 7200 ) N ;
END PINS
NETS 27 ;
- plane_clk ( u_fifo.u_read_sync.stage1_q_0 CLK ) ( u_fifo.u_read_sync.stage2_q_0 CLK ) ( u_chain1_0 CLK ) ( u_chain1_1 CLK ) ( u_chain2_0 CLK ) ( u_chain2_1 CLK ) ( u_chain3_0 CLK ) ( u_chain3_1 CLK ) ( PIN plane_clk ) ;
- scan_en ( u_fifo.u_read_sync.stage1_q_0 SE ) ( u_fifo.u_read_sync.stage2_q_0 SE ) ( u_chain1_0 SE ) ( u_chain1_1 SE ) ( u_chain2_0 SE ) ( u_chain2_1 SE ) ( u_chain3_0 SE ) ( u_chain3_1 SE ) ( u_chain4_0 SE ) ( u_chain4_1 SE ) ( u_chain5_0 SE ) ( u_chain5_1 SE ) ( u_chain6_0 SE ) ( u_chain6_1 SE ) ( u_chain7_0 SE ) ( u_chain7_1 SE ) ( PIN scan_en ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_fifo.u_read_sync.stage1_q_0 SI ) ;
- chain0_link ( u_fifo.u_read_sync.stage1_q_0 QN ) ( u_fifo.u_read_sync.stage2_q_0 SI ) ;
- scan_out[0] ( u_fifo.u_read_sync.stage2_q_0 QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_chain1_0 SI ) ;
- chain1_link ( u_chain1_0 QN ) ( u_chain1_1 SI ) + ROUTED M6 ( 1000 900 ) ( 2000 * ) ;
- scan_out[1] ( u_chain1_1 QN ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_chain2_0 SI ) ;
- chain2_link ( u_chain2_0 QN ) ( u_chain2_1 SI ) ;
- scan_out[2] ( u_chain2_1 QN ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_chain3_0 SI ) ;
- chain3_link ( u_chain3_0 QN ) ( u_chain3_1 SI ) ;
- scan_out[3] ( u_chain3_1 QN ) ( PIN scan_out[3] ) ;
- core_clk ( u_chain4_0 CLK ) ( u_chain4_1 CLK ) ( u_chain5_0 CLK ) ( u_chain5_1 CLK ) ( u_chain6_0 CLK ) ( u_chain6_1 CLK ) ( u_chain7_0 CLK ) ( u_chain7_1 CLK ) ( PIN core_clk ) ;
- scan_in[4] ( PIN scan_in[4] ) ( u_chain4_0 SI ) ;
- chain4_link ( u_chain4_0 QN ) ( u_chain4_1 SI ) ;
- scan_out[4] ( u_chain4_1 QN ) ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( u_chain5_0 SI ) ;
- chain5_link ( u_chain5_0 QN ) ( u_chain5_1 SI ) ;
- scan_out[5] ( u_chain5_1 QN ) ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( u_chain6_0 SI ) ;
- chain6_link ( u_chain6_0 QN ) ( u_chain6_1 SI ) ;
- scan_out[6] ( u_chain6_1 QN ) ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( u_chain7_0 SI ) ;
- chain7_link ( u_chain7_0 QN ) ( u_chain7_1 SI ) ;
- scan_out[7] ( u_chain7_1 QN ) ( PIN scan_out[7] ) ;
END NETS
END DESIGN
