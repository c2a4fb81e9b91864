# written by scripts/unit_places.tcl from each level's released routed layout
level,unit,cells,area_um2,x_min,y_min,x_max,y_max,core_x_min,core_y_min,core_x_max,core_y_max,centre_x,centre_y
ame,u_compare,2871,534.3,39.7,48.9,209.0,138.5,159.8,96.5,207.8,135.1,188.5,117.4
ame,u_core_sync,11,1.9,110.9,2.2,156.2,114.2,111.1,2.3,156.0,114.1,150.2,101.3
ame,u_datapath.u_column[0],2770,419.1,2.3,96.7,99.4,140.1,3.9,104.4,85.8,139.2,44.9,131.6
ame,u_datapath.u_column[1],2409,372.3,2.3,97.5,100.0,136.3,4.7,118.1,86.6,128.7,48.1,123.0
ame,u_datapath.u_column[2],2337,365.7,2.3,96.7,100.2,127.2,4.7,108.1,86.6,117.9,48.4,112.5
ame,u_datapath.u_column[3],2372,369.8,2.3,51.8,141.8,112.3,4.7,97.6,89.0,107.6,49.6,102.0
ame,u_datapath.u_fetch,4257,551.4,2.3,2.2,151.4,136.6,4.0,10.1,88.0,116.5,32.2,62.4
ame,u_datapath.u_original,1039,123.0,2.3,41.6,185.4,125.8,68.2,52.5,175.9,96.8,118.4,82.6
ame,u_datapath.u_residual,3374,556.1,85.7,2.4,188.9,138.5,86.6,98.4,174.6,135.9,140.0,115.6
ame,u_estimator,3335,512.3,88.8,96.1,154.2,139.9,99.9,104.1,143.7,138.6,123.1,125.4
ame,u_ring,1823,295.5,64.6,2.2,150.3,132.3,72.8,3.4,106.7,130.3,87.2,108.2
ame,u_ring_sync,4,0.8,107.9,2.2,110.1,5.1,108.6,2.3,109.9,5.0,109.1,3.7
ame,u_sequencer,4988,931.5,80.0,2.2,184.0,140.1,88.9,77.4,156.5,139.5,125.5,108.8
ame,u_store,2610,445.7,118.2,2.2,204.1,99.9,166.7,52.2,190.8,96.3,180.9,77.2
ame,u_vectors,3156,509.4,80.0,2.2,153.0,122.6,103.1,64.1,141.5,99.5,115.6,83.8
ame_1300,u_compare,2948,544.0,80.0,45.9,209.0,136.9,160.9,96.0,207.4,132.7,187.5,117.1
ame_1300,u_core_sync,9,1.6,113.7,3.8,162.2,129.9,113.9,3.9,161.7,129.7,154.8,120.0
ame_1300,u_datapath.u_column[0],2796,413.3,2.3,95.8,96.0,140.1,4.7,103.8,86.7,138.9,46.3,132.2
ame_1300,u_datapath.u_column[1],2577,391.8,2.3,96.9,100.7,130.1,3.7,114.3,86.7,128.7,47.7,122.7
ame_1300,u_datapath.u_column[2],2538,385.0,2.3,96.7,102.5,129.6,4.7,108.1,86.6,118.4,47.9,112.7
ame_1300,u_datapath.u_column[3],2512,382.3,2.6,2.4,101.9,118.8,4.7,97.6,89.0,107.9,48.7,102.1
ame_1300,u_datapath.u_fetch,4588,581.1,2.3,2.2,155.0,139.3,4.6,10.7,87.5,121.6,34.9,64.1
ame_1300,u_datapath.u_original,1282,140.8,2.3,7.0,185.3,113.4,20.1,46.8,175.5,96.3,136.4,80.2
ame_1300,u_datapath.u_residual,3536,571.4,85.3,79.1,184.7,139.1,86.7,97.9,175.6,136.2,140.5,115.7
ame_1300,u_estimator,3595,535.4,89.5,90.5,153.5,139.9,100.0,105.2,143.4,138.9,123.0,125.0
ame_1300,u_ring,1836,297.1,72.6,2.2,110.8,136.3,74.6,3.4,106.5,133.0,88.1,108.1
ame_1300,u_ring_sync,5,0.9,108.5,2.7,110.8,4.9,108.8,2.8,110.7,4.7,109.7,3.7
ame_1300,u_sequencer,5047,942.9,77.6,26.5,181.7,140.1,86.4,81.9,161.5,139.5,125.2,109.2
ame_1300,u_store,2584,446.7,114.7,3.8,200.0,119.6,144.6,53.1,190.9,93.6,177.2,76.4
ame_1300,u_vectors,3230,517.5,80.6,6.5,154.8,128.0,103.2,61.7,139.7,99.8,115.2,82.9
ame_1500,u_compare,2993,553.7,91.4,71.3,209.0,134.5,164.8,91.7,207.7,131.9,189.0,116.4
ame_1500,u_core_sync,6,1.0,112.2,3.2,193.3,128.2,112.4,3.4,192.6,128.1,176.1,114.6
ame_1500,u_datapath.u_column[0],3437,506.8,2.3,93.7,159.0,140.1,4.2,107.3,93.9,139.2,46.6,132.5
ame_1500,u_datapath.u_column[1],3085,466.9,2.3,59.1,107.0,138.5,4.2,118.1,94.3,128.7,49.5,123.1
ame_1500,u_datapath.u_column[2],3074,464.7,2.3,81.3,101.5,123.7,4.2,106.8,93.9,118.4,49.8,112.3
ame_1500,u_datapath.u_column[3],3108,470.1,2.3,54.0,123.4,129.6,4.1,94.9,96.6,107.6,50.0,101.5
ame_1500,u_datapath.u_fetch,4744,631.4,2.3,2.2,156.0,139.9,4.6,10.7,82.0,125.1,31.2,65.6
ame_1500,u_datapath.u_original,1221,141.2,36.3,41.3,185.5,119.9,55.2,49.0,171.4,94.9,118.2,79.8
ame_1500,u_datapath.u_residual,4146,666.7,15.8,79.7,181.9,139.3,95.2,96.3,176.6,137.0,139.2,115.8
ame_1500,u_estimator,3758,548.9,97.5,91.5,159.9,140.1,105.0,100.8,154.5,138.9,127.1,122.9
ame_1500,u_ring,1779,291.9,72.2,2.2,114.2,127.2,75.7,3.4,106.4,124.3,88.5,99.1
ame_1500,u_ring_sync,4,0.8,109.2,2.7,110.8,4.6,109.6,2.8,110.7,4.5,109.9,3.7
ame_1500,u_sequencer,5414,977.4,48.7,2.2,184.8,140.1,87.4,69.3,162.9,139.5,131.6,103.5
ame_1500,u_store,2437,439.4,117.6,2.2,209.0,95.3,172.0,54.1,204.7,93.0,183.7,76.5
ame_1500,u_vectors,3518,536.6,98.7,5.7,160.9,112.6,103.1,51.7,144.9,95.4,113.3,74.6
ame_compact,u_compare,2792,527.2,16.7,31.6,187.1,123.1,159.9,50.4,185.8,121.1,173.1,101.3
ame_compact,u_core_sync,9,1.5,151.2,3.5,163.5,97.2,151.3,3.6,163.1,97.1,161.9,17.2
ame_compact,u_datapath.u_column[0],2757,415.6,2.3,64.3,91.9,125.5,3.8,94.1,80.6,124.6,42.4,118.7
ame_compact,u_datapath.u_column[1],2445,375.6,2.3,90.5,99.3,124.5,3.8,108.7,82.2,116.5,45.0,112.5
ame_compact,u_datapath.u_column[2],2318,363.1,2.4,61.6,90.1,110.4,4.4,99.5,79.2,108.4,44.3,104.4
ame_compact,u_datapath.u_column[3],2323,366.0,3.1,81.5,99.6,107.2,5.7,91.7,80.7,100.0,46.4,96.3
ame_compact,u_datapath.u_fetch,4362,562.3,2.3,2.2,158.0,124.5,3.5,9.6,79.2,107.9,31.5,56.0
ame_compact,u_datapath.u_original,1083,123.7,2.3,2.4,164.3,109.3,24.4,42.3,158.4,96.5,111.8,66.2
ame_compact,u_datapath.u_residual,3399,557.2,79.7,47.5,167.6,124.7,82.2,73.3,164.2,122.2,127.8,105.8
ame_compact,u_estimator,3379,515.4,28.2,37.8,164.9,125.5,106.7,66.3,160.1,123.0,142.3,100.5
ame_compact,u_ring,1816,294.1,21.5,2.2,160.9,106.9,23.8,3.1,156.7,104.6,39.3,75.5
ame_compact,u_ring_sync,4,0.8,158.8,2.4,160.4,3.5,159.4,2.6,159.8,3.4,159.6,3.1
ame_compact,u_sequencer,5131,941.4,9.7,2.2,173.5,125.5,77.4,39.8,161.9,124.9,121.2,88.6
ame_compact,u_store,2611,443.7,108.3,2.2,169.3,110.2,153.8,22.0,168.9,69.5,161.3,45.4
ame_compact,u_vectors,3201,513.2,70.7,2.4,157.3,122.0,72.9,56.6,122.9,112.7,88.3,90.2
