VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19980 45360 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31590 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31860 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 32130 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 32400 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32670 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32940 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 33480 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 34020 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 34290 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34560 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34830 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 35100 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 35370 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35640 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 36180 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 36450 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36720 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36990 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 37260 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 37530 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37800 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 38070 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 38880 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 39150 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 39420 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 39690 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39960 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 40500 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40770 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 41040 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41580 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 41850 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 42120 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 42390 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 42660 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 42930 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1080 43200 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1080 43470 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 43740 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 44010 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 104 ;
- ram fakeram_256x64 + FIXED ( 1080 1080 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 18468 1080 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 18468 1620 ) N ;
- fill_0 FILLER_ASAP7_75t_L + PLACED ( 18576 1080 ) N ;
- flop_0 SDFHx4_ASAP7_75t_L ;
- flop_1 SDFHx4_ASAP7_75t_L ;
- flop_2 SDFHx4_ASAP7_75t_L ;
- flop_3 SDFHx4_ASAP7_75t_L ;
- flop_4 SDFHx4_ASAP7_75t_L ;
- flop_5 SDFHx4_ASAP7_75t_L ;
- flop_6 SDFHx4_ASAP7_75t_L ;
- flop_7 SDFHx4_ASAP7_75t_L ;
- flop_8 SDFHx4_ASAP7_75t_L ;
- flop_9 SDFHx4_ASAP7_75t_L ;
- flop_10 SDFHx4_ASAP7_75t_L ;
- flop_11 SDFHx4_ASAP7_75t_L ;
- flop_12 SDFHx4_ASAP7_75t_L ;
- flop_13 SDFHx4_ASAP7_75t_L ;
- flop_14 SDFHx4_ASAP7_75t_L ;
- flop_15 SDFHx4_ASAP7_75t_L ;
- flop_16 SDFHx4_ASAP7_75t_L ;
- flop_17 SDFHx4_ASAP7_75t_L ;
- flop_18 SDFHx4_ASAP7_75t_L ;
- flop_19 SDFHx4_ASAP7_75t_L ;
- flop_20 SDFHx4_ASAP7_75t_L ;
- flop_21 SDFHx4_ASAP7_75t_L ;
- flop_22 SDFHx4_ASAP7_75t_L ;
- flop_23 SDFHx4_ASAP7_75t_L ;
- flop_24 SDFHx4_ASAP7_75t_L ;
- flop_25 SDFHx4_ASAP7_75t_L ;
- flop_26 SDFHx4_ASAP7_75t_L ;
- flop_27 SDFHx4_ASAP7_75t_L ;
- flop_28 SDFHx4_ASAP7_75t_L ;
- flop_29 SDFHx4_ASAP7_75t_L ;
- flop_30 SDFHx4_ASAP7_75t_L ;
- flop_31 SDFHx4_ASAP7_75t_L ;
- flop_32 SDFHx4_ASAP7_75t_L ;
- flop_33 SDFHx4_ASAP7_75t_L ;
- flop_34 SDFHx4_ASAP7_75t_L ;
- flop_35 SDFHx4_ASAP7_75t_L ;
- flop_36 SDFHx4_ASAP7_75t_L ;
- flop_37 SDFHx4_ASAP7_75t_L ;
- flop_38 SDFHx4_ASAP7_75t_L ;
- flop_39 SDFHx4_ASAP7_75t_L ;
- flop_40 SDFHx4_ASAP7_75t_L ;
- flop_41 SDFHx4_ASAP7_75t_L ;
- flop_42 SDFHx4_ASAP7_75t_L ;
- flop_43 SDFHx4_ASAP7_75t_L ;
- flop_44 SDFHx4_ASAP7_75t_L ;
- flop_45 SDFHx4_ASAP7_75t_L ;
- flop_46 SDFHx4_ASAP7_75t_L ;
- flop_47 SDFHx4_ASAP7_75t_L ;
- flop_48 SDFHx4_ASAP7_75t_L ;
- flop_49 SDFHx4_ASAP7_75t_L ;
- flop_50 SDFHx4_ASAP7_75t_L ;
- flop_51 SDFHx4_ASAP7_75t_L ;
- flop_52 SDFHx4_ASAP7_75t_L ;
- flop_53 SDFHx4_ASAP7_75t_L ;
- flop_54 SDFHx4_ASAP7_75t_L ;
- flop_55 SDFHx4_ASAP7_75t_L ;
- flop_56 SDFHx4_ASAP7_75t_L ;
- flop_57 SDFHx4_ASAP7_75t_L ;
- flop_58 SDFHx4_ASAP7_75t_L ;
- flop_59 SDFHx4_ASAP7_75t_L ;
- flop_60 SDFHx4_ASAP7_75t_L ;
- flop_61 SDFHx4_ASAP7_75t_L ;
- flop_62 SDFHx4_ASAP7_75t_L ;
- flop_63 SDFHx4_ASAP7_75t_L ;
- flop_64 SDFHx4_ASAP7_75t_L ;
- flop_65 SDFHx4_ASAP7_75t_L ;
- flop_66 SDFHx4_ASAP7_75t_L ;
- flop_67 SDFHx4_ASAP7_75t_L ;
- flop_68 SDFHx4_ASAP7_75t_L ;
- flop_69 SDFHx4_ASAP7_75t_L ;
- flop_70 SDFHx4_ASAP7_75t_L ;
- flop_71 SDFHx4_ASAP7_75t_L ;
- flop_72 SDFHx4_ASAP7_75t_L ;
- flop_73 SDFHx4_ASAP7_75t_L ;
- flop_74 SDFHx4_ASAP7_75t_L ;
- flop_75 SDFHx4_ASAP7_75t_L ;
- flop_76 SDFHx4_ASAP7_75t_L ;
- flop_77 SDFHx4_ASAP7_75t_L ;
- flop_78 SDFHx4_ASAP7_75t_L ;
- flop_79 SDFHx4_ASAP7_75t_L ;
- buffer_0 BUFx24_ASAP7_75t_L ;
- buffer_1 BUFx24_ASAP7_75t_L ;
- buffer_2 BUFx24_ASAP7_75t_L ;
- buffer_3 BUFx24_ASAP7_75t_L ;
- buffer_4 BUFx24_ASAP7_75t_L ;
- buffer_5 BUFx24_ASAP7_75t_L ;
- buffer_6 BUFx24_ASAP7_75t_L ;
- buffer_7 BUFx24_ASAP7_75t_L ;
- buffer_8 BUFx24_ASAP7_75t_L ;
- buffer_9 BUFx24_ASAP7_75t_L ;
- buffer_10 BUFx24_ASAP7_75t_L ;
- buffer_11 BUFx24_ASAP7_75t_L ;
- buffer_12 BUFx24_ASAP7_75t_L ;
- buffer_13 BUFx24_ASAP7_75t_L ;
- buffer_14 BUFx24_ASAP7_75t_L ;
- buffer_15 BUFx24_ASAP7_75t_L ;
- buffer_16 BUFx24_ASAP7_75t_L ;
- buffer_17 BUFx24_ASAP7_75t_L ;
- buffer_18 BUFx24_ASAP7_75t_L ;
- buffer_19 BUFx24_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
