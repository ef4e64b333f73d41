run,level,commit,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cell area um2,cells
001-placement-a,biu,e8b8152,place,-75.6,-51224.7,32.2,,,10717,
001-placement-b,biu,516d127,place,-87.4,-7964.7,40.3,,,10574.0,73566
001-placement-c,biu,1c18aac,place,-19.4,-285.7,40.3,,,10554.8,73502
001-placement,biu,20d0694,place,-26.8,-2064.2,30.4,0,,9654.9,67906
002-route,biu,aae2681,detailed route (stopped),-30.6,-557.8,8.1,0,5525,11067.0,83043
003-placement,biu,4799384,place,-2.4,-6.5,9.1,0,,9839.4,71516
004-route,biu,d0c1c19,global route,1.4,0.0,15.0,0,,10287.9,74468
005-route,biu,a13be4a,detailed route (3 passes; fill failed),1.4,0.0,15.0,0,3560,10287.9,74468
006-signoff,biu,c80464f,sign-off (three-pass trial route),-42.1,-1653.5,8.1,0,3560,10287.9,74468
007-route,biu,693eb19,sign-off (clean route; final stage without the ECO),7.7,0.0,4.4,0,0,10640.9,78567
007-density060,biu,693eb19,global route (density 0.60),16.1,0.0,15.0,0,,,
008-route,biu,5fa5f97,global route (router killed for want of memory after pass 0),16.3,0.0,14.5,0,20226 after router pass 0,,
009-signoff,biu,a0e9196,sign-off (release run; the ECO stage left 5 M2 corner markers),19.7,0.0,8.3,0,5,10764.3,79009
010-signoff,biu and biu_a1,5050d36,sign-off (release run; A0 SIGNOFF PASS; A1 one router marker),19.7,0.0,8.3,0,0,10764.0,79008
011-signoff,biu and biu_a1,ff42c0b,sign-off (release run 1.0; A0 and A1 SIGNOFF PASS),19.7,0.0,8.3,0,0,10764.0,79008
012-handoff,biu and biu_a1,6b78dd8,hand-off views (release 1.0.1 on run 011's databases; checks pass A0 and A1),,,,,,,
013-8533-global-route,biu_8533,89a5866,global route (8533 grade; first trial),-60.5,-6256.1,14.6,0,,,
014-8533-route,biu_8533,5862c9c,sign-off on a hand-written final database (ECO failed with 12 markers; SIGNOFF FAIL: slack clocks routing record),-73.4,-6295.5,8.1,0,4,11103.2,84259
015-8533-placement-trials,biu_8533,c3add35,global placement (two trials; net weight had no effect; scan_en held low gave -65.2 ps after placement),,,,,,,
016-signoff,biu and biu_a1,5862c9c,sign-off (A0 and A1 SIGNOFF PASS after the grade's changes to shared files),19.7,0.0,8.3,0,0,10764.0,79008
017-8533-drain-patch,biu_8533,a0c0df0,global route (drain patch first form; overflow after 50 extra iterations and GRT-0273; stopped),-32.1,-258.1,31.0,,,,
018-8533-drain-patch-route,biu_8533,883a164,global route (drain patch second form; GRT-0273 on one clock net; repair -88.8 ps),-88.8,-4944.0,12.3,0,,,
019-8533-handoff,biu_8533,f125169,hand-off views on run 014's database (check PASS 40 items; 9 self-test faults caught; not signed off),,,,,,,
020-8533-leaf-rule,biu_8533,39f4793+2,global route (scratch branch: wide leaves cut alone and ports' reference picked on routed wires; not in main),-68.0,-5148.0,14.7,0,,,
021-signoff-scratch,biu and biu_a1,39f4793+2,sign-off on a scratch branch (ports' reference on routed wires; A0 SIGNOFF PASS +14.6 ps; A1 FAIL slack -15.8 ps; not in main),14.6,0.0,8.1,0,0,10746.3,78800
022-8533-eco,biu_8533,d246466,sign-off (ECO stage with clock leaf cut and routing rounds passed; routing clean; clock slew 53.1 ps; setup and hold at FF miss; SIGNOFF FAIL only on the stale routing row),-104.9,-10829.3,-1.3,0,0,11106.2,84276
023-signoff,biu and biu_a1,d246466,sign-off after the ECO stage's changes (A0 SIGNOFF PASS 29 passed; A1 SIGNOFF PASS 30 passed; run 016's figures),19.7,0.0,8.3,0,0,10764.0,79008
024-8533-eco-trial,biu_8533,a7905af+1,ECO stage (trial in a scratch clone: setup repair left out; failed on 2 router markers that the fresh check did not find; not signed off),-67.0,-6277.5,2.5,0,2,,
026-8533-global-route,biu_8533,a3ae0d0,global route (8533 grade with the RTL repairs; stopped there),-65.2,-6068.8,29.8,0,,,
025-signoff,biu and biu_a1,449475c,sign-off after the RTL repairs (A0 SIGNOFF PASS 28 passed; A1 SIGNOFF PASS 29 passed after two A1 ECO changes; hand-off views rebuilt),21.2,0.0,6.6,0,0,10698.0,78953
