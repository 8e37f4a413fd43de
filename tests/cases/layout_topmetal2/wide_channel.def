VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4400000 1440000 ) ;
ROW row_0 CoreSite 2400 3780 N DO 9156 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 2400 7560 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_2 CoreSite 2400 11340 N DO 9156 BY 1 STEP 480 0 ;
ROW row_3 CoreSite 2400 15120 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_4 CoreSite 2400 18900 N DO 9156 BY 1 STEP 480 0 ;
ROW row_5 CoreSite 2400 22680 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_6 CoreSite 2400 26460 N DO 9156 BY 1 STEP 480 0 ;
ROW row_7 CoreSite 2400 30240 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_8 CoreSite 2400 34020 N DO 9156 BY 1 STEP 480 0 ;
ROW row_9 CoreSite 2400 37800 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_10 CoreSite 2400 41580 N DO 9156 BY 1 STEP 480 0 ;
ROW row_11 CoreSite 2400 45360 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_12 CoreSite 2400 49140 N DO 9156 BY 1 STEP 480 0 ;
ROW row_13 CoreSite 2400 52920 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_14 CoreSite 2400 56700 N DO 9156 BY 1 STEP 480 0 ;
ROW row_15 CoreSite 2400 60480 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_16 CoreSite 2400 64260 N DO 9156 BY 1 STEP 480 0 ;
ROW row_17 CoreSite 2400 68040 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_18 CoreSite 2400 71820 N DO 9156 BY 1 STEP 480 0 ;
ROW row_19 CoreSite 2400 75600 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_20 CoreSite 2400 79380 N DO 9156 BY 1 STEP 480 0 ;
ROW row_21 CoreSite 2400 83160 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_22 CoreSite 2400 86940 N DO 9156 BY 1 STEP 480 0 ;
ROW row_23 CoreSite 2400 90720 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_24 CoreSite 2400 94500 N DO 9156 BY 1 STEP 480 0 ;
ROW row_25 CoreSite 2400 98280 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_26 CoreSite 2400 102060 N DO 9156 BY 1 STEP 480 0 ;
ROW row_27 CoreSite 2400 105840 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_28 CoreSite 2400 109620 N DO 9156 BY 1 STEP 480 0 ;
ROW row_29 CoreSite 2400 113400 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_30 CoreSite 2400 117180 N DO 9156 BY 1 STEP 480 0 ;
ROW row_31 CoreSite 2400 120960 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_32 CoreSite 2400 124740 N DO 9156 BY 1 STEP 480 0 ;
ROW row_33 CoreSite 2400 128520 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_34 CoreSite 2400 132300 N DO 9156 BY 1 STEP 480 0 ;
ROW row_35 CoreSite 2400 136080 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_36 CoreSite 2400 139860 N DO 9156 BY 1 STEP 480 0 ;
ROW row_37 CoreSite 2400 143640 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_38 CoreSite 2400 147420 N DO 9156 BY 1 STEP 480 0 ;
ROW row_39 CoreSite 2400 151200 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_40 CoreSite 2400 154980 N DO 9156 BY 1 STEP 480 0 ;
ROW row_41 CoreSite 2400 158760 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_42 CoreSite 2400 162540 N DO 9156 BY 1 STEP 480 0 ;
ROW row_43 CoreSite 2400 166320 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_44 CoreSite 2400 170100 N DO 9156 BY 1 STEP 480 0 ;
ROW row_45 CoreSite 2400 173880 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_46 CoreSite 2400 177660 N DO 9156 BY 1 STEP 480 0 ;
ROW row_47 CoreSite 2400 181440 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_48 CoreSite 2400 185220 N DO 9156 BY 1 STEP 480 0 ;
ROW row_49 CoreSite 2400 189000 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_50 CoreSite 2400 192780 N DO 9156 BY 1 STEP 480 0 ;
ROW row_51 CoreSite 2400 196560 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_52 CoreSite 2400 200340 N DO 9156 BY 1 STEP 480 0 ;
ROW row_53 CoreSite 2400 204120 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_54 CoreSite 2400 207900 N DO 9156 BY 1 STEP 480 0 ;
ROW row_55 CoreSite 2400 211680 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_56 CoreSite 2400 215460 N DO 9156 BY 1 STEP 480 0 ;
ROW row_57 CoreSite 2400 219240 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_58 CoreSite 2400 223020 N DO 9156 BY 1 STEP 480 0 ;
ROW row_59 CoreSite 2400 226800 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_60 CoreSite 2400 230580 N DO 9156 BY 1 STEP 480 0 ;
ROW row_61 CoreSite 2400 234360 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_62 CoreSite 2400 238140 N DO 9156 BY 1 STEP 480 0 ;
ROW row_63 CoreSite 2400 241920 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_64 CoreSite 2400 245700 N DO 9156 BY 1 STEP 480 0 ;
ROW row_65 CoreSite 2400 249480 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_66 CoreSite 2400 253260 N DO 9156 BY 1 STEP 480 0 ;
ROW row_67 CoreSite 2400 257040 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_68 CoreSite 2400 260820 N DO 9156 BY 1 STEP 480 0 ;
ROW row_69 CoreSite 2400 264600 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_70 CoreSite 2400 268380 N DO 9156 BY 1 STEP 480 0 ;
ROW row_71 CoreSite 2400 272160 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_72 CoreSite 2400 275940 N DO 9156 BY 1 STEP 480 0 ;
ROW row_73 CoreSite 2400 279720 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_74 CoreSite 2400 283500 N DO 9156 BY 1 STEP 480 0 ;
ROW row_75 CoreSite 2400 287280 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_76 CoreSite 2400 291060 N DO 9156 BY 1 STEP 480 0 ;
ROW row_77 CoreSite 2400 294840 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_78 CoreSite 2400 298620 N DO 9156 BY 1 STEP 480 0 ;
ROW row_79 CoreSite 2400 302400 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_80 CoreSite 2400 306180 N DO 9156 BY 1 STEP 480 0 ;
ROW row_81 CoreSite 2400 309960 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_82 CoreSite 2400 313740 N DO 9156 BY 1 STEP 480 0 ;
ROW row_83 CoreSite 2400 317520 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_84 CoreSite 2400 321300 N DO 9156 BY 1 STEP 480 0 ;
ROW row_85 CoreSite 2400 325080 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_86 CoreSite 2400 328860 N DO 9156 BY 1 STEP 480 0 ;
ROW row_87 CoreSite 2400 332640 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_88 CoreSite 2400 336420 N DO 9156 BY 1 STEP 480 0 ;
ROW row_89 CoreSite 2400 340200 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_90 CoreSite 2400 343980 N DO 9156 BY 1 STEP 480 0 ;
ROW row_91 CoreSite 2400 347760 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_92 CoreSite 2400 351540 N DO 9156 BY 1 STEP 480 0 ;
ROW row_93 CoreSite 2400 355320 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_94 CoreSite 2400 359100 N DO 9156 BY 1 STEP 480 0 ;
ROW row_95 CoreSite 2400 362880 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_96 CoreSite 2400 366660 N DO 9156 BY 1 STEP 480 0 ;
ROW row_97 CoreSite 2400 370440 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_98 CoreSite 2400 374220 N DO 9156 BY 1 STEP 480 0 ;
ROW row_99 CoreSite 2400 378000 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_100 CoreSite 2400 381780 N DO 9156 BY 1 STEP 480 0 ;
ROW row_101 CoreSite 2400 385560 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_102 CoreSite 2400 389340 N DO 9156 BY 1 STEP 480 0 ;
ROW row_103 CoreSite 2400 393120 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_104 CoreSite 2400 396900 N DO 9156 BY 1 STEP 480 0 ;
ROW row_105 CoreSite 2400 400680 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_106 CoreSite 2400 404460 N DO 9156 BY 1 STEP 480 0 ;
ROW row_107 CoreSite 2400 408240 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_108 CoreSite 2400 412020 N DO 9156 BY 1 STEP 480 0 ;
ROW row_109 CoreSite 2400 415800 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_110 CoreSite 2400 419580 N DO 9156 BY 1 STEP 480 0 ;
ROW row_111 CoreSite 2400 423360 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_112 CoreSite 2400 427140 N DO 9156 BY 1 STEP 480 0 ;
ROW row_113 CoreSite 2400 430920 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_114 CoreSite 2400 434700 N DO 9156 BY 1 STEP 480 0 ;
ROW row_115 CoreSite 2400 438480 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_116 CoreSite 2400 442260 N DO 9156 BY 1 STEP 480 0 ;
ROW row_117 CoreSite 2400 446040 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_118 CoreSite 2400 449820 N DO 9156 BY 1 STEP 480 0 ;
ROW row_119 CoreSite 2400 453600 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_120 CoreSite 2400 457380 N DO 9156 BY 1 STEP 480 0 ;
ROW row_121 CoreSite 2400 461160 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_122 CoreSite 2400 464940 N DO 9156 BY 1 STEP 480 0 ;
ROW row_123 CoreSite 2400 468720 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_124 CoreSite 2400 472500 N DO 9156 BY 1 STEP 480 0 ;
ROW row_125 CoreSite 2400 476280 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_126 CoreSite 2400 480060 N DO 9156 BY 1 STEP 480 0 ;
ROW row_127 CoreSite 2400 483840 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_128 CoreSite 2400 487620 N DO 9156 BY 1 STEP 480 0 ;
ROW row_129 CoreSite 2400 491400 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_130 CoreSite 2400 495180 N DO 9156 BY 1 STEP 480 0 ;
ROW row_131 CoreSite 2400 498960 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_132 CoreSite 2400 502740 N DO 9156 BY 1 STEP 480 0 ;
ROW row_133 CoreSite 2400 506520 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_134 CoreSite 2400 510300 N DO 9156 BY 1 STEP 480 0 ;
ROW row_135 CoreSite 2400 514080 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_136 CoreSite 2400 517860 N DO 9156 BY 1 STEP 480 0 ;
ROW row_137 CoreSite 2400 521640 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_138 CoreSite 2400 525420 N DO 9156 BY 1 STEP 480 0 ;
ROW row_139 CoreSite 2400 529200 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_140 CoreSite 2400 532980 N DO 9156 BY 1 STEP 480 0 ;
ROW row_141 CoreSite 2400 536760 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_142 CoreSite 2400 540540 N DO 9156 BY 1 STEP 480 0 ;
ROW row_143 CoreSite 2400 544320 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_144 CoreSite 2400 548100 N DO 9156 BY 1 STEP 480 0 ;
ROW row_145 CoreSite 2400 551880 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_146 CoreSite 2400 555660 N DO 9156 BY 1 STEP 480 0 ;
ROW row_147 CoreSite 2400 559440 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_148 CoreSite 2400 563220 N DO 9156 BY 1 STEP 480 0 ;
ROW row_149 CoreSite 2400 567000 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_150 CoreSite 2400 570780 N DO 9156 BY 1 STEP 480 0 ;
ROW row_151 CoreSite 2400 574560 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_152 CoreSite 2400 578340 N DO 9156 BY 1 STEP 480 0 ;
ROW row_153 CoreSite 2400 582120 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_154 CoreSite 2400 585900 N DO 9156 BY 1 STEP 480 0 ;
ROW row_155 CoreSite 2400 589680 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_156 CoreSite 2400 593460 N DO 9156 BY 1 STEP 480 0 ;
ROW row_157 CoreSite 2400 597240 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_158 CoreSite 2400 601020 N DO 9156 BY 1 STEP 480 0 ;
ROW row_159 CoreSite 2400 604800 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_160 CoreSite 2400 608580 N DO 9156 BY 1 STEP 480 0 ;
ROW row_161 CoreSite 2400 612360 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_162 CoreSite 2400 616140 N DO 9156 BY 1 STEP 480 0 ;
ROW row_163 CoreSite 2400 619920 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_164 CoreSite 2400 623700 N DO 9156 BY 1 STEP 480 0 ;
ROW row_165 CoreSite 2400 627480 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_166 CoreSite 2400 631260 N DO 9156 BY 1 STEP 480 0 ;
ROW row_167 CoreSite 2400 635040 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_168 CoreSite 2400 638820 N DO 9156 BY 1 STEP 480 0 ;
ROW row_169 CoreSite 2400 642600 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_170 CoreSite 2400 646380 N DO 9156 BY 1 STEP 480 0 ;
ROW row_171 CoreSite 2400 650160 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_172 CoreSite 2400 653940 N DO 9156 BY 1 STEP 480 0 ;
ROW row_173 CoreSite 2400 657720 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_174 CoreSite 2400 661500 N DO 9156 BY 1 STEP 480 0 ;
ROW row_175 CoreSite 2400 665280 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_176 CoreSite 2400 669060 N DO 9156 BY 1 STEP 480 0 ;
ROW row_177 CoreSite 2400 672840 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_178 CoreSite 2400 676620 N DO 9156 BY 1 STEP 480 0 ;
ROW row_179 CoreSite 2400 680400 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_180 CoreSite 2400 684180 N DO 9156 BY 1 STEP 480 0 ;
ROW row_181 CoreSite 2400 687960 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_182 CoreSite 2400 691740 N DO 9156 BY 1 STEP 480 0 ;
ROW row_183 CoreSite 2400 695520 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_184 CoreSite 2400 699300 N DO 9156 BY 1 STEP 480 0 ;
ROW row_185 CoreSite 2400 703080 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_186 CoreSite 2400 706860 N DO 9156 BY 1 STEP 480 0 ;
ROW row_187 CoreSite 2400 710640 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_188 CoreSite 2400 714420 N DO 9156 BY 1 STEP 480 0 ;
ROW row_189 CoreSite 2400 718200 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_190 CoreSite 2400 721980 N DO 9156 BY 1 STEP 480 0 ;
ROW row_191 CoreSite 2400 725760 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_192 CoreSite 2400 729540 N DO 9156 BY 1 STEP 480 0 ;
ROW row_193 CoreSite 2400 733320 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_194 CoreSite 2400 737100 N DO 9156 BY 1 STEP 480 0 ;
ROW row_195 CoreSite 2400 740880 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_196 CoreSite 2400 744660 N DO 9156 BY 1 STEP 480 0 ;
ROW row_197 CoreSite 2400 748440 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_198 CoreSite 2400 752220 N DO 9156 BY 1 STEP 480 0 ;
ROW row_199 CoreSite 2400 756000 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_200 CoreSite 2400 759780 N DO 9156 BY 1 STEP 480 0 ;
ROW row_201 CoreSite 2400 763560 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_202 CoreSite 2400 767340 N DO 9156 BY 1 STEP 480 0 ;
ROW row_203 CoreSite 2400 771120 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_204 CoreSite 2400 774900 N DO 9156 BY 1 STEP 480 0 ;
ROW row_205 CoreSite 2400 778680 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_206 CoreSite 2400 782460 N DO 9156 BY 1 STEP 480 0 ;
ROW row_207 CoreSite 2400 786240 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_208 CoreSite 2400 790020 N DO 9156 BY 1 STEP 480 0 ;
ROW row_209 CoreSite 2400 793800 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_210 CoreSite 2400 797580 N DO 9156 BY 1 STEP 480 0 ;
ROW row_211 CoreSite 2400 801360 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_212 CoreSite 2400 805140 N DO 9156 BY 1 STEP 480 0 ;
ROW row_213 CoreSite 2400 808920 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_214 CoreSite 2400 812700 N DO 9156 BY 1 STEP 480 0 ;
ROW row_215 CoreSite 2400 816480 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_216 CoreSite 2400 820260 N DO 9156 BY 1 STEP 480 0 ;
ROW row_217 CoreSite 2400 824040 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_218 CoreSite 2400 827820 N DO 9156 BY 1 STEP 480 0 ;
ROW row_219 CoreSite 2400 831600 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_220 CoreSite 2400 835380 N DO 9156 BY 1 STEP 480 0 ;
ROW row_221 CoreSite 2400 839160 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_222 CoreSite 2400 842940 N DO 9156 BY 1 STEP 480 0 ;
ROW row_223 CoreSite 2400 846720 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_224 CoreSite 2400 850500 N DO 9156 BY 1 STEP 480 0 ;
ROW row_225 CoreSite 2400 854280 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_226 CoreSite 2400 858060 N DO 9156 BY 1 STEP 480 0 ;
ROW row_227 CoreSite 2400 861840 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_228 CoreSite 2400 865620 N DO 9156 BY 1 STEP 480 0 ;
ROW row_229 CoreSite 2400 869400 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_230 CoreSite 2400 873180 N DO 9156 BY 1 STEP 480 0 ;
ROW row_231 CoreSite 2400 876960 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_232 CoreSite 2400 880740 N DO 9156 BY 1 STEP 480 0 ;
ROW row_233 CoreSite 2400 884520 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_234 CoreSite 2400 888300 N DO 9156 BY 1 STEP 480 0 ;
ROW row_235 CoreSite 2400 892080 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_236 CoreSite 2400 895860 N DO 9156 BY 1 STEP 480 0 ;
ROW row_237 CoreSite 2400 899640 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_238 CoreSite 2400 903420 N DO 9156 BY 1 STEP 480 0 ;
ROW row_239 CoreSite 2400 907200 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_240 CoreSite 2400 910980 N DO 9156 BY 1 STEP 480 0 ;
ROW row_241 CoreSite 2400 914760 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_242 CoreSite 2400 918540 N DO 9156 BY 1 STEP 480 0 ;
ROW row_243 CoreSite 2400 922320 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_244 CoreSite 2400 926100 N DO 9156 BY 1 STEP 480 0 ;
ROW row_245 CoreSite 2400 929880 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_246 CoreSite 2400 933660 N DO 9156 BY 1 STEP 480 0 ;
ROW row_247 CoreSite 2400 937440 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_248 CoreSite 2400 941220 N DO 9156 BY 1 STEP 480 0 ;
ROW row_249 CoreSite 2400 945000 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_250 CoreSite 2400 948780 N DO 9156 BY 1 STEP 480 0 ;
ROW row_251 CoreSite 2400 952560 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_252 CoreSite 2400 956340 N DO 9156 BY 1 STEP 480 0 ;
ROW row_253 CoreSite 2400 960120 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_254 CoreSite 2400 963900 N DO 9156 BY 1 STEP 480 0 ;
ROW row_255 CoreSite 2400 967680 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_256 CoreSite 2400 971460 N DO 9156 BY 1 STEP 480 0 ;
ROW row_257 CoreSite 2400 975240 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_258 CoreSite 2400 979020 N DO 9156 BY 1 STEP 480 0 ;
ROW row_259 CoreSite 2400 982800 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_260 CoreSite 2400 986580 N DO 9156 BY 1 STEP 480 0 ;
ROW row_261 CoreSite 2400 990360 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_262 CoreSite 2400 994140 N DO 9156 BY 1 STEP 480 0 ;
ROW row_263 CoreSite 2400 997920 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_264 CoreSite 2400 1001700 N DO 9156 BY 1 STEP 480 0 ;
ROW row_265 CoreSite 2400 1005480 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_266 CoreSite 2400 1009260 N DO 9156 BY 1 STEP 480 0 ;
ROW row_267 CoreSite 2400 1013040 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_268 CoreSite 2400 1016820 N DO 9156 BY 1 STEP 480 0 ;
ROW row_269 CoreSite 2400 1020600 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_270 CoreSite 2400 1024380 N DO 9156 BY 1 STEP 480 0 ;
ROW row_271 CoreSite 2400 1028160 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_272 CoreSite 2400 1031940 N DO 9156 BY 1 STEP 480 0 ;
ROW row_273 CoreSite 2400 1035720 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_274 CoreSite 2400 1039500 N DO 9156 BY 1 STEP 480 0 ;
ROW row_275 CoreSite 2400 1043280 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_276 CoreSite 2400 1047060 N DO 9156 BY 1 STEP 480 0 ;
ROW row_277 CoreSite 2400 1050840 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_278 CoreSite 2400 1054620 N DO 9156 BY 1 STEP 480 0 ;
ROW row_279 CoreSite 2400 1058400 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_280 CoreSite 2400 1062180 N DO 9156 BY 1 STEP 480 0 ;
ROW row_281 CoreSite 2400 1065960 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_282 CoreSite 2400 1069740 N DO 9156 BY 1 STEP 480 0 ;
ROW row_283 CoreSite 2400 1073520 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_284 CoreSite 2400 1077300 N DO 9156 BY 1 STEP 480 0 ;
ROW row_285 CoreSite 2400 1081080 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_286 CoreSite 2400 1084860 N DO 9156 BY 1 STEP 480 0 ;
ROW row_287 CoreSite 2400 1088640 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_288 CoreSite 2400 1092420 N DO 9156 BY 1 STEP 480 0 ;
ROW row_289 CoreSite 2400 1096200 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_290 CoreSite 2400 1099980 N DO 9156 BY 1 STEP 480 0 ;
ROW row_291 CoreSite 2400 1103760 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_292 CoreSite 2400 1107540 N DO 9156 BY 1 STEP 480 0 ;
ROW row_293 CoreSite 2400 1111320 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_294 CoreSite 2400 1115100 N DO 9156 BY 1 STEP 480 0 ;
ROW row_295 CoreSite 2400 1118880 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_296 CoreSite 2400 1122660 N DO 9156 BY 1 STEP 480 0 ;
ROW row_297 CoreSite 2400 1126440 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_298 CoreSite 2400 1130220 N DO 9156 BY 1 STEP 480 0 ;
ROW row_299 CoreSite 2400 1134000 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_300 CoreSite 2400 1137780 N DO 9156 BY 1 STEP 480 0 ;
ROW row_301 CoreSite 2400 1141560 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_302 CoreSite 2400 1145340 N DO 9156 BY 1 STEP 480 0 ;
ROW row_303 CoreSite 2400 1149120 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_304 CoreSite 2400 1152900 N DO 9156 BY 1 STEP 480 0 ;
ROW row_305 CoreSite 2400 1156680 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_306 CoreSite 2400 1160460 N DO 9156 BY 1 STEP 480 0 ;
ROW row_307 CoreSite 2400 1164240 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_308 CoreSite 2400 1168020 N DO 9156 BY 1 STEP 480 0 ;
ROW row_309 CoreSite 2400 1171800 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_310 CoreSite 2400 1175580 N DO 9156 BY 1 STEP 480 0 ;
ROW row_311 CoreSite 2400 1179360 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_312 CoreSite 2400 1183140 N DO 9156 BY 1 STEP 480 0 ;
ROW row_313 CoreSite 2400 1186920 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_314 CoreSite 2400 1190700 N DO 9156 BY 1 STEP 480 0 ;
ROW row_315 CoreSite 2400 1194480 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_316 CoreSite 2400 1198260 N DO 9156 BY 1 STEP 480 0 ;
ROW row_317 CoreSite 2400 1202040 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_318 CoreSite 2400 1205820 N DO 9156 BY 1 STEP 480 0 ;
ROW row_319 CoreSite 2400 1209600 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_320 CoreSite 2400 1213380 N DO 9156 BY 1 STEP 480 0 ;
ROW row_321 CoreSite 2400 1217160 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_322 CoreSite 2400 1220940 N DO 9156 BY 1 STEP 480 0 ;
ROW row_323 CoreSite 2400 1224720 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_324 CoreSite 2400 1228500 N DO 9156 BY 1 STEP 480 0 ;
ROW row_325 CoreSite 2400 1232280 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_326 CoreSite 2400 1236060 N DO 9156 BY 1 STEP 480 0 ;
ROW row_327 CoreSite 2400 1239840 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_328 CoreSite 2400 1243620 N DO 9156 BY 1 STEP 480 0 ;
ROW row_329 CoreSite 2400 1247400 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_330 CoreSite 2400 1251180 N DO 9156 BY 1 STEP 480 0 ;
ROW row_331 CoreSite 2400 1254960 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_332 CoreSite 2400 1258740 N DO 9156 BY 1 STEP 480 0 ;
ROW row_333 CoreSite 2400 1262520 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_334 CoreSite 2400 1266300 N DO 9156 BY 1 STEP 480 0 ;
ROW row_335 CoreSite 2400 1270080 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_336 CoreSite 2400 1273860 N DO 9156 BY 1 STEP 480 0 ;
ROW row_337 CoreSite 2400 1277640 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_338 CoreSite 2400 1281420 N DO 9156 BY 1 STEP 480 0 ;
ROW row_339 CoreSite 2400 1285200 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_340 CoreSite 2400 1288980 N DO 9156 BY 1 STEP 480 0 ;
ROW row_341 CoreSite 2400 1292760 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_342 CoreSite 2400 1296540 N DO 9156 BY 1 STEP 480 0 ;
ROW row_343 CoreSite 2400 1300320 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_344 CoreSite 2400 1304100 N DO 9156 BY 1 STEP 480 0 ;
ROW row_345 CoreSite 2400 1307880 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_346 CoreSite 2400 1311660 N DO 9156 BY 1 STEP 480 0 ;
ROW row_347 CoreSite 2400 1315440 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_348 CoreSite 2400 1319220 N DO 9156 BY 1 STEP 480 0 ;
ROW row_349 CoreSite 2400 1323000 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_350 CoreSite 2400 1326780 N DO 9156 BY 1 STEP 480 0 ;
ROW row_351 CoreSite 2400 1330560 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_352 CoreSite 2400 1334340 N DO 9156 BY 1 STEP 480 0 ;
ROW row_353 CoreSite 2400 1338120 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_354 CoreSite 2400 1341900 N DO 9156 BY 1 STEP 480 0 ;
ROW row_355 CoreSite 2400 1345680 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_356 CoreSite 2400 1349460 N DO 9156 BY 1 STEP 480 0 ;
ROW row_357 CoreSite 2400 1353240 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_358 CoreSite 2400 1357020 N DO 9156 BY 1 STEP 480 0 ;
ROW row_359 CoreSite 2400 1360800 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_360 CoreSite 2400 1364580 N DO 9156 BY 1 STEP 480 0 ;
ROW row_361 CoreSite 2400 1368360 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_362 CoreSite 2400 1372140 N DO 9156 BY 1 STEP 480 0 ;
ROW row_363 CoreSite 2400 1375920 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_364 CoreSite 2400 1379700 N DO 9156 BY 1 STEP 480 0 ;
ROW row_365 CoreSite 2400 1383480 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_366 CoreSite 2400 1387260 N DO 9156 BY 1 STEP 480 0 ;
ROW row_367 CoreSite 2400 1391040 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_368 CoreSite 2400 1394820 N DO 9156 BY 1 STEP 480 0 ;
ROW row_369 CoreSite 2400 1398600 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_370 CoreSite 2400 1402380 N DO 9156 BY 1 STEP 480 0 ;
ROW row_371 CoreSite 2400 1406160 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_372 CoreSite 2400 1409940 N DO 9156 BY 1 STEP 480 0 ;
ROW row_373 CoreSite 2400 1413720 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_374 CoreSite 2400 1417500 N DO 9156 BY 1 STEP 480 0 ;
ROW row_375 CoreSite 2400 1421280 FS DO 9156 BY 1 STEP 480 0 ;
ROW row_376 CoreSite 2400 1425060 N DO 9156 BY 1 STEP 480 0 ;
ROW row_377 CoreSite 2400 1428840 FS DO 9156 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- u_part0 prx_part + FIXED ( 20000 20000 ) N ;
- u_part1 prx_part + FIXED ( 1121600 20000 ) N ;
- u_part2 prx_part + FIXED ( 2223200 20000 ) N ;
- u_part3 prx_part + FIXED ( 3324800 20000 ) N ;
- launch sg13g2_dfrbpq_1 + PLACED ( 2000000 1300000 ) N ;
END COMPONENTS
END DESIGN
