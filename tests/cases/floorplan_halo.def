VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hag_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820000 997920 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 41580 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 45360 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 49140 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 52920 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 56700 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 60480 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 64260 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 68040 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4800 71820 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4800 75600 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 4800 79380 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 4800 83160 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 4800 86940 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 4800 90720 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 4800 94500 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 4800 98280 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 4800 102060 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 4800 105840 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 4800 109620 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 4800 113400 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 4800 117180 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 4800 120960 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 4800 124740 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 4800 128520 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 4800 132300 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 4800 136080 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 4800 139860 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 4800 143640 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 4800 147420 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 4800 151200 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 4800 154980 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 4800 158760 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 4800 162540 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 4800 166320 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 4800 170100 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 4800 173880 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 4800 177660 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 4800 181440 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 4800 185220 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 4800 189000 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 4800 192780 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 4800 196560 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 4800 200340 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 4800 204120 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 4800 207900 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 4800 211680 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 4800 215460 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 4800 219240 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 4800 223020 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 4800 226800 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 4800 230580 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 4800 234360 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 4800 238140 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 4800 241920 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 4800 245700 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 4800 249480 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 4800 253260 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 4800 257040 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 4800 260820 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 4800 264600 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 4800 268380 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 4800 272160 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 4800 275940 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 4800 279720 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 4800 283500 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 4800 287280 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 4800 291060 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 4800 294840 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 4800 298620 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 4800 302400 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 4800 306180 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 4800 309960 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 4800 313740 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 4800 317520 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 4800 321300 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 4800 325080 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 4800 328860 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 4800 332640 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 4800 336420 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 4800 340200 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 4800 343980 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 4800 347760 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 4800 351540 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 4800 355320 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 4800 359100 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 4800 362880 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 4800 366660 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 4800 370440 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 4800 374220 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 4800 378000 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 4800 381780 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 4800 385560 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 4800 389340 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 4800 393120 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 4800 396900 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 4800 400680 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 4800 404460 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 4800 408240 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 4800 412020 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 4800 415800 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 4800 419580 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 4800 423360 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 4800 427140 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 4800 430920 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 4800 434700 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 4800 438480 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 4800 442260 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 4800 446040 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 4800 449820 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 4800 453600 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 4800 457380 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 4800 461160 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 4800 464940 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 4800 468720 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 4800 472500 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 4800 476280 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 4800 480060 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 4800 483840 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 4800 487620 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 4800 491400 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 4800 495180 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 4800 498960 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 4800 502740 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 4800 506520 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 4800 510300 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 4800 514080 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 4800 517860 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 4800 521640 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 4800 525420 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 4800 529200 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 4800 532980 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 4800 536760 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 4800 540540 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 4800 544320 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 4800 548100 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 4800 551880 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 4800 555660 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 4800 559440 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 4800 563220 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 4800 567000 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 4800 570780 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 4800 574560 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 4800 578340 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 4800 582120 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 4800 585900 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 4800 589680 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 4800 593460 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 4800 597240 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 4800 601020 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 4800 604800 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 4800 608580 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 4800 612360 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 4800 616140 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 4800 619920 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 4800 623700 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 4800 627480 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 4800 631260 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 4800 635040 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 4800 638820 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 4800 642600 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 4800 646380 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 4800 650160 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 4800 653940 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 4800 657720 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 4800 661500 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 4800 665280 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 4800 669060 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 4800 672840 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 4800 676620 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 4800 680400 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 4800 684180 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 4800 687960 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 4800 691740 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 4800 695520 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 4800 699300 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 4800 703080 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 4800 706860 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 4800 710640 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 4800 714420 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 4800 718200 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 4800 721980 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 4800 725760 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 4800 729540 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 4800 733320 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 4800 737100 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 4800 740880 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 4800 744660 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 4800 748440 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 4800 752220 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 4800 756000 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 4800 759780 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 4800 763560 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 4800 767340 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 4800 771120 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 4800 774900 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 4800 778680 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 4800 782460 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 4800 786240 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 4800 790020 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 4800 793800 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 4800 797580 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 4800 801360 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 4800 805140 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 4800 808920 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 4800 812700 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 4800 816480 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 4800 820260 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 4800 824040 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 4800 827820 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 4800 831600 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 4800 835380 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 4800 839160 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 4800 842940 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 4800 846720 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 4800 850500 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 4800 854280 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 4800 858060 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 4800 861840 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 4800 865620 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 4800 869400 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 4800 873180 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 4800 876960 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 4800 880740 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 4800 884520 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 4800 888300 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 4800 892080 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 4800 895860 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 4800 899640 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 4800 903420 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 4800 907200 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 4800 910980 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 4800 914760 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 4800 918540 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 4800 922320 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 4800 926100 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 4800 929880 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 4800 933660 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 4800 937440 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 4800 941220 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 4800 945000 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 4800 948780 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 4800 952560 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 4800 956340 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 4800 960120 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 4800 963900 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 4800 967680 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 4800 971460 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 4800 975240 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 4800 979020 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 4800 982800 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 4800 986580 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 4800 990360 FS DO 1688 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_fifo.u_sram_hi.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 4800 774370 ) N ;
    - u_fifo.u_sram_lo.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 4800 504600 ) FS ;
    - flop_0_0 sg13g2_sdfrbpq_1 + PLACED ( 702000 20000 ) N ;
    - flop_0_1 sg13g2_sdfrbpq_1 + PLACED ( 702000 27560 ) N ;
    - flop_1_0 sg13g2_sdfrbpq_1 + PLACED ( 728000 20000 ) N ;
    - flop_1_1 sg13g2_sdfrbpq_1 + PLACED ( 728000 27560 ) N ;
    - flop_2_0 sg13g2_sdfrbpq_1 + PLACED ( 754000 20000 ) N ;
    - flop_2_1 sg13g2_sdfrbpq_1 + PLACED ( 754000 27560 ) N ;
    - flop_3_0 sg13g2_sdfrbpq_1 + PLACED ( 780000 20000 ) N ;
    - flop_3_1 sg13g2_sdfrbpq_1 + PLACED ( 780000 27560 ) N ;
    - inv_0 sg13g2_inv_1 + PLACED ( 750000 100000 ) N ;
    - inv_halo sg13g2_inv_1 + PLACED ( 691290 824370 ) N ;
END COMPONENTS
PINS 19 ;
    - adc_i[0] + NET adc_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 30000 0 ) N ;
    - adc_i[79] + NET adc_i[79] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 780000 0 ) N ;
    - time_i[0] + NET time_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 720000 997920 ) N ;
    - thr_offset_i[0] + NET thr_offset_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 721000 997920 ) N ;
    - hit_data_o[0] + NET hit_data_o[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 722000 997920 ) N ;
    - cfg_req_i + NET cfg_req_i + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 723000 997920 ) N ;
    - clk_i + NET clk_i + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 724000 997920 ) N ;
    - rst_ni + NET rst_ni + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 725000 997920 ) N ;
    - rst_done_o + NET rst_done_o + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 726000 997920 ) N ;
    - scan_en_i + NET scan_en_i + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 727000 997920 ) N ;
    - test_mode_i + NET test_mode_i + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 728000 997920 ) N ;
    - scan_in_i[0] + NET scan_in_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 729000 997920 ) N ;
    - scan_in_i[1] + NET scan_in_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 730000 997920 ) N ;
    - scan_in_i[2] + NET scan_in_i[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 731000 997920 ) N ;
    - scan_in_i[3] + NET scan_in_i[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 732000 997920 ) N ;
    - scan_out_o[0] + NET scan_out_o[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 733000 997920 ) N ;
    - scan_out_o[1] + NET scan_out_o[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 734000 997920 ) N ;
    - scan_out_o[2] + NET scan_out_o[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 735000 997920 ) N ;
    - scan_out_o[3] + NET scan_out_o[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 736000 997920 ) N ;
END PINS
NETS 14 ;
    - scan_in_i[0] ( PIN scan_in_i[0] ) ( flop_0_0 SCD ) + USE SIGNAL ;
    - q_0_0 ( flop_0_0 Q ) ( flop_0_1 SCD ) + USE SIGNAL ;
    - scan_out_o[0] ( flop_0_1 Q ) ( PIN scan_out_o[0] ) + USE SIGNAL ;
    - scan_in_i[1] ( PIN scan_in_i[1] ) ( flop_1_0 SCD ) + USE SIGNAL ;
    - q_1_0 ( flop_1_0 Q ) ( flop_1_1 SCD ) + USE SIGNAL ;
    - scan_out_o[1] ( flop_1_1 Q ) ( PIN scan_out_o[1] ) + USE SIGNAL ;
    - scan_in_i[2] ( PIN scan_in_i[2] ) ( flop_2_0 SCD ) + USE SIGNAL ;
    - q_2_0 ( flop_2_0 Q ) ( flop_2_1 SCD ) + USE SIGNAL ;
    - scan_out_o[2] ( flop_2_1 Q ) ( PIN scan_out_o[2] ) + USE SIGNAL ;
    - scan_in_i[3] ( PIN scan_in_i[3] ) ( flop_3_0 SCD ) + USE SIGNAL ;
    - q_3_0 ( flop_3_0 Q ) ( flop_3_1 SCD ) + USE SIGNAL ;
    - scan_out_o[3] ( flop_3_1 Q ) ( PIN scan_out_o[3] ) + USE SIGNAL ;
    - scan_en_i ( PIN scan_en_i ) ( flop_0_0 SCE ) ( flop_0_1 SCE ) ( flop_1_0 SCE ) ( flop_1_1 SCE ) ( flop_2_0 SCE ) ( flop_2_1 SCE ) ( flop_3_0 SCE ) ( flop_3_1 SCE ) + USE SIGNAL ;
    - clk_i ( PIN clk_i ) ( flop_0_0 CLK ) ( flop_0_1 CLK ) ( flop_1_0 CLK ) ( flop_1_1 CLK ) ( flop_2_0 CLK ) ( flop_2_1 CLK ) ( flop_3_0 CLK ) ( flop_3_1 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
