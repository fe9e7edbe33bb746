run,level,stage reached,WNS (ps),TNS (ps),hold WNS slow/fast (ps),overflow,DRC,cells,area (um2),record
committed,adm_pipe,place,31.4,0,10.8/-10.4,not routed,not routed,39932,5612.9,pipe_outline.rst
committed,adm_pool,place,-2.6,-14.4,10.6/-0.7,not routed,not routed,20758,2661.0,floorplan_check.rst
wide outline scan pins south,adm_pipe,place,-6.9,-35.8,11.0/-12.8,not routed,not routed,40071,5626.0,pipe_outline.rst
pins by slot width,adm_pool,place,-0.6,-0.6,10.6/-0.6,not routed,not routed,20745,2659.5,floorplan_check.rst
wide outline scan pins north,adm_pipe,place,3.3,0,10.6/-12.2,not routed,not routed,40057,5624.9,pipe_outline.rst
verdict RTL update,adm_pipe,place,-0.5,-2.3,10.8/-12.9,not routed,not routed,39977,5616.8,pipe_outline.rst
scan ports at 470 ps,adm_top,place,-82.2,-3852.0,21.7/5.1,not routed,not routed,3492,509.7,top_place.rst
scan ports at 250 ps,adm_top,place,53.2,0,20.6/4.6,not routed,not routed,3502,510.5,top_place.rst
scan outputs held,adm_top,place,68.3,0,23.4/6.0,not routed,not routed,3488,508.6,top_place.rst
two-box crossbar fence,adm_top,detailed placement failed,,,,not routed,not routed,,,top_place.rst
single-box fences,adm_top,detailed placement failed,,,,not routed,not routed,,,top_place.rst
fences removed before detailed placement,adm_top,place,129.4,0,41.3/15.6,not routed,not routed,3558,507.8,top_place.rst
short rows dropped,adm_top,place,133.9,0,41.1/15.4,not routed,not routed,3604,511.5,top_place.rst
fresh checkout,adm_pipe,global placement,,,,not routed,not routed,,,ci_flow.rst
chains stitched,adm_pipe,place,-8.8,-205.0,10.7/-10.3,not routed,not routed,39978,5617.2,top_place.rst
chains stitched,adm_pool,place,2.3,0,10.6/-0.8,not routed,not routed,20744,2659.5,top_place.rst
chains stitched,adm_top,place,120.9,0,41.0/15.5,not routed,not routed,3610,515.9,top_place.rst
stock clock tree trial,adm_pipe,cts (stopped),-323.3,-62975.6,,not routed,not routed,,,pipe_cts_trial.rst
turned banks,adm_pipe,detailed route pass 7 (stopped),0.1 at global route,-70504.5 (scan_en paths),10.0/10.0 at global route,0,2154 after pass 4,about 43000,not finished,pipe_route.rst
first route,adm_pool,final,4.6,0,5.6/4.6,0,0,22196,2801.8,clock_trees.rst
trial quarter corridors,adm_top,global route (trial views),29.4 after tree,0,10.0 after tree,21261,not routed,about 4800,not measured,top_route.rst
trial middle corridor 5% adjustment,adm_top,global route (trial views),not measured,not measured,not measured,4485,not routed,about 4800,not measured,top_route.rst
upright banks,adm_pipe,route,-23.6 at global route (scan_en paths),-167.8,10.0 at global route,0,2,about 43000,not measured,pipe_route.rst
open-area pins and margins,adm_pipe,sign-off,-7.9,-11.0,38.2/12.4,0,1,48712,6378.9,signoff_partitions.rst
open-area pins and margins,adm_pool,sign-off,17.0,0,44.6/18.2,0,0,23943,2928.5,signoff_partitions.rst
first routed top,adm_top,sign-off,150.2,0,13.4/10.1,0,1,4086,588.3,signoff_top.rst
rail stacks and slew margin,adm_top,sign-off,170.8,0,13.4/10.0,0,0,4175,608.3,signoff_top.rst
CI flow on 6 threads (work tree),adm_pipe,global placement,,,,not routed,not routed,40314,5652.1,ci_time.rst
ledger corner and SLVT ECO,adm_pipe,sign-off,7.8,0,14.8 (worst of both),0,2,48232,6353.9,pipe_closure.rst
memory landings,adm_pool,sign-off,13.1,0,18.2 (worst of both),0,0,23943,2928.5,pipe_closure.rst
second pass pin columns and ECO,adm_pipe,sign-off,8.0,0,13.3 (worst of both),0,0,48314,6344.6,pipe_closure.rst
second pass rebuilt,adm_pool,sign-off,13.1,0,18.2 (worst of both),0,0,23943,2928.5,pipe_closure.rst
second pass on rebuilt views,adm_top,sign-off,-60.1 (scan_in[3]),-60.1,1.4 (worst of both),not measured,0 (44 router markers),4913,693.1,top_closure.rst
second pass sized port buffers,adm_top,sign-off,-2.4 (scan_in[3]),-2.4,2.2 (worst of both),not measured,0,4913,693.6,top_closure.rst
third pass trial 1 ECO views and pool tap pad,adm_top,sign-off,89.9,0,-1.0 (FF; credit1_data[15]),not measured,0 (1 M6 short in routing and LVS),not counted,693.6,top_closure.rst
third pass trial 2 branch trim,adm_top,quick sign-off (slack electrical clocks),59.9,0,16.3 (FF),not measured,not judged (1 M6 short in the router's report),4744,676.5,top_closure.rst
third pass trial 3 margin 8 and reroute,adm_top,final stage stopped (detailed router signal 11),not measured,not measured,not measured,not measured,not measured,not measured,not measured,top_closure.rst
fourth pass pool tree 260 ps and slew repair,adm_pool,sign-off (trial),14.5,0,16.7 (worst of both),not measured,0,not counted,2921.8,skew_closure.rst
fourth pass memory clock pads,adm_pipe,sign-off (trial),8.0,0,4.3 (FF; u_reserved waddr_in[2]),not measured,0,not counted,6354.3,skew_closure.rst
fourth pass top on rebuilt partitions,adm_top,quick sign-off (slack electrical clocks),197.2,0,14.8 (FF),not measured,not judged,4473,647.6,skew_closure.rst
fifth pass slew sizing on extracted wires,adm_top,quick sign-off (slack electrical clocks),196.7,0,15.4 (FF),not measured,not judged,4473,647.7,skew_closure.rst
make signoff of 499d134,adm_pipe,sign-off (PASS),8.0,0,33.2/4.3,not measured,0,48401,6354.3,skew_closure.rst
make signoff of 499d134,adm_pool,sign-off (PASS),14.5,0,43.9/16.7,not measured,0,23851,2921.8,skew_closure.rst
make signoff of 499d134,adm_top,sign-off (PASS),196.7,0,19.6/15.4,not measured,0,4473,647.75,skew_closure.rst
build from an empty folder of 244f956,adm_pipe,sign-off (PASS),8.0,0,not read/4.3,not measured,0,48401,6354.3,trunk_layers.rst
build from an empty folder of 244f956,adm_pool,sign-off (PASS),14.5,0,not read/16.7,not measured,0,23851,2921.8,trunk_layers.rst
trunk crossings of 80c7c0b,adm_top,sign-off (PASS),196.5,0,not read/13.9,not measured,0,4473,647.75,trunk_layers.rst
make signoff of 5e5c9bd from an empty folder,adm_pipe,sign-off (PASS),8.0,0,not read/4.3,not measured,0,48401,6354.3,release_1_1.rst
make signoff of 5e5c9bd from an empty folder,adm_pool,sign-off (PASS),14.5,0,not read/16.7,not measured,0,23851,2921.8,release_1_1.rst
make signoff of 5e5c9bd from an empty folder,adm_top,sign-off (PASS),196.5,0,not read/13.9,not measured,0,4473,647.75,release_1_1.rst
make signoff of 9642eb8 from an empty folder,adm_pipe,sign-off (PASS),8.0,0,not read/4.3,not measured,0,48401,6354.3,release_1_2.rst
make signoff of 9642eb8 from an empty folder,adm_pool,sign-off (PASS),14.5,0,not read/16.7,not measured,0,23851,2921.8,release_1_2.rst
make signoff of 9642eb8 from an empty folder,adm_top,sign-off (PASS),196.5,0,not read/13.9,not measured,0,4473,647.75,release_1_2.rst
make signoff of 9642eb8 from an empty folder,adm_pool_eco,sign-off (PASS),14.5,0,not read/16.8,not measured,0,23829,2919.2,eco_pool_status.rst
make signoff of 9642eb8 from an empty folder,adm_top_eco,sign-off (PASS),196.5,0,not read/13.9,not measured,0,4473,647.75,eco_pool_status.rst
signoff run of 118df0f (release 1.3),adm_pipe,sign-off (PASS),12.0,0,not read/13.2,not measured,0,47953,6295.5,release_1_3.rst
signoff run of 118df0f (release 1.3),adm_pool,sign-off (PASS),17.0,0,not read/15.9,not measured,0,24412,2990.2,release_1_3.rst
make top-final of 118df0f (release 1.3),adm_top,route (final stage crashed in the detailed router twice),89.5 after the tree,0,not read/8.8 at the final ECO,not read,not read,not read,not read,release_1_3.rst
make top-final of 6cc3348 (release 1.3; last steps by hand from its databases),adm_top,sign-off (FAIL: slew at 5 pins),95.0,0,14.7/17.2,not measured,0,6684,919.36,release_1_3.rst
make top-final commands of 368c103 in a copy of the build folder (release 1.3),adm_top,sign-off (PASS),95.0,0,14.7/17.2,not measured,0,6688,921.08,release_1_3.rst
make top-final started at 54780ff (clock step as in ded5f88; held step of 54780ff; stopped after the held step),adm_top,final stage (clknet_tap_east back on M5 after the held step),not read,not read,not read,not read,not read,not read,not read,clock_layers.rst
final stage commands of 18073ad in a copy of the build folder (release 1.3),adm_top,sign-off (PASS),95.0,0,14.2/16.8,not measured,0,6688,921.08,clock_layers.rst
