run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place_01,2026-12-20,place,-614.3,-2040560.7,4.3,,,10221.6
place_02,2026-12-20,place,-565.8,-1751885.0,9.1,,,10560.5
place_03,2026-12-20,place,-586.5,-2184331.6,9.1,,,11189.0
place_04,2026-12-20,place,-263.8,-132879.7,3.9,,,10751.0
place_05,2026-12-20,place,-65.3,-20052.0,9.1,,,9461.4
place_06,2026-12-20,place,-61.4,-13494.5,3.7,,,9469.7
place_07,2026-12-20,place,-45.5,-564.4,9.1,,,9451.0
place_08,2026-12-20,place,-33.0,-4474.8,9.2,,,9424.5
place_09,2026-12-20,place,-33.0,-5442.5,9.2,,,9426.6
stitch_01,2026-12-20,stitch,-58.4,-2977.5,11.3,,,9519.0
place_10,2026-12-20,place,-26.6,-2622.9,3.8,,,9414.7
cts_01,2026-12-20,cts,-72.5,-5980.6,-60.2,,,10042.7
groute_01,2026-12-20,groute,-175.7,-54582.2,-75.1,0,,10042.7
place_11,2026-12-20,place,-22.9,-1371.7,7.3,,,9416.0
stitch_02,2026-12-20,stitch,-21.7,-671.9,9.3,,,
cts_02,2026-12-20,cts,6.2,0.0,-60.5,,,10096.7
groute_03,2026-12-20,groute,-130.6,-3316.9,-96.4,0,,9953
route_01,2026-12-20,detailed route (not finished; timing before it),-85.5,-957.0,-96.4,0,892,
place_12,2026-12-20,cts (trial: way registers in their channels),-32.2,-137.2,-3.4,,,10086.4
place_13,2026-12-21,groute (trial: syndrome beside each bank),-544.5,-24125.0,-58.5,3,,
cts_03,2026-12-21,cts,4.8,0.0,-103.5,,,9908.0
groute_04,2026-12-21,groute,-258.2,-4651.2,-172.8,1,,
route_02,2026-12-21,signoff (whole run),-57.3,-1101.3,-73.5,1,0,9792.0
route_03,2026-12-21,signoff (whole run),-217.2,-2639.0,-65.3,1,0,9971.3
route_04,2026-12-21,signoff (whole run),-66.1,-370.5,-54.5,0,0,9897.4
route_05,2026-12-21,signoff (whole run),-19.5,-59.2,-40.6,0,0,9819.6
route_06,2026-12-21,signoff (whole run),-17.9,-17.9,3.1,0,0,9886.5
route_07,2026-12-21,signoff (whole run),-3.3,-3.3,2.7,0,0,9936.2
route_08a,2026-12-22,signoff (whole run),19.0,0.0,-2.7,0,0,9937.2
route_08b,2026-12-22,signoff (whole run),19.0,0.0,-0.5,0,0,9937.2
route_09a,2026-12-22,signoff (whole run),17.7,0.0,3.3,0,0,9940.0
route_09b,2026-12-22,signoff (whole run),17.7,0.0,3.3,0,0,9940.0
route_10,2026-12-22,signoff (whole run),17.7,0.0,3.3,0,0,9940.0
cts_02a,2026-12-23,cts (memory gates),7.2,0.0,-21.4,,,10074.9
cts_02b,2026-12-23,cts (all 142 gates),-6.9,,-312.4,,,10315.5
cts_03i,2026-12-23,cts (gate clones at the leaf level),2.0,0.0,-31.9,,,9940.4
groute_05,2026-12-23,groute (gate clones),-4.9,-31.6,-46.6,0,,
route_12,2026-12-23,route (gate clones),,,,0,0,
route_12s,2026-12-23,signoff (whole run),13.3,0.0,6.1,0,0,9860.8
route_13,2026-12-23,signoff (empty clone of f7a0e4a),13.3,0.0,6.1,0,0,9860.8
route_14p,2026-12-23,place (spares),-10.4,-25.7,9.0,,,9476.4
route_14c,2026-12-23,cts (spares),-15.8,-15.8,-21.0,,,10079.4
route_14g,2026-12-23,groute (spares),-14.7,-81.5,-46.4,0,,
route_14,2026-12-24,route (spares),,,,0,0,
route_15x,2026-12-24,place (c577bad first CAM form),-293.5,-118360.9,,,,
route_15p,2026-12-24,place (release 1.3 RTL),-4.6,-4.6,6.6,,,9719.2
route_15c,2026-12-24,cts (release 1.3 RTL),0.3,0.0,-77.3,,,10440.4
route_15g,2026-12-24,groute (release 1.3 RTL),-436.5,-57908.4,-67.0,0,,
route_15h,2026-12-24,groute (9f43d5e repair bar),-41.9,-359.0,-69.4,0,,
route_16ap,2026-12-25,place (0798f65 split claim-slot compare),7.8,0.0,9.1,,,9822.9
route_16ac,2026-12-25,cts (0798f65),2.1,0.0,-75.8,,,
route_16ag,2026-12-25,groute (0798f65),-44.7,-2983.1,-56.9,0,,
route_16p,2026-12-25,place (89f277e registered CAM matches and read-outs),8.2,0.0,9.0,,,9809.8
route_16c,2026-12-25,cts (89f277e),3.2,0.0,-89.9,,,10556.9
route_16g,2026-12-25,groute (89f277e),-55.6,-851.3,-72.2,0,,
route_16r,2026-12-25,route (89f277e routed extraction),-5.3,-13.0,-52.9,0,0,
route_16e,2026-12-25,eco (89f277e),8.4,0.0,-51.9,0,0,
route_16s,2026-12-25,swap (89f277e),12.5,0.0,,,,
route_17ap,2026-12-25,place (895deba allocation mends),-9.5,-139.3,9.1,,,9880.0
route_17ac,2026-12-25,cts (895deba),4.5,0.0,-96.9,,,10621.5
route_17ag,2026-12-25,groute (895deba),-102.4,-561.7,-65.9,0,,
route_17bp,2026-12-25,place (a3bc7d2 fresh tracking from a copy),-26.6,-2018.7,9.0,,,9903.3
route_17bc,2026-12-25,cts (a3bc7d2),1.7,0.0,-74.5,,,10645.7
route_17bg,2026-12-25,groute (a3bc7d2),-29.9,-116.4,-117.0,0,,
route_17p,2026-12-25,place (8d1eb7a),-5.8,-96.6,8.8,,,9914.0
route_17c,2026-12-25,cts (8d1eb7a),4.3,0.0,-54.5,,,10659.4
route_17g,2026-12-25,groute (8d1eb7a),-22.3,-1199.2,-48.0,0,,
route_17r,2026-12-25,route (8d1eb7a routed extraction),-23.8,-112.6,-35.7,0,0,
route_17e,2026-12-25,eco (8d1eb7a),-47.8,-283.5,-35.6,0,0,
route_17s,2026-12-25,swap (8d1eb7a),0.6,0.0,,,,
route_17e2,2026-12-25,eco (760848b port registers moved to leaf buffers),-52.5,-339.5,-38.7,0,0,
route_17s2,2026-12-25,swap (760848b),2.3,0.0,,,,
route_17e3,2026-12-25,eco (5360905 clock drivers of slow register clock pins one size larger),-60.9,-594.2,-34.5,0,0,
route_17s3,2026-12-25,swap (5360905),3.5,0.0,,,,
route_18x,2026-12-26,groute (90ac5d4 clean on 8 threads; stopped in detailed route),-46.1,-6594.6,-50.8,0,,
route_18p,2026-12-26,place (0d6c624),-5.8,-96.6,8.8,,,9914.0
route_18c,2026-12-26,cts (0d6c624),4.3,0.0,-54.5,,,10659.4
route_18g,2026-12-26,groute (0d6c624),-46.1,-6594.6,-50.8,0,,
route_18k,2026-12-26,skew (738f637 useful skew at the memories),-33.5,-1270.3,,,,
route_18r,2026-12-26,route (738f637 routed extraction),-18.0,-44.2,-40.1,0,0,
route_18e,2026-12-26,eco (738f637),-3.0,-3.0,-46.0,0,0,
route_18s,2026-12-26,swap (738f637),16.0,0.0,,,,
