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
