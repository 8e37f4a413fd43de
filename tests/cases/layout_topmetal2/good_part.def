VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prx_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW row_0 CoreSite 2400 3780 N DO 406 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 2400 7560 FS DO 406 BY 1 STEP 480 0 ;
ROW row_2 CoreSite 2400 11340 N DO 406 BY 1 STEP 480 0 ;
ROW row_3 CoreSite 2400 15120 FS DO 406 BY 1 STEP 480 0 ;
ROW row_4 CoreSite 2400 18900 N DO 406 BY 1 STEP 480 0 ;
ROW row_5 CoreSite 2400 22680 FS DO 406 BY 1 STEP 480 0 ;
ROW row_6 CoreSite 2400 26460 N DO 406 BY 1 STEP 480 0 ;
ROW row_7 CoreSite 2400 30240 FS DO 406 BY 1 STEP 480 0 ;
ROW row_8 CoreSite 2400 34020 N DO 406 BY 1 STEP 480 0 ;
ROW row_9 CoreSite 2400 37800 FS DO 406 BY 1 STEP 480 0 ;
ROW row_10 CoreSite 2400 41580 N DO 406 BY 1 STEP 480 0 ;
ROW row_11 CoreSite 2400 45360 FS DO 406 BY 1 STEP 480 0 ;
ROW row_12 CoreSite 2400 49140 N DO 406 BY 1 STEP 480 0 ;
ROW row_13 CoreSite 2400 52920 FS DO 406 BY 1 STEP 480 0 ;
ROW row_14 CoreSite 2400 56700 N DO 406 BY 1 STEP 480 0 ;
ROW row_15 CoreSite 2400 60480 FS DO 406 BY 1 STEP 480 0 ;
ROW row_16 CoreSite 2400 64260 N DO 406 BY 1 STEP 480 0 ;
ROW row_17 CoreSite 2400 68040 FS DO 406 BY 1 STEP 480 0 ;
ROW row_18 CoreSite 2400 71820 N DO 406 BY 1 STEP 480 0 ;
ROW row_19 CoreSite 2400 75600 FS DO 406 BY 1 STEP 480 0 ;
ROW row_20 CoreSite 2400 79380 N DO 406 BY 1 STEP 480 0 ;
ROW row_21 CoreSite 2400 83160 FS DO 406 BY 1 STEP 480 0 ;
ROW row_22 CoreSite 2400 86940 N DO 406 BY 1 STEP 480 0 ;
ROW row_23 CoreSite 2400 90720 FS DO 406 BY 1 STEP 480 0 ;
ROW row_24 CoreSite 2400 94500 N DO 406 BY 1 STEP 480 0 ;
ROW row_25 CoreSite 2400 98280 FS DO 406 BY 1 STEP 480 0 ;
ROW row_26 CoreSite 2400 102060 N DO 406 BY 1 STEP 480 0 ;
ROW row_27 CoreSite 2400 105840 FS DO 406 BY 1 STEP 480 0 ;
ROW row_28 CoreSite 2400 109620 N DO 406 BY 1 STEP 480 0 ;
ROW row_29 CoreSite 2400 113400 FS DO 406 BY 1 STEP 480 0 ;
ROW row_30 CoreSite 2400 117180 N DO 406 BY 1 STEP 480 0 ;
ROW row_31 CoreSite 2400 120960 FS DO 406 BY 1 STEP 480 0 ;
ROW row_32 CoreSite 2400 124740 N DO 406 BY 1 STEP 480 0 ;
ROW row_33 CoreSite 2400 128520 FS DO 406 BY 1 STEP 480 0 ;
ROW row_34 CoreSite 2400 132300 N DO 406 BY 1 STEP 480 0 ;
ROW row_35 CoreSite 2400 136080 FS DO 406 BY 1 STEP 480 0 ;
ROW row_36 CoreSite 2400 139860 N DO 406 BY 1 STEP 480 0 ;
ROW row_37 CoreSite 2400 143640 FS DO 406 BY 1 STEP 480 0 ;
ROW row_38 CoreSite 2400 147420 N DO 406 BY 1 STEP 480 0 ;
ROW row_39 CoreSite 2400 151200 FS DO 406 BY 1 STEP 480 0 ;
ROW row_40 CoreSite 2400 154980 N DO 406 BY 1 STEP 480 0 ;
ROW row_41 CoreSite 2400 158760 FS DO 406 BY 1 STEP 480 0 ;
ROW row_42 CoreSite 2400 162540 N DO 406 BY 1 STEP 480 0 ;
ROW row_43 CoreSite 2400 166320 FS DO 406 BY 1 STEP 480 0 ;
ROW row_44 CoreSite 2400 170100 N DO 406 BY 1 STEP 480 0 ;
ROW row_45 CoreSite 2400 173880 FS DO 406 BY 1 STEP 480 0 ;
ROW row_46 CoreSite 2400 177660 N DO 406 BY 1 STEP 480 0 ;
ROW row_47 CoreSite 2400 181440 FS DO 406 BY 1 STEP 480 0 ;
ROW row_48 CoreSite 2400 185220 N DO 406 BY 1 STEP 480 0 ;
ROW row_49 CoreSite 2400 189000 FS DO 406 BY 1 STEP 480 0 ;
COMPONENTS 406 ;
- flop_0 sg13g2_dfrbpq_1 + PLACED ( 2400 3780 ) N ;
- flop_1 sg13g2_dfrbpq_1 + PLACED ( 15360 3780 ) N ;
- flop_2 sg13g2_dfrbpq_1 + PLACED ( 28320 3780 ) N ;
- flop_3 sg13g2_dfrbpq_1 + PLACED ( 41280 3780 ) N ;
- flop_4 sg13g2_dfrbpq_1 + PLACED ( 54240 3780 ) N ;
- flop_5 sg13g2_dfrbpq_1 + PLACED ( 67200 3780 ) N ;
- flop_6 sg13g2_dfrbpq_1 + PLACED ( 80160 3780 ) N ;
- flop_7 sg13g2_dfrbpq_1 + PLACED ( 93120 3780 ) N ;
- flop_8 sg13g2_dfrbpq_1 + PLACED ( 106080 3780 ) N ;
- flop_9 sg13g2_dfrbpq_1 + PLACED ( 119040 3780 ) N ;
- flop_10 sg13g2_dfrbpq_1 + PLACED ( 132000 3780 ) N ;
- flop_11 sg13g2_dfrbpq_1 + PLACED ( 144960 3780 ) N ;
- flop_12 sg13g2_dfrbpq_1 + PLACED ( 157920 3780 ) N ;
- flop_13 sg13g2_dfrbpq_1 + PLACED ( 170880 3780 ) N ;
- flop_14 sg13g2_dfrbpq_1 + PLACED ( 183840 3780 ) N ;
- flop_15 sg13g2_dfrbpq_1 + PLACED ( 2400 7560 ) N ;
- flop_16 sg13g2_dfrbpq_1 + PLACED ( 15360 7560 ) N ;
- flop_17 sg13g2_dfrbpq_1 + PLACED ( 28320 7560 ) N ;
- flop_18 sg13g2_dfrbpq_1 + PLACED ( 41280 7560 ) N ;
- flop_19 sg13g2_dfrbpq_1 + PLACED ( 54240 7560 ) N ;
- flop_20 sg13g2_dfrbpq_1 + PLACED ( 67200 7560 ) N ;
- flop_21 sg13g2_dfrbpq_1 + PLACED ( 80160 7560 ) N ;
- flop_22 sg13g2_dfrbpq_1 + PLACED ( 93120 7560 ) N ;
- flop_23 sg13g2_dfrbpq_1 + PLACED ( 106080 7560 ) N ;
- flop_24 sg13g2_dfrbpq_1 + PLACED ( 119040 7560 ) N ;
- flop_25 sg13g2_dfrbpq_1 + PLACED ( 132000 7560 ) N ;
- flop_26 sg13g2_dfrbpq_1 + PLACED ( 144960 7560 ) N ;
- flop_27 sg13g2_dfrbpq_1 + PLACED ( 157920 7560 ) N ;
- flop_28 sg13g2_dfrbpq_1 + PLACED ( 170880 7560 ) N ;
- flop_29 sg13g2_dfrbpq_1 + PLACED ( 183840 7560 ) N ;
- flop_30 sg13g2_dfrbpq_1 + PLACED ( 2400 11340 ) N ;
- flop_31 sg13g2_dfrbpq_1 + PLACED ( 15360 11340 ) N ;
- flop_32 sg13g2_dfrbpq_1 + PLACED ( 28320 11340 ) N ;
- flop_33 sg13g2_dfrbpq_1 + PLACED ( 41280 11340 ) N ;
- flop_34 sg13g2_dfrbpq_1 + PLACED ( 54240 11340 ) N ;
- flop_35 sg13g2_dfrbpq_1 + PLACED ( 67200 11340 ) N ;
- flop_36 sg13g2_dfrbpq_1 + PLACED ( 80160 11340 ) N ;
- flop_37 sg13g2_dfrbpq_1 + PLACED ( 93120 11340 ) N ;
- flop_38 sg13g2_dfrbpq_1 + PLACED ( 106080 11340 ) N ;
- flop_39 sg13g2_dfrbpq_1 + PLACED ( 119040 11340 ) N ;
- flop_40 sg13g2_dfrbpq_1 + PLACED ( 132000 11340 ) N ;
- flop_41 sg13g2_dfrbpq_1 + PLACED ( 144960 11340 ) N ;
- flop_42 sg13g2_dfrbpq_1 + PLACED ( 157920 11340 ) N ;
- flop_43 sg13g2_dfrbpq_1 + PLACED ( 170880 11340 ) N ;
- flop_44 sg13g2_dfrbpq_1 + PLACED ( 183840 11340 ) N ;
- flop_45 sg13g2_dfrbpq_1 + PLACED ( 2400 15120 ) N ;
- flop_46 sg13g2_dfrbpq_1 + PLACED ( 15360 15120 ) N ;
- flop_47 sg13g2_dfrbpq_1 + PLACED ( 28320 15120 ) N ;
- flop_48 sg13g2_dfrbpq_1 + PLACED ( 41280 15120 ) N ;
- flop_49 sg13g2_dfrbpq_1 + PLACED ( 54240 15120 ) N ;
- flop_50 sg13g2_dfrbpq_1 + PLACED ( 67200 15120 ) N ;
- flop_51 sg13g2_dfrbpq_1 + PLACED ( 80160 15120 ) N ;
- flop_52 sg13g2_dfrbpq_1 + PLACED ( 93120 15120 ) N ;
- flop_53 sg13g2_dfrbpq_1 + PLACED ( 106080 15120 ) N ;
- flop_54 sg13g2_dfrbpq_1 + PLACED ( 119040 15120 ) N ;
- flop_55 sg13g2_dfrbpq_1 + PLACED ( 132000 15120 ) N ;
- flop_56 sg13g2_dfrbpq_1 + PLACED ( 144960 15120 ) N ;
- flop_57 sg13g2_dfrbpq_1 + PLACED ( 157920 15120 ) N ;
- flop_58 sg13g2_dfrbpq_1 + PLACED ( 170880 15120 ) N ;
- flop_59 sg13g2_dfrbpq_1 + PLACED ( 183840 15120 ) N ;
- flop_60 sg13g2_dfrbpq_1 + PLACED ( 2400 18900 ) N ;
- flop_61 sg13g2_dfrbpq_1 + PLACED ( 15360 18900 ) N ;
- flop_62 sg13g2_dfrbpq_1 + PLACED ( 28320 18900 ) N ;
- flop_63 sg13g2_dfrbpq_1 + PLACED ( 41280 18900 ) N ;
- flop_64 sg13g2_dfrbpq_1 + PLACED ( 54240 18900 ) N ;
- flop_65 sg13g2_dfrbpq_1 + PLACED ( 67200 18900 ) N ;
- flop_66 sg13g2_dfrbpq_1 + PLACED ( 80160 18900 ) N ;
- flop_67 sg13g2_dfrbpq_1 + PLACED ( 93120 18900 ) N ;
- flop_68 sg13g2_dfrbpq_1 + PLACED ( 106080 18900 ) N ;
- flop_69 sg13g2_dfrbpq_1 + PLACED ( 119040 18900 ) N ;
- flop_70 sg13g2_dfrbpq_1 + PLACED ( 132000 18900 ) N ;
- flop_71 sg13g2_dfrbpq_1 + PLACED ( 144960 18900 ) N ;
- flop_72 sg13g2_dfrbpq_1 + PLACED ( 157920 18900 ) N ;
- flop_73 sg13g2_dfrbpq_1 + PLACED ( 170880 18900 ) N ;
- flop_74 sg13g2_dfrbpq_1 + PLACED ( 183840 18900 ) N ;
- flop_75 sg13g2_dfrbpq_1 + PLACED ( 2400 22680 ) N ;
- flop_76 sg13g2_dfrbpq_1 + PLACED ( 15360 22680 ) N ;
- flop_77 sg13g2_dfrbpq_1 + PLACED ( 28320 22680 ) N ;
- flop_78 sg13g2_dfrbpq_1 + PLACED ( 41280 22680 ) N ;
- flop_79 sg13g2_dfrbpq_1 + PLACED ( 54240 22680 ) N ;
- flop_80 sg13g2_dfrbpq_1 + PLACED ( 67200 22680 ) N ;
- flop_81 sg13g2_dfrbpq_1 + PLACED ( 80160 22680 ) N ;
- flop_82 sg13g2_dfrbpq_1 + PLACED ( 93120 22680 ) N ;
- flop_83 sg13g2_dfrbpq_1 + PLACED ( 106080 22680 ) N ;
- flop_84 sg13g2_dfrbpq_1 + PLACED ( 119040 22680 ) N ;
- flop_85 sg13g2_dfrbpq_1 + PLACED ( 132000 22680 ) N ;
- flop_86 sg13g2_dfrbpq_1 + PLACED ( 144960 22680 ) N ;
- flop_87 sg13g2_dfrbpq_1 + PLACED ( 157920 22680 ) N ;
- flop_88 sg13g2_dfrbpq_1 + PLACED ( 170880 22680 ) N ;
- flop_89 sg13g2_dfrbpq_1 + PLACED ( 183840 22680 ) N ;
- flop_90 sg13g2_dfrbpq_1 + PLACED ( 2400 26460 ) N ;
- flop_91 sg13g2_dfrbpq_1 + PLACED ( 15360 26460 ) N ;
- flop_92 sg13g2_dfrbpq_1 + PLACED ( 28320 26460 ) N ;
- flop_93 sg13g2_dfrbpq_1 + PLACED ( 41280 26460 ) N ;
- flop_94 sg13g2_dfrbpq_1 + PLACED ( 54240 26460 ) N ;
- flop_95 sg13g2_dfrbpq_1 + PLACED ( 67200 26460 ) N ;
- flop_96 sg13g2_dfrbpq_1 + PLACED ( 80160 26460 ) N ;
- flop_97 sg13g2_dfrbpq_1 + PLACED ( 93120 26460 ) N ;
- flop_98 sg13g2_dfrbpq_1 + PLACED ( 106080 26460 ) N ;
- flop_99 sg13g2_dfrbpq_1 + PLACED ( 119040 26460 ) N ;
- flop_100 sg13g2_dfrbpq_1 + PLACED ( 132000 26460 ) N ;
- flop_101 sg13g2_dfrbpq_1 + PLACED ( 144960 26460 ) N ;
- flop_102 sg13g2_dfrbpq_1 + PLACED ( 157920 26460 ) N ;
- flop_103 sg13g2_dfrbpq_1 + PLACED ( 170880 26460 ) N ;
- flop_104 sg13g2_dfrbpq_1 + PLACED ( 183840 26460 ) N ;
- flop_105 sg13g2_dfrbpq_1 + PLACED ( 2400 30240 ) N ;
- flop_106 sg13g2_dfrbpq_1 + PLACED ( 15360 30240 ) N ;
- flop_107 sg13g2_dfrbpq_1 + PLACED ( 28320 30240 ) N ;
- flop_108 sg13g2_dfrbpq_1 + PLACED ( 41280 30240 ) N ;
- flop_109 sg13g2_dfrbpq_1 + PLACED ( 54240 30240 ) N ;
- flop_110 sg13g2_dfrbpq_1 + PLACED ( 67200 30240 ) N ;
- flop_111 sg13g2_dfrbpq_1 + PLACED ( 80160 30240 ) N ;
- flop_112 sg13g2_dfrbpq_1 + PLACED ( 93120 30240 ) N ;
- flop_113 sg13g2_dfrbpq_1 + PLACED ( 106080 30240 ) N ;
- flop_114 sg13g2_dfrbpq_1 + PLACED ( 119040 30240 ) N ;
- flop_115 sg13g2_dfrbpq_1 + PLACED ( 132000 30240 ) N ;
- flop_116 sg13g2_dfrbpq_1 + PLACED ( 144960 30240 ) N ;
- flop_117 sg13g2_dfrbpq_1 + PLACED ( 157920 30240 ) N ;
- flop_118 sg13g2_dfrbpq_1 + PLACED ( 170880 30240 ) N ;
- flop_119 sg13g2_dfrbpq_1 + PLACED ( 183840 30240 ) N ;
- flop_120 sg13g2_dfrbpq_1 + PLACED ( 2400 34020 ) N ;
- flop_121 sg13g2_dfrbpq_1 + PLACED ( 15360 34020 ) N ;
- flop_122 sg13g2_dfrbpq_1 + PLACED ( 28320 34020 ) N ;
- flop_123 sg13g2_dfrbpq_1 + PLACED ( 41280 34020 ) N ;
- flop_124 sg13g2_dfrbpq_1 + PLACED ( 54240 34020 ) N ;
- flop_125 sg13g2_dfrbpq_1 + PLACED ( 67200 34020 ) N ;
- flop_126 sg13g2_dfrbpq_1 + PLACED ( 80160 34020 ) N ;
- flop_127 sg13g2_dfrbpq_1 + PLACED ( 93120 34020 ) N ;
- flop_128 sg13g2_dfrbpq_1 + PLACED ( 106080 34020 ) N ;
- flop_129 sg13g2_dfrbpq_1 + PLACED ( 119040 34020 ) N ;
- flop_130 sg13g2_dfrbpq_1 + PLACED ( 132000 34020 ) N ;
- flop_131 sg13g2_dfrbpq_1 + PLACED ( 144960 34020 ) N ;
- flop_132 sg13g2_dfrbpq_1 + PLACED ( 157920 34020 ) N ;
- flop_133 sg13g2_dfrbpq_1 + PLACED ( 170880 34020 ) N ;
- flop_134 sg13g2_dfrbpq_1 + PLACED ( 183840 34020 ) N ;
- flop_135 sg13g2_dfrbpq_1 + PLACED ( 2400 37800 ) N ;
- flop_136 sg13g2_dfrbpq_1 + PLACED ( 15360 37800 ) N ;
- flop_137 sg13g2_dfrbpq_1 + PLACED ( 28320 37800 ) N ;
- flop_138 sg13g2_dfrbpq_1 + PLACED ( 41280 37800 ) N ;
- flop_139 sg13g2_dfrbpq_1 + PLACED ( 54240 37800 ) N ;
- flop_140 sg13g2_dfrbpq_1 + PLACED ( 67200 37800 ) N ;
- flop_141 sg13g2_dfrbpq_1 + PLACED ( 80160 37800 ) N ;
- flop_142 sg13g2_dfrbpq_1 + PLACED ( 93120 37800 ) N ;
- flop_143 sg13g2_dfrbpq_1 + PLACED ( 106080 37800 ) N ;
- flop_144 sg13g2_dfrbpq_1 + PLACED ( 119040 37800 ) N ;
- flop_145 sg13g2_dfrbpq_1 + PLACED ( 132000 37800 ) N ;
- flop_146 sg13g2_dfrbpq_1 + PLACED ( 144960 37800 ) N ;
- flop_147 sg13g2_dfrbpq_1 + PLACED ( 157920 37800 ) N ;
- flop_148 sg13g2_dfrbpq_1 + PLACED ( 170880 37800 ) N ;
- flop_149 sg13g2_dfrbpq_1 + PLACED ( 183840 37800 ) N ;
- flop_150 sg13g2_dfrbpq_1 + PLACED ( 2400 41580 ) N ;
- flop_151 sg13g2_dfrbpq_1 + PLACED ( 15360 41580 ) N ;
- flop_152 sg13g2_dfrbpq_1 + PLACED ( 28320 41580 ) N ;
- flop_153 sg13g2_dfrbpq_1 + PLACED ( 41280 41580 ) N ;
- flop_154 sg13g2_dfrbpq_1 + PLACED ( 54240 41580 ) N ;
- flop_155 sg13g2_dfrbpq_1 + PLACED ( 67200 41580 ) N ;
- flop_156 sg13g2_dfrbpq_1 + PLACED ( 80160 41580 ) N ;
- flop_157 sg13g2_dfrbpq_1 + PLACED ( 93120 41580 ) N ;
- flop_158 sg13g2_dfrbpq_1 + PLACED ( 106080 41580 ) N ;
- flop_159 sg13g2_dfrbpq_1 + PLACED ( 119040 41580 ) N ;
- flop_160 sg13g2_dfrbpq_1 + PLACED ( 132000 41580 ) N ;
- flop_161 sg13g2_dfrbpq_1 + PLACED ( 144960 41580 ) N ;
- flop_162 sg13g2_dfrbpq_1 + PLACED ( 157920 41580 ) N ;
- flop_163 sg13g2_dfrbpq_1 + PLACED ( 170880 41580 ) N ;
- flop_164 sg13g2_dfrbpq_1 + PLACED ( 183840 41580 ) N ;
- flop_165 sg13g2_dfrbpq_1 + PLACED ( 2400 45360 ) N ;
- flop_166 sg13g2_dfrbpq_1 + PLACED ( 15360 45360 ) N ;
- flop_167 sg13g2_dfrbpq_1 + PLACED ( 28320 45360 ) N ;
- flop_168 sg13g2_dfrbpq_1 + PLACED ( 41280 45360 ) N ;
- flop_169 sg13g2_dfrbpq_1 + PLACED ( 54240 45360 ) N ;
- flop_170 sg13g2_dfrbpq_1 + PLACED ( 67200 45360 ) N ;
- flop_171 sg13g2_dfrbpq_1 + PLACED ( 80160 45360 ) N ;
- flop_172 sg13g2_dfrbpq_1 + PLACED ( 93120 45360 ) N ;
- flop_173 sg13g2_dfrbpq_1 + PLACED ( 106080 45360 ) N ;
- flop_174 sg13g2_dfrbpq_1 + PLACED ( 119040 45360 ) N ;
- flop_175 sg13g2_dfrbpq_1 + PLACED ( 132000 45360 ) N ;
- flop_176 sg13g2_dfrbpq_1 + PLACED ( 144960 45360 ) N ;
- flop_177 sg13g2_dfrbpq_1 + PLACED ( 157920 45360 ) N ;
- flop_178 sg13g2_dfrbpq_1 + PLACED ( 170880 45360 ) N ;
- flop_179 sg13g2_dfrbpq_1 + PLACED ( 183840 45360 ) N ;
- flop_180 sg13g2_dfrbpq_1 + PLACED ( 2400 49140 ) N ;
- flop_181 sg13g2_dfrbpq_1 + PLACED ( 15360 49140 ) N ;
- flop_182 sg13g2_dfrbpq_1 + PLACED ( 28320 49140 ) N ;
- flop_183 sg13g2_dfrbpq_1 + PLACED ( 41280 49140 ) N ;
- flop_184 sg13g2_dfrbpq_1 + PLACED ( 54240 49140 ) N ;
- flop_185 sg13g2_dfrbpq_1 + PLACED ( 67200 49140 ) N ;
- flop_186 sg13g2_dfrbpq_1 + PLACED ( 80160 49140 ) N ;
- flop_187 sg13g2_dfrbpq_1 + PLACED ( 93120 49140 ) N ;
- flop_188 sg13g2_dfrbpq_1 + PLACED ( 106080 49140 ) N ;
- flop_189 sg13g2_dfrbpq_1 + PLACED ( 119040 49140 ) N ;
- flop_190 sg13g2_dfrbpq_1 + PLACED ( 132000 49140 ) N ;
- flop_191 sg13g2_dfrbpq_1 + PLACED ( 144960 49140 ) N ;
- flop_192 sg13g2_dfrbpq_1 + PLACED ( 157920 49140 ) N ;
- flop_193 sg13g2_dfrbpq_1 + PLACED ( 170880 49140 ) N ;
- flop_194 sg13g2_dfrbpq_1 + PLACED ( 183840 49140 ) N ;
- flop_195 sg13g2_dfrbpq_1 + PLACED ( 2400 52920 ) N ;
- flop_196 sg13g2_dfrbpq_1 + PLACED ( 15360 52920 ) N ;
- flop_197 sg13g2_dfrbpq_1 + PLACED ( 28320 52920 ) N ;
- flop_198 sg13g2_dfrbpq_1 + PLACED ( 41280 52920 ) N ;
- flop_199 sg13g2_dfrbpq_1 + PLACED ( 54240 52920 ) N ;
- flop_200 sg13g2_dfrbpq_1 + PLACED ( 67200 52920 ) N ;
- flop_201 sg13g2_dfrbpq_1 + PLACED ( 80160 52920 ) N ;
- flop_202 sg13g2_dfrbpq_1 + PLACED ( 93120 52920 ) N ;
- flop_203 sg13g2_dfrbpq_1 + PLACED ( 106080 52920 ) N ;
- flop_204 sg13g2_dfrbpq_1 + PLACED ( 119040 52920 ) N ;
- flop_205 sg13g2_dfrbpq_1 + PLACED ( 132000 52920 ) N ;
- flop_206 sg13g2_dfrbpq_1 + PLACED ( 144960 52920 ) N ;
- flop_207 sg13g2_dfrbpq_1 + PLACED ( 157920 52920 ) N ;
- flop_208 sg13g2_dfrbpq_1 + PLACED ( 170880 52920 ) N ;
- flop_209 sg13g2_dfrbpq_1 + PLACED ( 183840 52920 ) N ;
- flop_210 sg13g2_dfrbpq_1 + PLACED ( 2400 56700 ) N ;
- flop_211 sg13g2_dfrbpq_1 + PLACED ( 15360 56700 ) N ;
- flop_212 sg13g2_dfrbpq_1 + PLACED ( 28320 56700 ) N ;
- flop_213 sg13g2_dfrbpq_1 + PLACED ( 41280 56700 ) N ;
- flop_214 sg13g2_dfrbpq_1 + PLACED ( 54240 56700 ) N ;
- flop_215 sg13g2_dfrbpq_1 + PLACED ( 67200 56700 ) N ;
- flop_216 sg13g2_dfrbpq_1 + PLACED ( 80160 56700 ) N ;
- flop_217 sg13g2_dfrbpq_1 + PLACED ( 93120 56700 ) N ;
- flop_218 sg13g2_dfrbpq_1 + PLACED ( 106080 56700 ) N ;
- flop_219 sg13g2_dfrbpq_1 + PLACED ( 119040 56700 ) N ;
- flop_220 sg13g2_dfrbpq_1 + PLACED ( 132000 56700 ) N ;
- flop_221 sg13g2_dfrbpq_1 + PLACED ( 144960 56700 ) N ;
- flop_222 sg13g2_dfrbpq_1 + PLACED ( 157920 56700 ) N ;
- flop_223 sg13g2_dfrbpq_1 + PLACED ( 170880 56700 ) N ;
- flop_224 sg13g2_dfrbpq_1 + PLACED ( 183840 56700 ) N ;
- flop_225 sg13g2_dfrbpq_1 + PLACED ( 2400 60480 ) N ;
- flop_226 sg13g2_dfrbpq_1 + PLACED ( 15360 60480 ) N ;
- flop_227 sg13g2_dfrbpq_1 + PLACED ( 28320 60480 ) N ;
- flop_228 sg13g2_dfrbpq_1 + PLACED ( 41280 60480 ) N ;
- flop_229 sg13g2_dfrbpq_1 + PLACED ( 54240 60480 ) N ;
- flop_230 sg13g2_dfrbpq_1 + PLACED ( 67200 60480 ) N ;
- flop_231 sg13g2_dfrbpq_1 + PLACED ( 80160 60480 ) N ;
- flop_232 sg13g2_dfrbpq_1 + PLACED ( 93120 60480 ) N ;
- flop_233 sg13g2_dfrbpq_1 + PLACED ( 106080 60480 ) N ;
- flop_234 sg13g2_dfrbpq_1 + PLACED ( 119040 60480 ) N ;
- flop_235 sg13g2_dfrbpq_1 + PLACED ( 132000 60480 ) N ;
- flop_236 sg13g2_dfrbpq_1 + PLACED ( 144960 60480 ) N ;
- flop_237 sg13g2_dfrbpq_1 + PLACED ( 157920 60480 ) N ;
- flop_238 sg13g2_dfrbpq_1 + PLACED ( 170880 60480 ) N ;
- flop_239 sg13g2_dfrbpq_1 + PLACED ( 183840 60480 ) N ;
- flop_240 sg13g2_dfrbpq_1 + PLACED ( 2400 64260 ) N ;
- flop_241 sg13g2_dfrbpq_1 + PLACED ( 15360 64260 ) N ;
- flop_242 sg13g2_dfrbpq_1 + PLACED ( 28320 64260 ) N ;
- flop_243 sg13g2_dfrbpq_1 + PLACED ( 41280 64260 ) N ;
- flop_244 sg13g2_dfrbpq_1 + PLACED ( 54240 64260 ) N ;
- flop_245 sg13g2_dfrbpq_1 + PLACED ( 67200 64260 ) N ;
- flop_246 sg13g2_dfrbpq_1 + PLACED ( 80160 64260 ) N ;
- flop_247 sg13g2_dfrbpq_1 + PLACED ( 93120 64260 ) N ;
- flop_248 sg13g2_dfrbpq_1 + PLACED ( 106080 64260 ) N ;
- flop_249 sg13g2_dfrbpq_1 + PLACED ( 119040 64260 ) N ;
- flop_250 sg13g2_dfrbpq_1 + PLACED ( 132000 64260 ) N ;
- flop_251 sg13g2_dfrbpq_1 + PLACED ( 144960 64260 ) N ;
- flop_252 sg13g2_dfrbpq_1 + PLACED ( 157920 64260 ) N ;
- flop_253 sg13g2_dfrbpq_1 + PLACED ( 170880 64260 ) N ;
- flop_254 sg13g2_dfrbpq_1 + PLACED ( 183840 64260 ) N ;
- flop_255 sg13g2_dfrbpq_1 + PLACED ( 2400 68040 ) N ;
- flop_256 sg13g2_dfrbpq_1 + PLACED ( 15360 68040 ) N ;
- flop_257 sg13g2_dfrbpq_1 + PLACED ( 28320 68040 ) N ;
- flop_258 sg13g2_dfrbpq_1 + PLACED ( 41280 68040 ) N ;
- flop_259 sg13g2_dfrbpq_1 + PLACED ( 54240 68040 ) N ;
- flop_260 sg13g2_dfrbpq_1 + PLACED ( 67200 68040 ) N ;
- flop_261 sg13g2_dfrbpq_1 + PLACED ( 80160 68040 ) N ;
- flop_262 sg13g2_dfrbpq_1 + PLACED ( 93120 68040 ) N ;
- flop_263 sg13g2_dfrbpq_1 + PLACED ( 106080 68040 ) N ;
- flop_264 sg13g2_dfrbpq_1 + PLACED ( 119040 68040 ) N ;
- flop_265 sg13g2_dfrbpq_1 + PLACED ( 132000 68040 ) N ;
- flop_266 sg13g2_dfrbpq_1 + PLACED ( 144960 68040 ) N ;
- flop_267 sg13g2_dfrbpq_1 + PLACED ( 157920 68040 ) N ;
- flop_268 sg13g2_dfrbpq_1 + PLACED ( 170880 68040 ) N ;
- flop_269 sg13g2_dfrbpq_1 + PLACED ( 183840 68040 ) N ;
- flop_270 sg13g2_dfrbpq_1 + PLACED ( 2400 71820 ) N ;
- flop_271 sg13g2_dfrbpq_1 + PLACED ( 15360 71820 ) N ;
- flop_272 sg13g2_dfrbpq_1 + PLACED ( 28320 71820 ) N ;
- flop_273 sg13g2_dfrbpq_1 + PLACED ( 41280 71820 ) N ;
- flop_274 sg13g2_dfrbpq_1 + PLACED ( 54240 71820 ) N ;
- flop_275 sg13g2_dfrbpq_1 + PLACED ( 67200 71820 ) N ;
- flop_276 sg13g2_dfrbpq_1 + PLACED ( 80160 71820 ) N ;
- flop_277 sg13g2_dfrbpq_1 + PLACED ( 93120 71820 ) N ;
- flop_278 sg13g2_dfrbpq_1 + PLACED ( 106080 71820 ) N ;
- flop_279 sg13g2_dfrbpq_1 + PLACED ( 119040 71820 ) N ;
- flop_280 sg13g2_dfrbpq_1 + PLACED ( 132000 71820 ) N ;
- flop_281 sg13g2_dfrbpq_1 + PLACED ( 144960 71820 ) N ;
- flop_282 sg13g2_dfrbpq_1 + PLACED ( 157920 71820 ) N ;
- flop_283 sg13g2_dfrbpq_1 + PLACED ( 170880 71820 ) N ;
- flop_284 sg13g2_dfrbpq_1 + PLACED ( 183840 71820 ) N ;
- flop_285 sg13g2_dfrbpq_1 + PLACED ( 2400 75600 ) N ;
- flop_286 sg13g2_dfrbpq_1 + PLACED ( 15360 75600 ) N ;
- flop_287 sg13g2_dfrbpq_1 + PLACED ( 28320 75600 ) N ;
- flop_288 sg13g2_dfrbpq_1 + PLACED ( 41280 75600 ) N ;
- flop_289 sg13g2_dfrbpq_1 + PLACED ( 54240 75600 ) N ;
- flop_290 sg13g2_dfrbpq_1 + PLACED ( 67200 75600 ) N ;
- flop_291 sg13g2_dfrbpq_1 + PLACED ( 80160 75600 ) N ;
- flop_292 sg13g2_dfrbpq_1 + PLACED ( 93120 75600 ) N ;
- flop_293 sg13g2_dfrbpq_1 + PLACED ( 106080 75600 ) N ;
- flop_294 sg13g2_dfrbpq_1 + PLACED ( 119040 75600 ) N ;
- flop_295 sg13g2_dfrbpq_1 + PLACED ( 132000 75600 ) N ;
- flop_296 sg13g2_dfrbpq_1 + PLACED ( 144960 75600 ) N ;
- flop_297 sg13g2_dfrbpq_1 + PLACED ( 157920 75600 ) N ;
- flop_298 sg13g2_dfrbpq_1 + PLACED ( 170880 75600 ) N ;
- flop_299 sg13g2_dfrbpq_1 + PLACED ( 183840 75600 ) N ;
- flop_300 sg13g2_dfrbpq_1 + PLACED ( 2400 79380 ) N ;
- flop_301 sg13g2_dfrbpq_1 + PLACED ( 15360 79380 ) N ;
- flop_302 sg13g2_dfrbpq_1 + PLACED ( 28320 79380 ) N ;
- flop_303 sg13g2_dfrbpq_1 + PLACED ( 41280 79380 ) N ;
- flop_304 sg13g2_dfrbpq_1 + PLACED ( 54240 79380 ) N ;
- flop_305 sg13g2_dfrbpq_1 + PLACED ( 67200 79380 ) N ;
- flop_306 sg13g2_dfrbpq_1 + PLACED ( 80160 79380 ) N ;
- flop_307 sg13g2_dfrbpq_1 + PLACED ( 93120 79380 ) N ;
- flop_308 sg13g2_dfrbpq_1 + PLACED ( 106080 79380 ) N ;
- flop_309 sg13g2_dfrbpq_1 + PLACED ( 119040 79380 ) N ;
- flop_310 sg13g2_dfrbpq_1 + PLACED ( 132000 79380 ) N ;
- flop_311 sg13g2_dfrbpq_1 + PLACED ( 144960 79380 ) N ;
- flop_312 sg13g2_dfrbpq_1 + PLACED ( 157920 79380 ) N ;
- flop_313 sg13g2_dfrbpq_1 + PLACED ( 170880 79380 ) N ;
- flop_314 sg13g2_dfrbpq_1 + PLACED ( 183840 79380 ) N ;
- flop_315 sg13g2_dfrbpq_1 + PLACED ( 2400 83160 ) N ;
- flop_316 sg13g2_dfrbpq_1 + PLACED ( 15360 83160 ) N ;
- flop_317 sg13g2_dfrbpq_1 + PLACED ( 28320 83160 ) N ;
- flop_318 sg13g2_dfrbpq_1 + PLACED ( 41280 83160 ) N ;
- flop_319 sg13g2_dfrbpq_1 + PLACED ( 54240 83160 ) N ;
- flop_320 sg13g2_dfrbpq_1 + PLACED ( 67200 83160 ) N ;
- flop_321 sg13g2_dfrbpq_1 + PLACED ( 80160 83160 ) N ;
- flop_322 sg13g2_dfrbpq_1 + PLACED ( 93120 83160 ) N ;
- flop_323 sg13g2_dfrbpq_1 + PLACED ( 106080 83160 ) N ;
- flop_324 sg13g2_dfrbpq_1 + PLACED ( 119040 83160 ) N ;
- flop_325 sg13g2_dfrbpq_1 + PLACED ( 132000 83160 ) N ;
- flop_326 sg13g2_dfrbpq_1 + PLACED ( 144960 83160 ) N ;
- flop_327 sg13g2_dfrbpq_1 + PLACED ( 157920 83160 ) N ;
- flop_328 sg13g2_dfrbpq_1 + PLACED ( 170880 83160 ) N ;
- flop_329 sg13g2_dfrbpq_1 + PLACED ( 183840 83160 ) N ;
- flop_330 sg13g2_dfrbpq_1 + PLACED ( 2400 86940 ) N ;
- flop_331 sg13g2_dfrbpq_1 + PLACED ( 15360 86940 ) N ;
- flop_332 sg13g2_dfrbpq_1 + PLACED ( 28320 86940 ) N ;
- flop_333 sg13g2_dfrbpq_1 + PLACED ( 41280 86940 ) N ;
- flop_334 sg13g2_dfrbpq_1 + PLACED ( 54240 86940 ) N ;
- flop_335 sg13g2_dfrbpq_1 + PLACED ( 67200 86940 ) N ;
- flop_336 sg13g2_dfrbpq_1 + PLACED ( 80160 86940 ) N ;
- flop_337 sg13g2_dfrbpq_1 + PLACED ( 93120 86940 ) N ;
- flop_338 sg13g2_dfrbpq_1 + PLACED ( 106080 86940 ) N ;
- flop_339 sg13g2_dfrbpq_1 + PLACED ( 119040 86940 ) N ;
- flop_340 sg13g2_dfrbpq_1 + PLACED ( 132000 86940 ) N ;
- flop_341 sg13g2_dfrbpq_1 + PLACED ( 144960 86940 ) N ;
- flop_342 sg13g2_dfrbpq_1 + PLACED ( 157920 86940 ) N ;
- flop_343 sg13g2_dfrbpq_1 + PLACED ( 170880 86940 ) N ;
- flop_344 sg13g2_dfrbpq_1 + PLACED ( 183840 86940 ) N ;
- flop_345 sg13g2_dfrbpq_1 + PLACED ( 2400 90720 ) N ;
- flop_346 sg13g2_dfrbpq_1 + PLACED ( 15360 90720 ) N ;
- flop_347 sg13g2_dfrbpq_1 + PLACED ( 28320 90720 ) N ;
- flop_348 sg13g2_dfrbpq_1 + PLACED ( 41280 90720 ) N ;
- flop_349 sg13g2_dfrbpq_1 + PLACED ( 54240 90720 ) N ;
- flop_350 sg13g2_dfrbpq_1 + PLACED ( 67200 90720 ) N ;
- flop_351 sg13g2_dfrbpq_1 + PLACED ( 80160 90720 ) N ;
- flop_352 sg13g2_dfrbpq_1 + PLACED ( 93120 90720 ) N ;
- flop_353 sg13g2_dfrbpq_1 + PLACED ( 106080 90720 ) N ;
- flop_354 sg13g2_dfrbpq_1 + PLACED ( 119040 90720 ) N ;
- flop_355 sg13g2_dfrbpq_1 + PLACED ( 132000 90720 ) N ;
- flop_356 sg13g2_dfrbpq_1 + PLACED ( 144960 90720 ) N ;
- flop_357 sg13g2_dfrbpq_1 + PLACED ( 157920 90720 ) N ;
- flop_358 sg13g2_dfrbpq_1 + PLACED ( 170880 90720 ) N ;
- flop_359 sg13g2_dfrbpq_1 + PLACED ( 183840 90720 ) N ;
- flop_360 sg13g2_dfrbpq_1 + PLACED ( 2400 94500 ) N ;
- flop_361 sg13g2_dfrbpq_1 + PLACED ( 15360 94500 ) N ;
- flop_362 sg13g2_dfrbpq_1 + PLACED ( 28320 94500 ) N ;
- flop_363 sg13g2_dfrbpq_1 + PLACED ( 41280 94500 ) N ;
- flop_364 sg13g2_dfrbpq_1 + PLACED ( 54240 94500 ) N ;
- flop_365 sg13g2_dfrbpq_1 + PLACED ( 67200 94500 ) N ;
- flop_366 sg13g2_dfrbpq_1 + PLACED ( 80160 94500 ) N ;
- flop_367 sg13g2_dfrbpq_1 + PLACED ( 93120 94500 ) N ;
- flop_368 sg13g2_dfrbpq_1 + PLACED ( 106080 94500 ) N ;
- flop_369 sg13g2_dfrbpq_1 + PLACED ( 119040 94500 ) N ;
- flop_370 sg13g2_dfrbpq_1 + PLACED ( 132000 94500 ) N ;
- flop_371 sg13g2_dfrbpq_1 + PLACED ( 144960 94500 ) N ;
- flop_372 sg13g2_dfrbpq_1 + PLACED ( 157920 94500 ) N ;
- flop_373 sg13g2_dfrbpq_1 + PLACED ( 170880 94500 ) N ;
- flop_374 sg13g2_dfrbpq_1 + PLACED ( 183840 94500 ) N ;
- flop_375 sg13g2_dfrbpq_1 + PLACED ( 2400 98280 ) N ;
- flop_376 sg13g2_dfrbpq_1 + PLACED ( 15360 98280 ) N ;
- flop_377 sg13g2_dfrbpq_1 + PLACED ( 28320 98280 ) N ;
- flop_378 sg13g2_dfrbpq_1 + PLACED ( 41280 98280 ) N ;
- flop_379 sg13g2_dfrbpq_1 + PLACED ( 54240 98280 ) N ;
- flop_380 sg13g2_dfrbpq_1 + PLACED ( 67200 98280 ) N ;
- flop_381 sg13g2_dfrbpq_1 + PLACED ( 80160 98280 ) N ;
- flop_382 sg13g2_dfrbpq_1 + PLACED ( 93120 98280 ) N ;
- flop_383 sg13g2_dfrbpq_1 + PLACED ( 106080 98280 ) N ;
- flop_384 sg13g2_dfrbpq_1 + PLACED ( 119040 98280 ) N ;
- flop_385 sg13g2_dfrbpq_1 + PLACED ( 132000 98280 ) N ;
- flop_386 sg13g2_dfrbpq_1 + PLACED ( 144960 98280 ) N ;
- flop_387 sg13g2_dfrbpq_1 + PLACED ( 157920 98280 ) N ;
- flop_388 sg13g2_dfrbpq_1 + PLACED ( 170880 98280 ) N ;
- flop_389 sg13g2_dfrbpq_1 + PLACED ( 183840 98280 ) N ;
- flop_390 sg13g2_dfrbpq_1 + PLACED ( 2400 102060 ) N ;
- flop_391 sg13g2_dfrbpq_1 + PLACED ( 15360 102060 ) N ;
- flop_392 sg13g2_dfrbpq_1 + PLACED ( 28320 102060 ) N ;
- flop_393 sg13g2_dfrbpq_1 + PLACED ( 41280 102060 ) N ;
- flop_394 sg13g2_dfrbpq_1 + PLACED ( 54240 102060 ) N ;
- flop_395 sg13g2_dfrbpq_1 + PLACED ( 67200 102060 ) N ;
- flop_396 sg13g2_dfrbpq_1 + PLACED ( 80160 102060 ) N ;
- flop_397 sg13g2_dfrbpq_1 + PLACED ( 93120 102060 ) N ;
- flop_398 sg13g2_dfrbpq_1 + PLACED ( 106080 102060 ) N ;
- flop_399 sg13g2_dfrbpq_1 + PLACED ( 119040 102060 ) N ;
- flop_400 sg13g2_dfrbpq_1 + PLACED ( 132000 102060 ) N ;
- flop_401 sg13g2_dfrbpq_1 + PLACED ( 144960 102060 ) N ;
- flop_402 sg13g2_dfrbpq_1 + PLACED ( 157920 102060 ) N ;
- flop_403 sg13g2_dfrbpq_1 + PLACED ( 170880 102060 ) N ;
- flop_404 sg13g2_dfrbpq_1 + PLACED ( 183840 102060 ) N ;
- flop_405 sg13g2_dfrbpq_1 + PLACED ( 2400 105840 ) N ;
END COMPONENTS
END DESIGN
