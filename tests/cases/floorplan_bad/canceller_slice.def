VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN canceller_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 49140 ) ;
ROW ROW_0 asap7sc7p5t 0 540 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 810 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 1080 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1350 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1620 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1890 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 2160 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 2430 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2700 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2970 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 3240 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 3510 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3780 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 4050 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 4320 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4590 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4860 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 5130 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 5400 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5670 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5940 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 6210 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 6480 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6750 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 7020 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 7290 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7560 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7830 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 8100 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 8370 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8640 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8910 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 9180 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 9450 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9720 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9990 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 10260 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 10530 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10800 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 11070 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 11340 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11610 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11880 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 12150 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 12420 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12690 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12960 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 13230 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 13500 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13770 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 14040 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 14310 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14580 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14850 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 15120 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 15390 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15660 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15930 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 16200 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 16470 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16740 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 17010 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 17280 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17550 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17820 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 18090 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 18360 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18630 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18900 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 19170 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 19440 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19710 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19980 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 20250 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 20520 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20790 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 21060 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 21330 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21600 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21870 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 22140 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 22410 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22680 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22950 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 23220 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 23490 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23760 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 24030 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 24300 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24570 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24840 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 25110 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 25380 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25650 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25920 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 26190 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 26460 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26730 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 27000 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 27270 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27540 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27810 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 28080 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 28350 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28620 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28890 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 29160 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 29430 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29700 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29970 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 30240 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 30510 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30780 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 31050 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 31320 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31590 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31860 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 32130 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 32400 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32670 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32940 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 33210 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 33480 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33750 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 34020 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 34290 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34560 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34830 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 35100 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 35370 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35640 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35910 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 36180 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 36450 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36720 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36990 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 37260 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 37530 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 37800 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 38070 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 38340 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 38610 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 38880 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 39150 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 39420 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 39690 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 39960 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 40230 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 0 40500 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 40770 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 0 41040 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 0 41310 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 0 41580 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 0 41850 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 0 42120 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 0 42390 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 0 42660 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 0 42930 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 0 43200 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 0 43470 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 43740 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 0 44010 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 0 44280 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 0 44550 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 0 44820 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 0 45090 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 0 45360 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 0 45630 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 0 45900 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 0 46170 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 0 46440 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 0 46710 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 0 46980 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 0 47250 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 0 47520 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 0 47790 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 0 48060 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 0 48330 FS DO 1481 BY 1 STEP 54 0 ;
TRACKS X 116 DO 999 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 613 STEP 80 LAYER Pad ;
TRACKS X 116 DO 999 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 613 STEP 80 LAYER M9 ;
TRACKS X 116 DO 999 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 613 STEP 80 LAYER M8 ;
TRACKS X 16 DO 1250 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 768 STEP 64 LAYER M7 ;
TRACKS X 60 DO 1666 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 768 STEP 64 LAYER M6 ;
TRACKS X 12 DO 1667 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1024 STEP 48 LAYER M5 ;
TRACKS X 45 DO 2221 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 1024 STEP 48 LAYER M4 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1365 STEP 36 LAYER M3 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 182 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 182 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 182 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 182 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 182 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 182 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 181 STEP 270 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 1365 STEP 36 LAYER M1 ;
COMPONENTS 10 ;
    - b0 BUFx2_ASAP7_75t_R + PLACED ( 9000 1620 ) N ;
    - b1 BUFx2_ASAP7_75t_R + PLACED ( 10000 1620 ) N ;
    - b2 BUFx2_ASAP7_75t_R + PLACED ( 11000 1620 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 1620 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 6000 1620 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 7000 1620 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 57500 2700 ) N ;
    - u_ram_a fakeram_256x64 + FIXED ( 23280 576 ) N ;
    - u_ram_b fakeram_256x64 + FIXED ( 40000 576 ) N ;
    - u_ram_c fakeram_256x64 + FIXED ( 60000 576 ) N ;
END COMPONENTS
PINS 14 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 0 10000 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -50 -100 ) ( 50 100 )
        + FIXED ( 40000 49140 ) N ;
    - rx_in_data[0] + NET rx_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 0 30000 ) N ;
    - rx_out_data[0] + NET rx_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 0 31000 ) N ;
    - rx_in_strobe + NET rx_in_strobe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 30000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 0 11000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 0 2000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 0 3000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 0 4000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 0 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 0 6000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 0 7000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 0 8000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 0 9000 ) N ;
END PINS
NETS 19 ;
    - core_clk ( PIN core_clk ) ( u_ram_b clk ) ( u_ram_a clk ) ( f3 CLK ) ( f2 CLK ) ( f1 CLK ) ( f0 CLK ) + USE SIGNAL ;
    - op_valid ( PIN op_valid ) ( f2 D ) + USE SIGNAL ;
    - q0 ( f1 SI ) ( f1 D ) ( f0 QN ) + USE SIGNAL ;
    - q1 ( f2 SI ) ( f1 QN ) + USE SIGNAL ;
    - q2 ( f3 D ) ( f2 QN ) ( b0 A ) + USE SIGNAL ;
    - q3 ( f3 QN ) ( b2 A ) ( b1 A ) + USE SIGNAL ;
    - rx_in_data[0] ( PIN rx_in_data[0] ) ( f0 D ) + USE SIGNAL ;
    - rx_out_data[0] ( PIN rx_out_data[0] ) ( b2 Y ) + USE SIGNAL ;
    - rx_in_strobe ( PIN rx_in_strobe ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f3 SE ) ( f2 SE ) ( f1 SE ) ( f0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f3 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( b0 Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( b1 Y ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
    - zero_ ( u_ram_b we_in ) ( u_ram_b wd_in[9] ) ( u_ram_b wd_in[8] ) ( u_ram_b wd_in[7] ) ( u_ram_b wd_in[6] ) ( u_ram_b wd_in[63] ) ( u_ram_b wd_in[62] )
      ( u_ram_b wd_in[61] ) ( u_ram_b wd_in[60] ) ( u_ram_b wd_in[5] ) ( u_ram_b wd_in[59] ) ( u_ram_b wd_in[58] ) ( u_ram_b wd_in[57] ) ( u_ram_b wd_in[56] ) ( u_ram_b wd_in[55] )
      ( u_ram_b wd_in[54] ) ( u_ram_b wd_in[53] ) ( u_ram_b wd_in[52] ) ( u_ram_b wd_in[51] ) ( u_ram_b wd_in[50] ) ( u_ram_b wd_in[4] ) ( u_ram_b wd_in[49] ) ( u_ram_b wd_in[48] )
      ( u_ram_b wd_in[47] ) ( u_ram_b wd_in[46] ) ( u_ram_b wd_in[45] ) ( u_ram_b wd_in[44] ) ( u_ram_b wd_in[43] ) ( u_ram_b wd_in[42] ) ( u_ram_b wd_in[41] ) ( u_ram_b wd_in[40] )
      ( u_ram_b wd_in[3] ) ( u_ram_b wd_in[39] ) ( u_ram_b wd_in[38] ) ( u_ram_b wd_in[37] ) ( u_ram_b wd_in[36] ) ( u_ram_b wd_in[35] ) ( u_ram_b wd_in[34] ) ( u_ram_b wd_in[33] )
      ( u_ram_b wd_in[32] ) ( u_ram_b wd_in[31] ) ( u_ram_b wd_in[30] ) ( u_ram_b wd_in[2] ) ( u_ram_b wd_in[29] ) ( u_ram_b wd_in[28] ) ( u_ram_b wd_in[27] ) ( u_ram_b wd_in[26] )
      ( u_ram_b wd_in[25] ) ( u_ram_b wd_in[24] ) ( u_ram_b wd_in[23] ) ( u_ram_b wd_in[22] ) ( u_ram_b wd_in[21] ) ( u_ram_b wd_in[20] ) ( u_ram_b wd_in[1] ) ( u_ram_b wd_in[19] )
      ( u_ram_b wd_in[18] ) ( u_ram_b wd_in[17] ) ( u_ram_b wd_in[16] ) ( u_ram_b wd_in[15] ) ( u_ram_b wd_in[14] ) ( u_ram_b wd_in[13] ) ( u_ram_b wd_in[12] ) ( u_ram_b wd_in[11] )
      ( u_ram_b wd_in[10] ) ( u_ram_b wd_in[0] ) ( u_ram_b ce_in ) ( u_ram_b addr_in[7] ) ( u_ram_b addr_in[6] ) ( u_ram_b addr_in[5] ) ( u_ram_b addr_in[4] ) ( u_ram_b addr_in[3] )
      ( u_ram_b addr_in[2] ) ( u_ram_b addr_in[1] ) ( u_ram_b addr_in[0] ) ( u_ram_a we_in ) ( u_ram_a wd_in[9] ) ( u_ram_a wd_in[8] ) ( u_ram_a wd_in[7] ) ( u_ram_a wd_in[6] )
      ( u_ram_a wd_in[63] ) ( u_ram_a wd_in[62] ) ( u_ram_a wd_in[61] ) ( u_ram_a wd_in[60] ) ( u_ram_a wd_in[5] ) ( u_ram_a wd_in[59] ) ( u_ram_a wd_in[58] ) ( u_ram_a wd_in[57] )
      ( u_ram_a wd_in[56] ) ( u_ram_a wd_in[55] ) ( u_ram_a wd_in[54] ) ( u_ram_a wd_in[53] ) ( u_ram_a wd_in[52] ) ( u_ram_a wd_in[51] ) ( u_ram_a wd_in[50] ) ( u_ram_a wd_in[4] )
      ( u_ram_a wd_in[49] ) ( u_ram_a wd_in[48] ) ( u_ram_a wd_in[47] ) ( u_ram_a wd_in[46] ) ( u_ram_a wd_in[45] ) ( u_ram_a wd_in[44] ) ( u_ram_a wd_in[43] ) ( u_ram_a wd_in[42] )
      ( u_ram_a wd_in[41] ) ( u_ram_a wd_in[40] ) ( u_ram_a wd_in[3] ) ( u_ram_a wd_in[39] ) ( u_ram_a wd_in[38] ) ( u_ram_a wd_in[37] ) ( u_ram_a wd_in[36] ) ( u_ram_a wd_in[35] )
      ( u_ram_a wd_in[34] ) ( u_ram_a wd_in[33] ) ( u_ram_a wd_in[32] ) ( u_ram_a wd_in[31] ) ( u_ram_a wd_in[30] ) ( u_ram_a wd_in[2] ) ( u_ram_a wd_in[29] ) ( u_ram_a wd_in[28] )
      ( u_ram_a wd_in[27] ) ( u_ram_a wd_in[26] ) ( u_ram_a wd_in[25] ) ( u_ram_a wd_in[24] ) ( u_ram_a wd_in[23] ) ( u_ram_a wd_in[22] ) ( u_ram_a wd_in[21] ) ( u_ram_a wd_in[20] )
      ( u_ram_a wd_in[1] ) ( u_ram_a wd_in[19] ) ( u_ram_a wd_in[18] ) ( u_ram_a wd_in[17] ) ( u_ram_a wd_in[16] ) ( u_ram_a wd_in[15] ) ( u_ram_a wd_in[14] ) ( u_ram_a wd_in[13] )
      ( u_ram_a wd_in[12] ) ( u_ram_a wd_in[11] ) ( u_ram_a wd_in[10] ) ( u_ram_a wd_in[0] ) ( u_ram_a ce_in ) ( u_ram_a addr_in[7] ) ( u_ram_a addr_in[6] ) ( u_ram_a addr_in[5] )
      ( u_ram_a addr_in[4] ) ( u_ram_a addr_in[3] ) ( u_ram_a addr_in[2] ) ( u_ram_a addr_in[1] ) ( u_ram_a addr_in[0] ) + USE GROUND ;
END NETS
END DESIGN
