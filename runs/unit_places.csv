# written by scripts/unit_places.tcl from each level's signed-off routed layout
level,unit,cells,area_um2,x_min,y_min,x_max,y_max,core_x_min,core_y_min,core_x_max,core_y_max,centre_x,centre_y
ame,u_compare,2905,538.1,81.3,51.6,209.0,137.7,161.4,93.0,207.5,133.8,187.3,117.6
ame,u_core_sync,12,1.9,111.3,4.0,159.0,125.3,111.5,4.2,158.9,125.1,150.0,116.9
ame,u_datapath.u_column[0],2989,445.9,2.3,55.9,101.0,140.1,4.0,102.7,85.6,139.2,43.0,131.0
ame,u_datapath.u_column[1],2463,380.0,2.4,85.9,98.7,131.5,4.7,111.4,86.6,128.7,47.5,122.7
ame,u_datapath.u_column[2],2403,370.4,2.3,65.6,100.2,126.6,4.7,107.9,86.6,117.9,48.0,112.3
ame,u_datapath.u_column[3],2403,373.9,3.0,3.2,96.9,120.7,4.7,97.3,89.0,107.6,49.8,101.8
ame,u_datapath.u_fetch,4085,525.3,2.3,2.2,178.1,135.5,4.1,9.9,92.1,98.7,34.3,58.4
ame,u_datapath.u_original,1016,123.0,2.5,2.4,182.8,111.2,65.7,53.6,178.4,96.0,119.2,82.9
ame,u_datapath.u_residual,3428,561.2,86.0,50.8,181.9,138.5,86.6,98.1,175.2,136.5,140.5,115.7
ame,u_estimator,3371,510.3,88.6,96.7,153.6,139.9,99.7,104.4,144.8,138.4,122.4,125.7
ame,u_ring,1814,295.7,57.9,2.2,110.8,132.8,61.2,3.4,106.6,130.8,82.3,108.3
ame,u_ring_sync,5,0.9,108.3,2.2,111.2,4.9,108.4,2.3,110.9,4.7,110.3,3.2
ame,u_sequencer,4987,931.9,80.3,2.4,183.0,140.1,89.2,75.5,156.7,139.5,125.9,107.9
ame,u_store,2659,451.7,119.1,20.0,206.2,112.6,170.2,49.0,190.9,93.3,181.8,74.6
ame,u_vectors,3155,506.2,93.8,42.4,150.6,112.3,102.7,64.9,140.0,101.1,115.3,84.7
ame_1300,u_compare,2655,519.8,81.8,79.9,209.0,135.5,162.2,101.7,207.5,130.3,187.7,116.6
ame_1300,u_core_sync,9,1.5,110.7,2.2,156.1,104.0,110.8,2.3,155.5,103.8,149.4,94.8
ame_1300,u_datapath.u_column[0],2904,428.3,2.5,98.3,94.6,140.1,4.7,102.7,86.7,138.9,44.3,131.8
ame_1300,u_datapath.u_column[1],2575,387.4,2.3,96.7,149.5,136.1,4.7,117.0,86.6,128.9,47.0,122.8
ame_1300,u_datapath.u_column[2],2527,383.4,2.3,82.1,94.8,135.8,3.8,108.7,86.6,118.4,47.3,112.8
ame_1300,u_datapath.u_column[3],2534,387.7,2.6,35.9,107.2,122.3,4.7,97.3,89.0,107.6,48.8,101.9
ame_1300,u_datapath.u_fetch,4460,570.1,2.3,2.2,174.2,139.1,4.1,10.9,93.2,110.6,34.7,63.0
ame_1300,u_datapath.u_original,1108,129.1,2.3,2.4,178.4,113.4,63.8,53.9,162.5,99.0,116.1,87.1
ame_1300,u_datapath.u_residual,3536,578.9,86.0,82.6,183.0,138.5,86.6,98.4,173.2,136.2,140.6,115.8
ame_1300,u_estimator,3576,532.8,95.5,96.4,163.5,139.9,100.6,103.8,146.9,138.4,123.3,125.2
ame_1300,u_ring,1682,286.1,57.0,2.2,110.9,132.6,64.3,3.4,106.4,130.3,83.6,108.1
ame_1300,u_ring_sync,5,0.9,108.1,2.4,109.8,5.1,108.2,2.6,109.6,5.0,108.9,4.1
ame_1300,u_sequencer,5070,950.1,79.7,5.9,183.5,140.1,87.8,79.5,163.9,139.5,127.2,107.7
ame_1300,u_store,2659,456.8,83.0,2.2,200.8,97.7,144.9,56.8,190.8,93.0,175.6,76.9
ame_1300,u_vectors,3274,518.3,96.0,6.5,151.4,114.8,102.5,62.2,140.3,100.3,114.2,83.1
ame_1500,u_compare,2760,533.5,91.9,67.0,209.0,136.9,161.9,96.8,207.7,134.1,189.1,118.0
ame_1500,u_core_sync,16,2.1,142.0,57.0,179.2,109.1,142.1,57.1,179.0,108.9,154.2,93.4
ame_1500,u_datapath.u_column[0],3497,516.0,2.4,92.9,105.0,140.1,4.2,104.9,93.0,139.5,46.4,132.3
ame_1500,u_datapath.u_column[1],3217,483.3,2.3,96.4,101.5,139.6,4.2,114.6,93.7,128.7,48.5,122.8
ame_1500,u_datapath.u_column[2],3056,464.8,2.3,96.9,102.1,139.9,4.2,107.3,93.4,118.1,49.2,112.5
ame_1500,u_datapath.u_column[3],3148,476.3,2.3,47.5,104.0,119.3,4.1,94.1,96.6,107.6,50.3,101.4
ame_1500,u_datapath.u_fetch,4788,631.9,2.3,2.2,155.5,139.9,4.7,10.1,83.1,117.9,34.1,63.7
ame_1500,u_datapath.u_original,1352,154.7,37.5,30.5,185.2,111.2,53.0,46.6,178.5,93.8,117.8,79.2
ame_1500,u_datapath.u_residual,4169,667.7,13.2,76.4,185.2,140.1,95.1,97.6,173.6,136.5,139.2,116.1
ame_1500,u_estimator,3767,549.7,81.4,90.7,158.1,140.1,104.7,97.3,152.3,138.9,124.9,122.3
ame_1500,u_ring,1652,282.7,69.4,2.2,146.8,128.0,72.4,3.4,106.1,125.4,86.3,96.8
ame_1500,u_ring_sync,5,1.0,87.6,2.2,110.8,88.0,87.8,2.3,110.4,87.9,107.9,10.3
ame_1500,u_sequencer,5400,971.6,74.7,2.2,185.5,140.1,83.0,66.0,161.8,139.5,130.8,102.4
ame_1500,u_store,2649,463.0,119.3,2.4,209.0,114.8,172.2,50.1,204.4,93.3,183.3,74.9
ame_1500,u_vectors,3425,530.4,99.1,2.4,156.5,114.2,103.2,49.0,147.3,93.6,113.5,72.1
ame_compact,u_compare,2964,544.0,60.8,36.2,187.1,125.3,100.1,83.0,185.8,123.5,167.8,107.4
ame_compact,u_core_sync,5,0.9,154.7,112.3,158.4,114.8,155.0,112.5,158.2,114.6,155.7,114.1
ame_compact,u_datapath.u_column[0],2794,420.3,2.4,52.4,97.1,125.5,4.3,98.4,82.2,124.6,42.0,118.9
ame_compact,u_datapath.u_column[1],2458,379.4,2.3,65.1,109.6,124.7,3.9,107.1,80.7,116.8,44.7,112.2
ame_compact,u_datapath.u_column[2],2389,369.5,2.3,90.2,85.4,112.6,3.8,100.6,80.7,108.4,44.1,104.6
ame_compact,u_datapath.u_column[3],2349,369.4,3.0,75.3,88.3,121.0,4.7,91.7,82.2,100.6,46.3,96.4
ame_compact,u_datapath.u_fetch,4492,566.3,2.3,2.2,159.5,125.3,4.0,8.2,82.2,108.7,33.5,56.8
ame_compact,u_datapath.u_original,1164,133.5,2.3,38.9,166.1,109.3,35.8,43.6,159.5,98.1,110.6,83.4
ame_compact,u_datapath.u_residual,3447,562.1,61.5,2.2,170.2,124.2,82.2,91.7,164.1,121.9,127.7,106.5
ame_compact,u_estimator,3367,515.9,64.5,80.2,148.1,125.5,77.3,89.5,135.3,124.1,103.9,109.9
ame_compact,u_ring,1704,285.4,22.5,2.2,161.8,92.1,71.2,2.6,156.1,62.8,80.0,32.4
ame_compact,u_ring_sync,6,1.0,81.5,2.2,161.8,3.8,81.7,2.3,161.1,3.6,152.2,3.0
ame_compact,u_sequencer,5139,940.4,61.4,2.2,166.2,125.5,72.3,63.0,157.5,124.9,115.9,96.2
ame_compact,u_store,2685,454.7,153.0,7.8,180.2,95.6,154.1,21.5,169.0,68.4,161.9,44.4
ame_compact,u_vectors,3272,517.5,64.1,2.2,168.2,106.1,103.3,16.6,135.0,88.4,126.4,49.6
