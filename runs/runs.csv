run,level,stage_reached,outline_um,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
lane-outline-1,pfu_lane,place,136.35x86.13,6.7,0,1.7,not read,not routed,3784.2,48.0,pfu_lane-first-placement.rst
lane-spares-33um,pfu_lane,place,132.192x83.16,17.2,0,1.0,not read,not routed,3831.1,53.6,pfu_lane-first-placement.rst
lane-ripple-adders,pfu_lane,gpl,132.192x83.16,-8.9,-8.9,1.1,,not routed,3679.1,51.5,pfu_lane-first-placement.rst
lane-ripple-adders,pfu_lane,place,132.192x83.16,0.7,0,1.2,0,not routed,3835.6,53.7,pfu_lane-first-placement.rst
lane-final,pfu_lane,gpl,132.192x83.16,74.2,0,2.2,,not routed,3706.4,51.9,pfu_lane-first-placement.rst
lane-final,pfu_lane,place,132.192x83.16,70.0,0,2.1,0,not routed,3865.9,54.1,pfu_lane-first-placement.rst
center-outline-1,pfu_center,place,81.0x178.2,131.1,0,-0.3,0,not routed,4756.2,55.6,pfu_center-first-placement.rst
center-ripple-adders,pfu_center,gpl,84.348x178.2,-30.0,-30.0,0.0,,not routed,4571.9,49.9,pfu_center-first-placement.rst
center-ripple-adders,pfu_center,place,84.348x178.2,108.9,0,0.0,0,not routed,4788.1,52.3,pfu_center-first-placement.rst
center-final,pfu_center,gpl,84.348x178.2,-35.1,-35.1,0.1,,not routed,4551.8,49.7,pfu_center-first-placement.rst
center-final,pfu_center,place,84.348x178.2,83.9,0,0.1,0,not routed,4766.3,52.1,pfu_center-first-placement.rst
top-views-no-tree,pfu_top,gpl,403.92x201.96,-1952.4,-1350081.7,-2022.5,,not routed,3199.8,16.5,pfu_top-first-placement.rst
top-routability,pfu_top,gpl failed (GPL-0305),403.92x201.96,,,,,not routed,,,pfu_top-first-placement.rst
top-ripple-adders,pfu_top,gpl,403.92x201.96,-156.6,-2142.5,-8.7,,not routed,3054.2,15.7,pfu_top-first-placement.rst
top-ripple-adders,pfu_top,place,403.92x201.96,0.5,0,-8.7,0,not routed,3229.6,16.6,pfu_top-first-placement.rst
top-final,pfu_top,gpl,403.92x201.96,-76.8,-35792.7,-4.5,,not routed,3057.2,15.8,pfu_top-first-placement.rst
top-final,pfu_top,place,403.92x201.96,0.4,0,-4.6,0,not routed,3235.6,16.7,pfu_top-first-placement.rst
lane-dummy-load,pfu_lane,cts failed (CTS-0118),132.192x83.16,,,,,not routed,,,pfu_lane-clock-tree.rst
lane-clock-tree,pfu_lane,tree,132.192x83.16,50.5,0,-45.5,,not routed,3907.3,54.7,pfu_lane-clock-tree.rst
lane-clock-tree,pfu_lane,cts,132.192x83.16,50.5,0,6.0,not read,not routed,4071.4,57.0,pfu_lane-clock-tree.rst
center-clock-tree,pfu_center,tree,84.348x178.2,55.3,0,-59.2,,not routed,4835.0,52.8,pfu_center-clock-tree.rst
center-clock-tree,pfu_center,cts,84.348x178.2,55.3,0,5.8,not read,not routed,4879.9,53.3,pfu_center-clock-tree.rst
lane-route-1,pfu_lane,grt failed (DRT-0074),132.192x83.16,,,,,not routed,,,pfu_lane-route.rst
lane-route-2,pfu_lane,grt,132.192x83.16,21.8,0,6.1,0,not routed,4080.9,57.1,pfu_lane-route.rst
lane-route-2,pfu_lane,route stopped (iteration 4),132.192x83.16,,,,,15892,,,pfu_lane-route.rst
lane-route-3,pfu_lane,grt,132.192x83.16,10.4,0,6.0,0,not routed,4085.0,57.2,pfu_lane-route.rst
lane-route-3,pfu_lane,final,132.192x83.16,37.0,0,-3.7,0,0,4085.0,57.2,pfu_lane-route.rst
center-route-1,pfu_center,grt,84.348x178.2,20.7,0,6.0,0,not routed,4922.5,53.8,pfu_center-route.rst
center-route-1,pfu_center,route failed (DRT-0255),84.348x178.2,,,,,,,,pfu_center-route.rst
center-route-2,pfu_center,grt,84.348x178.2,28.2,0,5.6,0,not routed,4941.6,54.0,pfu_center-route.rst
center-route-2,pfu_center,final,84.348x178.2,23.5,0,-0.1,0,0,4941.6,54.0,pfu_center-route.rst
top-cts-dev-1,pfu_top,tree,403.92x201.96,-180.9,-29635.6,-206.6,,not routed,3307.0,17.0,pfu_top-clock-tree.rst
top-cts-dev-2,pfu_top,tree,403.92x201.96,-178.0,,-205.6,,not routed,,,pfu_top-clock-tree.rst
top-cts-dev-3,pfu_top,tree,403.92x201.96,-139.5,-8381.4,-204.2,,not routed,,,pfu_top-clock-tree.rst
top-cts-dev-4,pfu_top,cts failed (RSZ-0060),403.92x201.96,-170.5,-13683.7,-261.0,,not routed,3304.5,17.0,pfu_top-clock-tree.rst
top-cts-dev-5,pfu_top,cts,403.92x201.96,-54.1,-994.5,6.0,,not routed,3559.6,18.3,pfu_top-clock-tree.rst
top-cts-dev-6,pfu_top,cts,403.92x201.96,-86.4,-533.8,0.3,,not routed,3585.0,18.5,pfu_top-clock-tree.rst
top-cts-dev-7,pfu_top,cts,403.92x201.96,-131.0,,5.9,,not routed,,,pfu_top-clock-tree.rst
top-cts-dev-8,pfu_top,cts,403.92x201.96,-96.0,,-0.3,,not routed,,,pfu_top-clock-tree.rst
top-route-1,pfu_top,cts,403.92x201.96,-6.2,-11.2,6.0,,not routed,3463.8,17.8,pfu_top-clock-tree.rst
top-route-1,pfu_top,grt failed (DRT-0073),403.92x201.96,,,,,not routed,,,pfu_top-route.rst
lane-signoff-1,pfu_lane,signoff whole (stale pending rows; spares without supply),132.192x83.16,37.0,,-3.7,0,0,4044.8,57.2,partitions-signoff.rst
lane-signoff-2,pfu_lane,signoff whole,132.192x83.16,37.0,,-3.7,0,0,4044.8,57.2,partitions-signoff.rst
center-signoff-1,pfu_center,signoff whole (stale pending rows; spares without supply),84.348x178.2,0.1,,-8.6,0,0,4838.4,54.0,partitions-signoff.rst
center-signoff-2,pfu_center,signoff whole,84.348x178.2,0.1,,-8.6,0,0,4838.4,54.0,partitions-signoff.rst
top-route-2,pfu_top,cts,403.92x201.96,1.9,0,0.1,,not routed,3460.7,18.0,pfu_top-route.rst
top-route-2,pfu_top,grt stopped (hold repair),403.92x201.96,-217.5,-89025.8,-275.5,0,not routed,,,pfu_top-route.rst
own-checks-1,all,make signoff-scripts (6 of 10 items not passed; top not routed),,,,,,,,,partitions-signoff.rst
top-route-3,pfu_top,final,403.92x201.96,-331.8,-11212.3,-259.1,0,0,3619.7,18.8,pfu_top-route.rst
top-signoff-1,pfu_top,signoff whole stopped in drc (database of top-route-3),403.92x201.96,-331.8,,-246.0,0,not read,,,pfu_top-signoff-1.rst
top-cts-ch-1,pfu_top,cts (scratch),403.92x201.96,-19.4,-119.8,1.2,,not routed,3536.5,18.4,pfu_top-clock-tree.rst
top-cts-ch-2,pfu_top,cts (scratch),403.92x201.96,0.2,0,5.8,,not routed,3461.0,18.0,pfu_top-clock-tree.rst
top-grt-ch-2,pfu_top,grt (scratch),403.92x201.96,-382.8,-840.5,4.8,0,not routed,3631.0,18.9,pfu_top-clock-tree.rst
top-cts-ch-3,pfu_top,cts (scratch),403.92x201.96,-0.2,-0.2,6.0,,not routed,3606.6,,pfu_top-clock-tree.rst
lane-eco-1,pfu_lane,eco detailed route stopped (685398 violations in the first pass),132.192x83.16,37.0,0,-3.7,,not read,,,partitions-eco.rst
lane-eco-2,pfu_lane,eco detailed route crashed (checkConnectivity on scan_in[6]),132.192x83.16,37.0,0,-3.7,,not read,,,partitions-eco.rst
top-gpl-region-1,pfu_top,gpl failed (GPL-0304 in the record-bus region),403.92x201.96,,,,,not routed,,,pfu_top-clock-tree.rst
lane-signoff-3,pfu_lane,signoff whole (OPEN),132.192x83.16,37.0,,-3.7,0,0,4044.8,57.2,partitions-signoff.rst
center-signoff-3,pfu_center,signoff whole (OPEN),84.348x178.2,0.1,,-8.6,0,0,4838.4,54.0,partitions-signoff.rst
top-route-4,pfu_top,cts,403.92x201.96,-14.1,-14.1,5.7,,not routed,3602.1,,pfu_top-clock-tree.rst
top-route-4,pfu_top,grt,403.92x201.96,-20.7,-48.9,4.9,0,not routed,3761.3,19.6,pfu_top-clock-tree.rst
top-route-4,pfu_top,final,403.92x201.96,-80.5,-19295.4,-46.0,0,0,3761.3,19.6,pfu_top-signoff-2.rst
top-signoff-2,pfu_top,signoff whole (FAIL; database of top-route-4),403.92x201.96,-80.5,-19240,-46.0,0,0,3579.4,19.6,pfu_top-signoff-2.rst
top-clk-spread-1,pfu_top,cts (scratch),403.92x201.96,-0.0,,4.7,,not routed,3583.7,18.6,pfu_top-signoff-2.rst
top-clk-spread-1,pfu_top,grt (scratch; detailed route stopped),403.92x201.96,-13.0,-17.8,6.0,0,not routed,,,pfu_top-signoff-2.rst
lane-route-5,pfu_lane,grt,132.192x83.16,14.0,0,12.0,0,not routed,4196.0,58.7,partitions-signoff.rst
lane-route-5,pfu_lane,final,132.192x83.16,40.1,0,-3.0,0,0,4196.0,58.7,partitions-signoff.rst
center-route-5,pfu_center,grt (detailed route stopped),84.348x178.2,15.6,0,11.6,0,not routed,5065.3,55.3,partitions-signoff.rst
lane-route-6,pfu_lane,final,132.192x83.16,40.1,0,6.5,0,0,4185.1,59.1,partitions-signoff.rst
lane-signoff-4,pfu_lane,signoff whole (FAIL; database of lane-route-6),132.192x83.16,40.1,,7.1,0,0,4185.1,59.1,partitions-signoff.rst
center-route-6,pfu_center,grt,84.348x178.2,-36.9,-36.9,11.6,0,not routed,5071.1,55.4,partitions-signoff.rst
center-route-6,pfu_center,final,84.348x178.2,10.6,0,7.4,0,0,5071.1,55.4,partitions-signoff.rst
center-signoff-4,pfu_center,signoff whole (FAIL; database of center-route-6),84.348x178.2,1.8,,7.0,0,0,4967.9,55.4,partitions-signoff.rst
lane-route-7,pfu_lane,final,132.192x83.16,41.9,0,6.4,0,0,4229.5,59.2,partitions-signoff.rst
lane-signoff-5,pfu_lane,signoff whole (FAIL; database of lane-route-7),132.192x83.16,41.9,,7.4,0,0,4189.3,59.2,partitions-signoff.rst
center-grt-margin-0,pfu_center,grt (scratch; center-route-6 without the memory margin),84.348x178.2,15.6,0,11.6,0,not routed,,,partitions-signoff.rst
lane-signoff-6,pfu_lane,signoff whole (OPEN; database of lane-route-7),132.192x83.16,41.9,,7.4,0,0,4189.3,59.2,partitions-signoff.rst
center-signoff-5,pfu_center,signoff whole (OPEN; database of center-route-6),84.348x178.2,1.8,,7.0,0,0,4967.9,55.4,partitions-signoff.rst
lane-route-8,pfu_lane,final (dropped; leaf buffer and net shared a name),133.596x87.48,43.2,0,4.8,0,0,4226.6,53.9,partitions-rtl-freeze.rst
center-route-7,pfu_center,grt (stopped; same flow as lane-route-8),83.700x186.84,10.4,0,-1.6,0,not routed,5144.4,52.8,partitions-rtl-freeze.rst
lane-route-9,pfu_lane,final,133.596x87.48,43.2,0,4.8,0,0,4226.6,53.9,partitions-rtl-freeze.rst
lane-signoff-7,pfu_lane,signoff whole (FAIL; database of lane-route-9: router patches dropped by vtswap; VSS 1.22%),133.596x87.48,43.2,,4.8,0,7817 min-area markers,4184.2,53.9,partitions-rtl-freeze.rst
center-route-8,pfu_center,grt (stopped for the strap change),83.700x186.84,10.4,0,12.0,0,not routed,5153.1,52.8,partitions-rtl-freeze.rst
lane-route-10,pfu_lane,final,133.596x87.48,43.4,0,7.0,0,0,4227.6,54.0,partitions-rtl-freeze.rst
lane-signoff-8,pfu_lane,signoff whole (FAIL on a stale pending row and record only; database of lane-route-10),133.596x87.48,43.4,,7.0,0,0,4185.3,54.0,partitions-rtl-freeze.rst
lane-signoff-9,pfu_lane,signoff whole --record (PASS; database of lane-route-10),133.596x87.48,43.4,,7.0,0,0,4185.3,54.0,partitions-rtl-freeze.rst
center-route-9,pfu_center,final,83.700x186.84,14.7,0,8.3,0,0,5130.7,52.6,partitions-rtl-freeze.rst
center-signoff-6,pfu_center,signoff whole (FAIL: clock slew 79.1 ps on 10 pins; scan-enable slew open; database of center-route-9),83.700x186.84,14.7,,8.3,0,0,5034.3,52.6,partitions-rtl-freeze.rst
center-route-10,pfu_center,final (not signed off: clock slew 86.8 ps estimated on extraction),83.700x186.84,7.9,0,6.3,0,0,5140.7,52.7,partitions-rtl-freeze.rst
lane-route-11,pfu_lane,final,133.596x87.48,43.5,0,2.1,0,0,4229.6,54.0,partitions-rtl-freeze.rst
lane-signoff-10,pfu_lane,signoff whole --record (PASS; database of lane-route-11),133.596x87.48,43.5,,3.7,0,0,4187.2,54.0,partitions-rtl-freeze.rst
center-route-11,pfu_center,final,83.700x186.84,5.1,0,5.9,0,0,5140.7,52.7,partitions-rtl-freeze.rst
center-signoff-7,pfu_center,signoff whole --record (FAIL: port skew 74.8 ps; database of center-route-11),83.700x186.84,3.1,,5.9,0,0,5034.3,52.7,partitions-rtl-freeze.rst
top-early-1,pfu_top,grt (scratch; views from partition trees; shared delay line),421.20x210.60,-38.0,,6.0,0,not routed,3860.8,16.9,pfu_top-clock-structure.rst
top-early-2,pfu_top,grt (scratch; column trunks),421.20x210.60,-31.1,-51.4,6.0,0,not routed,,,pfu_top-clock-structure.rst
top-early-3,pfu_top,cts (scratch; delay stages on the trunks; not kept),421.20x210.60,-21.6,,-2.6,,not routed,3577.3,,pfu_top-clock-structure.rst
top-route-5,pfu_top,route (failed: DRT-0206 on 8 list nets; partitions lane-route-11 and center-route-10),421.20x210.60,10.0,0,6.1,0,not routed,,,pfu_top-route-5.rst
lane-b0-eco-1,pfu_lane,B0 metal-only ECO on lane-route-11 (72 spares; 304 nets rerouted),133.596x87.48,43.1,0,5.1,0,0,,54.0,pfu_lane-b0-eco.rst
lane-b0-signoff-1,pfu_lane,signoff whole --record (FAIL: routing 7 markers; database of lane-b0-eco-1),133.596x87.48,43.1,,4.3,0,7,,54.0,pfu_lane-b0-eco.rst
top-route-6,pfu_top,route (failed: DRT-0206 on list nets; partitions lane-route-11 and center-route-11),421.20x210.60,-3.2,-5.4,6.0,0,not routed,,,pfu_top-route-5.rst
top-route-7,pfu_top,final (vtswap 100 SLVT cells; partitions lane-route-11 and center-route-11),421.20x210.60,-39.6,-39.6,-12.6,0,0,,16.6,pfu_top-clock-structure.rst
top-signoff-3,pfu_top,signoff whole (FAIL: 972 open list nets; scan-output loops; setup -28.8 at 1 endpoint; IR 0.88% passes; database of top-route-7),421.20x210.60,-28.8,,-12.6,0,0,,16.6,pfu_top-route-5.rst
center-route-12,pfu_center,final (clock runs fed from the nearest parent net; one SLVT driver for slew),83.700x186.84,7.5,0,5.2,0,0,5010.1,52.5,pfu_center-route-12.rst
center-signoff-8,pfu_center,signoff whole (FAIL: electrical 2 pins 2.5 ps over slew; before the SLVT driver),83.700x186.84,6.6,,5.2,0,0,,52.5,pfu_center-route-12.rst
center-signoff-10,pfu_center,signoff whole (PASS; database of center-route-12),83.700x186.84,6.6,,5.2,0,0,5010.1,52.5,pfu_center-route-12.rst
center-signoff-11,pfu_center,signoff whole --record (PASS; database of center-route-12),83.700x186.84,6.6,,5.2,0,0,5010.1,52.5,pfu_center-route-12.rst
top-drt-3,pfu_top,route (scratch on top-route-7's global route; list wires held; 10 violations against channel clock roots; stopped),421.20x210.60,,,,0,10,,,pfu_top-route-11.rst
top-drt-4,pfu_top,route (scratch; channel clock roots on the default rule; stopped to free cores),421.20x210.60,,,,0,not routed,,,pfu_top-route-11.rst
top-route-8,pfu_top,grt (stopped; center views changed),421.20x210.60,,,,,not routed,,,pfu_top-route-11.rst
top-route-9,pfu_top,grt (failed: RSZ-0060 with hold margin 20 ps; south test pins reordered),421.20x210.60,-125.0,,,0,not routed,,,pfu_top-route-11.rst
top-route-10,pfu_top,grt (port buffers at their pins; stopped),421.20x210.60,-338.0,,,0,not routed,,,pfu_top-route-11.rst
lane-route-12,pfu_lane,final (make from an empty build on commit 51c3f07),133.596x87.48,43.5,0,2.1,0,0,4229.6,54.0,pfu_top-route-11.rst
lane-signoff-11,pfu_lane,signoff whole (PASS; database of lane-route-12),133.596x87.48,43.5,,3.7,0,0,4187.2,54.0,pfu_top-route-11.rst
center-route-13,pfu_center,final (make from an empty build on commit 51c3f07),83.700x186.84,7.5,0,5.2,0,0,5010.1,52.5,pfu_top-route-11.rst
center-signoff-12,pfu_center,signoff whole (PASS; database of center-route-13),83.700x186.84,6.6,,5.2,0,0,5010.1,52.5,pfu_top-route-11.rst
top-route-11,pfu_top,final (make on commit 51c3f07; 2488 list wires held; 134 SLVT swaps),421.20x210.60,1.9,0,-9.9,0,0,3650.6,16.8,pfu_top-route-11.rst
top-signoff-4,pfu_top,signoff whole (FAIL: routing 497 shorts with supply stacks; drc; lvs; hold -9.8 at FF; database of top-route-11),421.20x210.60,-1.8,,-9.8,0,1063,3650.6,16.8,pfu_top-route-11.rst
top-route-12,pfu_top,route (scratch; 772 list wires held and 1716 left to the router; failed: DRT-0206 at list0_coord[97]),421.20x210.60,,,,0,not routed,,,pfu_top-route-11.rst
lane-b0-eco-5,pfu_lane,B0 metal-only ECO (scratch on the A0 rebuild; kept wires regular in detailed routing; 304 nets rerouted),133.596x87.48,43.1,0,4.8,0,0,,54.0,pfu_lane-b0-eco.rst
lane-b0-signoff-4,pfu_lane,signoff --only routing drc lvs frozen (PASS on all four; database of lane-b0-eco-5; not a whole run),133.596x87.48,,,,0,0,,54.0,pfu_lane-b0-eco.rst
top-route-13,pfu_top,final (scratch checkout of this record's flow files; M3 straps in the vertical channels; chains end at their pins; 2816 list wires held; 85 SLVT swaps),421.20x210.60,-3.3,-3.4,-2.9,0,0,3583.6,16.5,pfu_top-route-13.rst
top-signoff-5,pfu_top,signoff whole (FAIL: slack open at -12.1 setup and -6.1 hold; routing drc lvs only on stale pending rows; levels on restreamed partition GDS; database of top-route-13),421.20x210.60,-12.1,,-6.1,0,0,3583.6,16.5,pfu_top-route-13.rst
top-route-14,pfu_top,final (make from global route on commit 0b430f1 in a scratch checkout; 20 ps extra hold margin on merge list and ingress; 1805 hold buffers; 22 SLVT swaps),421.20x210.60,-0.3,-0.3,-0.5,0,0,,16.9,pfu_top-route-13.rst
lane-signoff-12,pfu_lane,signoff whole (PASS; database of lane-route-12 with its GDS streamed without timestamps),133.596x87.48,43.5,,3.7,0,0,4187.2,54.0,pfu_top-route-13.rst
center-signoff-13,pfu_center,signoff whole (PASS; database of center-route-13 with its GDS streamed without timestamps),83.700x186.84,6.6,,5.2,0,0,5010.1,52.5,pfu_top-route-13.rst
lane-b0-eco-6,pfu_lane,B0 metal-only ECO (make b0-pfu_lane-views b0-pfu_lane-gds on 923453c; 72 spares; 304 nets rerouted),133.596x87.48,43.1,0,4.1,0,0,,54.0,pfu_lane-b0-eco.rst
lane-b0-signoff-5,pfu_lane,signoff whole of pfu_lane_b0 (PASS; database of lane-b0-eco-6),133.596x87.48,43.1,,4.1,0,0,,54.0,pfu_lane-b0-eco.rst
top-b0-trial-2,pfu_top,B0 ECO on top-route-11 (list nets held through detailed routing; 19 spares; 130 nets rerouted; signoff --only routing drc lvs frozen equiv: equiv frozen pass; routing drc lvs fail on A0's markers),421.20x210.60,,,,0,1063,,,pfu_lane-b0-eco.rst
own-checks-5,all,make signoff-scripts on top-route-14 (8 of 10 pass; flat timing fails in both modes; ir-split rerun once top-signoff-6 had written its report),,,,,,,,,pfu_top-route-13.rst
top-signoff-6,pfu_top,signoff whole (OPEN: slack setup -24.0 and hold -6.6 and -0.5; record; 28 checks pass incl. routing drc lvs levels; database of top-route-14),421.20x210.60,-24.0,,-6.6,0,0,3666.1,16.9,pfu_top-route-13.rst
lane-b0-eco-7,pfu_lane,B0 metal-only ECO (make b0-pfu_lane-views b0-pfu_lane-gds with the ECO file of deae52e; 72 spares; 304 nets rerouted),133.596x87.48,43.1,0,4.8,0,0,,54.0,pfu_lane-b0-eco.rst
lane-b0-signoff-6,pfu_lane,signoff whole of pfu_lane_b0 (PASS; record passes; database of lane-b0-eco-7),133.596x87.48,43.1,,4.1,0,0,,54.0,pfu_lane-b0-eco.rst
top-route-15,pfu_top,gds (make pfu_top-gds from floorplan on f0f586f in a scratch checkout; constraints read after parasitics; 320 ps limit on every pin; center 50 ps later; grt wns 20.3 hold 6.0),421.20x210.60,6.2,,-3.2,0,0,,17.1,pfu_top-route-15.rst
t15,pfu_top,signoff --only slack electrical on top-route-15 (setup +5.3; hold -3.2 at FF on 6 merge endpoints; 66 pins over 320 ps),421.20x210.60,5.3,,-3.2,,,,,pfu_top-route-15.rst
top-route-16,pfu_top,gds (make pfu_top-gds from grt on 1837631 in a scratch checkout; one TIEHI a memory mask pin; grt wns 20.3 hold 6.1; 1927 hold buffers; 0 router violations),421.20x210.60,10.2,,2.9,0,0,,17.1,pfu_top-route-15.rst
top-route-17,pfu_top,grt stopped (35% slew margin and 30 ps extra hold in a scratch checkout; setup -7.5 after repair; error at the start of hold repair),421.20x210.60,-7.5,,,,,,,pfu_top-route-15.rst
t16,pfu_top,signoff --only slack electrical on top-route-16 (slack passes; 1 pin over 320 ps),421.20x210.60,10.0,,2.9,,,,,pfu_top-route-15.rst
top-signoff-7,pfu_top,signoff whole (OPEN: electrical 1 slew pin at 347 ps and record; 28 checks pass incl. slack routing drc lvs ir levels; database of top-route-16),421.20x210.60,10.0,,2.9,0,0,3723.3,17.1,pfu_top-route-15.rst
own-checks-6,all,make signoff-scripts on top-route-16 (8 of 10 pass; flat timing func setup -17.2 hold -5.3; shift hold -5.3),,,,,,,,,pfu_top-route-15.rst
top-b0-eco-3,pfu_top,B0 metal-only ECO (make b0 on fd099b7 on top-route-16; 19 spares; 130 nets rerouted; 0 router violations),421.20x210.60,820.3,,2.7,0,0,,17.1,pfu_lane-b0-eco.rst
top-b0-signoff-1,pfu_top,signoff whole of pfu_top_b0 (FAIL: power ir levels could not read the center's run (configuration path); open: electrical 8 slew pins worst 748 ps and record; 26 pass incl. slack frozen equiv routing drc lvs),421.20x210.60,15.3,,2.7,0,0,3723.3,17.1,pfu_lane-b0-eco.rst
handoff-1,all,make handoff (A0 and B0; 33 files each with manifest.sha256; databases of top-route-16 and top-b0-eco-3),,,,,,,,,pfu_lane-b0-eco.rst
top-b0-signoff-2,pfu_top,signoff --only power ir levels of pfu_top_b0 with the corrected run paths (all pass; IR 0.88% VDD),421.20x210.60,,,,,,,,pfu_lane-b0-eco.rst
top-repair-1,pfu_top,ECO on the routed database of top-route-16 (scratch checkout; 64 buffers and 39 SLVT swaps; 261 nets rerouted; 0 router violations; not kept),421.20x210.60,,,,0,0,,,pfu_top-repair.rst
t18,pfu_top,signoff --only slack electrical on top-repair-1 (setup -1.2 at scan_in[24] to u_lane1; 1 pin over 320 ps at 329 ps),421.20x210.60,-1.2,-1.2,2.3,,,,,pfu_top-repair.rst
top-repair-2,pfu_top,ECO on the routed database of top-route-16 (scratch checkout; 73 buffers and 39 SLVT swaps; 374 nets rerouted; 0 router violations; not kept),421.20x210.60,,,,0,0,,,pfu_top-repair.rst
t19,pfu_top,signoff --only slack electrical on top-repair-2 (slack passes; 7 pins over 320 ps up to 406 ps),421.20x210.60,2.7,,2.6,,,,,pfu_top-repair.rst
top-b0-trial-3,pfu_top,B0 metal-only ECO on top-route-16 with one pair of spare inverters on each new wire over 40 um (scratch checkout; 35 spares; 192 nets rerouted; 0 router violations),421.20x210.60,,,3.4,0,0,,,pfu_lane-b0-eco.rst
t-b0-3,pfu_top,signoff --only slack electrical of pfu_top_b0 on top-b0-trial-3 (setup -35.2 at response_data[7]_reg/D; 4 pins over 320 ps up to 545 ps),421.20x210.60,-35.2,-35.2,3.4,,,,,pfu_lane-b0-eco.rst
top-b0-eco-4,pfu_top,B0 metal-only ECO (make b0 with the flow files of 7b834be on top-route-16; 47 spares with 8 chains of spare inverters; 238 nets rerouted; 0 router violations),421.20x210.60,820.3,,3.4,0,0,,17.1,pfu_lane-b0-eco.rst
t-b0-4,pfu_top,signoff --only slack electrical of pfu_top_b0 on top-b0-eco-4 (slack passes; 1 pin over 320 ps: A0's place6112/A),421.20x210.60,15.5,,3.4,,,,,pfu_lane-b0-eco.rst
scan-b0-1,pfu_top,scan shift of B0's top (scripts/scan_shift.sh on top-b0-eco-4; 8 chains pass; chain 3 575 flops),,,,,,,,,pfu_lane-b0-eco.rst
handoff-2,all,make handoff (A0 and B0; 33 files each with manifest.sha256; databases of top-route-16 and top-b0-eco-4),,,,,,,,,pfu_lane-b0-eco.rst
top-b0-signoff-3,pfu_top,signoff whole of pfu_top_b0 (OPEN: electrical 1 pin A0's place6112/A at 347 ps and record; 29 pass incl. slack frozen equiv routing drc lvs ir levels; database of top-b0-eco-4),421.20x210.60,15.5,,3.4,0,0,3723.3,17.1,pfu_lane-b0-eco.rst
flat-b0-1,all,scripts/flat_timing.sh on B0 (lane-b0-signoff-6 center-signoff-13 top-b0-signoff-3; func setup -24.6 hold -5.4; shift hold -5.4),,-24.6,-65.2,-5.4,,,,,pfu_lane-b0-eco.rst
release-1,all,make -j 3 release on a clean checkout of dc7f2d6 (empty build; A0 and B0 built by make; every GDS SPEF netlist and view equal to the earlier runs'),,,,,,,,,release-1.rst
release-1:signoff-pfu_lane,pfu_lane,signoff whole (PASS; database built by release-1; same GDS as lane-route-12),133.596x87.48,43.5,,3.7,0,0,4187.2,54.0,release-1.rst
release-1:signoff-pfu_center,pfu_center,signoff whole (PASS; database built by release-1; same GDS as center-route-13),83.700x186.84,6.6,,5.2,0,0,5010.1,52.5,release-1.rst
release-1:signoff-pfu_top,pfu_top,signoff whole (OPEN: electrical place6112/A 347 ps and record; 27 pass and lock N/A; same GDS and SPEF as top-route-16),421.20x210.60,10.0,,2.9,0,0,3723.3,17.1,release-1.rst
release-1:signoff-pfu_lane_b0,pfu_lane,signoff whole of pfu_lane_b0 (PASS; same GDS as lane-b0-eco-7),133.596x87.48,43.1,,4.1,0,0,4187.2,54.0,release-1.rst
release-1:own-checks,all,reset floorplan scan shift (A0 levels and B0 lane and top) and IR split pass,,,,,,,,,release-1.rst
release-1:release-partitions,all,signoff run --release on pfu_lane pfu_center pfu_lane_b0 (PASS each),,,,,,,,,release-1.rst
release-1:flat-timing,all,scripts/flat_timing.sh func and shift on release-1's A0 runs (func setup -17.2 hold -5.3; shift hold -5.3; same as own-checks-6),,-17.2,-50.4,-5.3,,,,,release-1.rst
release-1:signoff-pfu_top_b0,pfu_top,signoff whole of pfu_top_b0 (OPEN: electrical A0's place6112/A 347 ps and record; 28 pass incl. frozen and lock N/A; same GDS and SPEF as top-b0-eco-4; run after the restart),421.20x210.60,15.5,,3.4,0,0,3723.3,17.1,release-1.rst
release-1:release-tops,all,signoff run --release on pfu_top and pfu_top_b0 (FAIL each on electrical and record; 27 and 28 pass; run after the restart),,,,,,,,,release-1.rst
release-1:flat-timing-b0,all,scripts/flat_timing.sh on release-1's B0 runs (func setup -24.6 hold -5.4; shift hold -5.4; same as flat-b0-1; run after the restart),,-24.6,-65.2,-5.4,,,,,release-1.rst
top-route-18,pfu_top,grt (scratch checkout; max wire length 60 um on every repair_design of the top; 2750 + 2667 buffers; stopped before detailed routing; not kept),421.20x210.60,-36.6,-48.6,6.1,0,,4449.2,19.4,pfu_top-repair.rst
lane-route-13,pfu_lane,final (working build on 1bba195 with the scan-input setup cut; constraints read before the GRT estimate; stopped for hold -6.0 ps at FF on scan_in[1] and rebuilt from GRT; not kept),133.596x87.48,30.3,0,-6.0,0,,,54.2,pfu_top-route-19.rst
top-route-19,pfu_top,grt (scratch checkout on release-1's partitions; long-wire repair 374 nets 435 buffers; 35 ps hold on 663 port-fed flops put hold buffers on lbl_tready; stopped in detailed routing; not kept),421.20x210.60,-22.7,-370.7,6.2,0,,4112.5,18.0,pfu_top-route-19.rst
lane-route-14,pfu_lane,final (working build on 22a90ea; scan-entry flops keep 15 ps more hold; 577 hold buffers at GRT),133.596x87.48,16.2,0,7.8,0,0,4202.1,54.2,pfu_top-route-19.rst
center-route-14,pfu_center,final (working build on 22a90ea; 175 hold buffers at GRT),83.700x186.84,15.0,0,8.4,0,0,5007.6,52.4,pfu_top-route-19.rst
lane-signoff-13,pfu_lane,signoff whole with --record (PASS; 27 pass; database of lane-route-14),133.596x87.48,16.2,,7.8,0,0,4202.1,54.2,pfu_top-route-19.rst
center-signoff-14,pfu_center,signoff whole with --record (PASS; 27 pass; database of center-route-14),83.700x186.84,14.9,,8.4,0,0,5007.6,52.4,pfu_top-route-19.rst
lane-b0-eco-8,pfu_lane,B0 metal-only ECO on lane-route-14 (72 spares; 347 nets rerouted; 0 router violations),133.596x87.48,16.1,0,7.8,0,0,,54.2,pfu_top-route-19.rst
lane-b0-signoff-7,pfu_lane,signoff whole of pfu_lane_b0 with --record (PASS; 29 pass incl. frozen and equiv; database of lane-b0-eco-8),133.596x87.48,16.1,,7.8,0,0,4202.1,54.2,pfu_top-route-19.rst
top-route-20,pfu_top,gds (working build on b043afc with lane-route-14 and center-route-14; long-wire repair 373 nets 426 buffers; 2456 hold buffers; grt wns 20.1 hold 6.1; 64 SLVT swaps; worst routed slew 292.1 ps; 0 router violations),421.20x210.60,12.1,0,-1.9,0,0,4057.4,17.7,pfu_top-route-19.rst
top-b0-eco-5,pfu_top,B0 metal-only ECO on top-route-20 (make b0-pfu_top-gds; 47 spares with 10 repeater chains; 259 nets rerouted; 0 router violations),421.20x210.60,823.9,,-1.9,0,0,,17.7,pfu_top-route-19.rst
top-signoff-8,pfu_top,signoff whole with --record (FAIL: slack hold -1.9 ps at FF on u_merge.fifo[3][106]_reg; electrical and record only for the stale pending rows of release 1.0; 27 pass; every pin within the slew limit; figures recorded; database of top-route-20),421.20x210.60,10.4,,-1.9,0,0,3861.6,17.7,pfu_top-route-19.rst
own-checks-7,all,scripts/flat_timing.sh func and shift on lane-signoff-13 center-signoff-14 top-signoff-8 (func setup +11.5 ps; hold -1.9 ps at FF on the merge endpoint in both modes); floorplan and scan shift on every A0 level; IR split PASS,,11.5,0,-1.9,,,,,pfu_top-route-19.rst
top-route-21,pfu_top,grt (scratch copy of top-route-20's build from grt; 30 ps more hold on 1356 merge list and ingress flops; stopped by RSZ-0060 after 3171 hold buffers; not kept),421.20x210.60,,,,,,,,pfu_top-route-19.rst
top-b0-signoff-4,pfu_top,signoff whole of pfu_top_b0 with --record (FAIL: slack hold -1.9 ps at FF on A0's merge endpoint; electrical and record only for the stale pending rows of release 1.0; 28 pass incl. frozen equiv crossings; figures recorded; database of top-b0-eco-5),421.20x210.60,9.1,,-1.9,0,0,3861.6,17.7,pfu_top-route-19.rst
own-checks-8,all,scripts/flat_timing.sh func and shift on B0's runs lane-b0-signoff-7 center-signoff-14 top-b0-signoff-4 (func setup +6.6 ps; hold -1.9 ps at FF on A0's merge endpoint in both modes); scan shift of both B0 levels PASS,,6.6,0,-1.9,,,,,pfu_top-route-19.rst
top-route-22,pfu_top,final (scratch copy of top-route-20's build from grt; 30 ps more hold on the 512 flops of u_merge.fifo; 2939 hold buffers; grt wns 20.1 hold 6.1; final stage hold +3.6 ps at FF; no sign-off run),421.20x210.60,11.8,0,3.6,0,0,4092.6,17.9,pfu_top-route-19.rst
top-signoff-9,pfu_top,signoff --only slack and electrical on top-route-22 (scratch copy; slack 36 of 36 pass; electrical fails only on the scratch checkout's stale pending row; worst slew place6941/A 272.7 ps; not a sign-off),421.20x210.60,12.8,,3.6,,,,,pfu_top-route-19.rst
top-b0-eco-6,pfu_top,B0 metal-only ECO on top-route-22 (flow/pfu_top/eco.tcl in the scratch copy with lane-b0-eco-8's views; 47 spares with 10 repeater chains; 254 nets rerouted; 0 router violations),421.20x210.60,822.3,,3.6,0,,,,pfu_top-route-19.rst
top-b0-signoff-5,pfu_top,signoff --only slack and electrical of pfu_top_b0 on top-b0-eco-6 (slack 36 of 36 pass; electrical fails only on the scratch checkout's stale pending row; worst slew place6941/A 272.7 ps; not a sign-off),421.20x210.60,12.2,,3.6,,,,,pfu_top-route-19.rst
own-checks-9,all,scripts/flat_timing.sh func and shift on lane-signoff-13 center-signoff-14 top-signoff-9 (PASS; func setup +8.6 ps; hold +3.6 ps at FF),,8.6,0,3.6,,,,,pfu_top-route-19.rst
own-checks-10,all,scripts/flat_timing.sh func and shift on B0's runs lane-b0-signoff-7 center-signoff-14 top-b0-signoff-5 (PASS; func setup +6.5 ps; hold +3.6 ps at FF),,6.5,0,3.6,,,,,pfu_top-route-19.rst
release-2,all,make -j 4 release on a clean checkout of 564272d (release 1.1; ALL 23 ITEMS PASS in 316 min; SIGNOFF PASS whole and with --release on pfu_lane pfu_center pfu_top pfu_lane_b0 pfu_top_b0; own checks PASS incl. flat timing on A0 and B0; top: setup +12.8 ps hold +3.6 ps worst slew 272.7 ps; B0 top: +12.2 ps +3.6 ps with 47 spares and 254 nets rerouted),421.20x210.60,12.8,,3.6,0,0,3896.8,17.9,release-2.rst
b0-bench-1,pfu_top,signoff --only design bench coverage mutants of pfu_top_b0 on B0's RTL with the first-beat framing check (PASS; mutant survivors 2 18 28 101; the new framing fault fails on B0's RTL without the check),,,,,,,,,pfu_top-b0-framing.rst
lane-route-15,pfu_lane,final (empty build folder on 7dcc955; every file with the MD5 sum of lane-route-14),133.596x87.48,16.2,0,7.8,0,0,4202.1,54.2,pfu_top-b0-framing.rst
center-route-15,pfu_center,final (empty build folder on 7dcc955; GDS netlist SPEF LEF and Liberty with the MD5 sums of center-route-14; final.odb differs in bytes),83.700x186.84,14.9,0,8.4,0,0,5007.6,52.4,pfu_top-b0-framing.rst
top-route-23,pfu_top,final (empty build folder on 7dcc955; cts.odb and final.odb with the MD5 sums of top-route-22),421.20x210.60,12.8,0,3.6,0,0,3896.8,17.9,pfu_top-b0-framing.rst
lane-signoff-14,pfu_lane,signoff whole on lane-route-15 (SIGNOFF PASS),133.596x87.48,16.2,,7.8,0,0,4202.1,54.2,pfu_top-b0-framing.rst
lane-b0-signoff-8,pfu_lane,signoff whole of pfu_lane_b0 on lane-route-15's B0 ECO (SIGNOFF PASS; B0 tree with the framing patch),133.596x87.48,16.1,,7.8,0,0,4202.1,54.2,pfu_top-b0-framing.rst
center-signoff-15,pfu_center,signoff whole on center-route-15 (SIGNOFF PASS),83.700x186.84,14.9,,8.4,0,0,5007.6,52.4,pfu_top-b0-framing.rst
top-signoff-10,pfu_top,signoff whole on top-route-23 (SIGNOFF PASS; 30 passed with lock),421.20x210.60,12.8,,3.6,0,0,3896.8,17.9,pfu_top-b0-framing.rst
own-checks-11,all,reset check; floorplan and scan check and scan shift on every A0 level and B0's lane; IR split; flat timing func and shift on lane-signoff-14 center-signoff-15 top-signoff-10 (all PASS; setup +8.6 ps; hold +3.6 ps),,8.6,0,3.6,,,,,pfu_top-b0-framing.rst
top-b0-trial-4,pfu_top,patch and repeater stages of flow/pfu_top/eco.tcl alone on top-route-23 without routing (expected endpoints found; 25 patch gates; chains checked after each change of the search),421.20x210.60,,,,,,,,pfu_top-b0-framing.rst
top-b0-eco-7,pfu_top,B0 ECO with the framing term on top-route-23 (FAIL: DRT-1231 on u_egress.fifo[1][44]_reg/SI in detailed routing; two branches of 45 and 49 um chained round lane 1 through 16 and 18 inverters),421.20x210.60,,,,,,,,pfu_top-b0-framing.rst
top-b0-eco-8,pfu_top,B0 ECO with the bounded chain search (0 router violations; 82 spares; 10 chains; 398 nets rerouted),421.20x210.60,,,4.0,0,0,,,pfu_top-b0-framing.rst
top-b0-signoff-6,pfu_top,signoff whole of pfu_top_b0 on top-b0-eco-8 (stopped before drc: electrical fails on spare_20_404/A2 at 637 ps of slew; frozen equiv slack pass),421.20x210.60,,,,,,,,pfu_top-b0-framing.rst
top-b0-eco-9,pfu_top,B0 ECO with wire lengths round the partitions (0 router violations; 84 spares; 9 chains; 403 nets rerouted),421.20x210.60,,,4.0,0,0,,,pfu_top-b0-framing.rst
top-b0-signoff-7,pfu_top,signoff whole of pfu_top_b0 on top-b0-eco-9 (SIGNOFF PASS; frozen with only spare_31_645 excepted; worst slew 286.4 ps),421.20x210.60,0.2,,4.0,0,0,3896.8,17.9,pfu_top-b0-framing.rst
top-b0-signoff-8,pfu_top,signoff --release of pfu_top_b0 on top-b0-eco-9 (SIGNOFF PASS),421.20x210.60,0.2,,4.0,0,0,3896.8,17.9,pfu_top-b0-framing.rst
lane-b0-signoff-9,pfu_lane,signoff --release of pfu_lane_b0 (SIGNOFF PASS),133.596x87.48,16.1,,7.8,0,0,4202.1,54.2,pfu_top-b0-framing.rst
own-checks-12,all,scan shift of B0's top PASS; flat timing func and shift on lane-b0-signoff-8 center-signoff-15 top-b0-signoff-7 (FAIL: func setup -0.1 ps at SS on scan_out[24]; hold +4.0 ps),,-0.1,-0.1,4.0,,,,,pfu_top-b0-framing.rst
top-b0-signoff-9,pfu_top,signoff --record --only size slack power routing constrained of pfu_top_b0 on top-b0-eco-9 (pfu_top_b0 rows of runs/signoff.csv renewed; setup +0.2 ps; hold +4.0 ps),421.20x210.60,0.2,,4.0,,,,,pfu_top-b0-framing.rst
top-b0-trial-6,pfu_top,B0 ECO on top-route-23 releasing only nets over a used spare's outline (0 router violations; 84 spares; 9 chains; 284 nets rerouted; 136 released; view-based scan_out[24] +10.0 ps),421.20x210.60,,,4.5,0,0,,,pfu_top-b0-framing.rst
top-b0-trial-5,pfu_top,B0 ECO on top-route-23 releasing only nets over a used spare's outline and charging chains for spares under A0 wiring (0 router violations; 76 spares; 9 chains; 249 nets rerouted; 110 released; view-based scan_out[24] +9.4 ps),421.20x210.60,,,4.1,0,0,,,pfu_top-b0-framing.rst
top-b0-eco-10,pfu_top,B0 ECO of make b0 on bf18917 (same database as top-b0-trial-5; 0 router violations; 76 spares; 9 chains; 249 nets rerouted),421.20x210.60,,,4.1,0,0,,,pfu_top-b0-framing.rst
top-b0-signoff-10,pfu_top,signoff whole of pfu_top_b0 on top-b0-eco-10 (SIGNOFF PASS; frozen with only spare_31_645 excepted; worst slew 304.5 ps),421.20x210.60,2.7,,4.1,0,0,3896.8,17.9,pfu_top-b0-framing.rst
top-b0-signoff-11,pfu_top,signoff --release of pfu_top_b0 on top-b0-eco-10 (SIGNOFF PASS),421.20x210.60,2.7,,4.1,0,0,3896.8,17.9,pfu_top-b0-framing.rst
own-checks-13,all,scan shift of B0's top PASS; flat timing func and shift on lane-b0-signoff-8 center-signoff-15 top-b0-signoff-10 (PASS; func setup +2.7 ps at SS; scan_out[24] +7.4 ps; hold +4.1 ps),,2.7,0,4.1,,,,,pfu_top-b0-framing.rst
top-b0-signoff-12,pfu_top,signoff --record --only size slack power routing constrained of pfu_top_b0 on top-b0-eco-10 (pfu_top_b0 rows of runs/signoff.csv renewed; setup +2.7 ps; hold +4.1 ps),421.20x210.60,2.7,,4.1,,,,,pfu_top-b0-framing.rst
release-3,all,make -j 4 release on b21c14e in the kept build folder (no stage rebuilt; ALL 23 ITEMS PASS in 77 min; SIGNOFF PASS whole and with --release on pfu_lane pfu_center pfu_top pfu_lane_b0 pfu_top_b0; own checks PASS incl. flat timing on A0 and B0; A0 figures as release-2; B0 top: setup +2.7 ps hold +4.1 ps worst slew 304.5 ps with 76 spares and 249 nets rerouted),421.20x210.60,12.8,,3.6,0,0,3896.8,17.9,release-3.rst
