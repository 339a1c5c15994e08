VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 699300 349650 ) ;
ROW ROW_0 asap7sc7p5t 0 112860 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 113130 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 113400 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 113670 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 113940 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 114210 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 114480 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 114750 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 115020 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 115290 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 115560 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 115830 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 116100 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 116370 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 116640 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 116910 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 117180 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 117450 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 117720 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 117990 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 118260 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 118530 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 118800 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 119070 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 119340 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 119610 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 119880 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 120150 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 120420 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 120690 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 120960 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 121230 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 121500 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 121770 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 122040 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 122310 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 122580 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 122850 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 123120 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 123390 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 123660 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 123930 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 124200 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 124470 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 124740 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 125010 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 125280 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 125550 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 125820 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 126090 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 126360 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 126630 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 126900 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 127170 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 127440 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 127710 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 127980 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 128250 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 128520 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 128790 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 129060 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 129330 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 129600 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 129870 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 130140 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 130410 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 130680 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 130950 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 131220 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 131490 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 131760 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 132030 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 132300 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 132570 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 132840 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 133110 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 133380 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 133650 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 133920 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 134190 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 134460 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 134730 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 135000 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 135270 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 135540 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 135810 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 136080 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 136350 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 136620 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 136890 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 137160 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 137430 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 137700 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 137970 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 138240 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 138510 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 138780 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 139050 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 139320 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 139590 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 139860 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 140130 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 140400 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 140670 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 140940 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 141210 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 141480 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 141750 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 142020 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 142290 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 142560 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 142830 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 143100 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 143370 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 143640 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 143910 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 144180 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 144450 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 144720 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 144990 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 145260 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 145530 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 145800 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 146070 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 146340 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 146610 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 146880 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 147150 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 147420 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 147690 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 147960 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 148230 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 148500 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 148770 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 149040 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 149310 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 149580 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 149850 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 150120 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 150390 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 150660 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 150930 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 151200 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 151470 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 151740 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 152010 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 152280 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 152550 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 0 152820 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 153090 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 0 153360 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 0 153630 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 0 153900 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 0 154170 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 0 154440 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 0 154710 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 0 154980 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 0 155250 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 0 155520 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 0 155790 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 156060 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 0 156330 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 0 156600 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 0 156870 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 0 157140 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 0 157410 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 0 157680 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 0 157950 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 0 158220 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 0 158490 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 0 158760 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 0 159030 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 0 159300 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 0 159570 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 0 159840 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 0 160110 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 0 160380 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 0 160650 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 0 160920 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 0 161190 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 0 161460 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 0 161730 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 0 162000 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 0 162270 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 0 162540 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 0 162810 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 0 163080 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 0 163350 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 0 163620 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 0 163890 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 0 164160 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 0 164430 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 0 164700 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 0 164970 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 0 165240 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 0 165510 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 0 165780 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 0 166050 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 0 166320 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 0 166590 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 0 166860 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 0 167130 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 0 167400 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 0 167670 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 0 167940 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 0 168210 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 0 168480 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 0 168750 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 0 169020 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 0 169290 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 0 169560 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 0 169830 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 0 170100 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 0 170370 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 0 170640 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 0 170910 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 0 171180 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 0 171450 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 0 171720 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 0 171990 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 0 172260 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 0 172530 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 0 172800 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 0 173070 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 0 173340 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 0 173610 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 0 173880 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 0 174150 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 0 174420 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 0 174690 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 0 174960 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 0 175230 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 0 175500 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 0 175770 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 0 176040 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 0 176310 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 0 176580 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 0 176850 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 0 177120 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 0 177390 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 0 177660 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 0 177930 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 0 178200 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 0 178470 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 0 178740 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 0 179010 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 0 179280 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 0 179550 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 0 179820 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 0 180090 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 0 180360 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 0 180630 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 0 180900 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 0 181170 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 0 181440 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 0 181710 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 0 181980 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 0 182250 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 0 182520 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 0 182790 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 0 183060 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 0 183330 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 0 183600 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 0 183870 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 0 184140 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 0 184410 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 0 184680 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 0 184950 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 0 185220 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 0 185490 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 0 185760 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 0 186030 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 0 186300 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 0 186570 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 0 186840 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 0 187110 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 0 187380 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 0 187650 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 0 187920 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 0 188190 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 0 188460 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 0 188730 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 0 189000 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 0 189270 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 0 189540 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 0 189810 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 0 190080 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 0 190350 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 0 190620 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 0 190890 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 0 191160 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 0 191430 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 0 191700 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 0 191970 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 0 192240 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 0 192510 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 0 192780 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 0 193050 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 0 193320 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 0 193590 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 0 193860 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 0 194130 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 0 194400 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 0 194670 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 0 194940 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 0 195210 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 0 195480 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 0 195750 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 0 196020 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 0 196290 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 0 196560 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 0 196830 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 0 197100 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 0 197370 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 0 197640 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 0 197910 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 0 198180 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 0 198450 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 0 198720 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 0 198990 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 0 199260 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 0 199530 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 0 199800 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 0 200070 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 0 200340 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 0 200610 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 0 200880 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 0 201150 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 0 201420 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 0 201690 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 0 201960 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 0 202230 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 0 202500 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 0 202770 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 0 203040 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 0 203310 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 0 203580 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 0 203850 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 0 204120 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 0 204390 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 0 204660 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 0 204930 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 0 205200 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 0 205470 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 0 205740 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 0 206010 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 0 206280 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 0 206550 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 0 206820 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 0 207090 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 0 207360 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 0 207630 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 0 207900 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 0 208170 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 0 208440 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 0 208710 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 0 208980 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 0 209250 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 0 209520 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 0 209790 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 0 210060 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 0 210330 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 0 210600 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 0 210870 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 0 211140 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 0 211410 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 0 211680 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 0 211950 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 0 212220 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 0 212490 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 0 212760 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 0 213030 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 0 213300 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t 0 213570 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t 0 213840 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 0 214110 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 0 214380 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 0 214650 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t 0 214920 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 0 215190 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 0 215460 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t 0 215730 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t 0 216000 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 0 216270 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 0 216540 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t 0 216810 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t 0 217080 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 0 217350 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t 0 217620 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 0 217890 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 0 218160 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 0 218430 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 0 218700 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t 0 218970 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t 0 219240 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 0 219510 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_396 asap7sc7p5t 0 219780 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_397 asap7sc7p5t 0 220050 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t 0 220320 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 0 220590 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 0 220860 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t 0 221130 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_402 asap7sc7p5t 0 221400 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_403 asap7sc7p5t 0 221670 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_404 asap7sc7p5t 0 221940 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 0 222210 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_406 asap7sc7p5t 0 222480 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 0 222750 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_408 asap7sc7p5t 0 223020 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_409 asap7sc7p5t 0 223290 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_410 asap7sc7p5t 0 223560 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_411 asap7sc7p5t 0 223830 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_412 asap7sc7p5t 0 224100 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_413 asap7sc7p5t 0 224370 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_414 asap7sc7p5t 0 224640 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_415 asap7sc7p5t 0 224910 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_416 asap7sc7p5t 0 225180 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_417 asap7sc7p5t 0 225450 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_418 asap7sc7p5t 0 225720 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_419 asap7sc7p5t 0 225990 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_420 asap7sc7p5t 0 226260 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_421 asap7sc7p5t 0 226530 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_422 asap7sc7p5t 0 226800 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_423 asap7sc7p5t 0 227070 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_424 asap7sc7p5t 0 227340 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_425 asap7sc7p5t 0 227610 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_426 asap7sc7p5t 0 227880 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_427 asap7sc7p5t 0 228150 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_428 asap7sc7p5t 0 228420 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_429 asap7sc7p5t 0 228690 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_430 asap7sc7p5t 0 228960 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_431 asap7sc7p5t 0 229230 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_432 asap7sc7p5t 0 229500 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_433 asap7sc7p5t 0 229770 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_434 asap7sc7p5t 0 230040 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_435 asap7sc7p5t 0 230310 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_436 asap7sc7p5t 0 230580 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_437 asap7sc7p5t 0 230850 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_438 asap7sc7p5t 0 231120 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_439 asap7sc7p5t 0 231390 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_440 asap7sc7p5t 0 231660 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_441 asap7sc7p5t 0 231930 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_442 asap7sc7p5t 0 232200 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_443 asap7sc7p5t 0 232470 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_444 asap7sc7p5t 0 232740 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_445 asap7sc7p5t 0 233010 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_446 asap7sc7p5t 0 233280 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_447 asap7sc7p5t 0 233550 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_448 asap7sc7p5t 0 233820 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_449 asap7sc7p5t 0 234090 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_450 asap7sc7p5t 0 234360 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_451 asap7sc7p5t 0 234630 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_452 asap7sc7p5t 0 234900 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_453 asap7sc7p5t 0 235170 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_454 asap7sc7p5t 0 235440 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_455 asap7sc7p5t 0 235710 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_456 asap7sc7p5t 0 235980 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_457 asap7sc7p5t 0 236250 FS DO 12950 BY 1 STEP 54 0 ;
ROW ROW_458 asap7sc7p5t 0 236520 N DO 12950 BY 1 STEP 54 0 ;
ROW ROW_459 asap7sc7p5t 166888 300000 N DO 150 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_slice0 scc_slice + FIXED ( 0 238950 ) N ;
    - u_slice1 scc_slice + FIXED ( 0 0 ) FS ;
    - u_slice2 scc_slice + FIXED ( 177792 238950 ) N ;
    - u_slice3 scc_slice + FIXED ( 177792 0 ) N ;
    - u_slice4 scc_slice + FIXED ( 363584 238950 ) N ;
    - u_slice5 scc_slice + FIXED ( 363584 0 ) FS ;
    - u_slice6 scc_slice + FIXED ( 533376 238950 ) N ;
    - u_slice7 scc_slice + FIXED ( 533376 0 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 60 12 )
      + FIXED ( 0 170000 ) N ;
    - key_valid + NET key_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 -60 ) ( 16 0 )
      + FIXED ( 300000 349650 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -60 -12 ) ( 0 12 )
      + FIXED ( 699300 170000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ;
    - key_valid ( PIN key_valid ) ;
    - hdr_valid ( PIN hdr_valid ) ;
END NETS
END DESIGN
