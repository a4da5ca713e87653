level,rail,layer,quantity,worst,unit,percent,of,x (um),y (um)
chdec_core,VDD,Metal1,static drop,3.75,mV,0.313,supply 1.2 V,771.6,1050.5
chdec_core,VDD,TopMetal1,tap current,27.79,mA,54.0,rail current,49.0,635.0
chdec_core,VDD,TopMetal1,tap current,23.64,mA,46.0,rail current,1659.7,635.0
chdec_core,VDD,Metal1,current density,0.254,mA/um,36,0.7 x LEF limit,1285.4,846.7
chdec_core,VDD,Via1,current density,0.0129,mA a cut,5,0.7 x LEF limit,456.0,688.0
chdec_core,VDD,Via2,current density,0.0129,mA a cut,5,0.7 x LEF limit,456.0,688.0
chdec_core,VDD,Via3,current density,0.0129,mA a cut,5,0.7 x LEF limit,456.0,688.0
chdec_core,VDD,Metal4,current density,0.301,mA/um,21,0.7 x LEF limit,1666.0,101.6
chdec_core,VDD,Metal4 (macro pins),current density,0.301,mA/um,21,0.7 x LEF limit,1666.0,295.5
chdec_core,VDD,Via4,current density,0.0163,mA a cut,6,0.7 x LEF limit,1666.0,102.1
chdec_core,VDD,Metal5,current density,0.408,mA/um,29,0.7 x LEF limit,1649.1,102.8
chdec_core,VDD,TopVia1,current density,0.0806,mA a cut,8,0.7 x LEF limit,985.2,310.0
chdec_core,VDD,TopMetal1,current density,0.315,mA/um,3,0.7 x LEF limit,607.2,466.5
chdec_core,VSS,Metal1,static drop,4.05,mV,0.338,supply 1.2 V,782.4,948.8
chdec_core,VSS,TopMetal1,tap current,24.42,mA,47.5,rail current,1625.7,635.0
chdec_core,VSS,TopMetal1,tap current,27.00,mA,52.5,rail current,15.0,635.0
chdec_core,VSS,Metal1,current density,0.312,mA/um,45,0.7 x LEF limit,1127.1,684.2
chdec_core,VSS,Via1,current density,0.0109,mA a cut,4,0.7 x LEF limit,70.0,623.7
chdec_core,VSS,Via2,current density,0.0109,mA a cut,4,0.7 x LEF limit,70.0,623.7
chdec_core,VSS,Via3,current density,0.0109,mA a cut,4,0.7 x LEF limit,70.0,623.7
chdec_core,VSS,Metal4,current density,0.423,mA/um,30,0.7 x LEF limit,17.3,264.4
chdec_core,VSS,Metal4 (macro pins),current density,0.531,mA/um,38,0.7 x LEF limit,17.3,268.9
chdec_core,VSS,Via4,current density,0.0216,mA a cut,8,0.7 x LEF limit,17.3,264.6
chdec_core,VSS,Metal5,current density,0.728,mA/um,52,0.7 x LEF limit,30.2,265.2
chdec_core,VSS,TopVia1,current density,0.0798,mA a cut,8,0.7 x LEF limit,977.2,283.5
chdec_core,VSS,TopMetal1,current density,0.298,mA/um,3,0.7 x LEF limit,599.2,441.4
chdec_cluster,VDD,Metal1,static drop,6.64,mV,0.554,supply 1.2 V,3787.2,143.6
chdec_cluster,VDD,TopMetal1,tap current,10.02,mA,4.3,rail current,385.5,844.8
chdec_cluster,VDD,TopMetal1,tap current,58.31,mA,24.9,rail current,2086.2,844.8
chdec_cluster,VDD,TopMetal1,tap current,59.32,mA,25.3,rail current,3791.0,844.8
chdec_cluster,VDD,TopMetal1,tap current,57.95,mA,24.7,rail current,5495.7,844.8
chdec_cluster,VDD,TopMetal1,tap current,48.80,mA,20.8,rail current,7200.4,844.8
chdec_cluster,VDD,Metal1,current density,0.252,mA/um,36,0.7 x LEF limit,4011.0,1580.0
chdec_cluster,VDD,Via1,current density,0.00827,mA a cut,3,0.7 x LEF limit,3858.0,1678.3
chdec_cluster,VDD,Via2,current density,0.00827,mA a cut,3,0.7 x LEF limit,3858.0,1678.3
chdec_cluster,VDD,Via3,current density,0.00827,mA a cut,3,0.7 x LEF limit,3858.0,1678.3
chdec_cluster,VDD,Metal4,current density,0.244,mA/um,17,0.7 x LEF limit,3706.8,268.4
chdec_cluster,VDD,Via4,current density,0.0338,mA a cut,12,0.7 x LEF limit,3706.8,272.2
chdec_cluster,VDD,Metal5,current density,0.964,mA/um,69,0.7 x LEF limit,2097.3,798.2
chdec_cluster,VDD,TopVia1,current density,0.403,mA a cut,41,0.7 x LEF limit,3786.0,835.4
chdec_cluster,VDD,TopMetal1,current density,2.69,mA/um,26,0.7 x LEF limit,3782.5,840.1
chdec_cluster,VDD,TopMetal1 (macro pins),current density,0.75,mA/um,7,0.7 x LEF limit,3772.0,899.8
chdec_cluster,VSS,Metal1,static drop,6.55,mV,0.546,supply 1.2 V,4406.9,1614.1
chdec_cluster,VSS,TopMetal1,tap current,48.94,mA,20.9,rail current,403.5,844.8
chdec_cluster,VSS,TopMetal1,tap current,57.52,mA,24.6,rail current,2108.2,844.8
chdec_cluster,VSS,TopMetal1,tap current,59.48,mA,25.4,rail current,3813.0,844.8
chdec_cluster,VSS,TopMetal1,tap current,59.01,mA,25.2,rail current,5517.7,844.8
chdec_cluster,VSS,TopMetal1,tap current,9.47,mA,4.0,rail current,7218.4,844.8
chdec_cluster,VSS,Metal1,current density,0.323,mA/um,46,0.7 x LEF limit,3936.1,1583.8
chdec_cluster,VSS,Via1,current density,0.0099,mA a cut,4,0.7 x LEF limit,3850.0,192.8
chdec_cluster,VSS,Via2,current density,0.0099,mA a cut,4,0.7 x LEF limit,3850.0,192.8
chdec_cluster,VSS,Via3,current density,0.0099,mA a cut,4,0.7 x LEF limit,3850.0,192.8
chdec_cluster,VSS,Metal4,current density,0.0801,mA/um,6,0.7 x LEF limit,3774.4,241.9
chdec_cluster,VSS,Via4,current density,0.0239,mA a cut,9,0.7 x LEF limit,3774.4,253.3
chdec_cluster,VSS,Metal5,current density,0.508,mA/um,36,0.7 x LEF limit,5497.7,808.9
chdec_cluster,VSS,TopVia1,current density,0.415,mA a cut,42,0.7 x LEF limit,3818.0,846.7
chdec_cluster,VSS,TopMetal1,current density,2.01,mA/um,19,0.7 x LEF limit,3835.0,919.8
chdec_cluster,VSS,TopMetal1 (macro pins),current density,0.789,mA/um,8,0.7 x LEF limit,3832.0,899.8
