VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zdec_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 152172 174960 ) ;
ROW ROW_LOGIC asap7sc7p5t 23760 6480 N DO 1600 BY 1 STEP 54 0 ;
COMPONENTS 103 ;
    - u_hist_bank_0.u_macro fakeram_256x64 + FIXED ( 1080 5856 ) FN ;
    - u_hist_bank_1.u_macro fakeram_256x64 + FIXED ( 1080 47856 ) FN ;
    - u_hist_bank_2.u_macro fakeram_256x64 + FIXED ( 1080 89856 ) FN ;
    - u_hist_bank_3.u_macro fakeram_256x64 + FIXED ( 1080 131856 ) FN ;
    - u_litbuf_bank_0.u_macro fakeram_256x64 + FIXED ( 134352 5856 ) N ;
    - u_litbuf_bank_1.u_macro fakeram_256x64 + FIXED ( 134352 47856 ) N ;
    - u_litbuf_bank_2.u_macro fakeram_256x64 + FIXED ( 134352 89856 ) N ;
    - u_litbuf_bank_3.u_macro fakeram_256x64 + FIXED ( 134352 131856 ) N ;
    - u_literals.u_huf_table_0.u_macro fakeram_256x64 + FIXED ( 29268 131856 ) N ;
    - u_literals.u_huf_table_1.u_macro fakeram_256x64 + FIXED ( 45988 131856 ) FN ;
    - u_sequences.u_ll_table.u_macro fakeram_256x64 + FIXED ( 89444 131856 ) N ;
    - u_sequences.u_ml_table.u_macro fakeram_256x64 + FIXED ( 106164 131856 ) FN ;
    - u_sequences.u_of_table.u_macro fakeram7_256x32 + FIXED ( 114480 85824 ) N ;
    - u_logic_0 FLOW_CASE_LOGIC + PLACED ( 24000 6480 ) N ;
    - u_logic_1 FLOW_CASE_LOGIC + PLACED ( 46000 6480 ) N ;
    - u_logic_2 FLOW_CASE_LOGIC + PLACED ( 68000 6480 ) N ;
    - u_logic_3 FLOW_CASE_LOGIC + PLACED ( 89000 6480 ) N ;
    - u_logic_4 FLOW_CASE_LOGIC + PLACED ( 24000 9180 ) N ;
    - u_logic_5 FLOW_CASE_LOGIC + PLACED ( 46000 9180 ) N ;
    - u_logic_6 FLOW_CASE_LOGIC + PLACED ( 68000 9180 ) N ;
    - u_logic_7 FLOW_CASE_LOGIC + PLACED ( 89000 9180 ) N ;
    - u_logic_8 FLOW_CASE_LOGIC + PLACED ( 24000 11880 ) N ;
    - u_logic_9 FLOW_CASE_LOGIC + PLACED ( 46000 11880 ) N ;
    - u_logic_10 FLOW_CASE_LOGIC + PLACED ( 68000 11880 ) N ;
    - u_logic_11 FLOW_CASE_LOGIC + PLACED ( 89000 11880 ) N ;
    - u_logic_12 FLOW_CASE_LOGIC + PLACED ( 24000 14580 ) N ;
    - u_logic_13 FLOW_CASE_LOGIC + PLACED ( 46000 14580 ) N ;
    - u_logic_14 FLOW_CASE_LOGIC + PLACED ( 68000 14580 ) N ;
    - u_logic_15 FLOW_CASE_LOGIC + PLACED ( 89000 14580 ) N ;
    - u_logic_16 FLOW_CASE_LOGIC + PLACED ( 24000 17280 ) N ;
    - u_logic_17 FLOW_CASE_LOGIC + PLACED ( 46000 17280 ) N ;
    - u_logic_18 FLOW_CASE_LOGIC + PLACED ( 68000 17280 ) N ;
    - u_logic_19 FLOW_CASE_LOGIC + PLACED ( 89000 17280 ) N ;
    - u_logic_20 FLOW_CASE_LOGIC + PLACED ( 24000 19980 ) N ;
    - u_logic_21 FLOW_CASE_LOGIC + PLACED ( 46000 19980 ) N ;
    - u_logic_22 FLOW_CASE_LOGIC + PLACED ( 68000 19980 ) N ;
    - u_logic_23 FLOW_CASE_LOGIC + PLACED ( 89000 19980 ) N ;
    - u_logic_24 FLOW_CASE_LOGIC + PLACED ( 24000 22680 ) N ;
    - u_logic_25 FLOW_CASE_LOGIC + PLACED ( 46000 22680 ) N ;
    - u_logic_26 FLOW_CASE_LOGIC + PLACED ( 68000 22680 ) N ;
    - u_logic_27 FLOW_CASE_LOGIC + PLACED ( 89000 22680 ) N ;
    - u_logic_28 FLOW_CASE_LOGIC + PLACED ( 24000 25380 ) N ;
    - u_logic_29 FLOW_CASE_LOGIC + PLACED ( 46000 25380 ) N ;
    - u_logic_30 FLOW_CASE_LOGIC + PLACED ( 68000 25380 ) N ;
    - u_logic_31 FLOW_CASE_LOGIC + PLACED ( 89000 25380 ) N ;
    - u_logic_32 FLOW_CASE_LOGIC + PLACED ( 24000 28080 ) N ;
    - u_logic_33 FLOW_CASE_LOGIC + PLACED ( 46000 28080 ) N ;
    - u_logic_34 FLOW_CASE_LOGIC + PLACED ( 68000 28080 ) N ;
    - u_logic_35 FLOW_CASE_LOGIC + PLACED ( 89000 28080 ) N ;
    - u_logic_36 FLOW_CASE_LOGIC + PLACED ( 24000 30780 ) N ;
    - u_logic_37 FLOW_CASE_LOGIC + PLACED ( 46000 30780 ) N ;
    - u_logic_38 FLOW_CASE_LOGIC + PLACED ( 68000 30780 ) N ;
    - u_logic_39 FLOW_CASE_LOGIC + PLACED ( 89000 30780 ) N ;
    - u_logic_40 FLOW_CASE_LOGIC + PLACED ( 24000 33480 ) N ;
    - u_logic_41 FLOW_CASE_LOGIC + PLACED ( 46000 33480 ) N ;
    - u_logic_42 FLOW_CASE_LOGIC + PLACED ( 68000 33480 ) N ;
    - u_logic_43 FLOW_CASE_LOGIC + PLACED ( 89000 33480 ) N ;
    - u_logic_44 FLOW_CASE_LOGIC + PLACED ( 24000 36180 ) N ;
    - u_logic_45 FLOW_CASE_LOGIC + PLACED ( 46000 36180 ) N ;
    - u_logic_46 FLOW_CASE_LOGIC + PLACED ( 68000 36180 ) N ;
    - u_logic_47 FLOW_CASE_LOGIC + PLACED ( 89000 36180 ) N ;
    - u_logic_48 FLOW_CASE_LOGIC + PLACED ( 24000 38880 ) N ;
    - u_logic_49 FLOW_CASE_LOGIC + PLACED ( 46000 38880 ) N ;
    - u_logic_50 FLOW_CASE_LOGIC + PLACED ( 68000 38880 ) N ;
    - u_logic_51 FLOW_CASE_LOGIC + PLACED ( 89000 38880 ) N ;
    - u_logic_52 FLOW_CASE_LOGIC + PLACED ( 24000 41580 ) N ;
    - u_logic_53 FLOW_CASE_LOGIC + PLACED ( 46000 41580 ) N ;
    - u_logic_54 FLOW_CASE_LOGIC + PLACED ( 68000 41580 ) N ;
    - u_logic_55 FLOW_CASE_LOGIC + PLACED ( 89000 41580 ) N ;
    - u_logic_56 FLOW_CASE_LOGIC + PLACED ( 24000 44280 ) N ;
    - u_logic_57 FLOW_CASE_LOGIC + PLACED ( 46000 44280 ) N ;
    - u_logic_58 FLOW_CASE_LOGIC + PLACED ( 68000 44280 ) N ;
    - u_logic_59 FLOW_CASE_LOGIC + PLACED ( 89000 44280 ) N ;
    - u_logic_60 FLOW_CASE_LOGIC + PLACED ( 24000 46980 ) N ;
    - u_logic_61 FLOW_CASE_LOGIC + PLACED ( 46000 46980 ) N ;
    - u_logic_62 FLOW_CASE_LOGIC + PLACED ( 68000 46980 ) N ;
    - u_logic_63 FLOW_CASE_LOGIC + PLACED ( 89000 46980 ) N ;
    - u_logic_64 FLOW_CASE_LOGIC + PLACED ( 24000 49680 ) N ;
    - u_logic_65 FLOW_CASE_LOGIC + PLACED ( 46000 49680 ) N ;
    - u_logic_66 FLOW_CASE_LOGIC + PLACED ( 68000 49680 ) N ;
    - u_logic_67 FLOW_CASE_LOGIC + PLACED ( 89000 49680 ) N ;
    - u_logic_68 FLOW_CASE_LOGIC + PLACED ( 24000 52380 ) N ;
    - u_logic_69 FLOW_CASE_LOGIC + PLACED ( 46000 52380 ) N ;
    - u_logic_70 FLOW_CASE_LOGIC + PLACED ( 68000 52380 ) N ;
    - u_logic_71 FLOW_CASE_LOGIC + PLACED ( 89000 52380 ) N ;
    - u_logic_72 FLOW_CASE_LOGIC + PLACED ( 24000 55080 ) N ;
    - u_logic_73 FLOW_CASE_LOGIC + PLACED ( 46000 55080 ) N ;
    - u_logic_74 FLOW_CASE_LOGIC + PLACED ( 68000 55080 ) N ;
    - u_logic_75 FLOW_CASE_LOGIC + PLACED ( 89000 55080 ) N ;
    - u_logic_76 FLOW_CASE_LOGIC + PLACED ( 24000 57780 ) N ;
    - u_logic_77 FLOW_CASE_LOGIC + PLACED ( 46000 57780 ) N ;
    - u_logic_78 FLOW_CASE_LOGIC + PLACED ( 68000 57780 ) N ;
    - u_logic_79 FLOW_CASE_LOGIC + PLACED ( 89000 57780 ) N ;
    - u_logic_80 FLOW_CASE_LOGIC + PLACED ( 24000 60480 ) N ;
    - u_logic_81 FLOW_CASE_LOGIC + PLACED ( 46000 60480 ) N ;
    - u_logic_82 FLOW_CASE_LOGIC + PLACED ( 68000 60480 ) N ;
    - u_logic_83 FLOW_CASE_LOGIC + PLACED ( 89000 60480 ) N ;
    - u_logic_84 FLOW_CASE_LOGIC + PLACED ( 24000 63180 ) N ;
    - u_logic_85 FLOW_CASE_LOGIC + PLACED ( 46000 63180 ) N ;
    - u_logic_86 FLOW_CASE_LOGIC + PLACED ( 68000 63180 ) N ;
    - u_logic_87 FLOW_CASE_LOGIC + PLACED ( 89000 63180 ) N ;
    - u_logic_88 FLOW_CASE_LOGIC + PLACED ( 24000 65880 ) N ;
    - u_logic_89 FLOW_CASE_LOGIC + PLACED ( 46000 65880 ) N ;
END COMPONENTS
PINS 14 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30012 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35964 42 ) N ;
    - blk_valid + NET blk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41916 42 ) N ;
    - blk_data[0] + NET blk_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47868 42 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 53820 42 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 59772 42 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 65724 42 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 71676 42 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 77628 42 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 83580 42 ) N ;
    - stat_units[0] + NET stat_units[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 89532 42 ) N ;
    - stat_exec_cycles[31] + NET stat_exec_cycles[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 95484 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 101436 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107388 42 ) N ;
END PINS
BLOCKAGES 10 ;
    - PLACEMENT RECT ( 17800 5856 ) ( 23632 47856 ) ;
    - PLACEMENT RECT ( 17800 47856 ) ( 23632 89856 ) ;
    - PLACEMENT RECT ( 17800 89856 ) ( 23632 131856 ) ;
    - PLACEMENT RECT ( 128520 5856 ) ( 134352 47856 ) ;
    - PLACEMENT RECT ( 128520 47856 ) ( 134352 89856 ) ;
    - PLACEMENT RECT ( 128520 89856 ) ( 134352 131856 ) ;
    - PLACEMENT RECT ( 17800 131856 ) ( 29268 173880 ) ;
    - PLACEMENT RECT ( 62708 131856 ) ( 89444 173880 ) ;
    - PLACEMENT RECT ( 122884 131856 ) ( 134352 173880 ) ;
    - PLACEMENT RECT ( 111240 85824 ) ( 114480 127824 ) ;
END BLOCKAGES
END DESIGN
