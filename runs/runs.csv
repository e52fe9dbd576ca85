run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,slvt_pct,record
001a,orbg_tile,place,36.8,0.0,28.6,,,1938,,61,,001-tile-first-placement.rst
001b,orbg_tile,place,49.9,0.0,28.2,,,1935,10497,64,3.0,001-tile-first-placement.rst
001c,orbg_tile,place,37.2,0.0,35.7,,,1934,10450,63.5,0.4,001-tile-first-placement.rst
002a,orbg_top,place,-739.9,-187703.7,29.6,,,63918,65971,52,9.2,002-top-first-placement.rst
002b,orbg_top,place,19.7,0.0,32.4,,,62601,57480,51,4.0,002-top-first-placement.rst
002c,orbg_top,place,31.8,0.0,31.7,,,62755,55311,51.4,4.6,002-top-first-placement.rst
002d,orbg_top,place,22.9,0.0,35.2,,,62667,56845,51.3,5.0,002-top-first-placement.rst
002e,orbg_top,place,25.4,0.0,33.4,,,62877,56095,51,3.7,002-top-first-placement.rst
003a,orbg_tile,cts,32.4,0.0,10.0,,,2037,,67,,003-tile-routed.rst
003b,orbg_tile,grt,31.3,0.0,13.0,0,,2059,,68,,003-tile-routed.rst
003c,orbg_tile,final,33.8,0.0,13.0,0,0,2059,11026,67.6,0.5,003-tile-routed.rst
004a,orbg_top,final,36.8,0.0,10.5,0,0,63219,63731,52,9.3,004-top-routed.rst
004b,orbg_top,cts,28.1,0.0,9.7,,,62875,,51,,004-top-routed.rst
004b,orbg_top,grt,13.1,0.0,10.0,0,,63391,,52,,004-top-routed.rst
004b,orbg_top,final,20.7,0.0,9.2,0,0,63391,65039,52,7.3,004-top-routed.rst
005,orbg_top,flat,20.7,0.0,10.2,0,0,,,,,005-flat-timing.rst
006a,orbg_top,signoff,25.4,0.0,9.0,0,0,63391,65039,52,7.3,006-whole-signoff.rst
006b,orbg_top,cts,23.3,0.0,10.0,,,62999,,52,,006-whole-signoff.rst
006b,orbg_top,grt,25.9,0.0,10.8,2,,63288,,52,,006-whole-signoff.rst
006b,orbg_top,final,24.0,0.0,9.0,2,0,63288,64089,52,9.8,006-whole-signoff.rst
006b,orbg_tile,signoff,39.5,0.0,12.6,0,0,2059,11026,67.6,0.5,006-whole-signoff.rst
006b,orbg_top,signoff,34.7,0.0,8.0,2,0,63288,64089,52,9.8,006-whole-signoff.rst
006c,orbg_top,signoff,34.7,0.0,8.0,2,0,63288,64089,52,9.8,006-whole-signoff.rst
007a,orbg_top,final,15.7,0.0,10.1,0,0,63257,,52,,007-closure.rst
007c,orbg_top,final,22.3,0.0,9.3,0,0,63351,,52,,007-closure.rst
007d,orbg_top,final,36.8,0.0,10.0,0,0,63472,66286,52,10.6,007-closure.rst
007d,orbg_top,signoff,41.2,0.0,6.5,0,0,63472,66286,52,10.6,007-closure.rst
007,orbg_tile,signoff,39.5,0.0,12.6,0,0,2059,11026,67.6,0.5,007-closure.rst
007g,orbg_top,grt,24.7,0.0,10.4,0,,63241,,52,,007-closure.rst
007g,orbg_top,final,30.3,0.0,7.5,0,0,63241,63818,52,7.9,007-closure.rst
007g,orbg_top,signoff,33.9,0.0,3.7,0,0,63241,63818,52,7.9,007-closure.rst
009,orbg_tile,final,34.1,0.0,13.4,0,0,1996,10637,66,2.8,009-release-1.1.rst
009,orbg_tile,signoff,39.6,0.0,13.0,0,0,1996,10637,66,2.8,009-release-1.1.rst
009,orbg_top,grt,51.1,0.0,14.0,0,,63264,,52,,009-release-1.1.rst
009,orbg_top,eco,56.3,0.0,15.1,0,0,63427,65478,52,10.4,009-release-1.1.rst
009,orbg_top,signoff,66.1,0.0,14.6,0,0,63427,65478,52,10.4,009-release-1.1.rst
010,orbg_tile,final,34.3,0.0,12.1,0,0,2011,10690,66,2.7,010-release-1.2.rst
010,orbg_tile,signoff,37.0,0.0,11.7,0,0,2011,10690,66,2.7,010-release-1.2.rst
010,orbg_top,grt,57.5,0.0,14.0,0,,63664,,52,,010-release-1.2.rst
010,orbg_top,eco,40.5,0.0,17.6,0,0,63664,67776,52,9.5,010-release-1.2.rst
010,orbg_top,signoff,53.1,0.0,17.2,0,0,63664,67776,52,9.5,010-release-1.2.rst
012,orbg_tile,signoff,37.0,0.0,11.7,0,0,2011,10690,66,2.7,012-release-1.3-base.rst
012,orbg_top,eco,58.5,0.0,14.0,0,0,63493,65710,52,9.0,012-release-1.3-base.rst
012,orbg_top,signoff,69.2,0.0,13.5,0,0,63493,65710,52,9.0,012-release-1.3-base.rst
015,orbg_top,eco,60.3,0.0,13.9,0,0,63453,64352,52,8.9,015-release-1.3.1.rst
015,orbg_top,signoff,68.6,0.0,13.8,0,0,63453,64352,52,8.9,015-release-1.3.1.rst
016,orbg_top,eco,47.2,0.0,12.0,0,0,63495,65546,52,7.9,016-release-1.3.2.rst
016,orbg_top,signoff,58.5,0.0,12.0,0,0,63495,65546,52,7.9,016-release-1.3.2.rst
