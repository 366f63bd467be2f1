# Bad input for scripts/utilization: 300 flops of 0.29 um2 on a 10 x 10 um core, about 88%.
# Expected: FAIL, utilization off its target.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9990 9990 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 185 BY 1 STEP 54 0 ;
COMPONENTS 300 ;
- cell0 DFFHQNx1_ASAP7_75t_L ;
- cell1 DFFHQNx1_ASAP7_75t_L ;
- cell2 DFFHQNx1_ASAP7_75t_L ;
- cell3 DFFHQNx1_ASAP7_75t_L ;
- cell4 DFFHQNx1_ASAP7_75t_L ;
- cell5 DFFHQNx1_ASAP7_75t_L ;
- cell6 DFFHQNx1_ASAP7_75t_L ;
- cell7 DFFHQNx1_ASAP7_75t_L ;
- cell8 DFFHQNx1_ASAP7_75t_L ;
- cell9 DFFHQNx1_ASAP7_75t_L ;
- cell10 DFFHQNx1_ASAP7_75t_L ;
- cell11 DFFHQNx1_ASAP7_75t_L ;
- cell12 DFFHQNx1_ASAP7_75t_L ;
- cell13 DFFHQNx1_ASAP7_75t_L ;
- cell14 DFFHQNx1_ASAP7_75t_L ;
- cell15 DFFHQNx1_ASAP7_75t_L ;
- cell16 DFFHQNx1_ASAP7_75t_L ;
- cell17 DFFHQNx1_ASAP7_75t_L ;
- cell18 DFFHQNx1_ASAP7_75t_L ;
- cell19 DFFHQNx1_ASAP7_75t_L ;
- cell20 DFFHQNx1_ASAP7_75t_L ;
- cell21 DFFHQNx1_ASAP7_75t_L ;
- cell22 DFFHQNx1_ASAP7_75t_L ;
- cell23 DFFHQNx1_ASAP7_75t_L ;
- cell24 DFFHQNx1_ASAP7_75t_L ;
- cell25 DFFHQNx1_ASAP7_75t_L ;
- cell26 DFFHQNx1_ASAP7_75t_L ;
- cell27 DFFHQNx1_ASAP7_75t_L ;
- cell28 DFFHQNx1_ASAP7_75t_L ;
- cell29 DFFHQNx1_ASAP7_75t_L ;
- cell30 DFFHQNx1_ASAP7_75t_L ;
- cell31 DFFHQNx1_ASAP7_75t_L ;
- cell32 DFFHQNx1_ASAP7_75t_L ;
- cell33 DFFHQNx1_ASAP7_75t_L ;
- cell34 DFFHQNx1_ASAP7_75t_L ;
- cell35 DFFHQNx1_ASAP7_75t_L ;
- cell36 DFFHQNx1_ASAP7_75t_L ;
- cell37 DFFHQNx1_ASAP7_75t_L ;
- cell38 DFFHQNx1_ASAP7_75t_L ;
- cell39 DFFHQNx1_ASAP7_75t_L ;
- cell40 DFFHQNx1_ASAP7_75t_L ;
- cell41 DFFHQNx1_ASAP7_75t_L ;
- cell42 DFFHQNx1_ASAP7_75t_L ;
- cell43 DFFHQNx1_ASAP7_75t_L ;
- cell44 DFFHQNx1_ASAP7_75t_L ;
- cell45 DFFHQNx1_ASAP7_75t_L ;
- cell46 DFFHQNx1_ASAP7_75t_L ;
- cell47 DFFHQNx1_ASAP7_75t_L ;
- cell48 DFFHQNx1_ASAP7_75t_L ;
- cell49 DFFHQNx1_ASAP7_75t_L ;
- cell50 DFFHQNx1_ASAP7_75t_L ;
- cell51 DFFHQNx1_ASAP7_75t_L ;
- cell52 DFFHQNx1_ASAP7_75t_L ;
- cell53 DFFHQNx1_ASAP7_75t_L ;
- cell54 DFFHQNx1_ASAP7_75t_L ;
- cell55 DFFHQNx1_ASAP7_75t_L ;
- cell56 DFFHQNx1_ASAP7_75t_L ;
- cell57 DFFHQNx1_ASAP7_75t_L ;
- cell58 DFFHQNx1_ASAP7_75t_L ;
- cell59 DFFHQNx1_ASAP7_75t_L ;
- cell60 DFFHQNx1_ASAP7_75t_L ;
- cell61 DFFHQNx1_ASAP7_75t_L ;
- cell62 DFFHQNx1_ASAP7_75t_L ;
- cell63 DFFHQNx1_ASAP7_75t_L ;
- cell64 DFFHQNx1_ASAP7_75t_L ;
- cell65 DFFHQNx1_ASAP7_75t_L ;
- cell66 DFFHQNx1_ASAP7_75t_L ;
- cell67 DFFHQNx1_ASAP7_75t_L ;
- cell68 DFFHQNx1_ASAP7_75t_L ;
- cell69 DFFHQNx1_ASAP7_75t_L ;
- cell70 DFFHQNx1_ASAP7_75t_L ;
- cell71 DFFHQNx1_ASAP7_75t_L ;
- cell72 DFFHQNx1_ASAP7_75t_L ;
- cell73 DFFHQNx1_ASAP7_75t_L ;
- cell74 DFFHQNx1_ASAP7_75t_L ;
- cell75 DFFHQNx1_ASAP7_75t_L ;
- cell76 DFFHQNx1_ASAP7_75t_L ;
- cell77 DFFHQNx1_ASAP7_75t_L ;
- cell78 DFFHQNx1_ASAP7_75t_L ;
- cell79 DFFHQNx1_ASAP7_75t_L ;
- cell80 DFFHQNx1_ASAP7_75t_L ;
- cell81 DFFHQNx1_ASAP7_75t_L ;
- cell82 DFFHQNx1_ASAP7_75t_L ;
- cell83 DFFHQNx1_ASAP7_75t_L ;
- cell84 DFFHQNx1_ASAP7_75t_L ;
- cell85 DFFHQNx1_ASAP7_75t_L ;
- cell86 DFFHQNx1_ASAP7_75t_L ;
- cell87 DFFHQNx1_ASAP7_75t_L ;
- cell88 DFFHQNx1_ASAP7_75t_L ;
- cell89 DFFHQNx1_ASAP7_75t_L ;
- cell90 DFFHQNx1_ASAP7_75t_L ;
- cell91 DFFHQNx1_ASAP7_75t_L ;
- cell92 DFFHQNx1_ASAP7_75t_L ;
- cell93 DFFHQNx1_ASAP7_75t_L ;
- cell94 DFFHQNx1_ASAP7_75t_L ;
- cell95 DFFHQNx1_ASAP7_75t_L ;
- cell96 DFFHQNx1_ASAP7_75t_L ;
- cell97 DFFHQNx1_ASAP7_75t_L ;
- cell98 DFFHQNx1_ASAP7_75t_L ;
- cell99 DFFHQNx1_ASAP7_75t_L ;
- cell100 DFFHQNx1_ASAP7_75t_L ;
- cell101 DFFHQNx1_ASAP7_75t_L ;
- cell102 DFFHQNx1_ASAP7_75t_L ;
- cell103 DFFHQNx1_ASAP7_75t_L ;
- cell104 DFFHQNx1_ASAP7_75t_L ;
- cell105 DFFHQNx1_ASAP7_75t_L ;
- cell106 DFFHQNx1_ASAP7_75t_L ;
- cell107 DFFHQNx1_ASAP7_75t_L ;
- cell108 DFFHQNx1_ASAP7_75t_L ;
- cell109 DFFHQNx1_ASAP7_75t_L ;
- cell110 DFFHQNx1_ASAP7_75t_L ;
- cell111 DFFHQNx1_ASAP7_75t_L ;
- cell112 DFFHQNx1_ASAP7_75t_L ;
- cell113 DFFHQNx1_ASAP7_75t_L ;
- cell114 DFFHQNx1_ASAP7_75t_L ;
- cell115 DFFHQNx1_ASAP7_75t_L ;
- cell116 DFFHQNx1_ASAP7_75t_L ;
- cell117 DFFHQNx1_ASAP7_75t_L ;
- cell118 DFFHQNx1_ASAP7_75t_L ;
- cell119 DFFHQNx1_ASAP7_75t_L ;
- cell120 DFFHQNx1_ASAP7_75t_L ;
- cell121 DFFHQNx1_ASAP7_75t_L ;
- cell122 DFFHQNx1_ASAP7_75t_L ;
- cell123 DFFHQNx1_ASAP7_75t_L ;
- cell124 DFFHQNx1_ASAP7_75t_L ;
- cell125 DFFHQNx1_ASAP7_75t_L ;
- cell126 DFFHQNx1_ASAP7_75t_L ;
- cell127 DFFHQNx1_ASAP7_75t_L ;
- cell128 DFFHQNx1_ASAP7_75t_L ;
- cell129 DFFHQNx1_ASAP7_75t_L ;
- cell130 DFFHQNx1_ASAP7_75t_L ;
- cell131 DFFHQNx1_ASAP7_75t_L ;
- cell132 DFFHQNx1_ASAP7_75t_L ;
- cell133 DFFHQNx1_ASAP7_75t_L ;
- cell134 DFFHQNx1_ASAP7_75t_L ;
- cell135 DFFHQNx1_ASAP7_75t_L ;
- cell136 DFFHQNx1_ASAP7_75t_L ;
- cell137 DFFHQNx1_ASAP7_75t_L ;
- cell138 DFFHQNx1_ASAP7_75t_L ;
- cell139 DFFHQNx1_ASAP7_75t_L ;
- cell140 DFFHQNx1_ASAP7_75t_L ;
- cell141 DFFHQNx1_ASAP7_75t_L ;
- cell142 DFFHQNx1_ASAP7_75t_L ;
- cell143 DFFHQNx1_ASAP7_75t_L ;
- cell144 DFFHQNx1_ASAP7_75t_L ;
- cell145 DFFHQNx1_ASAP7_75t_L ;
- cell146 DFFHQNx1_ASAP7_75t_L ;
- cell147 DFFHQNx1_ASAP7_75t_L ;
- cell148 DFFHQNx1_ASAP7_75t_L ;
- cell149 DFFHQNx1_ASAP7_75t_L ;
- cell150 DFFHQNx1_ASAP7_75t_L ;
- cell151 DFFHQNx1_ASAP7_75t_L ;
- cell152 DFFHQNx1_ASAP7_75t_L ;
- cell153 DFFHQNx1_ASAP7_75t_L ;
- cell154 DFFHQNx1_ASAP7_75t_L ;
- cell155 DFFHQNx1_ASAP7_75t_L ;
- cell156 DFFHQNx1_ASAP7_75t_L ;
- cell157 DFFHQNx1_ASAP7_75t_L ;
- cell158 DFFHQNx1_ASAP7_75t_L ;
- cell159 DFFHQNx1_ASAP7_75t_L ;
- cell160 DFFHQNx1_ASAP7_75t_L ;
- cell161 DFFHQNx1_ASAP7_75t_L ;
- cell162 DFFHQNx1_ASAP7_75t_L ;
- cell163 DFFHQNx1_ASAP7_75t_L ;
- cell164 DFFHQNx1_ASAP7_75t_L ;
- cell165 DFFHQNx1_ASAP7_75t_L ;
- cell166 DFFHQNx1_ASAP7_75t_L ;
- cell167 DFFHQNx1_ASAP7_75t_L ;
- cell168 DFFHQNx1_ASAP7_75t_L ;
- cell169 DFFHQNx1_ASAP7_75t_L ;
- cell170 DFFHQNx1_ASAP7_75t_L ;
- cell171 DFFHQNx1_ASAP7_75t_L ;
- cell172 DFFHQNx1_ASAP7_75t_L ;
- cell173 DFFHQNx1_ASAP7_75t_L ;
- cell174 DFFHQNx1_ASAP7_75t_L ;
- cell175 DFFHQNx1_ASAP7_75t_L ;
- cell176 DFFHQNx1_ASAP7_75t_L ;
- cell177 DFFHQNx1_ASAP7_75t_L ;
- cell178 DFFHQNx1_ASAP7_75t_L ;
- cell179 DFFHQNx1_ASAP7_75t_L ;
- cell180 DFFHQNx1_ASAP7_75t_L ;
- cell181 DFFHQNx1_ASAP7_75t_L ;
- cell182 DFFHQNx1_ASAP7_75t_L ;
- cell183 DFFHQNx1_ASAP7_75t_L ;
- cell184 DFFHQNx1_ASAP7_75t_L ;
- cell185 DFFHQNx1_ASAP7_75t_L ;
- cell186 DFFHQNx1_ASAP7_75t_L ;
- cell187 DFFHQNx1_ASAP7_75t_L ;
- cell188 DFFHQNx1_ASAP7_75t_L ;
- cell189 DFFHQNx1_ASAP7_75t_L ;
- cell190 DFFHQNx1_ASAP7_75t_L ;
- cell191 DFFHQNx1_ASAP7_75t_L ;
- cell192 DFFHQNx1_ASAP7_75t_L ;
- cell193 DFFHQNx1_ASAP7_75t_L ;
- cell194 DFFHQNx1_ASAP7_75t_L ;
- cell195 DFFHQNx1_ASAP7_75t_L ;
- cell196 DFFHQNx1_ASAP7_75t_L ;
- cell197 DFFHQNx1_ASAP7_75t_L ;
- cell198 DFFHQNx1_ASAP7_75t_L ;
- cell199 DFFHQNx1_ASAP7_75t_L ;
- cell200 DFFHQNx1_ASAP7_75t_L ;
- cell201 DFFHQNx1_ASAP7_75t_L ;
- cell202 DFFHQNx1_ASAP7_75t_L ;
- cell203 DFFHQNx1_ASAP7_75t_L ;
- cell204 DFFHQNx1_ASAP7_75t_L ;
- cell205 DFFHQNx1_ASAP7_75t_L ;
- cell206 DFFHQNx1_ASAP7_75t_L ;
- cell207 DFFHQNx1_ASAP7_75t_L ;
- cell208 DFFHQNx1_ASAP7_75t_L ;
- cell209 DFFHQNx1_ASAP7_75t_L ;
- cell210 DFFHQNx1_ASAP7_75t_L ;
- cell211 DFFHQNx1_ASAP7_75t_L ;
- cell212 DFFHQNx1_ASAP7_75t_L ;
- cell213 DFFHQNx1_ASAP7_75t_L ;
- cell214 DFFHQNx1_ASAP7_75t_L ;
- cell215 DFFHQNx1_ASAP7_75t_L ;
- cell216 DFFHQNx1_ASAP7_75t_L ;
- cell217 DFFHQNx1_ASAP7_75t_L ;
- cell218 DFFHQNx1_ASAP7_75t_L ;
- cell219 DFFHQNx1_ASAP7_75t_L ;
- cell220 DFFHQNx1_ASAP7_75t_L ;
- cell221 DFFHQNx1_ASAP7_75t_L ;
- cell222 DFFHQNx1_ASAP7_75t_L ;
- cell223 DFFHQNx1_ASAP7_75t_L ;
- cell224 DFFHQNx1_ASAP7_75t_L ;
- cell225 DFFHQNx1_ASAP7_75t_L ;
- cell226 DFFHQNx1_ASAP7_75t_L ;
- cell227 DFFHQNx1_ASAP7_75t_L ;
- cell228 DFFHQNx1_ASAP7_75t_L ;
- cell229 DFFHQNx1_ASAP7_75t_L ;
- cell230 DFFHQNx1_ASAP7_75t_L ;
- cell231 DFFHQNx1_ASAP7_75t_L ;
- cell232 DFFHQNx1_ASAP7_75t_L ;
- cell233 DFFHQNx1_ASAP7_75t_L ;
- cell234 DFFHQNx1_ASAP7_75t_L ;
- cell235 DFFHQNx1_ASAP7_75t_L ;
- cell236 DFFHQNx1_ASAP7_75t_L ;
- cell237 DFFHQNx1_ASAP7_75t_L ;
- cell238 DFFHQNx1_ASAP7_75t_L ;
- cell239 DFFHQNx1_ASAP7_75t_L ;
- cell240 DFFHQNx1_ASAP7_75t_L ;
- cell241 DFFHQNx1_ASAP7_75t_L ;
- cell242 DFFHQNx1_ASAP7_75t_L ;
- cell243 DFFHQNx1_ASAP7_75t_L ;
- cell244 DFFHQNx1_ASAP7_75t_L ;
- cell245 DFFHQNx1_ASAP7_75t_L ;
- cell246 DFFHQNx1_ASAP7_75t_L ;
- cell247 DFFHQNx1_ASAP7_75t_L ;
- cell248 DFFHQNx1_ASAP7_75t_L ;
- cell249 DFFHQNx1_ASAP7_75t_L ;
- cell250 DFFHQNx1_ASAP7_75t_L ;
- cell251 DFFHQNx1_ASAP7_75t_L ;
- cell252 DFFHQNx1_ASAP7_75t_L ;
- cell253 DFFHQNx1_ASAP7_75t_L ;
- cell254 DFFHQNx1_ASAP7_75t_L ;
- cell255 DFFHQNx1_ASAP7_75t_L ;
- cell256 DFFHQNx1_ASAP7_75t_L ;
- cell257 DFFHQNx1_ASAP7_75t_L ;
- cell258 DFFHQNx1_ASAP7_75t_L ;
- cell259 DFFHQNx1_ASAP7_75t_L ;
- cell260 DFFHQNx1_ASAP7_75t_L ;
- cell261 DFFHQNx1_ASAP7_75t_L ;
- cell262 DFFHQNx1_ASAP7_75t_L ;
- cell263 DFFHQNx1_ASAP7_75t_L ;
- cell264 DFFHQNx1_ASAP7_75t_L ;
- cell265 DFFHQNx1_ASAP7_75t_L ;
- cell266 DFFHQNx1_ASAP7_75t_L ;
- cell267 DFFHQNx1_ASAP7_75t_L ;
- cell268 DFFHQNx1_ASAP7_75t_L ;
- cell269 DFFHQNx1_ASAP7_75t_L ;
- cell270 DFFHQNx1_ASAP7_75t_L ;
- cell271 DFFHQNx1_ASAP7_75t_L ;
- cell272 DFFHQNx1_ASAP7_75t_L ;
- cell273 DFFHQNx1_ASAP7_75t_L ;
- cell274 DFFHQNx1_ASAP7_75t_L ;
- cell275 DFFHQNx1_ASAP7_75t_L ;
- cell276 DFFHQNx1_ASAP7_75t_L ;
- cell277 DFFHQNx1_ASAP7_75t_L ;
- cell278 DFFHQNx1_ASAP7_75t_L ;
- cell279 DFFHQNx1_ASAP7_75t_L ;
- cell280 DFFHQNx1_ASAP7_75t_L ;
- cell281 DFFHQNx1_ASAP7_75t_L ;
- cell282 DFFHQNx1_ASAP7_75t_L ;
- cell283 DFFHQNx1_ASAP7_75t_L ;
- cell284 DFFHQNx1_ASAP7_75t_L ;
- cell285 DFFHQNx1_ASAP7_75t_L ;
- cell286 DFFHQNx1_ASAP7_75t_L ;
- cell287 DFFHQNx1_ASAP7_75t_L ;
- cell288 DFFHQNx1_ASAP7_75t_L ;
- cell289 DFFHQNx1_ASAP7_75t_L ;
- cell290 DFFHQNx1_ASAP7_75t_L ;
- cell291 DFFHQNx1_ASAP7_75t_L ;
- cell292 DFFHQNx1_ASAP7_75t_L ;
- cell293 DFFHQNx1_ASAP7_75t_L ;
- cell294 DFFHQNx1_ASAP7_75t_L ;
- cell295 DFFHQNx1_ASAP7_75t_L ;
- cell296 DFFHQNx1_ASAP7_75t_L ;
- cell297 DFFHQNx1_ASAP7_75t_L ;
- cell298 DFFHQNx1_ASAP7_75t_L ;
- cell299 DFFHQNx1_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
