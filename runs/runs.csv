run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
pgv_port-place-1,pgv_port,detailed placement,43.0,0,,0.099,,5393,30148
ecru_pgv-place-1,ecru_pgv,detailed placement,26.0,0,4.9,,,3740,21111
pgv_port-place-2,pgv_port,detailed placement,45.3,0,16.1,0.099,,5394,30186
ecru_pgv-place-2,ecru_pgv,detailed placement,63.8,0,4.5,,,3732,21011
pgv_port-pdn-1,pgv_port,detailed placement,30.0,0,14.4,0.099,,5161,29446
ecru_pgv-drop-1,ecru_pgv,detailed placement,67.3,0,3.6,,,3763,21457
ecru_pgv-place-3,ecru_pgv,detailed placement,67.3,0,3.6,,,3763,21457
pgv_port-route-1,pgv_port,global route,6.7,0,6.9,0,,4873,30607
pgv_port-route-1,pgv_port,sign-off,22.0,0,6.6,0,0,4927,31142
pgv_port-route-2,pgv_port,global route,9.5,0,5.0,0,,4826,30462
pgv_port-route-2,pgv_port,sign-off,23.6,0,5.8,0,0,4875,30981
pgv_port-area-1,pgv_port,detailed placement,42.7,0,16.9,,,4277,26078
ecru_pgv-route-1,ecru_pgv,clock tree,-2.6,-9,-31.5,,,4154,26043
ecru_pgv-route-1,ecru_pgv,global route,-34.8,-1331,-3.3,0,,,31848
ecru_pgv-route-1,ecru_pgv,sign-off,-6.3,-13,-23.6,0,0,4735,32999
pgv_port-route-3,pgv_port,sign-off,20.1,0,7.0,0,0,4638,30152
pgv_port-route-4,pgv_port,sign-off,26.9,0,6.0,0,0,4634,30116
ecru_pgv-route-2,ecru_pgv,clock tree,33.8,0,6.5,,,4166,26487
ecru_pgv-route-2,ecru_pgv,global route,15.2,0,-0.8,0,,,
ecru_pgv-route-2,ecru_pgv,sign-off,19.8,0,10.9,0,0,4669,32256
ecru_pgv-route-2,ecru_pgv,eco,10.9,0,11.3,0,,4620,31646
ecru_pgv-route-2,ecru_pgv,sign-off after eco,19.8,0,10.9,0,0,4620,31646
pgv_port-route-5,pgv_port,sign-off,19.3,0,7.6,0,0,4579,29353
ecru_pgv-route-3,ecru_pgv,sign-off,37.7,0,11.3,0,0,4211,26932
release-1.0,pgv_port,sign-off,19.3,0,7.6,0,0,4579,29353
release-1.0,ecru_pgv,sign-off,37.7,0,11.3,0,0,4211,26932
pgv_port-route-6,pgv_port,sign-off,21.5,0,11.3,0,0,4487,28179
ecru_pgv-route-4,ecru_pgv,sign-off,47.6,0,9.2,0,0,3889,22959
release-1.1,pgv_port,sign-off,21.5,0,11.3,0,0,4487,28179
release-1.1,ecru_pgv,sign-off,47.6,0,9.2,0,0,3889,22959
pgv_port-route-7,pgv_port,sign-off,20.0,0,10.5,0,0,4497,28331
ecru_pgv-route-5,ecru_pgv,sign-off,26.9,0,8.7,0,0,3875,22876
pgv_port-route-8,pgv_port,sign-off,17.7,0,7.5,0,0,4469,27843
ecru_pgv-route-6,ecru_pgv,sign-off,40.9,0,8.1,0,0,3871,22681
release-1.2,pgv_port,sign-off,17.7,0,7.5,0,0,4469,27843
release-1.2,ecru_pgv,sign-off,40.9,0,8.1,0,0,3871,22681
ecru_pgv_eco-1,ecru_pgv,sign-off after eco,4.8,0,9.1,0,,3979,23509
ecru_pgv_eco-2,ecru_pgv,sign-off after eco,36.4,0,9.3,0,,3981,23526
ecru_pgv_eco-3,ecru_pgv,sign-off after eco,31.0,0,8.4,0,0,3982,23531
release-1.3,pgv_port,sign-off,17.7,0,7.5,0,0,4469,27843
release-1.3,ecru_pgv_eco,sign-off,31.0,0,8.4,0,0,3982,23531
pgv_port-route-9,pgv_port,sign-off,19.0,0,7.6,0,0,4509,28137
ecru_pgv-route-7,ecru_pgv,sign-off,43.9,0,7.8,0,0,3985,23507
release-1.4,pgv_port,sign-off,19.0,0,7.6,0,0,4509,28137
release-1.4,ecru_pgv,sign-off,43.9,0,7.8,0,0,3985,23507
ecru_pgv_eco-4,ecru_pgv,sign-off after eco,46.5,0,7.8,0,0,3985,23507
release-1.5,pgv_port,sign-off,19.0,0,7.6,0,0,4509,28137
release-1.5,ecru_pgv_eco,sign-off,46.5,0,7.8,0,0,3985,23507
ecru_pgv_eco-5,ecru_pgv_eco,sign-off with the frozen except list,46.5,0,7.8,0,0,3985,23507
release-1.5.1,pgv_port,sign-off,19.0,0,7.6,0,0,4509,28137
release-1.5.1,ecru_pgv_eco,sign-off,46.5,0,7.8,0,0,3985,23507
