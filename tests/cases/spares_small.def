VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;
ROW ROW_1 unithd 0 2720 FS DO 1304 BY 1 STEP 460 0 ;
ROW ROW_41 unithd 0 111520 FS DO 1304 BY 1 STEP 460 0 ;
ROW ROW_81 unithd 0 220320 FS DO 1304 BY 1 STEP 460 0 ;
ROW ROW_121 unithd 0 329120 FS DO 1304 BY 1 STEP 460 0 ;
COMPONENTS 233 ;
    - u_regs.cfg_q\[0\]$_DFFE_PP_ sky130_fd_sc_hd__inv_1 + PLACED ( 306360 320960 ) N ;
    - u_tracker.count\[1\]$_DFF_P_ sky130_fd_sc_hd__inv_1 + PLACED ( 322920 301920 ) FS ;
    - u_tdd\.lead\[2\] sky130_fd_sc_hd__buf_2 + PLACED ( 264040 269280 ) FS ;
    - u_status.flag_3 sky130_fd_sc_hd__xor2_1 + PLACED ( 334420 331840 ) N ;
    - u_commands.op\[4\]$_DFF_P_ sky130_fd_sc_hd__xor2_1 + PLACED ( 317860 315520 ) N ;
    - u_regs.cfg_q\[5\]$_DFFE_PP_ sky130_fd_sc_hd__a22o_1 + PLACED ( 257140 323680 ) FS ;
    - u_tracker.count\[6\]$_DFF_P_ sky130_fd_sc_hd__buf_2 + PLACED ( 312800 293760 ) N ;
    - u_tdd\.lead\[7\] sky130_fd_sc_hd__a22o_1 + PLACED ( 302220 301920 ) FS ;
    - u_status.flag_8 sky130_fd_sc_hd__buf_2 + PLACED ( 256680 304640 ) N ;
    - u_commands.op\[9\]$_DFF_P_ sky130_fd_sc_hd__a22o_1 + PLACED ( 260820 274720 ) FS ;
    - u_regs.cfg_q\[10\]$_DFFE_PP_ sky130_fd_sc_hd__buf_2 + PLACED ( 280600 255680 ) N ;
    - u_tracker.count\[11\]$_DFF_P_ sky130_fd_sc_hd__inv_1 + PLACED ( 324760 307360 ) FS ;
    - u_tdd\.lead\[12\] sky130_fd_sc_hd__o21ai_0 + PLACED ( 330740 277440 ) N ;
    - u_status.flag_13 sky130_fd_sc_hd__o21ai_0 + PLACED ( 264960 288320 ) N ;
    - u_commands.op\[14\]$_DFF_P_ sky130_fd_sc_hd__xor2_1 + PLACED ( 258980 280160 ) FS ;
    - u_regs.cfg_q\[15\]$_DFFE_PP_ sky130_fd_sc_hd__o21ai_0 + PLACED ( 276460 307360 ) FS ;
    - u_tracker.count\[16\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 257140 331840 ) N ;
    - u_tdd\.lead\[17\] sky130_fd_sc_hd__o21ai_0 + PLACED ( 322460 247520 ) FS ;
    - u_status.flag_18 sky130_fd_sc_hd__a22o_1 + PLACED ( 310040 274720 ) FS ;
    - u_commands.op\[19\]$_DFF_P_ sky130_fd_sc_hd__inv_1 + PLACED ( 294860 323680 ) FS ;
    - u_regs.cfg_q\[20\]$_DFFE_PP_ sky130_fd_sc_hd__nand2_1 + PLACED ( 294860 293760 ) N ;
    - u_tracker.count\[21\]$_DFF_P_ sky130_fd_sc_hd__buf_2 + PLACED ( 256220 272000 ) N ;
    - u_tdd\.lead\[22\] sky130_fd_sc_hd__buf_2 + PLACED ( 298540 250240 ) N ;
    - u_status.flag_23 sky130_fd_sc_hd__inv_1 + PLACED ( 247940 272000 ) N ;
    - u_commands.op\[24\]$_DFF_P_ sky130_fd_sc_hd__o21ai_0 + PLACED ( 291180 285600 ) FS ;
    - u_regs.cfg_q\[25\]$_DFFE_PP_ sky130_fd_sc_hd__inv_1 + PLACED ( 278760 307360 ) FS ;
    - u_tracker.count\[26\]$_DFF_P_ sky130_fd_sc_hd__a22o_1 + PLACED ( 306360 320960 ) N ;
    - u_tdd\.lead\[27\] sky130_fd_sc_hd__buf_2 + PLACED ( 314180 296480 ) FS ;
    - u_status.flag_28 sky130_fd_sc_hd__nand2_1 + PLACED ( 248400 280160 ) FS ;
    - u_commands.op\[29\]$_DFF_P_ sky130_fd_sc_hd__a22o_1 + PLACED ( 327520 301920 ) FS ;
    - u_regs.cfg_q\[30\]$_DFFE_PP_ sky130_fd_sc_hd__a22o_1 + PLACED ( 294860 274720 ) FS ;
    - u_tracker.count\[31\]$_DFF_P_ sky130_fd_sc_hd__a22o_1 + PLACED ( 258060 247520 ) FS ;
    - u_tdd\.lead\[32\] sky130_fd_sc_hd__nand2_1 + PLACED ( 271860 277440 ) N ;
    - u_status.flag_33 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 288880 296480 ) FS ;
    - u_commands.op\[34\]$_DFF_P_ sky130_fd_sc_hd__xor2_1 + PLACED ( 293020 255680 ) N ;
    - u_regs.cfg_q\[35\]$_DFFE_PP_ sky130_fd_sc_hd__nand2_1 + PLACED ( 324760 310080 ) N ;
    - u_tracker.count\[36\]$_DFF_P_ sky130_fd_sc_hd__a22o_1 + PLACED ( 328440 250240 ) N ;
    - u_tdd\.lead\[37\] sky130_fd_sc_hd__inv_1 + PLACED ( 309580 304640 ) N ;
    - u_status.flag_38 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 284280 296480 ) FS ;
    - u_commands.op\[39\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 249320 299200 ) N ;
    - _00040_ sky130_fd_sc_hd__buf_2 + PLACED ( 449420 149600 ) FS ;
    - u_ingress.sample_41 sky130_fd_sc_hd__a22o_1 + PLACED ( 184460 372640 ) FS ;
    - u_corr.acc\[42\]$_DFF_P_ sky130_fd_sc_hd__nand2_1 + PLACED ( 161920 149600 ) FS ;
    - _00043_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 108100 16320 ) N ;
    - u_ingress.sample_44 sky130_fd_sc_hd__xor2_1 + PLACED ( 256220 244800 ) N ;
    - u_corr.acc\[45\]$_DFF_P_ sky130_fd_sc_hd__xor2_1 + PLACED ( 400200 274720 ) FS ;
    - _00046_ sky130_fd_sc_hd__buf_2 + PLACED ( 35420 46240 ) FS ;
    - u_ingress.sample_47 sky130_fd_sc_hd__a22o_1 + PLACED ( 585580 187680 ) FS ;
    - u_corr.acc\[48\]$_DFF_P_ sky130_fd_sc_hd__a22o_1 + PLACED ( 98440 68000 ) FS ;
    - _00049_ sky130_fd_sc_hd__a22o_1 + PLACED ( 13800 21760 ) N ;
    - u_ingress.sample_50 sky130_fd_sc_hd__inv_1 + PLACED ( 171120 95200 ) FS ;
    - u_corr.acc\[51\]$_DFF_P_ sky130_fd_sc_hd__xor2_1 + PLACED ( 227700 70720 ) N ;
    - _00052_ sky130_fd_sc_hd__a22o_1 + PLACED ( 450800 193120 ) FS ;
    - u_ingress.sample_53 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 101200 228480 ) N ;
    - u_corr.acc\[54\]$_DFF_P_ sky130_fd_sc_hd__o21ai_0 + PLACED ( 278760 299200 ) N ;
    - _00055_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 286120 81600 ) N ;
    - u_ingress.sample_56 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 533600 193120 ) FS ;
    - u_corr.acc\[57\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 114540 48960 ) N ;
    - _00058_ sky130_fd_sc_hd__buf_2 + PLACED ( 88320 40800 ) FS ;
    - u_ingress.sample_59 sky130_fd_sc_hd__nand2_1 + PLACED ( 340860 282880 ) N ;
    - u_corr.acc\[60\]$_DFF_P_ sky130_fd_sc_hd__o21ai_0 + PLACED ( 135240 291040 ) FS ;
    - _00061_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 409860 21760 ) N ;
    - u_ingress.sample_62 sky130_fd_sc_hd__inv_1 + PLACED ( 24380 334560 ) FS ;
    - u_corr.acc\[63\]$_DFF_P_ sky130_fd_sc_hd__o21ai_0 + PLACED ( 183540 244800 ) N ;
    - _00064_ sky130_fd_sc_hd__xor2_1 + PLACED ( 42780 198560 ) FS ;
    - u_ingress.sample_65 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 160080 193120 ) FS ;
    - u_corr.acc\[66\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 65780 130560 ) N ;
    - _00067_ sky130_fd_sc_hd__xor2_1 + PLACED ( 17480 179520 ) N ;
    - u_ingress.sample_68 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 534060 255680 ) N ;
    - u_corr.acc\[69\]$_DFF_P_ sky130_fd_sc_hd__buf_2 + PLACED ( 40940 274720 ) FS ;
    - _00070_ sky130_fd_sc_hd__nand2_1 + PLACED ( 147200 201280 ) N ;
    - u_ingress.sample_71 sky130_fd_sc_hd__buf_2 + PLACED ( 69460 353600 ) N ;
    - u_corr.acc\[72\]$_DFF_P_ sky130_fd_sc_hd__o21ai_0 + PLACED ( 404340 282880 ) N ;
    - _00073_ sky130_fd_sc_hd__o21ai_0 + PLACED ( 175260 46240 ) FS ;
    - u_ingress.sample_74 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 88780 282880 ) N ;
    - u_corr.acc\[75\]$_DFF_P_ sky130_fd_sc_hd__inv_1 + PLACED ( 71760 214880 ) FS ;
    - _00076_ sky130_fd_sc_hd__xor2_1 + PLACED ( 362940 204000 ) FS ;
    - u_ingress.sample_77 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 277840 144160 ) FS ;
    - u_corr.acc\[78\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 481160 198560 ) FS ;
    - _00079_ sky130_fd_sc_hd__xor2_1 + PLACED ( 307280 35360 ) FS ;
    - u_ingress.sample_80 sky130_fd_sc_hd__a22o_1 + PLACED ( 267720 369920 ) N ;
    - u_corr.acc\[81\]$_DFF_P_ sky130_fd_sc_hd__inv_1 + PLACED ( 230460 57120 ) FS ;
    - _00082_ sky130_fd_sc_hd__nand2_1 + PLACED ( 405720 152320 ) N ;
    - u_ingress.sample_83 sky130_fd_sc_hd__nand2_1 + PLACED ( 184460 359040 ) N ;
    - u_corr.acc\[84\]$_DFF_P_ sky130_fd_sc_hd__buf_2 + PLACED ( 579600 179520 ) N ;
    - _00085_ sky130_fd_sc_hd__nand2_1 + PLACED ( 288880 348160 ) N ;
    - u_ingress.sample_86 sky130_fd_sc_hd__inv_1 + PLACED ( 57960 92480 ) N ;
    - u_corr.acc\[87\]$_DFF_P_ sky130_fd_sc_hd__xor2_1 + PLACED ( 318320 383520 ) FS ;
    - _00088_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 569480 89760 ) FS ;
    - u_ingress.sample_89 sky130_fd_sc_hd__nand2_1 + PLACED ( 181240 87040 ) N ;
    - u_corr.acc\[90\]$_DFF_P_ sky130_fd_sc_hd__nand2_1 + PLACED ( 443440 258400 ) FS ;
    - _00091_ sky130_fd_sc_hd__a22o_1 + PLACED ( 331200 247520 ) FS ;
    - u_ingress.sample_92 sky130_fd_sc_hd__o21ai_0 + PLACED ( 103500 16320 ) N ;
    - u_corr.acc\[93\]$_DFF_P_ sky130_fd_sc_hd__buf_2 + PLACED ( 118680 32640 ) N ;
    - _00094_ sky130_fd_sc_hd__o21ai_0 + PLACED ( 337640 342720 ) N ;
    - u_ingress.sample_95 sky130_fd_sc_hd__nand2_1 + PLACED ( 455400 165920 ) FS ;
    - u_corr.acc\[96\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 101200 29920 ) FS ;
    - _00097_ sky130_fd_sc_hd__xor2_1 + PLACED ( 41400 318240 ) FS ;
    - u_ingress.sample_98 sky130_fd_sc_hd__o21ai_0 + PLACED ( 462300 76160 ) N ;
    - u_corr.acc\[99\]$_DFF_P_ sky130_fd_sc_hd__a22o_1 + PLACED ( 458620 125120 ) N ;
    - _00100_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 152720 116960 ) FS ;
    - u_ingress.sample_101 sky130_fd_sc_hd__a22o_1 + PLACED ( 423660 168640 ) N ;
    - u_corr.acc\[102\]$_DFF_P_ sky130_fd_sc_hd__nand2_1 + PLACED ( 172960 280160 ) FS ;
    - _00103_ sky130_fd_sc_hd__nand2_1 + PLACED ( 495420 43520 ) N ;
    - u_ingress.sample_104 sky130_fd_sc_hd__inv_1 + PLACED ( 158240 315520 ) N ;
    - u_corr.acc\[105\]$_DFF_P_ sky130_fd_sc_hd__buf_2 + PLACED ( 371680 48960 ) N ;
    - _00106_ sky130_fd_sc_hd__o21ai_0 + PLACED ( 265880 48960 ) N ;
    - u_ingress.sample_107 sky130_fd_sc_hd__inv_1 + PLACED ( 527620 214880 ) FS ;
    - u_corr.acc\[108\]$_DFF_P_ sky130_fd_sc_hd__a22o_1 + PLACED ( 420440 97920 ) N ;
    - _00109_ sky130_fd_sc_hd__o21ai_0 + PLACED ( 496340 57120 ) FS ;
    - u_ingress.sample_110 sky130_fd_sc_hd__nand2_1 + PLACED ( 522560 43520 ) N ;
    - u_corr.acc\[111\]$_DFF_P_ sky130_fd_sc_hd__inv_1 + PLACED ( 166520 16320 ) N ;
    - _00112_ sky130_fd_sc_hd__inv_1 + PLACED ( 418600 247520 ) FS ;
    - u_ingress.sample_113 sky130_fd_sc_hd__buf_2 + PLACED ( 152260 68000 ) FS ;
    - u_corr.acc\[114\]$_DFF_P_ sky130_fd_sc_hd__xor2_1 + PLACED ( 23000 146880 ) N ;
    - _00115_ sky130_fd_sc_hd__inv_1 + PLACED ( 212980 84320 ) FS ;
    - u_ingress.sample_116 sky130_fd_sc_hd__o21ai_0 + PLACED ( 439300 223040 ) N ;
    - u_corr.acc\[117\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 258060 32640 ) N ;
    - _00118_ sky130_fd_sc_hd__buf_2 + PLACED ( 260820 57120 ) FS ;
    - u_ingress.sample_119 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 329360 318240 ) FS ;
    - u_ring.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 430000 270000 ) N + HALO 5000 5000 5000 5000 ;
    - TAP_0_20 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 19780 19040 ) FS ;
    - TAP_0_140 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 19780 138720 ) FS ;
    - TAP_0_260 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 19780 258400 ) FS ;
    - TAP_0_380 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 19780 378080 ) FS ;
    - TAP_1_20 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 119600 19040 ) FS ;
    - TAP_1_140 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 119600 138720 ) FS ;
    - TAP_1_260 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 119600 258400 ) FS ;
    - TAP_1_380 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 119600 378080 ) FS ;
    - TAP_2_20 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 219880 19040 ) FS ;
    - TAP_2_140 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 219880 138720 ) FS ;
    - TAP_2_260 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 219880 258400 ) FS ;
    - TAP_2_380 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 219880 378080 ) FS ;
    - TAP_3_20 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 319700 19040 ) FS ;
    - TAP_3_140 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 319700 138720 ) FS ;
    - TAP_3_260 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 319700 258400 ) FS ;
    - TAP_3_380 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 319700 378080 ) FS ;
    - TAP_4_20 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 419980 19040 ) FS ;
    - TAP_4_140 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 419980 138720 ) FS ;
    - TAP_4_260 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 419980 258400 ) FS ;
    - TAP_4_380 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 419980 378080 ) FS ;
    - TAP_5_20 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 519800 19040 ) FS ;
    - TAP_5_140 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 519800 138720 ) FS ;
    - TAP_5_260 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 519800 258400 ) FS ;
    - FILLER_1 sky130_fd_sc_hd__fill_2 + SOURCE DIST + PLACED ( 241040 157760 ) N ;
    - FILLER_2 sky130_fd_sc_hd__fill_4 + SOURCE DIST + PLACED ( 536820 160480 ) FS ;
    - FILLER_3 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 57960 100640 ) FS ;
    - FILLER_4 sky130_fd_sc_hd__decap_4 + SOURCE DIST + PLACED ( 109020 369920 ) N ;
    - FILLER_5 sky130_fd_sc_hd__fill_2 + SOURCE DIST + PLACED ( 444360 29920 ) FS ;
    - FILLER_6 sky130_fd_sc_hd__fill_4 + SOURCE DIST + PLACED ( 277380 48960 ) N ;
    - FILLER_7 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 502780 204000 ) FS ;
    - FILLER_8 sky130_fd_sc_hd__decap_4 + SOURCE DIST + PLACED ( 272320 65280 ) N ;
    - FILLER_9 sky130_fd_sc_hd__fill_2 + SOURCE DIST + PLACED ( 460460 27200 ) N ;
    - FILLER_10 sky130_fd_sc_hd__fill_4 + SOURCE DIST + PLACED ( 428260 21760 ) N ;
    - FILLER_11 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 571780 27200 ) N ;
    - FILLER_12 sky130_fd_sc_hd__decap_4 + SOURCE DIST + PLACED ( 168820 171360 ) FS ;
    - FILLER_13 sky130_fd_sc_hd__fill_2 + SOURCE DIST + PLACED ( 458160 81600 ) N ;
    - FILLER_14 sky130_fd_sc_hd__fill_4 + SOURCE DIST + PLACED ( 534980 160480 ) FS ;
    - FILLER_15 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 366620 176800 ) FS ;
    - FILLER_16 sky130_fd_sc_hd__decap_4 + SOURCE DIST + PLACED ( 130640 293760 ) N ;
    - FILLER_17 sky130_fd_sc_hd__fill_2 + SOURCE DIST + PLACED ( 238280 157760 ) N ;
    - FILLER_18 sky130_fd_sc_hd__fill_4 + SOURCE DIST + PLACED ( 139380 258400 ) FS ;
    - FILLER_19 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 121900 340000 ) FS ;
    - FILLER_20 sky130_fd_sc_hd__decap_4 + SOURCE DIST + PLACED ( 129720 24480 ) FS ;
    - FILLER_21 sky130_fd_sc_hd__fill_2 + SOURCE DIST + PLACED ( 21160 206720 ) N ;
    - FILLER_22 sky130_fd_sc_hd__fill_4 + SOURCE DIST + PLACED ( 406640 157760 ) N ;
    - FILLER_23 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 539580 201280 ) N ;
    - spare_g000_tie sky130_fd_sc_hd__conb_1 + PLACED ( 89700 89760 ) FS ;
    - spare_g000_nand20 sky130_fd_sc_hd__nand2_2 + PLACED ( 95220 89760 ) FS ;
    - spare_g000_nand21 sky130_fd_sc_hd__nand2_2 + PLACED ( 100740 89760 ) FS ;
    - spare_g000_nor20 sky130_fd_sc_hd__nor2_2 + PLACED ( 106260 89760 ) FS ;
    - spare_g000_nor21 sky130_fd_sc_hd__nor2_2 + PLACED ( 89700 92480 ) N ;
    - spare_g000_inv0 sky130_fd_sc_hd__inv_2 + PLACED ( 95220 92480 ) N ;
    - spare_g000_inv1 sky130_fd_sc_hd__inv_2 + PLACED ( 100740 92480 ) N ;
    - spare_g000_mux20 sky130_fd_sc_hd__mux2_1 + PLACED ( 106260 92480 ) N ;
    - spare_g000_a21o0 sky130_fd_sc_hd__a21o_1 + PLACED ( 89700 95200 ) FS ;
    - spare_g000_buf0 sky130_fd_sc_hd__buf_4 + PLACED ( 95220 95200 ) FS ;
    - spare_g000_sdfrtp0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100740 95200 ) FS ;
    - spare_g001_tie sky130_fd_sc_hd__conb_1 + PLACED ( 299920 78880 ) FS ;
    - spare_g001_nand20 sky130_fd_sc_hd__nand2_2 + PLACED ( 305440 78880 ) FS ;
    - spare_g001_nand21 sky130_fd_sc_hd__nand2_2 + PLACED ( 310960 78880 ) FS ;
    - spare_g001_nor20 sky130_fd_sc_hd__nor2_2 + PLACED ( 316480 78880 ) FS ;
    - spare_g001_nor21 sky130_fd_sc_hd__nor2_2 + PLACED ( 299920 81600 ) N ;
    - spare_g001_inv0 sky130_fd_sc_hd__inv_2 + PLACED ( 305440 81600 ) N ;
    - spare_g001_inv1 sky130_fd_sc_hd__inv_2 + PLACED ( 310960 81600 ) N ;
    - spare_g001_mux20 sky130_fd_sc_hd__mux2_1 + PLACED ( 316480 81600 ) N ;
    - spare_g001_a21o0 sky130_fd_sc_hd__a21o_1 + PLACED ( 299920 84320 ) FS ;
    - spare_g001_buf0 sky130_fd_sc_hd__buf_4 + PLACED ( 305440 84320 ) FS ;
    - spare_g001_sdfrtp0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 310960 84320 ) FS ;
    - spare_g002_tie sky130_fd_sc_hd__conb_1 + PLACED ( 509680 89760 ) FS ;
    - spare_g002_nand20 sky130_fd_sc_hd__nand2_2 + PLACED ( 515200 89760 ) FS ;
    - spare_g002_nand21 sky130_fd_sc_hd__nand2_2 + PLACED ( 520720 89760 ) FS ;
    - spare_g002_nor20 sky130_fd_sc_hd__nor2_2 + PLACED ( 526240 89760 ) FS ;
    - spare_g002_nor21 sky130_fd_sc_hd__nor2_2 + PLACED ( 509680 92480 ) N ;
    - spare_g002_inv0 sky130_fd_sc_hd__inv_2 + PLACED ( 515200 92480 ) N ;
    - spare_g002_inv1 sky130_fd_sc_hd__inv_2 + PLACED ( 520720 92480 ) N ;
    - spare_g002_mux20 sky130_fd_sc_hd__mux2_1 + PLACED ( 526240 92480 ) N ;
    - spare_g002_a21o0 sky130_fd_sc_hd__a21o_1 + PLACED ( 509680 95200 ) FS ;
    - spare_g002_buf0 sky130_fd_sc_hd__buf_4 + PLACED ( 515200 95200 ) FS ;
    - spare_g002_sdfrtp0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 520720 95200 ) FS ;
    - spare_g003_tie sky130_fd_sc_hd__conb_1 + PLACED ( 89700 299200 ) N ;
    - spare_g003_nand20 sky130_fd_sc_hd__nand2_2 + PLACED ( 95220 299200 ) N ;
    - spare_g003_nand21 sky130_fd_sc_hd__nand2_2 + PLACED ( 100740 299200 ) N ;
    - spare_g003_nor20 sky130_fd_sc_hd__nor2_2 + PLACED ( 106260 299200 ) N ;
    - spare_g003_nor21 sky130_fd_sc_hd__nor2_2 + PLACED ( 89700 301920 ) FS ;
    - spare_g003_inv0 sky130_fd_sc_hd__inv_2 + PLACED ( 95220 301920 ) FS ;
    - spare_g003_inv1 sky130_fd_sc_hd__inv_2 + PLACED ( 100740 301920 ) FS ;
    - spare_g003_mux20 sky130_fd_sc_hd__mux2_1 + PLACED ( 106260 301920 ) FS ;
    - spare_g003_a21o0 sky130_fd_sc_hd__a21o_1 + PLACED ( 89700 304640 ) N ;
    - spare_g003_buf0 sky130_fd_sc_hd__buf_4 + PLACED ( 95220 304640 ) N ;
    - spare_g003_sdfrtp0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100740 304640 ) N ;
    - spare_g004_tie sky130_fd_sc_hd__conb_1 + PLACED ( 289800 288320 ) N ;
    - spare_g004_nand20 sky130_fd_sc_hd__nand2_2 + PLACED ( 295320 288320 ) N ;
    - spare_g004_nand21 sky130_fd_sc_hd__nand2_2 + PLACED ( 300840 288320 ) N ;
    - spare_g004_nor20 sky130_fd_sc_hd__nor2_2 + PLACED ( 306360 288320 ) N ;
    - spare_g004_nor21 sky130_fd_sc_hd__nor2_2 + PLACED ( 289800 291040 ) FS ;
    - spare_g004_inv0 sky130_fd_sc_hd__inv_2 + PLACED ( 295320 291040 ) FS ;
    - spare_g004_inv1 sky130_fd_sc_hd__inv_2 + PLACED ( 300840 291040 ) FS ;
    - spare_g004_mux20 sky130_fd_sc_hd__mux2_1 + PLACED ( 306360 291040 ) FS ;
    - spare_g004_a21o0 sky130_fd_sc_hd__a21o_1 + PLACED ( 289800 293760 ) N ;
    - spare_g004_buf0 sky130_fd_sc_hd__buf_4 + PLACED ( 295320 293760 ) N ;
    - spare_g004_sdfrtp0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 300840 293760 ) N ;
    - spare_g005_tie sky130_fd_sc_hd__conb_1 + PLACED ( 509680 198560 ) FS ;
    - spare_g005_nand20 sky130_fd_sc_hd__nand2_2 + PLACED ( 515200 198560 ) FS ;
    - spare_g005_nand21 sky130_fd_sc_hd__nand2_2 + PLACED ( 520720 198560 ) FS ;
    - spare_g005_nor20 sky130_fd_sc_hd__nor2_2 + PLACED ( 526240 198560 ) FS ;
    - spare_g005_nor21 sky130_fd_sc_hd__nor2_2 + PLACED ( 509680 201280 ) N ;
    - spare_g005_inv0 sky130_fd_sc_hd__inv_2 + PLACED ( 515200 201280 ) N ;
    - spare_g005_inv1 sky130_fd_sc_hd__inv_2 + PLACED ( 520720 201280 ) N ;
    - spare_g005_mux20 sky130_fd_sc_hd__mux2_1 + PLACED ( 526240 201280 ) N ;
    - spare_g005_a21o0 sky130_fd_sc_hd__a21o_1 + PLACED ( 509680 204000 ) FS ;
    - spare_g005_buf0 sky130_fd_sc_hd__buf_4 + PLACED ( 515200 204000 ) FS ;
    - spare_g005_sdfrtp0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 520720 204000 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 0 200000 ) E ;
END PINS
SPECIALNETS 2 ;
    - VGND ( * VGND ) + USE GROUND
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 0 ) ( 600000 * ) ;
    - VPWR ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 2720 ) ( 600000 * ) ;
END SPECIALNETS
NETS 157 ;
    - spare_g000_lo ( spare_g000_tie LO ) ( spare_g000_nand20 A ) ( spare_g000_nand20 B ) ( spare_g000_nand21 A ) ( spare_g000_nand21 B ) ( spare_g000_nor20 A )
      ( spare_g000_nor20 B ) ( spare_g000_nor21 A ) ( spare_g000_nor21 B ) ( spare_g000_inv0 A ) ( spare_g000_inv1 A ) ( spare_g000_mux20 A0 )
      ( spare_g000_mux20 A1 ) ( spare_g000_mux20 S ) ( spare_g000_a21o0 A1 ) ( spare_g000_a21o0 A2 ) ( spare_g000_a21o0 B1 ) ( spare_g000_buf0 A )
      ( spare_g000_sdfrtp0 CLK ) ( spare_g000_sdfrtp0 D ) ( spare_g000_sdfrtp0 SCD ) ( spare_g000_sdfrtp0 SCE ) ( spare_g000_sdfrtp0 RESET_B ) + USE SIGNAL
      + ROUTED met1 ( 90000 90000 ) ( * 98160 ) ;
    - spare_g001_nand20_out ( spare_g001_nand20 Y ) + USE SIGNAL ;
    - spare_g001_nand21_out ( spare_g001_nand21 Y ) + USE SIGNAL ;
    - spare_g001_nor20_out ( spare_g001_nor20 Y ) + USE SIGNAL ;
    - spare_g001_nor21_out ( spare_g001_nor21 Y ) + USE SIGNAL ;
    - spare_g001_inv0_out ( spare_g001_inv0 Y ) + USE SIGNAL ;
    - spare_g001_inv1_out ( spare_g001_inv1 Y ) + USE SIGNAL ;
    - spare_g001_mux20_out ( spare_g001_mux20 X ) + USE SIGNAL ;
    - spare_g001_a21o0_out ( spare_g001_a21o0 X ) + USE SIGNAL ;
    - spare_g001_buf0_out ( spare_g001_buf0 X ) + USE SIGNAL ;
    - spare_g001_sdfrtp0_out ( spare_g001_sdfrtp0 Q ) + USE SIGNAL ;
    - spare_g001_lo ( spare_g001_tie LO ) ( spare_g001_nand20 A ) ( spare_g001_nand20 B ) ( spare_g001_nand21 A ) ( spare_g001_nand21 B ) ( spare_g001_nor20 A )
      ( spare_g001_nor20 B ) ( spare_g001_nor21 A ) ( spare_g001_nor21 B ) ( spare_g001_inv0 A ) ( spare_g001_inv1 A ) ( spare_g001_mux20 A0 )
      ( spare_g001_mux20 A1 ) ( spare_g001_mux20 S ) ( spare_g001_a21o0 A1 ) ( spare_g001_a21o0 A2 ) ( spare_g001_a21o0 B1 ) ( spare_g001_buf0 A )
      ( spare_g001_sdfrtp0 CLK ) ( spare_g001_sdfrtp0 D ) ( spare_g001_sdfrtp0 SCD ) ( spare_g001_sdfrtp0 SCE ) ( spare_g001_sdfrtp0 RESET_B ) + USE SIGNAL
      + ROUTED met1 ( 300000 80000 ) ( * 88160 ) ;
    - spare_g002_lo ( spare_g002_tie LO ) ( spare_g002_nand20 A ) ( spare_g002_nand20 B ) ( spare_g002_nand21 A ) ( spare_g002_nand21 B ) ( spare_g002_nor20 A )
      ( spare_g002_nor20 B ) ( spare_g002_nor21 A ) ( spare_g002_nor21 B ) ( spare_g002_inv0 A ) ( spare_g002_inv1 A ) ( spare_g002_mux20 A0 )
      ( spare_g002_mux20 A1 ) ( spare_g002_mux20 S ) ( spare_g002_a21o0 A1 ) ( spare_g002_a21o0 A2 ) ( spare_g002_a21o0 B1 ) ( spare_g002_buf0 A )
      ( spare_g002_sdfrtp0 CLK ) ( spare_g002_sdfrtp0 D ) ( spare_g002_sdfrtp0 SCD ) ( spare_g002_sdfrtp0 SCE ) ( spare_g002_sdfrtp0 RESET_B ) + USE SIGNAL
      + ROUTED met1 ( 510000 90000 ) ( * 98160 ) ;
    - spare_g003_nand20_out ( spare_g003_nand20 Y ) + USE SIGNAL ;
    - spare_g003_nand21_out ( spare_g003_nand21 Y ) + USE SIGNAL ;
    - spare_g003_nor20_out ( spare_g003_nor20 Y ) + USE SIGNAL ;
    - spare_g003_nor21_out ( spare_g003_nor21 Y ) + USE SIGNAL ;
    - spare_g003_inv0_out ( spare_g003_inv0 Y ) + USE SIGNAL ;
    - spare_g003_inv1_out ( spare_g003_inv1 Y ) + USE SIGNAL ;
    - spare_g003_mux20_out ( spare_g003_mux20 X ) + USE SIGNAL ;
    - spare_g003_a21o0_out ( spare_g003_a21o0 X ) + USE SIGNAL ;
    - spare_g003_buf0_out ( spare_g003_buf0 X ) + USE SIGNAL ;
    - spare_g003_sdfrtp0_out ( spare_g003_sdfrtp0 Q ) + USE SIGNAL ;
    - spare_g003_lo ( spare_g003_tie LO ) ( spare_g003_nand20 A ) ( spare_g003_nand20 B ) ( spare_g003_nand21 A ) ( spare_g003_nand21 B ) ( spare_g003_nor20 A )
      ( spare_g003_nor20 B ) ( spare_g003_nor21 A ) ( spare_g003_nor21 B ) ( spare_g003_inv0 A ) ( spare_g003_inv1 A ) ( spare_g003_mux20 A0 )
      ( spare_g003_mux20 A1 ) ( spare_g003_mux20 S ) ( spare_g003_a21o0 A1 ) ( spare_g003_a21o0 A2 ) ( spare_g003_a21o0 B1 ) ( spare_g003_buf0 A )
      ( spare_g003_sdfrtp0 CLK ) ( spare_g003_sdfrtp0 D ) ( spare_g003_sdfrtp0 SCD ) ( spare_g003_sdfrtp0 SCE ) ( spare_g003_sdfrtp0 RESET_B ) + USE SIGNAL
      + ROUTED met1 ( 90000 300000 ) ( * 308160 ) ;
    - spare_g004_lo ( spare_g004_tie LO ) ( spare_g004_nand20 A ) ( spare_g004_nand20 B ) ( spare_g004_nand21 A ) ( spare_g004_nand21 B ) ( spare_g004_nor20 A )
      ( spare_g004_nor20 B ) ( spare_g004_nor21 A ) ( spare_g004_nor21 B ) ( spare_g004_inv0 A ) ( spare_g004_inv1 A ) ( spare_g004_mux20 A0 )
      ( spare_g004_mux20 A1 ) ( spare_g004_mux20 S ) ( spare_g004_a21o0 A1 ) ( spare_g004_a21o0 A2 ) ( spare_g004_a21o0 B1 ) ( spare_g004_buf0 A )
      ( spare_g004_sdfrtp0 CLK ) ( spare_g004_sdfrtp0 D ) ( spare_g004_sdfrtp0 SCD ) ( spare_g004_sdfrtp0 SCE ) ( spare_g004_sdfrtp0 RESET_B ) + USE SIGNAL
      + ROUTED met1 ( 290000 290000 ) ( * 298160 ) ;
    - spare_g005_nand20_out ( spare_g005_nand20 Y ) + USE SIGNAL ;
    - spare_g005_nand21_out ( spare_g005_nand21 Y ) + USE SIGNAL ;
    - spare_g005_nor20_out ( spare_g005_nor20 Y ) + USE SIGNAL ;
    - spare_g005_nor21_out ( spare_g005_nor21 Y ) + USE SIGNAL ;
    - spare_g005_inv0_out ( spare_g005_inv0 Y ) + USE SIGNAL ;
    - spare_g005_inv1_out ( spare_g005_inv1 Y ) + USE SIGNAL ;
    - spare_g005_mux20_out ( spare_g005_mux20 X ) + USE SIGNAL ;
    - spare_g005_a21o0_out ( spare_g005_a21o0 X ) + USE SIGNAL ;
    - spare_g005_buf0_out ( spare_g005_buf0 X ) + USE SIGNAL ;
    - spare_g005_sdfrtp0_out ( spare_g005_sdfrtp0 Q ) + USE SIGNAL ;
    - spare_g005_lo ( spare_g005_tie LO ) ( spare_g005_nand20 A ) ( spare_g005_nand20 B ) ( spare_g005_nand21 A ) ( spare_g005_nand21 B ) ( spare_g005_nor20 A )
      ( spare_g005_nor20 B ) ( spare_g005_nor21 A ) ( spare_g005_nor21 B ) ( spare_g005_inv0 A ) ( spare_g005_inv1 A ) ( spare_g005_mux20 A0 )
      ( spare_g005_mux20 A1 ) ( spare_g005_mux20 S ) ( spare_g005_a21o0 A1 ) ( spare_g005_a21o0 A2 ) ( spare_g005_a21o0 B1 ) ( spare_g005_buf0 A )
      ( spare_g005_sdfrtp0 CLK ) ( spare_g005_sdfrtp0 D ) ( spare_g005_sdfrtp0 SCD ) ( spare_g005_sdfrtp0 SCE ) ( spare_g005_sdfrtp0 RESET_B ) + USE SIGNAL
      + ROUTED met1 ( 510000 200000 ) ( * 208160 ) ;
    - _0000_ ( u_regs.cfg_q\[0\]$_DFFE_PP_ Y ) ( u_ingress.sample_110 B ) ( _00058_ A ) + USE SIGNAL
      + ROUTED met2 ( 0 5000 ) ( * 9000 )
      NEW met1 ( 0 9000 ) ( 4000 * ) ;
    - _0001_ ( u_tracker.count\[1\]$_DFF_P_ Y ) ( u_regs.cfg_q\[10\]$_DFFE_PP_ A ) ( u_ingress.sample_119 D ) ( u_ingress.sample_68 SCE ) + USE SIGNAL ;
    - _0002_ ( u_tdd\.lead\[2\] X ) ( u_corr.acc\[102\]$_DFF_P_ A ) + USE SIGNAL ;
    - _0003_ ( u_status.flag_3 X ) ( u_ingress.sample_92 B1 ) ( u_commands.op\[14\]$_DFF_P_ A ) + USE SIGNAL
      + ROUTED met2 ( 3000 5000 ) ( * 9000 )
      NEW met1 ( 3000 9000 ) ( 7000 * ) ;
    - _0004_ ( u_commands.op\[4\]$_DFF_P_ X ) ( u_ingress.sample_59 A ) ( _00061_ D ) + USE SIGNAL ;
    - _0005_ ( u_regs.cfg_q\[5\]$_DFFE_PP_ X ) ( u_regs.cfg_q\[35\]$_DFFE_PP_ A ) ( u_corr.acc\[93\]$_DFF_P_ A ) + USE SIGNAL ;
    - _0006_ ( u_tracker.count\[6\]$_DFF_P_ X ) ( u_commands.op\[19\]$_DFF_P_ A ) ( u_ingress.sample_101 A2 ) ( u_corr.acc\[105\]$_DFF_P_ A ) + USE SIGNAL
      + ROUTED met2 ( 6000 5000 ) ( * 9000 )
      NEW met1 ( 6000 9000 ) ( 10000 * ) ;
    - _0007_ ( u_tdd\.lead\[7\] X ) ( u_tdd\.lead\[37\] A ) ( u_tracker.count\[21\]$_DFF_P_ A ) + USE SIGNAL ;
    - _0008_ ( u_status.flag_8 X ) ( u_regs.cfg_q\[0\]$_DFFE_PP_ A ) + USE SIGNAL ;
    - _0009_ ( u_commands.op\[9\]$_DFF_P_ X ) ( u_ingress.sample_59 A ) + USE SIGNAL
      + ROUTED met2 ( 9000 5000 ) ( * 9000 )
      NEW met1 ( 9000 9000 ) ( 13000 * ) ;
    - _0010_ ( u_regs.cfg_q\[10\]$_DFFE_PP_ X ) ( _00049_ A2 ) + USE SIGNAL ;
    - _0011_ ( u_tracker.count\[11\]$_DFF_P_ Y ) ( u_corr.acc\[72\]$_DFF_P_ A1 ) ( u_corr.acc\[117\]$_DFF_P_ SCD ) ( u_tdd\.lead\[7\] A2 ) + USE SIGNAL ;
    - _0012_ ( u_tdd\.lead\[12\] Y ) ( u_ingress.sample_92 A2 ) ( u_ingress.sample_113 A ) ( u_corr.acc\[57\]$_DFF_P_ SCD ) + USE SIGNAL
      + ROUTED met2 ( 12000 5000 ) ( * 9000 )
      NEW met1 ( 12000 9000 ) ( 16000 * ) ;
    - _0013_ ( u_status.flag_13 Y ) ( u_ingress.sample_80 A2 ) + USE SIGNAL ;
    - _0014_ ( u_commands.op\[14\]$_DFF_P_ X ) ( u_ingress.sample_107 A ) ( u_regs.cfg_q\[30\]$_DFFE_PP_ B2 ) ( u_ingress.sample_74 SCE ) + USE SIGNAL ;
    - _0015_ ( u_regs.cfg_q\[15\]$_DFFE_PP_ Y ) ( _00103_ B ) ( u_tracker.count\[21\]$_DFF_P_ A ) ( u_corr.acc\[51\]$_DFF_P_ B ) + USE SIGNAL
      + ROUTED met2 ( 15000 5000 ) ( * 9000 )
      NEW met1 ( 15000 9000 ) ( 19000 * ) ;
    - _0016_ ( u_tracker.count\[16\]$_DFF_P_ Q ) ( u_tracker.count\[36\]$_DFF_P_ A1 ) + USE SIGNAL ;
    - _0017_ ( u_tdd\.lead\[17\] Y ) ( _00097_ A ) + USE SIGNAL ;
    - _0018_ ( u_status.flag_18 X ) ( u_status.flag_33 D ) ( u_tdd\.lead\[2\] A ) + USE SIGNAL
      + ROUTED met2 ( 18000 5000 ) ( * 9000 )
      NEW met1 ( 18000 9000 ) ( 22000 * ) ;
    - _0019_ ( u_commands.op\[19\]$_DFF_P_ Y ) ( u_ingress.sample_77 SCE ) ( u_ingress.sample_68 D ) ( u_ingress.sample_116 B1 ) + USE SIGNAL ;
    - _0020_ ( u_regs.cfg_q\[20\]$_DFFE_PP_ Y ) ( _00100_ SCD ) + USE SIGNAL ;
    - _0021_ ( u_tracker.count\[21\]$_DFF_P_ X ) ( u_corr.acc\[42\]$_DFF_P_ B ) + USE SIGNAL
      + ROUTED met2 ( 21000 5000 ) ( * 9000 )
      NEW met1 ( 21000 9000 ) ( 25000 * ) ;
    - _0022_ ( u_tdd\.lead\[22\] X ) ( u_commands.op\[34\]$_DFF_P_ B ) + USE SIGNAL ;
    - _0023_ ( u_status.flag_23 Y ) ( u_ingress.sample_56 D ) + USE SIGNAL ;
    - _0024_ ( u_commands.op\[24\]$_DFF_P_ Y ) ( u_ingress.sample_119 SCE ) ( _00046_ A ) ( u_regs.cfg_q\[10\]$_DFFE_PP_ A ) + USE SIGNAL
      + ROUTED met2 ( 24000 5000 ) ( * 9000 )
      NEW met1 ( 24000 9000 ) ( 28000 * ) ;
    - _0025_ ( u_regs.cfg_q\[25\]$_DFFE_PP_ Y ) ( _00112_ A ) ( _00073_ A2 ) ( u_ingress.sample_59 A ) + USE SIGNAL ;
    - _0026_ ( u_tracker.count\[26\]$_DFF_P_ X ) ( _00079_ B ) ( _00043_ D ) ( _00070_ B ) + USE SIGNAL ;
    - _0027_ ( u_tdd\.lead\[27\] X ) ( _00097_ A ) + USE SIGNAL
      + ROUTED met2 ( 27000 5000 ) ( * 9000 )
      NEW met1 ( 27000 9000 ) ( 31000 * ) ;
    - _0028_ ( u_status.flag_28 Y ) ( _00043_ D ) ( u_commands.op\[19\]$_DFF_P_ A ) ( u_regs.cfg_q\[15\]$_DFFE_PP_ A2 ) + USE SIGNAL ;
    - _0029_ ( u_commands.op\[29\]$_DFF_P_ X ) ( u_ingress.sample_74 SCD ) ( u_tdd\.lead\[37\] A ) + USE SIGNAL ;
    - _0030_ ( u_regs.cfg_q\[30\]$_DFFE_PP_ X ) ( u_ingress.sample_104 A ) + USE SIGNAL
      + ROUTED met2 ( 30000 5000 ) ( * 9000 )
      NEW met1 ( 30000 9000 ) ( 34000 * ) ;
    - _0031_ ( u_tracker.count\[31\]$_DFF_P_ X ) ( _00073_ A1 ) ( u_ingress.sample_68 D ) + USE SIGNAL ;
    - _0032_ ( u_tdd\.lead\[32\] Y ) ( u_commands.op\[39\]$_DFF_P_ D ) ( u_corr.acc\[57\]$_DFF_P_ SCE ) + USE SIGNAL ;
    - _0033_ ( u_status.flag_33 Q ) ( u_tracker.count\[6\]$_DFF_P_ A ) + USE SIGNAL
      + ROUTED met2 ( 33000 5000 ) ( * 9000 )
      NEW met1 ( 33000 9000 ) ( 37000 * ) ;
    - _0034_ ( u_commands.op\[34\]$_DFF_P_ X ) ( u_corr.acc\[78\]$_DFF_P_ D ) ( u_commands.op\[39\]$_DFF_P_ SCE ) ( u_tracker.count\[26\]$_DFF_P_ B1 ) + USE SIGNAL ;
    - _0035_ ( u_regs.cfg_q\[35\]$_DFFE_PP_ Y ) ( u_tracker.count\[1\]$_DFF_P_ A ) + USE SIGNAL ;
    - _0036_ ( u_tracker.count\[36\]$_DFF_P_ X ) ( _00067_ B ) ( u_corr.acc\[42\]$_DFF_P_ A ) + USE SIGNAL
      + ROUTED met2 ( 36000 5000 ) ( * 9000 )
      NEW met1 ( 36000 9000 ) ( 40000 * ) ;
    - _0037_ ( u_tdd\.lead\[37\] Y ) ( u_ingress.sample_116 A2 ) ( u_corr.acc\[54\]$_DFF_P_ A1 ) ( u_tdd\.lead\[17\] A2 ) + USE SIGNAL ;
    - _0038_ ( u_status.flag_38 Q ) ( u_commands.op\[19\]$_DFF_P_ A ) ( u_tracker.count\[21\]$_DFF_P_ A ) + USE SIGNAL ;
    - _0039_ ( u_commands.op\[39\]$_DFF_P_ Q ) ( u_status.flag_38 SCD ) ( u_ingress.sample_110 A ) ( u_ingress.sample_92 A1 ) + USE SIGNAL
      + ROUTED met2 ( 39000 5000 ) ( * 9000 )
      NEW met1 ( 39000 9000 ) ( 43000 * ) ;
    - _0040_ ( _00040_ X ) ( u_tdd\.lead\[12\] A1 ) + USE SIGNAL ;
    - _0041_ ( u_ingress.sample_41 X ) ( u_status.flag_28 B ) ( u_tracker.count\[36\]$_DFF_P_ B1 ) ( u_corr.acc\[45\]$_DFF_P_ A ) + USE SIGNAL ;
    - _0042_ ( u_corr.acc\[42\]$_DFF_P_ Y ) ( u_tracker.count\[1\]$_DFF_P_ A ) + USE SIGNAL
      + ROUTED met2 ( 42000 5000 ) ( * 9000 )
      NEW met1 ( 42000 9000 ) ( 46000 * ) ;
    - _0043_ ( _00043_ Q ) ( u_corr.acc\[117\]$_DFF_P_ SCE ) ( u_status.flag_8 A ) ( _00070_ A ) + USE SIGNAL ;
    - _0044_ ( u_ingress.sample_44 X ) ( u_status.flag_13 A2 ) ( u_ingress.sample_53 SCD ) + USE SIGNAL ;
    - _0045_ ( u_corr.acc\[45\]$_DFF_P_ X ) ( _00040_ A ) + USE SIGNAL
      + ROUTED met2 ( 45000 5000 ) ( * 9000 )
      NEW met1 ( 45000 9000 ) ( 49000 * ) ;
    - _0046_ ( _00046_ X ) ( u_tracker.count\[36\]$_DFF_P_ A1 ) ( u_ingress.sample_83 B ) + USE SIGNAL ;
    - _0047_ ( u_ingress.sample_47 X ) ( u_corr.acc\[114\]$_DFF_P_ A ) + USE SIGNAL ;
    - _0048_ ( u_corr.acc\[48\]$_DFF_P_ X ) ( u_commands.op\[14\]$_DFF_P_ A ) + USE SIGNAL
      + ROUTED met2 ( 48000 5000 ) ( * 9000 )
      NEW met1 ( 48000 9000 ) ( 52000 * ) ;
    - _0049_ ( _00049_ X ) ( u_ingress.sample_83 A ) + USE SIGNAL ;
    - _0050_ ( u_ingress.sample_50 Y ) ( u_corr.acc\[75\]$_DFF_P_ A ) + USE SIGNAL ;
    - _0051_ ( u_corr.acc\[51\]$_DFF_P_ X ) ( u_corr.acc\[87\]$_DFF_P_ B ) ( u_ingress.sample_41 B2 ) + USE SIGNAL
      + ROUTED met2 ( 51000 5000 ) ( * 9000 )
      NEW met1 ( 51000 9000 ) ( 55000 * ) ;
    - _0052_ ( _00052_ X ) ( u_corr.acc\[51\]$_DFF_P_ B ) ( u_commands.op\[9\]$_DFF_P_ A2 ) ( _00046_ A ) + USE SIGNAL ;
    - _0053_ ( u_ingress.sample_53 Q ) ( u_tdd\.lead\[37\] A ) ( _00100_ SCE ) + USE SIGNAL ;
    - _0054_ ( u_corr.acc\[54\]$_DFF_P_ Y ) ( u_status.flag_8 A ) + USE SIGNAL
      + ROUTED met2 ( 54000 5000 ) ( * 9000 )
      NEW met1 ( 54000 9000 ) ( 58000 * ) ;
    - _0055_ ( _00055_ Q ) ( u_ingress.sample_83 A ) ( _00106_ B1 ) ( _00091_ B1 ) + USE SIGNAL ;
    - _0056_ ( u_ingress.sample_56 Q ) ( u_corr.acc\[45\]$_DFF_P_ B ) ( u_ingress.sample_53 D ) + USE SIGNAL ;
    - _0057_ ( u_corr.acc\[57\]$_DFF_P_ Q ) ( u_status.flag_13 A2 ) ( u_ingress.sample_83 A ) ( u_tdd\.lead\[27\] A ) + USE SIGNAL
      + ROUTED met2 ( 57000 5000 ) ( * 9000 )
      NEW met1 ( 57000 9000 ) ( 61000 * ) ;
    - _0058_ ( _00058_ X ) ( u_regs.cfg_q\[15\]$_DFFE_PP_ A2 ) ( _00085_ B ) ( u_corr.acc\[108\]$_DFF_P_ B2 ) + USE SIGNAL ;
    - _0059_ ( u_ingress.sample_59 Y ) ( u_ingress.sample_86 A ) + USE SIGNAL ;
    - _0060_ ( u_corr.acc\[60\]$_DFF_P_ Y ) ( u_corr.acc\[72\]$_DFF_P_ A2 ) ( u_commands.op\[9\]$_DFF_P_ B2 ) + USE SIGNAL
      + ROUTED met2 ( 60000 5000 ) ( * 9000 )
      NEW met1 ( 60000 9000 ) ( 64000 * ) ;
    - _0061_ ( _00061_ Q ) ( u_regs.cfg_q\[0\]$_DFFE_PP_ A ) + USE SIGNAL ;
    - _0062_ ( u_ingress.sample_62 Y ) ( u_corr.acc\[63\]$_DFF_P_ A2 ) + USE SIGNAL ;
    - _0063_ ( u_corr.acc\[63\]$_DFF_P_ Y ) ( u_corr.acc\[87\]$_DFF_P_ B ) ( u_tracker.count\[36\]$_DFF_P_ A2 ) + USE SIGNAL
      + ROUTED met2 ( 63000 5000 ) ( * 9000 )
      NEW met1 ( 63000 9000 ) ( 67000 * ) ;
    - _0064_ ( _00064_ X ) ( u_regs.cfg_q\[5\]$_DFFE_PP_ A2 ) + USE SIGNAL ;
    - _0065_ ( u_ingress.sample_65 Q ) ( u_commands.op\[29\]$_DFF_P_ B1 ) ( u_corr.acc\[96\]$_DFF_P_ SCE ) + USE SIGNAL ;
    - _0066_ ( u_corr.acc\[66\]$_DFF_P_ Q ) ( _00046_ A ) + USE SIGNAL
      + ROUTED met2 ( 66000 5000 ) ( * 9000 )
      NEW met1 ( 66000 9000 ) ( 70000 * ) ;
    - _0067_ ( _00067_ X ) ( _00073_ A2 ) ( u_corr.acc\[48\]$_DFF_P_ B2 ) + USE SIGNAL ;
    - _0068_ ( u_ingress.sample_68 Q ) ( u_tdd\.lead\[12\] A1 ) + USE SIGNAL ;
    - _0069_ ( u_corr.acc\[69\]$_DFF_P_ X ) ( u_ingress.sample_101 A1 ) + USE SIGNAL
      + ROUTED met2 ( 69000 5000 ) ( * 9000 )
      NEW met1 ( 69000 9000 ) ( 73000 * ) ;
    - _0070_ ( _00070_ Y ) ( u_status.flag_13 A1 ) + USE SIGNAL ;
    - _0071_ ( u_ingress.sample_71 X ) ( _00058_ A ) + USE SIGNAL ;
    - _0072_ ( u_corr.acc\[72\]$_DFF_P_ Y ) ( u_status.flag_13 B1 ) ( u_corr.acc\[69\]$_DFF_P_ A ) + USE SIGNAL
      + ROUTED met2 ( 72000 5000 ) ( * 9000 )
      NEW met1 ( 72000 9000 ) ( 76000 * ) ;
    - _0073_ ( _00073_ Y ) ( u_regs.cfg_q\[15\]$_DFFE_PP_ A2 ) ( u_corr.acc\[54\]$_DFF_P_ A1 ) ( u_ingress.sample_74 SCD ) + USE SIGNAL ;
    - _0074_ ( u_ingress.sample_74 Q ) ( u_ingress.sample_119 SCE ) ( u_tdd\.lead\[37\] A ) ( u_status.flag_8 A ) + USE SIGNAL ;
    - _0075_ ( u_corr.acc\[75\]$_DFF_P_ Y ) ( u_tracker.count\[26\]$_DFF_P_ A1 ) ( _00115_ A ) + USE SIGNAL
      + ROUTED met2 ( 75000 5000 ) ( * 9000 )
      NEW met1 ( 75000 9000 ) ( 79000 * ) ;
    - _0076_ ( _00076_ X ) ( u_commands.op\[4\]$_DFF_P_ B ) ( _00109_ A1 ) ( u_tdd\.lead\[37\] A ) + USE SIGNAL ;
    - _0077_ ( u_ingress.sample_77 Q ) ( u_corr.acc\[63\]$_DFF_P_ B1 ) + USE SIGNAL ;
    - _0078_ ( u_corr.acc\[78\]$_DFF_P_ Q ) ( u_status.flag_33 SCD ) ( u_corr.acc\[111\]$_DFF_P_ A ) ( u_ingress.sample_59 B ) + USE SIGNAL
      + ROUTED met2 ( 78000 5000 ) ( * 9000 )
      NEW met1 ( 78000 9000 ) ( 82000 * ) ;
    - _0079_ ( _00079_ X ) ( u_corr.acc\[48\]$_DFF_P_ A1 ) ( u_commands.op\[19\]$_DFF_P_ A ) ( u_ingress.sample_41 B2 ) + USE SIGNAL ;
    - _0080_ ( u_ingress.sample_80 X ) ( u_tracker.count\[26\]$_DFF_P_ B1 ) ( u_corr.acc\[105\]$_DFF_P_ A ) ( u_corr.acc\[54\]$_DFF_P_ A2 ) + USE SIGNAL ;
    - _0081_ ( u_corr.acc\[81\]$_DFF_P_ Y ) ( u_corr.acc\[78\]$_DFF_P_ SCE ) ( u_tracker.count\[26\]$_DFF_P_ A1 ) ( _00049_ B2 ) + USE SIGNAL
      + ROUTED met2 ( 81000 5000 ) ( * 9000 )
      NEW met1 ( 81000 9000 ) ( 85000 * ) ;
    - _0082_ ( _00082_ Y ) ( _00052_ A1 ) ( _00064_ B ) ( u_ingress.sample_113 A ) + USE SIGNAL ;
    - _0083_ ( u_ingress.sample_83 Y ) ( u_corr.acc\[111\]$_DFF_P_ A ) ( u_ingress.sample_119 SCE ) + USE SIGNAL ;
    - _0084_ ( u_corr.acc\[84\]$_DFF_P_ X ) ( u_corr.acc\[54\]$_DFF_P_ A2 ) + USE SIGNAL
      + ROUTED met2 ( 84000 5000 ) ( * 9000 )
      NEW met1 ( 84000 9000 ) ( 88000 * ) ;
    - _0085_ ( _00085_ Y ) ( _00094_ A1 ) ( u_regs.cfg_q\[30\]$_DFFE_PP_ A1 ) + USE SIGNAL ;
    - _0086_ ( u_ingress.sample_86 Y ) ( _00070_ B ) + USE SIGNAL ;
    - _0087_ ( u_corr.acc\[87\]$_DFF_P_ X ) ( u_ingress.sample_62 A ) + USE SIGNAL
      + ROUTED met2 ( 87000 5000 ) ( * 9000 )
      NEW met1 ( 87000 9000 ) ( 91000 * ) ;
    - _0088_ ( _00088_ Q ) ( _00115_ A ) + USE SIGNAL ;
    - _0089_ ( u_ingress.sample_89 Y ) ( u_tdd\.lead\[37\] A ) + USE SIGNAL ;
    - _0090_ ( u_corr.acc\[90\]$_DFF_P_ Y ) ( _00088_ SCD ) ( u_ingress.sample_56 D ) + USE SIGNAL
      + ROUTED met2 ( 90000 5000 ) ( * 9000 )
      NEW met1 ( 90000 9000 ) ( 94000 * ) ;
    - _0091_ ( _00091_ X ) ( _00112_ A ) + USE SIGNAL ;
    - _0092_ ( u_ingress.sample_92 Y ) ( u_regs.cfg_q\[35\]$_DFFE_PP_ A ) ( _00100_ D ) + USE SIGNAL ;
    - _0093_ ( u_corr.acc\[93\]$_DFF_P_ X ) ( u_status.flag_23 A ) ( u_status.flag_13 B1 ) ( u_status.flag_3 A ) + USE SIGNAL
      + ROUTED met2 ( 93000 5000 ) ( * 9000 )
      NEW met1 ( 93000 9000 ) ( 97000 * ) ;
    - _0094_ ( _00094_ Y ) ( u_regs.cfg_q\[5\]$_DFFE_PP_ B1 ) ( u_commands.op\[34\]$_DFF_P_ B ) + USE SIGNAL ;
    - _0095_ ( u_ingress.sample_95 Y ) ( u_corr.acc\[45\]$_DFF_P_ A ) ( u_commands.op\[29\]$_DFF_P_ B1 ) + USE SIGNAL ;
    - _0096_ ( u_corr.acc\[96\]$_DFF_P_ Q ) ( u_ingress.sample_41 A1 ) + USE SIGNAL
      + ROUTED met2 ( 96000 5000 ) ( * 9000 )
      NEW met1 ( 96000 9000 ) ( 100000 * ) ;
    - _0097_ ( _00097_ X ) ( u_tracker.count\[16\]$_DFF_P_ SCE ) + USE SIGNAL ;
    - _0098_ ( u_ingress.sample_98 Y ) ( _00079_ B ) ( u_ingress.sample_59 A ) ( u_corr.acc\[60\]$_DFF_P_ A1 ) + USE SIGNAL ;
    - _0099_ ( u_corr.acc\[99\]$_DFF_P_ X ) ( u_tdd\.lead\[7\] A1 ) ( _00079_ B ) ( u_ingress.sample_86 A ) + USE SIGNAL
      + ROUTED met2 ( 99000 5000 ) ( * 9000 )
      NEW met1 ( 99000 9000 ) ( 103000 * ) ;
    - _0100_ ( _00100_ Q ) ( u_tdd\.lead\[12\] B1 ) ( u_corr.acc\[60\]$_DFF_P_ A2 ) ( _00082_ B ) + USE SIGNAL ;
    - _0101_ ( u_ingress.sample_101 X ) ( u_corr.acc\[60\]$_DFF_P_ B1 ) + USE SIGNAL ;
    - _0102_ ( u_corr.acc\[102\]$_DFF_P_ Y ) ( u_tracker.count\[16\]$_DFF_P_ SCD ) ( u_ingress.sample_41 A2 ) ( u_corr.acc\[114\]$_DFF_P_ B ) + USE SIGNAL
      + ROUTED met2 ( 102000 5000 ) ( * 9000 )
      NEW met1 ( 102000 9000 ) ( 106000 * ) ;
    - _0103_ ( _00103_ Y ) ( _00049_ B2 ) ( u_tdd\.lead\[32\] B ) + USE SIGNAL ;
    - _0104_ ( u_ingress.sample_104 Y ) ( u_tracker.count\[21\]$_DFF_P_ A ) + USE SIGNAL ;
    - _0105_ ( u_corr.acc\[105\]$_DFF_P_ X ) ( u_regs.cfg_q\[30\]$_DFFE_PP_ A2 ) ( u_corr.acc\[66\]$_DFF_P_ SCE ) + USE SIGNAL
      + ROUTED met2 ( 105000 5000 ) ( * 9000 )
      NEW met1 ( 105000 9000 ) ( 109000 * ) ;
    - _0106_ ( _00106_ Y ) ( u_corr.acc\[78\]$_DFF_P_ D ) ( u_status.flag_18 B1 ) + USE SIGNAL ;
    - _0107_ ( u_ingress.sample_107 Y ) ( u_corr.acc\[102\]$_DFF_P_ B ) ( u_status.flag_13 A2 ) ( _00088_ SCE ) + USE SIGNAL ;
    - _0108_ ( u_corr.acc\[108\]$_DFF_P_ X ) ( u_corr.acc\[72\]$_DFF_P_ A1 ) + USE SIGNAL
      + ROUTED met2 ( 108000 5000 ) ( * 9000 )
      NEW met1 ( 108000 9000 ) ( 112000 * ) ;
    - _0109_ ( _00109_ Y ) ( u_ingress.sample_74 SCE ) ( u_corr.acc\[66\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - _0110_ ( u_ingress.sample_110 Y ) ( _00049_ A1 ) ( u_commands.op\[19\]$_DFF_P_ A ) ( u_tdd\.lead\[32\] B ) + USE SIGNAL ;
    - _0111_ ( u_corr.acc\[111\]$_DFF_P_ Y ) ( u_corr.acc\[90\]$_DFF_P_ A ) + USE SIGNAL
      + ROUTED met2 ( 111000 5000 ) ( * 9000 )
      NEW met1 ( 111000 9000 ) ( 115000 * ) ;
    - _0112_ ( _00112_ Y ) ( u_tdd\.lead\[7\] B2 ) ( u_commands.op\[14\]$_DFF_P_ A ) ( u_corr.acc\[78\]$_DFF_P_ SCE ) + USE SIGNAL ;
    - _0113_ ( u_ingress.sample_113 X ) ( u_tracker.count\[16\]$_DFF_P_ D ) ( _00109_ A2 ) + USE SIGNAL ;
    - _0114_ ( u_corr.acc\[114\]$_DFF_P_ X ) ( _00073_ B1 ) + USE SIGNAL
      + ROUTED met2 ( 114000 5000 ) ( * 9000 )
      NEW met1 ( 114000 9000 ) ( 118000 * ) ;
    - _0115_ ( _00115_ Y ) ( u_ingress.sample_95 A ) ( _00067_ A ) ( u_ingress.sample_65 SCD ) + USE SIGNAL ;
    - _0116_ ( u_ingress.sample_116 Y ) ( u_status.flag_28 A ) ( u_corr.acc\[87\]$_DFF_P_ B ) ( u_ingress.sample_59 B ) + USE SIGNAL ;
    - _0117_ ( u_corr.acc\[117\]$_DFF_P_ Q ) ( u_corr.acc\[84\]$_DFF_P_ A ) + USE SIGNAL
      + ROUTED met2 ( 117000 5000 ) ( * 9000 )
      NEW met1 ( 117000 9000 ) ( 121000 * ) ;
    - _0118_ ( _00118_ X ) ( u_tdd\.lead\[7\] B1 ) ( u_ingress.sample_104 A ) ( _00052_ B1 ) + USE SIGNAL ;
    - _0119_ ( u_ingress.sample_119 Q ) ( u_corr.acc\[84\]$_DFF_P_ A ) ( u_ingress.sample_41 A2 ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_tracker.count\[16\]$_DFF_P_ CLK ) ( u_status.flag_33 CLK ) ( u_status.flag_38 CLK ) ( u_commands.op\[39\]$_DFF_P_ CLK ) ( _00043_ CLK ) ( u_ingress.sample_53 CLK ) ( _00055_ CLK ) ( u_ingress.sample_56 CLK ) ( u_corr.acc\[57\]$_DFF_P_ CLK ) ( _00061_ CLK ) ( u_ingress.sample_65 CLK ) ( u_corr.acc\[66\]$_DFF_P_ CLK ) ( u_ingress.sample_68 CLK ) ( u_ingress.sample_74 CLK ) ( u_ingress.sample_77 CLK ) ( u_corr.acc\[78\]$_DFF_P_ CLK ) ( _00088_ CLK ) ( u_corr.acc\[96\]$_DFF_P_ CLK ) ( _00100_ CLK ) ( u_corr.acc\[117\]$_DFF_P_ CLK ) ( u_ingress.sample_119 CLK ) + USE CLOCK ;
END NETS
END DESIGN
