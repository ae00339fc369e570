run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile-lanes-4,synthesis,-,-,-,-,-,3496.4
tile-lanes-8,synthesis,-,-,-,-,-,3872.0
tile-lanes-16,synthesis,-,-,-,-,-,4739.4
tile-index-430,placement,-57.0,-3648.9,-22.9,0.0994,-,4572.8
tile-first-placement,placement,35.5,0.0,-23.0,0.0984,-,4569.4
shard-gap10,placement,-76.8,-856.4,1.6,0.0990,-,6564.4
shard-gap14,placement,-77.8,-1293.0,3.1,0.0992,-,6641.9
shard-first-placement,placement,-237.1,-3049.8,1.7,0.0985,-,6685.7
tile-route-first,clock tree,-0.1,-0.1,-12.1,-,-,4839.2
tile-route-first,global route,-4.1,-14.0,-16.4,0,-,4881.2
tile-route-first,final,1.8,0.0,-22.6,0,0,4881.2
tile-chain-column,clock tree,-6.0,-9.3,-0.1,-,-,4951.1
tile-chain-column,global route,-3.8,-166.4,-11.2,0,-,4992.2
tile-chain-column,final,-4.0,-51.7,-3.1,0,0,4975.7
tile-routed-repair,clock tree,-3.7,-257.4,-1.3,-,-,4962.6
tile-routed-repair,global route,-3.1,-24.7,-9.8,0,-,4972.5
tile-routed-repair,final,3.0,0.0,2.0,0,0,5007.8
tile-signoff-first,sign-off,1.3,0.0,0.7,-,0,4972.1
shard-tile-views,placement,-173.9,-8076.6,1.2,53,-,6851.6
shard-port-flops,placement,-91.1,-1810.9,1.1,3,-,6777.3
shard-east-region,placement,-65.2,-1524.9,1.3,18746,-,7188.0
shard-east-region-free,placement,-68.7,-4138.4,2.0,20000,-,7976.6
shard-east-move,placement,-38.7,-243.0,0.9,4,-,6821.4
shard-test-delay,placement,50.8,0.0,2.6,13,-,6855.6
shard-strip100,placement,43.1,0.0,1.2,3,-,6824.8
shard-ring-high,placement,51.3,0.0,1.2,26,-,6814.0
shard-remote-lift,placement,46.5,0.0,1.8,1,-,6839.3
shard-routing-aim,placement,50.2,0.0,0.8,2,-,6926.8
shard-tile-keepout,placement,43.2,0.0,1.8,0,-,6851.0
shard-tile-keepout-seed2,placement,36.1,0.0,2.4,1,-,6844.4
shard-placement-closure,placement,35.2,0.0,0.8,0,-,6842.3
tile-signoff-pass,signoff,1.3,0.0,0.7,0,0,4972.1
shard-routed-first,signoff,29.8,0.0,1.1,0,0,8428.8
shard-grid-r2,route,28.7,0.0,8.0,0,0,8795.3
shard-signoff,signoff,36.6,0.0,7.8,0,0,8470.1
shard-cells-xa,route,25.9,0.0,9.2,0,-,8071.9
shard-cells-xb,route,32.5,0.0,3.7,0,-,7486.4
shard-cells-xc,route,33.4,0.0,8.1,0,-,7556.0
shard-cells-c2,signoff,37.0,0.0,4.4,0,0,7296.7
release-1.0,signoff,37.0,0.0,4.4,0,0,7296.7
tile-clock-gating,placement,30.5,0.0,-2.7,0.0966,-,4624.8
release-1.1,signoff,47.4,0.0,6.7,0,0,7256.6
release-1.2,signoff,47.4,0.0,6.7,0,0,7277.0
release-1.3,signoff,30.9,0.0,6.0,0,0,7587.7
release-1.4,signoff,30.9,0.0,6.0,0,0,7587.7
grade-g1-tile,final,12.6,0.0,8.1,-,-,4941.8
grade-g1-top,final,13.4,0.0,8.1,-,-,7975.4
grade-g2-top,final,21.8,0.0,8.1,-,-,8102.8
grade-c1-tile,final,14.7,0.0,8.1,-,-,4927.4
grade-c1-top,final,36.2,0.0,8.1,-,-,8066.5
grade-c2-tile,final,17.6,0.0,8.1,-,-,4997.9
grade-c2-top,final,6.4,0.0,11.1,-,-,8002.7
grade-c3-top,final,36.5,0.0,11.1,-,-,7954.1
grade-c4-top,final,11.7,0.0,11.1,-,-,8018.6
reset-r1-tile,final,14.7,0.0,8.1,-,-,4927.4
reset-r1-top,final,30.3,0.0,11.1,-,-,8010.8
reset-r2-tile,final,19.3,0.0,8.1,-,-,4934.8
reset-r2-top,final,32.3,0.0,11.1,-,-,7925.5
